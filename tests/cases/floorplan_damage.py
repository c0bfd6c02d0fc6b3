#!/usr/bin/env python3
# Bad inputs of the tall outline's floorplan check, one case at a time
import argparse
import re
import shutil
import sys

# Case: the input that it replaces (the first floorplan or the placed
# design) and the texts that one FAIL line of the check must hold
CASES = {
    "release_1_3_floorplan": ("first", ["outline is", "height to width"]),
    "die_stretched": ("first", ["die area"]),
    "channel_narrow": ("placed", ["channel of", "before u_raw_buffer.u_row_buffer.g_sram\\[1\\]"]),
}
NARROWED = "u_raw_buffer.u_row_buffer.g_sram\\[1\\].u_sram.u_macro"
DIE = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")
PLACE = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)")


def damage(case, arguments):
    if case == "release_1_3_floorplan":
        # The wide floorplan of release 1.3 under the tall outline's settings
        shutil.copyfile(arguments.release_first, arguments.out)
        return
    path = arguments.first if CASES[case][0] == "first" else arguments.placed
    with open(path) as handle:
        lines = handle.readlines()
    if case == "die_stretched":
        # The die grows by 1% each way, so the ratio holds and the area does not
        index = next(index for index, line in enumerate(lines) if DIE.match(line))
        x1, y1, x2, y2 = (int(value) for value in DIE.match(lines[index]).groups())
        lines[index] = f"DIEAREA ( {x1} {y1} ) ( {round(x2 * 1.01)} {round(y2 * 1.01)} ) ;\n"
    elif case == "channel_narrow":
        # Raw SRAM 1 moves 0.6 um west into the channel of its pair
        index = next(index for index, line in enumerate(lines) if line.lstrip().startswith(f"- {NARROWED} "))
        match = PLACE.search(lines[index])
        units = next(int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS"))
        x = int(match.group(2)) - round(0.6 * units)
        lines[index] = lines[index][:match.start()] + f"+ {match.group(1)} ( {x} {match.group(3)} )" + \
            lines[index][match.end():]
    else:
        raise ValueError(f"unknown case {case}")
    with open(arguments.out, "w") as handle:
        handle.writelines(lines)


def main():
    parser = argparse.ArgumentParser(description="Writes a bad input of the floorplan check for one case")
    parser.add_argument("--cases", action="store_true", help="list the cases and the input that each replaces")
    parser.add_argument("--case")
    parser.add_argument("--expect", help="check that this log of the case's run holds the case's FAIL line")
    parser.add_argument("--first", help="the tall outline's first floorplan")
    parser.add_argument("--placed", help="the tall outline's placed design")
    parser.add_argument("--release-first", help="release 1.3's first floorplan")
    parser.add_argument("--out")
    arguments = parser.parse_args()

    if arguments.cases:
        print("\n".join(f"{name} {input_name}" for name, (input_name, _) in CASES.items()))
        return 0
    if arguments.case not in CASES:
        raise ValueError(f"unknown case {arguments.case}")
    if arguments.expect:
        texts = CASES[arguments.case][1]
        with open(arguments.expect) as handle:
            lines = [line for line in handle.read().splitlines() if line.startswith("FAIL ")]
        found = [line for line in lines if all(text in line for text in texts)]
        print(f"damage case {arguments.case}: " +
              (f"caught, {found[0]}" if found else f"failed, but no FAIL line holds '{' ... '.join(texts)}'"))
        return 0 if found else 1

    damage(arguments.case, arguments)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, StopIteration, TypeError) as error:
        print(f"damage: {error}")
        sys.exit(1)
