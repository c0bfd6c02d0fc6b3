#!/usr/bin/env python3
# Spare cluster sites that follow the logic density of a placed layout
#
# This script writes flow/spare_sites_base2.csv (make spare-sites), which is
# committed with it. CSV has no comment line, so the note stands here.
import argparse
import csv
import re

import numpy

from def_layout import SITE_COLUMNS, Layout, ReadError, core_box, csv_rows, logic_components, read_plan, run_check, spare_components, verdict

SEQUENTIAL = re.compile(r"^(S?DF|DHL|DLL|ICG)")
TIE = re.compile(r"^TIE(HI|LO)")


# Regions
# The band runs under the SRAMs over the whole core width. Every gap between
# neighbouring SRAMs (or between an SRAM and the core edge) that is wider
# than a micron runs from the band to the core top. The widest is the middle
# gap when it is more than a micron wider than every other, and the rest are
# channels numbered from the west. Where the widest gaps are equal, as in the
# tall outline's four channels, all are channels, since rounding alone would
# pick one of them.
GAP_MIN_UM = 1.0


def regions(layout):
    left, bottom, right, top = core_box(layout)
    srams = sorted(layout.box(component) for component in layout.components.values()
                   if component.status in ("PLACED", "FIXED") and layout.masters[component.master].cell_class.startswith("BLOCK"))
    if not srams:
        raise ReadError(f"{layout.path}: no macros placed")
    band_top = min(box[1] for box in srams)
    gaps = []
    edges = [left] + [edge for box in srams for edge in (box[0], box[2])] + [right]
    for west, east in zip(edges[0::2], edges[1::2]):
        if east - west > GAP_MIN_UM:
            gaps.append((west, east))
    found = [("band", left, bottom, right, band_top)]
    widths = sorted((east - west for west, east in gaps), reverse=True)
    middle = widths[0] if widths and (len(widths) == 1 or widths[0] - widths[1] > GAP_MIN_UM) else None
    channel = 0
    for west, east in gaps:
        if east - west == middle:
            name = "middle_gap"
        else:
            channel += 1
            name = f"channel_{channel}"
        found.append((name, west, band_top, east, top))
    return found


def candidates(areas, inset, step):
    points = []
    names = []
    for name, left, bottom, right, top in areas:
        xs = numpy.arange(left + inset, right - inset + 1e-9, step)
        ys = numpy.arange(bottom + inset, top - inset + 1e-9, step)
        if not len(xs) or not len(ys):
            continue
        grid = numpy.array([(x, y) for y in ys for x in xs])
        points.append(grid)
        names.extend([name] * len(grid))
    if not points:
        raise ReadError("no room for a site in any region")
    return numpy.vstack(points), names


def logic_cells(layout, spares):
    names, centres, areas = [], [], []
    for name, component in logic_components(layout, spares):
        if component.status not in ("PLACED", "FIXED"):
            raise ReadError(f"logic cell {name} is not placed")
        left, bottom, right, top = layout.box(component)
        names.append(name)
        centres.append(((left + right) / 2, (bottom + top) / 2))
        areas.append((right - left) * (top - bottom))
    if not names:
        raise ReadError(f"{layout.path}: no logic cells")
    return names, numpy.array(centres), numpy.array(areas)


def distances(points, sites):
    return numpy.abs(points[:, None, :] - sites[None, :, :]).sum(axis=2)


def weighted_median(values, weights):
    order = numpy.argsort(values)
    cumulative = numpy.cumsum(weights[order])
    return values[order][numpy.searchsorted(cumulative, cumulative[-1] / 2)]


