#!/usr/bin/env python3
# SRAM names, places and orientations of a layout against a reference layout or table
import argparse
import csv
import sys

from def_layout import Layout, ReadError, core_box

# DEF's names of the orientations that a table gives as R0, MY and so on
ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MX": "FS", "MYR90": "FW", "MXR90": "FE"}
M4_PITCH_UM = 0.048
PLACE_TOLERANCE_UM = 0.0005


def srams(layout):
    found = {}
    for name, component in layout.components.items():
        if layout.masters[component.master].cell_class.startswith("BLOCK"):
            x = layout.micron(component.x) if component.x is not None else None
            y = layout.micron(component.y) if component.y is not None else None
            found[name] = (component.master, component.status, x, y, component.orient)
    return found


def read_table(path):
    """SRAM places of a table: name -> (orientation in DEF's names, x um, y um)"""
    found = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != ["sram", "orientation", "x_um", "y_um"]:
            raise ReadError(f"{path}: header is not sram,orientation,x_um,y_um")
        for number, row in enumerate(reader, start=2):
            if len(row) != 4 or row[1] not in ORIENTS:
                raise ReadError(f"{path}:{number}: unparsed row {row}")
            if row[0] in found:
                raise ReadError(f"{path}:{number}: {row[0]} is listed twice")
            found[row[0]] = (ORIENTS[row[1]], float(row[2]), float(row[3]))
    return found


def place(entry):
    if entry is None:
        return "missing"
    master, status, x, y, orient = entry
    if x is None:
        return f"{status or 'unplaced'}"
    return f"({x:.3f}, {y:.3f}) {orient} {status}"


# Against a table: each SRAM at its listed place and orientation, all eight on
# the M4 pitch just below the core's north edge, and the outer ones flush with
# the core's west and east edges within the edge tolerance
def against_table(arguments):
    table = read_table(arguments.table)
    layout = Layout(arguments.def_path, arguments.lefs)
    found = srams(layout)
    left, _, right, top = core_box(layout)
    errors = []
    if not table:
        errors.append(f"{arguments.table} lists no SRAM")

    print(f"{arguments.def_path} against {arguments.table}")
    print(f"{'SRAM':54} {'table':24} {'layout':32} result")
    for name in sorted(set(table) | set(found)):
        expected, entry = table.get(name), found.get(name)
        listed = f"({expected[1]:.3f}, {expected[2]:.3f}) {expected[0]}" if expected else "missing"
        if expected is None:
            result = "extra"
            errors.append(f"{name} is not in the table")
        elif entry is None:
            result = "missing"
            errors.append(f"{name} is missing")
        elif entry[2] is None or entry[1] not in ("PLACED", "FIXED"):
            result = "not placed"
            errors.append(f"{name} is {place(entry)}")
        elif abs(entry[2] - expected[1]) > PLACE_TOLERANCE_UM or abs(entry[3] - expected[2]) > PLACE_TOLERANCE_UM \
                or entry[4] != expected[0]:
            result = "moved"
            errors.append(f"{name} stands at {place(entry)}, the table at {listed}")
        else:
            result = "same"
        print(f"{name:54} {listed:24} {place(entry):32} {result}")

    placed = [(layout.box(layout.components[name]), name) for name, entry in found.items() if entry[2] is not None]
    if placed:
        (west_box, west), (east_box, east) = min(placed), max(placed)
        for name, (x_min, y_min, x_max, y_max) in ((name, box) for box, name in placed):
            below = top - y_max
            steps = y_min / M4_PITCH_UM
            if not (-PLACE_TOLERANCE_UM <= below < M4_PITCH_UM) or abs(steps - round(steps)) * M4_PITCH_UM > PLACE_TOLERANCE_UM:
                errors.append(f"{name} ends {below:.3f} um below the core's north edge at y = {y_min:.3f} um, "
                              f"not on the M4 pitch of {M4_PITCH_UM} um just below it")
        print(f"core {left:.3f} to {right:.3f} um by x, north edge at {top:.3f} um")
        print(f"west end {west_box[0]:.3f} um ({west}), {west_box[0] - left:.3f} um from the core's west edge")
        print(f"east end {east_box[2]:.3f} um ({east}), {right - east_box[2]:.3f} um short of the core's east edge")
        for name, gap in ((west, west_box[0] - left), (east, right - east_box[2])):
            if not -PLACE_TOLERANCE_UM <= gap <= arguments.edge_tolerance_um:
                errors.append(f"{name} is {gap:.3f} um from its edge of the core, "
                              f"over {arguments.edge_tolerance_um:g} um or outside the core")

    for error in errors:
        print(f"error: {error}")
    print(f"SRAM PLACES FAIL: {len(errors)} errors" if errors else
          f"SRAM PLACES PASS: {len(table)} SRAMs as in the table")
    return 1 if errors else 0


def main():
    parser = argparse.ArgumentParser(description="SRAM places of a layout against a reference layout or a table")
    parser.add_argument("--def", dest="def_path", required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--reference", help="a reference layout, whose SRAMs must all be equal")
    source.add_argument("--table", help="a table of sram,orientation,x_um,y_um")
    parser.add_argument("--edge-tolerance-um", type=float, default=0.05,
                        help="with a table, how far the outer SRAMs may stand inside the core's west and east edges")
    parser.add_argument("lefs", nargs="+")
    arguments = parser.parse_args()
    if arguments.table:
        return against_table(arguments)

    reference = srams(Layout(arguments.reference, arguments.lefs))
    layout = srams(Layout(arguments.def_path, arguments.lefs))
    errors = []
    if not reference:
        errors.append(f"{arguments.reference} holds no SRAM")

    print(f"{arguments.def_path} against {arguments.reference}")
    print(f"{'SRAM':54} {'reference':32} {'layout':32} result")
    for name in sorted(set(reference) | set(layout)):
        expected, found = reference.get(name), layout.get(name)
        if expected is None:
            result = "extra"
            errors.append(f"{name} is not in the reference")
        elif found is None:
            result = "missing"
            errors.append(f"{name} is missing")
        elif found[0] != expected[0]:
            result = "master differs"
            errors.append(f"{name} is a {found[0]}, the reference a {expected[0]}")
        elif found[2:] != expected[2:]:
            result = "moved"
            errors.append(f"{name} stands at {place(found)}, the reference at {place(expected)}")
        elif found[1] != expected[1]:
            result = "status differs"
            errors.append(f"{name} is {found[1]}, the reference {expected[1]}")
        else:
            result = "same"
        print(f"{name:54} {place(expected):32} {place(found):32} {result}")

    for error in errors:
        print(f"error: {error}")
    print(f"SRAM PLACES FAIL: {len(errors)} errors" if errors else
          f"SRAM PLACES PASS: {len(reference)} SRAMs as in the reference")
    return 1 if errors else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ReadError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"error: {error}")
        print("SRAM PLACES FAIL")
        sys.exit(1)
