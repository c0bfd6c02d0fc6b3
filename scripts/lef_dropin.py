#!/usr/bin/env python3
"""Footprint and pins of a grade's abstract against the released one."""

import argparse
import sys


def read_abstract(path, macro_name):
    size = None
    pins = {}
    pin = None
    layer = None
    in_macro = False
    try:
        lef = open(path)
    except OSError as error:
        sys.exit(f"FAIL  {error}")
    with lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                in_macro = words[1] == macro_name
            elif not in_macro:
                continue
            elif pin is None and key == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": []}
            elif pin is None:
                continue
            elif key == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif key == "USE":
                pins[pin]["use"] = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key in ("RECT", "POLYGON"):
                # Coordinates in 0.1 nm, a MASK number among them
                points = tuple(round(float(word) * 10000) for word in words[1:] if word[0] in "-0123456789")
                pins[pin]["shapes"].append((layer, key, points))
            elif key == "END" and words[1:] == [pin]:
                pin = None
    if size is None or not pins:
        sys.exit(f"FAIL  {path} has no macro {macro_name} with a size and pins")
    return size, pins


def shape_text(shape):
    layer, kind, points = shape
    return f"{layer} {kind} {' '.join(f'{point / 10000:g}' for point in points)}"


def report(item, faults):
    print(f"{'FAIL' if faults else 'PASS'}  {item}")
    for fault in faults[:10]:
        print(f"      {fault}")
    if len(faults) > 10:
        print(f"      and {len(faults) - 10} more")
    return len(faults) == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="abstract of the released layout")
    parser.add_argument("--lef", required=True, help="abstract to hold to it")
    parser.add_argument("--macro", default="rmsc")
    args = parser.parse_args()

    release_size, release_pins = read_abstract(args.release, args.macro)
    size, pins = read_abstract(args.lef, args.macro)
    common = sorted(set(release_pins) & set(pins))
    passed = []

    passed.append(report(f"size {size[0]:g} x {size[1]:g} um against {release_size[0]:g} x {release_size[1]:g} um",
                         [] if size == release_size else ["the outline differs"]))

    faults = [f"{name} missing" for name in sorted(set(release_pins) - set(pins))]
    faults += [f"{name} added" for name in sorted(set(pins) - set(release_pins))]
    passed.append(report(f"pin names, {len(pins)} against {len(release_pins)}", faults))

    for field in ("direction", "use"):
        faults = [f"{name}: {pins[name][field]}, released {release_pins[name][field]}"
                  for name in common if pins[name][field] != release_pins[name][field]]
        passed.append(report(f"pin {field} of {len(common)} pins", faults))

    faults = []
    shape_count = 0
    for name in common:
        shapes = sorted(pins[name]["shapes"])
        release_shapes = sorted(release_pins[name]["shapes"])
        shape_count += len(release_shapes)
        if not release_shapes:
            faults.append(f"{name} has no shape in the released abstract")
        elif shapes != release_shapes:
            new = [shape_text(shape) for shape in shapes if shape not in release_shapes]
            old = [shape_text(shape) for shape in release_shapes if shape not in shapes]
            faults.append(f"{name}: {'; '.join(new) or 'nothing'} in place of {'; '.join(old) or 'nothing'}")
    passed.append(report(f"pin shapes and layers, {shape_count} shapes of {len(common)} pins", faults))

    sys.exit(0 if all(passed) else 1)


if __name__ == "__main__":
    main()
