#!/usr/bin/env python3
# Edge and order of the signal pins of a layout against a reference layout
import argparse
import collections
import sys

from def_layout import ReadError, plain, statements

# Pins are ordered by y along the west and east edges and by x along the south
# and north edges.
ALONG = {"west": 1, "south": 0, "east": 1, "north": 0}
AXIS_NAMES = ("x", "y")

# Pin shapes are drawn relative to the pin's place and turned by its
# orientation, as DEF defines it.
TURNS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}

Pin = collections.namedtuple("Pin", "name use boxes placed")


def point(words, index, path, start):
    if words[index:index + 1] != ["("] or words[index + 3:index + 4] != [")"]:
        raise ReadError(f"{path}:{start}: cannot read a point at '{' '.join(words[index:index + 4])}'")
    return int(words[index + 1]), int(words[index + 2]), index + 4


def read_pin(words, path, start):
    if words[0] != "-" or len(words) < 2:
        raise ReadError(f"{path}:{start}: cannot read pin '{' '.join(words[:6])}'")
    name = plain(words[1])
    use = "SIGNAL"
    special = False
    ports = []
    shapes = []
    place = None
    index = 2
    while index < len(words) and words[index] != ";":
        if words[index] != "+" or index + 1 >= len(words):
            raise ReadError(f"{path}:{start}: cannot read pin {name} at '{' '.join(words[index:index + 4])}'")
        keyword = words[index + 1]
        index += 2
        if keyword in ("NET", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            index += 1
        elif keyword == "USE":
            use = words[index]
            index += 1
        elif keyword == "SPECIAL":
            special = True
        elif keyword == "PORT":
            if shapes or place:
                ports.append((shapes, place))
            shapes, place = [], None
        elif keyword in ("LAYER", "POLYGON"):
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            corners = []
            while words[index] == "(":
                x, y, index = point(words, index, path, start)
                corners.append((x, y))
            if len(corners) < 2:
                raise ReadError(f"{path}:{start}: pin {name} has a shape of {len(corners)} points")
            shapes.append(corners)
        elif keyword == "VIA":
            index += 1
            if words[index] == "MASK":
                index += 2
            x, y, index = point(words, index, path, start)
            shapes.append([(x, y)])
        elif keyword in ("PLACED", "FIXED", "COVER"):
            x, y, index = point(words, index, path, start)
            if words[index] not in TURNS:
                raise ReadError(f"{path}:{start}: pin {name} has the orientation '{words[index]}'")
            place = (x, y, words[index])
            index += 1
        else:
            raise ReadError(f"{path}:{start}: pin {name} has '+ {keyword}', which this check cannot read")
    if shapes or place:
        ports.append((shapes, place))
    if special and use == "SIGNAL":
        use = "SPECIAL"

    boxes = []
    placed = bool(ports) and all(place is not None and shapes for shapes, place in ports)
    if placed:
        for shapes, (origin_x, origin_y, orient) in ports:
            for corners in shapes:
                turned = [TURNS[orient](x, y) for x, y in corners]
                xs = [origin_x + x for x, _ in turned]
                ys = [origin_y + y for _, y in turned]
                boxes.append((min(xs), min(ys), max(xs), max(ys)))
    return Pin(name, use, boxes, placed)


def read_layout(path):
    die = None
    pins = {}
    with open(path) as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                corners = []
                index = 1
                while index < len(words) and words[index] == "(":
                    x, y, index = point(words, index, path, number)
                    corners.append((x, y))
                if len(corners) != 2:
                    raise ReadError(f"{path}:{number}: the die area is no rectangle of two corners")
                (x1, y1), (x2, y2) = corners
                die = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            elif words[0] == "PINS" and len(words) == 3:
                declared = int(words[1])
                for start, statement in statements(lines, path, number):
                    pin = read_pin(statement, path, start)
                    pins[pin.name] = pin
                if len(pins) != declared:
                    raise ReadError(f"{path}: PINS declares {declared}, the section holds {len(pins)}")
    if die is None:
        raise ReadError(f"{path}: no DIEAREA")
    if not pins:
        raise ReadError(f"{path}: no PINS section, or no pins in it")
    return die, pins


def edges_of(pin, die):
    found = set()
    for left, bottom, right, top in pin.boxes:
        if left <= die[0]:
            found.add("west")
        if right >= die[2]:
            found.add("east")
        if bottom <= die[1]:
            found.add("south")
        if top >= die[3]:
            found.add("north")
    return found


def signal_pins(path, errors, role):
    """Edge and place along it of each signal pin: name -> (edge, position in dbu)"""
    die, pins = read_layout(path)
    found = {}
    for pin in pins.values():
        if pin.use in ("POWER", "GROUND", "SPECIAL"):
            continue
        if not pin.placed:
            errors.append(f"{pin.name} is not placed in the {role}")
            continue
        edges = edges_of(pin, die)
        if len(edges) != 1:
            where = " and ".join(sorted(edges)) + " edges" if edges else "no edge"
            errors.append(f"{pin.name} touches {where} in the {role}")
            continue
        edge = edges.pop()
        axis = ALONG[edge]
        low = min(box[axis] for box in pin.boxes)
        high = max(box[axis + 2] for box in pin.boxes)
        found[pin.name] = (edge, (low + high) / 2)
    if not found:
        errors.append(f"the {role} has no signal pin on an edge")
    return found


def order(pins, edge, names, errors, role):
    ranked = sorted((pins[name][1], name) for name in names)
    for (first, name), (second, other) in zip(ranked, ranked[1:]):
        if first == second:
            errors.append(f"{name} and {other} stand at the same place along the {edge} edge of the {role}")
    return [name for _, name in ranked]


def main():
    parser = argparse.ArgumentParser(description="Edge and order of the signal pins against a reference layout")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--reference", required=True)
    arguments = parser.parse_args()

    errors = []
    reference = signal_pins(arguments.reference, errors, "reference")
    layout = signal_pins(arguments.def_path, errors, "layout")
    print(f"{arguments.def_path} against {arguments.reference}")

    # Each pin on its reference edge
    for name in sorted(set(reference) - set(layout)):
        errors.append(f"{name} is in the reference and not on an edge of the layout")
    for name in sorted(set(layout) - set(reference)):
        errors.append(f"{name} is on an edge of the layout and not of the reference")
    for name in sorted(set(reference) & set(layout)):
        if layout[name][0] != reference[name][0]:
            errors.append(f"{name} is on the {layout[name][0]} edge, in the reference on the {reference[name][0]} edge")

    # Order along each edge, of the pins that share it in both
    for edge, axis in ALONG.items():
        in_reference = [name for name, (side, _) in reference.items() if side == edge]
        in_layout = [name for name, (side, _) in layout.items() if side == edge]
        common = set(in_reference) & set(in_layout)
        expected = order(reference, edge, common, errors, "reference")
        found = order(layout, edge, common, errors, "layout")
        moved = [index for index, (left, right) in enumerate(zip(expected, found)) if left != right]
        problems = []
        if edge == "north" and in_layout:
            problems.append(f"{len(in_layout)} pins on the north edge, which takes none")
            errors.append(f"north: {' '.join(sorted(in_layout)[:5])} on the north edge, which takes no pins")
        if len(in_layout) != len(in_reference) or len(common) != len(in_reference):
            problems.append(f"{len(common)} on it in both")
        if moved:
            first = moved[0]
            problems.append(f"{len(moved)} out of the reference's order")
            errors.append(f"{edge}: the order differs from the reference's at {len(moved)} places, first at place "
                          f"{first + 1} by {AXIS_NAMES[axis]}, which holds {found[first]} where the reference "
                          f"has {expected[first]}")
        verdict = "FAIL" if problems else "PASS"
        detail = f", {', '.join(problems)}" if problems else (", in the reference's order" if common else "")
        print(f"{verdict} {edge:5}: {len(in_layout)} pins, {len(in_reference)} in the reference, "
              f"ordered by {AXIS_NAMES[axis]}{detail}")

    for error in errors:
        print(f"error: {error}")
    print(f"PIN ORDER FAIL: {len(errors)} errors" if errors else
          f"PIN ORDER PASS: {len(layout)} signal pins on their reference edges, in its order along each")
    return 1 if errors else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ReadError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"error: {error}")
        print("PIN ORDER FAIL")
        sys.exit(1)
