#!/usr/bin/env python3
# Spare clusters of a layout against the plan and the stage's spare list
import argparse
import collections
import re

from def_layout import SITE_COLUMNS, Layout, ReadError, csv_rows, read_plan, run_check, spare_components, spare_master, verdict

PLACE_TOLERANCE_UM = 0.0005


def read_spare_list(path):
    rows = {}
    for number, row in csv_rows(path, ["instance", "master", "kind", "cluster", "x_um", "y_um"]):
        if len(row) != 6:
            raise ReadError(f"{path}:{number}: unparsed row {row}")
        try:
            x, y = float(row[4]), float(row[5])
        except ValueError:
            raise ReadError(f"{path}:{number}: unparsed place in {row}")
        if row[0] in rows:
            raise ReadError(f"{path}:{number}: {row[0]} is listed twice")
        rows[row[0]] = (row[1], row[2], row[3], x, y)
    return rows


def read_sites(path):
    sites = {}
    for number, row in csv_rows(path, SITE_COLUMNS):
        if len(row) != 4 or row[0] in sites:
            raise ReadError(f"{path}:{number}: unparsed or repeated row {row}")
        try:
            sites[row[0]] = (float(row[1]), float(row[2]), row[3])
        except ValueError:
            raise ReadError(f"{path}:{number}: unparsed place in {row}")
    return sites


