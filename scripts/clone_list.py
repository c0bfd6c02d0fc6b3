#!/usr/bin/env python3
# Clone list check: every listed register and clone is a placed scan flip-flop of the final layout
import argparse
import collections
import csv
import re
import sys


def placed_components(def_path):
    components = {}
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return components
            if inside and line.lstrip().startswith("- "):
                fields = line.split()
                components[fields[1].replace("\\", "")] = fields[2]
    raise ValueError(f"{def_path}: no COMPONENTS section")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    arguments = parser.parse_args()

    components = placed_components(arguments.def_path)
    clones = collections.defaultdict(list)
    errors = []
    with open(arguments.list, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != ["register", "clone", "fanout"]:
            raise ValueError(f"{arguments.list}: header is not register,clone,fanout")
        for number, row in enumerate(reader, start=2):
            if len(row) != 3 or not re.fullmatch(r"[1-9][0-9]*", row[2]):
                raise ValueError(f"{arguments.list}:{number}: unparsed row {row}")
            register, clone, fanout = row
            for name in (register, clone):
                master = components.get(name)
                if master is None:
                    errors.append(f"{name} is not in the final layout")
                elif not master.startswith("SDF"):
                    errors.append(f"{name} is a {master}, not a scan flip-flop")
            clones[register].append((clone, int(fanout)))

    # Table
    print(f"{'register':64s} {'copies':>6s}  fanouts")
    for register, copies in sorted(clones.items()):
        fanouts = " ".join(str(fanout) for _, fanout in copies)
        print(f"{register:64s} {len(copies):6d}  {fanouts}")
    added = sum(len(copies) for copies in clones.values()) - len(clones)
    print(f"{len(clones)} registers, {added} clones")

    if not clones:
        errors.append("the list names no register")
    for register, copies in clones.items():
        if register not in [clone for clone, _ in copies]:
            errors.append(f"{register} has no row of its own")
    for error in errors:
        print(f"error: {error}")
    print("CLONE LIST FAIL" if errors else "CLONE LIST PASS")
    return 1 if errors else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, StopIteration) as error:
        print(f"error: {error}")
        print("CLONE LIST FAIL")
        sys.exit(1)
