#!/usr/bin/env python3
# SRAM names, places and orientations of a layout against a reference layout
import argparse

from def_layout import READ_ERRORS, Layout, run_check, verdict


def srams(layout):
    found = {}
    for name, component in layout.components.items():
        if layout.masters[component.master].cell_class.startswith("BLOCK"):
            x = layout.micron(component.x) if component.x is not None else None
            y = layout.micron(component.y) if component.y is not None else None
            found[name] = (component.master, component.status, x, y, component.orient)
    return found


def place(entry):
    if entry is None:
        return "missing"
    master, status, x, y, orient = entry
    if x is None:
        return f"{status or 'unplaced'}"
    return f"({x:.3f}, {y:.3f}) {orient} {status}"


def main():
    parser = argparse.ArgumentParser(description="SRAM places of a layout against a reference layout")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("lefs", nargs="+")
    arguments = parser.parse_args()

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

    return verdict("SRAM PLACES", errors, f"{len(reference)} SRAMs as in the reference")


if __name__ == "__main__":
    run_check(main, "SRAM PLACES", READ_ERRORS + (IndexError,))