# Sites
# We place the clusters by weighted k-medians under the Manhattan distance
# that the reach check measures, each logic cell weighted by its area, with
# the sites held to a grid inside the regions. A greedy cover comes first:
# while some cell is beyond the design reach, a site goes where it covers
# that cell and the most other uncovered cells. The remaining sites go, one
# by one, to the cell with the largest area times squared distance to its
# nearest site. Then each site in turn moves to the grid point that lowers
# the area-weighted distance most, among points that keep every cell that
# only this site covers within reach (an intersection of Manhattan balls,
# which is a rectangle after a 45 degree turn), so the reach bound holds at
# every step. Once no site moves so, each site that no cell needs alone may
# jump anywhere on a coarser grid, and the rounds stop when none does.
def cover(points, grid, reach, count):
    sites = []
    uncovered = numpy.ones(len(points), dtype=bool)
    while uncovered.any():
        if len(sites) == count:
            raise ReadError(f"{count} sites cannot keep every logic cell within {reach:g} um")
        outside = numpy.flatnonzero(uncovered)
        anchor = points[outside[numpy.argmax(numpy.abs(points[outside] - points[outside].mean(axis=0)).sum(axis=1))]]
        near = grid[numpy.abs(grid - anchor).sum(axis=1) <= reach]
        if not len(near):
            raise ReadError(f"no site can reach the cell at ({anchor[0]:.1f}, {anchor[1]:.1f})")
        gains = numpy.zeros(len(near))
        for start in range(0, len(near), 256):
            gains[start:start + 256] = (distances(points[outside], near[start:start + 256]) <= reach).sum(axis=0)
        site = near[numpy.argmax(gains)]
        sites.append(site)
        uncovered &= numpy.abs(points - site).sum(axis=1) > reach
    return sites


def seed(points, weights, grid, sites, count):
    while len(sites) < count:
        nearest = distances(points, numpy.array(sites)).min(axis=1)
        target = points[numpy.argmax(weights * nearest ** 2)]
        sites.append(grid[numpy.argmin(numpy.abs(grid - target).sum(axis=1))])
    return numpy.array(sites, dtype=float)


def local_moves(points, weights, grid, sites, table, reach, choices):
    u_points, v_points = points.sum(axis=1), points[:, 0] - points[:, 1]
    u_grid, v_grid = grid.sum(axis=1), grid[:, 0] - grid[:, 1]
    moved = 0
    for index in range(len(sites)):
        others = numpy.delete(table, index, axis=1).min(axis=1)
        members = table[:, index] < others
        if not members.any():
            continue
        alone = others > reach
        feasible = numpy.ones(len(grid), dtype=bool)
        if alone.any():
            feasible = (u_grid >= u_points[alone].max() - reach) & (u_grid <= u_points[alone].min() + reach) & \
                (v_grid >= v_points[alone].max() - reach) & (v_grid <= v_points[alone].min() + reach)
        target = numpy.array([weighted_median(points[members, 0], weights[members]),
                              weighted_median(points[members, 1], weights[members])])
        options = numpy.flatnonzero(feasible)
        options = options[numpy.argsort(numpy.abs(grid[options] - target).sum(axis=1))[:choices]]
        trial = numpy.vstack([sites[index], grid[options]])
        cost = (weights[:, None] * numpy.minimum(others[:, None], distances(points, trial))).sum(axis=0)
        best = int(numpy.argmin(cost))
        if best and cost[best] < cost[0] - 1e-6:
            sites[index] = trial[best]
            table[:, index] = numpy.abs(points - sites[index]).sum(axis=1)
            moved += 1
    return moved


def jumps(points, weights, coarse, sites, table, reach):
    moved = 0
    for index in range(len(sites)):
        others = numpy.delete(table, index, axis=1).min(axis=1)
        if (others > reach).any():
            continue
        current = (weights * numpy.minimum(table[:, index], others)).sum()
        gains = numpy.zeros(len(coarse))
        for start in range(0, len(coarse), 256):
            reduction = others[:, None] - distances(points, coarse[start:start + 256])
            gains[start:start + 256] = (weights[:, None] * numpy.maximum(reduction, 0)).sum(axis=0)
        best = int(numpy.argmax(gains))
        if (weights * others).sum() - gains[best] < current - 1e-6:
            sites[index] = coarse[best]
            table[:, index] = numpy.abs(points - sites[index]).sum(axis=1)
            moved += 1
    return moved


def refine(points, weights, grid, coarse, sites, reach, rounds, choices):
    table = distances(points, sites)
    for round_number in range(1, rounds + 1):
        while local_moves(points, weights, grid, sites, table, reach, choices):
            pass
        if not jumps(points, weights, coarse, sites, table, reach):
            return round_number
    raise ReadError(f"the sites still move after {rounds} rounds")


