#!/usr/bin/env python3
# Distance from every logic cell to the nearest spare of each kind
import argparse

from def_layout import Layout, ReadError, logic_components, read_plan, run_check, spare_components, verdict


def main():
    parser = argparse.ArgumentParser(description="Manhattan distance from each logic cell to the nearest spare of each kind")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--limit-um", type=float, default=60.0)
    parser.add_argument("lefs", nargs="+")
    arguments = parser.parse_args()

    plan = read_plan(arguments.plan)
    layout = Layout(arguments.def_path, arguments.lefs)
    spares = spare_components(layout, plan)

    # Spare centres by kind
    centres = {kind: [] for kind in plan}
    for name, (_, kind, _) in spares.items():
        component = layout.components[name]
        if component.status not in ("PLACED", "FIXED"):
            raise ReadError(f"spare {name} is not placed")
        centres[kind].append(layout.centre(component))

    # Logic cells: every placed cell but fill, decap, taps, macros and spares
    cells = []
    unplaced = []
    for name, component in logic_components(layout, spares):
        if component.status not in ("PLACED", "FIXED"):
            unplaced.append(name)
            continue
        cells.append((name, layout.centre(component)))

    errors = []
    if unplaced:
        errors.append(f"{len(unplaced)} logic cells are not placed: {' '.join(unplaced[:3])}")
    if not cells:
        errors.append("no logic cells found")
    print(f"{arguments.def_path}: {len(cells)} logic cells, {len(spares)} spares, limit {arguments.limit_um:g} um")
    print(f"{'kind':10} {'spares':>6} {'worst um':>9}  cell")
    for kind, points in centres.items():
        if not points:
            print(f"{kind:10} {0:6d} {'-':>9}  -")
            errors.append(f"no spare of kind {kind}")
            continue
        worst = -1.0
        worst_cell = None
        for name, (x, y) in cells:
            nearest = min(abs(x - spare_x) + abs(y - spare_y) for spare_x, spare_y in points)
            if nearest > worst:
                worst = nearest
                worst_cell = (name, x, y)
        name, x, y = worst_cell
        print(f"{kind:10} {len(points):6d} {worst:9.1f}  {name} at ({x:.1f}, {y:.1f})")
        if worst > arguments.limit_um:
            errors.append(f"{name} is {worst:.1f} um from the nearest {kind}, over {arguments.limit_um:g} um")

    return verdict("SPARE REACH", errors, f"every logic cell within {arguments.limit_um:g} um of a spare of each kind")


if __name__ == "__main__":
    run_check(main, "SPARE REACH")
