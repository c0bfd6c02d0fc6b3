#!/usr/bin/env python3
# Damaged copies of a final DEF for the SRAM place check, one case at a time
import argparse
import re
import sys

# Case: text that the check's errors must hold
CASES = {
    "sram_moved": "u_chroma_buffer.u_row_buffer.g_sram[2].u_sram.u_macro stands at",
    "sram_missing": "u_raw_buffer.u_row_buffer.g_sram[1].u_sram.u_macro is missing",
    "def_cut": "section from line",
}
MOVED = "u_chroma_buffer.u_row_buffer.g_sram\\[2\\].u_sram.u_macro"
REMOVED = "u_raw_buffer.u_row_buffer.g_sram\\[1\\].u_sram.u_macro"


def site_width(lines):
    for line in lines:
        words = line.split()
        if words[:1] == ["ROW"] and "STEP" in words:
            return int(words[words.index("STEP") + 1])
    raise ValueError("no ROW with a STEP")


def component(lines, name):
    for index, line in enumerate(lines):
        if line.lstrip().startswith(f"- {name} "):
            return index
    raise ValueError(f"no component {name}")


def damage(case, lines):
    if case == "sram_moved":
        # One site east
        index = component(lines, MOVED)
        match = re.search(r"\( (-?\d+) (-?\d+) \)", lines[index])
        x = int(match.group(1)) + site_width(lines)
        lines[index] = lines[index][:match.start()] + f"( {x} {match.group(2)} )" + lines[index][match.end():]
    elif case == "sram_missing":
        del lines[component(lines, REMOVED)]
        for index, line in enumerate(lines):
            words = line.split()
            if words[:1] == ["COMPONENTS"] and len(words) == 3:
                lines[index] = f"COMPONENTS {int(words[1]) - 1} ;\n"
                break
    elif case == "def_cut":
        # The file ends halfway through its components
        start = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS "))
        end = next(index for index, line in enumerate(lines) if line.startswith("END COMPONENTS"))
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
    except (OSError, ValueError) as error:
        print(f"damage: {error}")
        sys.exit(1)