def region_of(areas, x, y):
    for name, left, bottom, right, top in areas:
        if left <= x <= right and bottom <= y <= top:
            return name
    return "outside"


# Focus cells: named registers and the gates of their next-state cones, back
# to register outputs, tie cells, macros and ports
def cone(layout, registers):
    found = []
    for register in registers:
        names = [name for name in layout.components if name == register or name.startswith(register + "$")]
        if len(names) != 1:
            raise ReadError(f"register {register} matches {len(names)} cells")
        found.extend(names)
    gates = set()
    nets = [layout.pin_net.get((name, "D")) for name in found]
    if None in nets:
        raise ReadError("a focus register has no net at D")
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for owner, _ in layout.drivers(net):
            if owner == "PIN" or owner in gates:
                continue
            component = layout.components[owner]
            if SEQUENTIAL.match(component.master) or TIE.match(component.master) or layout.is_physical(component):
                continue
            gates.add(owner)
            for pin, direction in layout.signal_pins(component).items():
                if direction == "INPUT" and layout.pin_net.get((owner, pin)):
                    nets.append(layout.pin_net[(owner, pin)])
    return found, sorted(gates)


# Distance from each logic cell to the nearest spare of a kind (median, 95th
# percentile, largest, cells within near_um), the median count of that kind
# within reach of a logic cell, and the count within reach of the focus
def spread(nearest, near_um):
    return (f"{numpy.median(nearest):7.1f} {numpy.percentile(nearest, 95):7.1f} {nearest.max():7.1f} "
            f"{int((nearest <= near_um).sum()):8d}")


def report(title, places, points, focus, reach, near_um):
    print(title)
    print(f"{'kind':10} {'spares':>6} {'median':>7} {'95%':>7} {'max':>7} {'<= ' + format(near_um, 'g') + ' um':>8} "
          f"{'in reach':>8} {'at focus':>8}")
    for kind, spots in places.items():
        spots = numpy.array(spots)
        table = distances(points, spots)
        in_reach = numpy.median((table <= reach).sum(axis=1))
        at_focus = int((numpy.abs(spots - focus).sum(axis=1) <= reach).sum()) if focus is not None else 0
        print(f"{kind:10} {len(spots):6d} {spread(table.min(axis=1), near_um)} {in_reach:8.1f} "
              f"{at_focus if focus is not None else '-':>8}")
    print()