def read_used(path):
    used = set()
    if path:
        with open(path) as handle:
            for line in handle:
                name = line.strip()
                if name and not name.startswith("#"):
                    used.add(name)
    return used


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a layout against the plan and the spare list")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--list", dest="list_path", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--used", help="spares taken by a metal-only change, one instance a line")
    parser.add_argument("--sites", help="cluster sites: cluster,x_um,y_um,region")
    parser.add_argument("--site-radius-um", type=float, default=10.0)
    parser.add_argument("--clusters", type=int, default=28)
    parser.add_argument("--gate-vt", default="L")
    parser.add_argument("--flop-vt", default="L")
    parser.add_argument("--tie-vt", default="R")
    parser.add_argument("lefs", nargs="+")
    arguments = parser.parse_args()

    plan = read_plan(arguments.plan)
    layout = Layout(arguments.def_path, arguments.lefs)
    listed = read_spare_list(arguments.list_path)
    used = read_used(arguments.used)
    spares = spare_components(layout, plan)
    masters = {kind: spare_master(plan, kind, arguments.gate_vt, arguments.flop_vt, arguments.tie_vt) for kind in plan}
    clusters = [f"c{index:02d}" for index in range(arguments.clusters)]
    per_cluster = sum(count for _, count, _ in plan.values())
    errors = []

    # Counts by cluster and kind
    counts = collections.Counter()
    for name, (cluster, kind, _) in spares.items():
        if layout.components[name].master == masters[kind]:
            counts[(cluster, kind)] += 1
    list_counts = collections.Counter((cluster, kind) for _, kind, cluster, _, _ in listed.values())
    print(f"{arguments.def_path}: {len(spares)} spares in {len({cluster for cluster, _, _ in spares.values()})} clusters, "
          f"{len(listed)} in the list, {len(used)} listed as used")
    print(f"{'kind':10} {'master':24} {'plan':>5} {'layout':>7} {'list':>6}  clusters off the plan")
    for kind, (_, count, _) in plan.items():
        off = [cluster for cluster in clusters if counts[(cluster, kind)] != count or list_counts[(cluster, kind)] != count]
        print(f"{kind:10} {masters[kind]:24} {count * len(clusters):5d} "
              f"{sum(counts[(cluster, kind)] for cluster in clusters):7d} "
              f"{sum(list_counts[(cluster, kind)] for cluster in clusters):6d}  {' '.join(off) or '-'}")
        for cluster in off:
            errors.append(f"{cluster} has {counts[(cluster, kind)]} {kind} on {masters[kind]} in the layout and "
                          f"{list_counts[(cluster, kind)]} in the list, the plan {count}")
    total = sum(counts.values())
    print(f"{'total':10} {'':24} {per_cluster * len(clusters):5d} {total:7d} {len(listed):6d}")
    strays = sorted({cluster for cluster, _, _ in spares.values()} - set(clusters))
    if strays:
        errors.append(f"spares in clusters outside the plan: {' '.join(strays)}")

    # Master and place of every listed spare
    for name, (master, kind, cluster, x, y) in sorted(listed.items()):
        parsed = spares.get(name)
        component = layout.components.get(name)
        if component is None:
            errors.append(f"{name} of the list is not in the layout")
            continue
        if parsed is None or parsed[:2] != (cluster, kind):
            errors.append(f"{name} is listed as {kind} of {cluster}")
        if master != masters.get(kind) or component.master != master:
            errors.append(f"{name} is a {component.master} in the layout and a {master} in the list, "
                          f"the plan's {kind} is {masters.get(kind)}")
        if component.status not in ("PLACED", "FIXED"):
            errors.append(f"{name} is {component.status or 'not placed'}")
            continue
        placed_x, placed_y = layout.micron(component.x), layout.micron(component.y)
        if abs(placed_x - x) > PLACE_TOLERANCE_UM or abs(placed_y - y) > PLACE_TOLERANCE_UM:
            errors.append(f"{name} is placed at ({placed_x:.3f}, {placed_y:.3f}), the list has ({x:.3f}, {y:.3f})")
        elif layout.row_at(component) is None:
            errors.append(f"{name} at ({placed_x:.3f}, {placed_y:.3f}) is in no row")
    for name in sorted(set(spares) - set(listed)):
        errors.append(f"{name} is in the layout but not in the list")
    for name in sorted(used - set(listed)):
        errors.append(f"{name} is listed as used but is no spare of the list")

    # Cluster sites
    # Every spare centre, used or not, stays within the radius of its
    # cluster's site, Manhattan, as the reach check measures.
    if arguments.sites:
        sites = read_sites(arguments.sites)
        if sorted(sites) != clusters:
            errors.append(f"{arguments.sites} lists clusters {' '.join(sorted(sites))}, not c00 to c{len(clusters) - 1:02d}")
        farthest = {}
        for name, (cluster, _, _) in sorted(spares.items()):
            component = layout.components[name]
            if cluster not in sites or component.status not in ("PLACED", "FIXED"):
                continue
            x, y = layout.centre(component)
            site_x, site_y, _ = sites[cluster]
            distance = abs(x - site_x) + abs(y - site_y)
            farthest[cluster] = max(farthest.get(cluster, 0.0), distance)
            if distance > arguments.site_radius_um:
                errors.append(f"{name} is {distance:.1f} um from the site of {cluster} at ({site_x:.1f}, {site_y:.1f}), "
                              f"over {arguments.site_radius_um:g} um")
        regions = collections.Counter(region for _, _, region in sites.values())
        print(f"cluster sites: {len(sites)} from {arguments.sites} ({', '.join(f'{count} {region}' for region, count in sorted(regions.items()))}), "
              f"farthest spare {max(farthest.values(), default=0.0):.1f} um from its site, radius {arguments.site_radius_um:g} um")
    else:
        print("cluster sites: no site file given, places held to the list only")

    # Tie nets
    for cluster in clusters:
        for tie, pin in (("low", "L"), ("high", "H")):
            net = f"spare_{cluster}_tie_{tie}"
            cell = f"spare_{cluster}_tie_{tie}_0"
            if cell in used:
                continue
            if layout.pin_net.get((cell, pin)) != net:
                errors.append(f"{cell}/{pin} does not drive {net}")
                continue
            drivers = layout.drivers(net)
            if drivers != [(cell, pin)]:
                errors.append(f"{net} has drivers {drivers}, not {cell}/{pin} alone")
            outsiders = [f"{owner}/{load}" for owner, load in layout.loads(net) if owner not in spares]
            if outsiders:
                errors.append(f"{net} reaches {len(outsiders)} pins of cells that are no spares: {' '.join(outsiders[:3])}")

    # Unused spares: inputs tied, outputs open
    tied = open_outputs = 0
    for name, (cluster, kind, _) in sorted(spares.items()):
        if name in used or kind.startswith("tie_"):
            continue
        component = layout.components[name]
        tie_net = f"spare_{cluster}_tie_{plan[kind][2]}"
        for pin, direction in sorted(layout.signal_pins(component).items()):
            net = layout.pin_net.get((name, pin))
            if direction == "INPUT":
                if net != tie_net:
                    errors.append(f"{name}/{pin} is on {net or 'no net'}, not {tie_net}")
                else:
                    tied += 1
            elif net is not None and layout.other_pins(net, (name, pin)):
                errors.append(f"{name}/{pin} drives {net} ({len(layout.other_pins(net, (name, pin)))} other pins)")
            else:
                open_outputs += 1
    print(f"unused spares: {tied} inputs on their cluster's tie net, {open_outputs} outputs open")

    # Scan: no spare flip-flop joins a chain, used or not
    flops = 0
    for name, (cluster, kind, _) in sorted(spares.items()):
        component = layout.components[name]
        if not re.match(r"SDF", component.master):
            continue
        flops += 1
        for pin in ("SI", "SE"):
            net = layout.pin_net.get((name, pin))
            sources = layout.drivers(net) if net else []
            if len(sources) != 1 or sources[0][0] == "PIN" or \
                    not re.match(r"TIE(LO|HI)", layout.components[sources[0][0]].master):
                errors.append(f"{name}/{pin} is on {net or 'no net'}, which no tie cell drives alone")
        net = layout.pin_net.get((name, "QN"))
        if net:
            for owner, load in layout.loads(net, (name, "QN")):
                if owner == "PIN" or load == "SI":
                    errors.append(f"{name}/QN reaches {owner}/{load}, so it joins a scan chain")
    print(f"spare flip-flops checked for scan: {flops}")

    if not spares:
        errors.append("the layout has no spares")
    return verdict("SPARE CHECK", errors, f"{total} spares in {len(clusters)} clusters as planned", most=40)


if __name__ == "__main__":
    run_check(main, "SPARE CHECK")
