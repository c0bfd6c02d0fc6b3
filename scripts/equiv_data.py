#!/usr/bin/env python3
# Check of the register data that scripts/equiv_cut.py freed on both sides
#
# The cut's two cone files hold each freed register's lost next state and the
# REVISION read condition. ABC proves over every register state that the read
# condition is the same in both netlists, that each register loads the same
# in both outside it and the value given for its side at it, that it holds
# only at the address given, and that it can hold at all. Exit 1 means that
# the netlists differ, exit 2 that a claim has no answer or that the read
# condition is not the one named.
import argparse
import re
import subprocess
import sys
import tempfile


class DataError(Exception):
    pass


def read_cones(path, side):
    """Inputs, outputs and the .names lines of a cone file, internal names marked with the side."""
    with open(path) as blif:
        text = blif.read().replace("\\\n", " ")
    inputs = outputs = None
    for line in text.splitlines():
        words = line.split()
        if words and words[0] == ".inputs":
            inputs = words[1:]
        elif words and words[0] == ".outputs":
            outputs = words[1:]
    if inputs is None or outputs is None or "read" not in outputs or ".end" not in text:
        raise DataError(f"{path}: not a cone file of the cut")
    shared = set(inputs)
    body = []
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] in (".model", ".inputs", ".outputs", ".end"):
            continue
        if words[0] == ".names":
            words = [words[0]] + [word if word in shared else f"{side}:{word}" for word in words[1:]]
        body.append(" ".join(words))
    return inputs, [name for name in outputs if name != "read"], body


def run_abc(abc, inputs, lines, timeout):
    """ABC's answer for the one output of a miter: SATISFIABLE if it can be 1."""
    with tempfile.TemporaryDirectory() as folder:
        miter = f"{folder}/miter.blif"
        with open(miter, "w") as blif:
            blif.write(".model miter\n.inputs " + " ".join(inputs) + "\n.outputs claim\n")
            blif.write("\n".join(lines) + "\n.end\n")
        try:
            result = subprocess.run([abc, "-c", f"read_blif {miter}; strash; sat -C 0"], capture_output=True,
                                    text=True, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise DataError(f"no answer within {timeout} s")
    answers = re.findall(r"^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)", result.stdout, flags=re.M)
    if result.returncode != 0 or len(answers) != 1:
        raise DataError(f"ABC gave no answer (exit {result.returncode}): {(result.stdout + result.stderr)[-300:]}")
    return answers[0]


def main():
    parser = argparse.ArgumentParser(description="check of the register data that the cut freed")
    parser.add_argument("--golden", required=True, help="cone file of the golden netlist")
    parser.add_argument("--revised", required=True, help="cone file of the revised netlist")
    parser.add_argument("--golden-value", required=True, help="what the cut registers load at the read, bit k for the k-th")
    parser.add_argument("--revised-value", required=True)
    parser.add_argument("--read-address", nargs=3, metavar=("FORMAT", "FIRST", "VALUE"),
                        help="address registers, FORMAT %% (FIRST + bit) for bits 0 to 7, and the address of the read")
    parser.add_argument("--abc", required=True, help="ABC executable")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each claim")
    arguments = parser.parse_args()

    try:
        golden_inputs, golden_data, golden_lines = read_cones(arguments.golden, "golden")
        revised_inputs, revised_data, revised_lines = read_cones(arguments.revised, "revised")
        if golden_data != revised_data or not golden_data:
            raise DataError(f"the cone files cut different registers ({len(golden_data)} and {len(revised_data)})")
        inputs = sorted(set(golden_inputs) | set(revised_inputs))
        common = golden_lines + revised_lines
        values = {"golden": int(arguments.golden_value, 0), "revised": int(arguments.revised_value, 0)}
        claims = [("read condition equal", ".names golden:read revised:read claim\n10 1\n01 1", "UNSATISFIABLE", 1)]
        for index, name in enumerate(golden_data):
            claims.append((f"{name} equal outside the read",
                           f".names golden:read golden:{name} revised:{name} claim\n010 1\n001 1", "UNSATISFIABLE", 1))
            for side, value in values.items():
                bit = "1" if value >> index & 1 else "0"
                claims.append((f"{name} of the {side} netlist is {bit} at the read",
                               f".names {side}:read {side}:{name} claim\n1{'0' if bit == '1' else '1'} 1",
                               "UNSATISFIABLE", 1))
        if arguments.read_address:
            form, first, address = arguments.read_address[0], int(arguments.read_address[1]), int(arguments.read_address[2], 0)
            registers = [form % (first + bit) for bit in range(8)]
            inputs = sorted(set(inputs) | set(registers))
            rows = ["1" + "".join(("0" if address >> bit & 1 else "1") if bit == position else "-" for bit in range(8)) + " 1"
                    for position in range(8)]
            claims.append((f"read condition only at address 0x{address:02x}",
                           ".names golden:read " + " ".join(registers) + " claim\n" + "\n".join(rows), "UNSATISFIABLE", 2))
        claims.append(("read condition reachable", ".names golden:read claim\n1 1", "SATISFIABLE", 2))

        failed = []
        for label, line, expected, code in claims:
            answer = run_abc(arguments.abc, inputs, common + [line], arguments.timeout)
            status = "proved" if answer == expected else f"fails ({answer})"
            print(f"  {label}: {status}")
            if answer != expected:
                failed.append(2 if answer == "UNDECIDED" else code)
    except (DataError, OSError) as error:
        print(f"EQUIV DATA FAIL: {error}")
        sys.exit(2)
    if failed:
        print(f"EQUIV DATA FAIL: {len(failed)} of {len(claims)} claims fail")
        sys.exit(max(failed))
    print(f"cut data: {len(claims)} of {len(claims)} claims proved over {len(inputs)} registers and inputs")


if __name__ == "__main__":
    main()