def main():
    parser = argparse.ArgumentParser(description="Spare cluster sites by logic density, and the reach before and after")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--out", help="site file to write")
    parser.add_argument("--sites", help="site file to measure, in place of new sites")
    parser.add_argument("--clusters", type=int, default=28)
    parser.add_argument("--reach-um", type=float, default=60.0)
    parser.add_argument("--margin-um", type=float, default=10.0,
                        help="kept below the reach for the spread of a legalized cluster and a new placement")
    parser.add_argument("--inset-um", type=float, default=3.0)
    parser.add_argument("--grid-um", type=float, default=1.0)
    parser.add_argument("--near-um", type=float, default=30.0)
    parser.add_argument("--rounds", type=int, default=20)
    parser.add_argument("--focus", action="append", default=[], help="a register whose cell and cone are counted apart")
    parser.add_argument("lefs", nargs="+")
    arguments = parser.parse_args()

    plan = read_plan(arguments.plan)
    layout = Layout(arguments.def_path, arguments.lefs)
    spares = spare_components(layout, plan)
    names, points, weights = logic_cells(layout, spares)
    areas = regions(layout)
    grid, _ = candidates(areas, arguments.inset_um, arguments.grid_um)
    design_reach = arguments.reach_um - arguments.margin_um
    print(f"{arguments.def_path}: {len(names)} logic cells, {weights.sum():.1f} um2, {len(spares)} spares, "
          f"{len(grid)} grid points")
    for name, left, bottom, right, top in areas:
        inside = (points[:, 0] >= left) & (points[:, 0] <= right) & (points[:, 1] >= bottom) & (points[:, 1] <= top)
        print(f"  {name:11} x {left:6.1f} to {right:6.1f}, y {bottom:6.1f} to {top:6.1f} um: "
              f"{int(inside.sum()):6d} cells, {weights[inside].sum():7.1f} um2")
    print()

    # Sites, new or from a site file
    if arguments.sites:
        listed = [(row[0], float(row[1]), float(row[2])) for _, row in csv_rows(arguments.sites, SITE_COLUMNS)]
        if [cluster for cluster, _, _ in listed] != [f"c{index:02d}" for index in range(arguments.clusters)]:
            raise ReadError(f"{arguments.sites} does not list c00 to c{arguments.clusters - 1:02d} in order")
        sites = numpy.array([(x, y) for _, x, y in listed])
        print(f"sites: {len(sites)} from {arguments.sites}")
    else:
        sites = cover(points, grid, design_reach, arguments.clusters)
        covering = len(sites)
        sites = seed(points, weights, grid, sites, arguments.clusters)
        coarse, _ = candidates(areas, arguments.inset_um, 4 * arguments.grid_um)
        rounds = refine(points, weights, grid, coarse, sites, design_reach, arguments.rounds, 64)
        order = numpy.lexsort((sites[:, 0], sites[:, 1] > min(area[4] for area in areas if area[0] == "band")))
        sites = sites[order]
        print(f"sites: {covering} to cover every cell within {design_reach:g} um, {arguments.clusters} in all, "
              f"{rounds} rounds")
    table = distances(points, sites)
    nearest = table.min(axis=1)
    owner = table.argmin(axis=1)
    print(f"{'cluster':7} {'x um':>7} {'y um':>7}  {'region':11} {'cells':>6} {'area %':>6}")
    rows = []
    for index, (x, y) in enumerate(sites):
        region = region_of(areas, x, y)
        mine = owner == index
        rows.append((f"c{index:02d}", f"{x:.3f}", f"{y:.3f}", region))
        print(f"c{index:02d}     {x:7.1f} {y:7.1f}  {region:11} {int(mine.sum()):6d} "
              f"{100 * weights[mine].sum() / weights.sum():6.1f}")
    print(f"area-weighted mean distance to the nearest site: {(weights * nearest).sum() / weights.sum():.1f} um")
    print()

    # Focus
    focus = None
    if arguments.focus:
        registers, gates = cone(layout, arguments.focus)
        spots = numpy.array([layout.centre(layout.components[name]) for name in registers + gates])
        focus = numpy.median(spots, axis=0)
        print(f"focus: {len(registers)} registers and {len(gates)} gates of their cones, "
              f"x {spots[:, 0].min():.1f} to {spots[:, 0].max():.1f}, y {spots[:, 1].min():.1f} to {spots[:, 1].max():.1f} um, "
              f"middle (median) at ({focus[0]:.1f}, {focus[1]:.1f})")
        print()

    # Before and after
    if spares:
        places = {kind: [] for kind in plan}
        for name, (_, kind, _) in spares.items():
            places[kind].append(layout.centre(layout.components[name]))
        report(f"spares of the layout, cell centres",
               places, points, focus, arguments.reach_um, arguments.near_um)
    places = {kind: [site for site in sites for _ in range(count)] for kind, (_, count, _) in plan.items()}
    report(f"spares at the sites, every cell at its site",
           places, points, focus, arguments.reach_um, arguments.near_um)

    if arguments.out:
        with open(arguments.out, "w", newline="") as handle:
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(SITE_COLUMNS)
            writer.writerows(rows)

    errors = []
    if nearest.max() > design_reach:
        worst = int(numpy.argmax(nearest))
        errors.append(f"{names[worst]} is {nearest[worst]:.1f} um from the nearest site, over {design_reach:g} um")
    outside = [row[0] for row in rows if row[3] == "outside"]
    if outside:
        errors.append(f"sites in no region: {' '.join(outside)}")
    return verdict("SPARE SITES", errors, f"{len(sites)} sites, every logic cell within {nearest.max():.1f} um of one "
                   f"(design reach {design_reach:g} um)")


if __name__ == "__main__":
    run_check(main, "SPARE SITES")
