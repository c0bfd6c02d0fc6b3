#!/usr/bin/env python3
# Damaged copies of a final DEF for the pin order check, one case at a time
import argparse
import re
import sys

# Case: text that the check's errors must hold
CASES = {
    "pins_swapped": "west: the order differs from the reference's at 2 places",
    "pin_moved": "m_axis_tlast is on the south edge, in the reference on the east edge",
    "pins_cut": "section from line",
}
SWAPPED = ("s_axis_tdata[3]", "s_axis_tdata[7]")
MOVED = "m_axis_tlast"
PLACE = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")


def section(lines, name):
    start = next(index for index, line in enumerate(lines) if line.startswith(f"{name} "))
    end = next(index for index, line in enumerate(lines) if line.startswith(f"END {name}"))
    return start, end


def place_line(lines, pin):
    start, end = section(lines, "PINS")
    inside = False
    for index in range(start + 1, end):
        words = lines[index].split()
        if words[:1] == ["-"]:
            inside = words[1].replace("\\", "") == pin
        if inside and PLACE.search(lines[index]):
            return index
    raise ValueError(f"no placed pin {pin}")


def die_area(lines):
    for line in lines:
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
        if match:
            return [int(value) for value in match.groups()]
    raise ValueError("no DIEAREA of two corners")


def damage(case, lines):
    if case == "pins_swapped":
        # Two pins of the west edge trade places
        first, second = (place_line(lines, pin) for pin in SWAPPED)
        first_place, second_place = PLACE.search(lines[first]).group(0), PLACE.search(lines[second]).group(0)
        lines[first] = lines[first].replace(first_place, second_place)
        lines[second] = lines[second].replace(second_place, first_place)
    elif case == "pin_moved":
        # An east pin goes to the south edge, past the last south pin; its
        # shape reaches 12 units above and below its place.
        index = place_line(lines, MOVED)
        match = PLACE.search(lines[index])
        x = (die_area(lines)[2] * 9) // 10
        lines[index] = lines[index][:match.start()] + f"+ {match.group(1)} ( {x} 12 ) {match.group(4)}" + \
            lines[index][match.end():]
    elif case == "pins_cut":
        # The file ends halfway through its pins
        start, end = section(lines, "PINS")
        del lines[(start + end) // 2:]
    else:
        raise ValueError(f"unknown case {case}")


def main():
    parser = argparse.ArgumentParser(description="Writes a damaged copy of a DEF for one case")
    parser.add_argument("--cases", action="store_true", help="list the cases")
    parser.add_argument("--case")
    parser.add_argument("--expect", help="check that this log of the case's run holds the case's error")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--out")
    arguments = parser.parse_args()

    if arguments.cases:
        print("\n".join(CASES))
        return 0
    if arguments.case not in CASES:
        raise ValueError(f"unknown case {arguments.case}")
    if arguments.expect:
        text = CASES[arguments.case]
        with open(arguments.expect) as handle:
            lines = handle.read().splitlines()
        found = any(line.startswith("error: ") and text in line for line in lines)
        print(f"damage case {arguments.case}: " + ("caught" if found else f"failed, but no error holds '{text}'"))
        return 0 if found else 1

    with open(arguments.def_path) as handle:
        lines = handle.readlines()
    damage(arguments.case, lines)
    with open(arguments.out, "w") as handle:
        handle.writelines(lines)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, StopIteration) as error:
        print(f"damage: {error}")
        sys.exit(1)
