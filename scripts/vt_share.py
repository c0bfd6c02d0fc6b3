#!/usr/bin/env python3
# Share of standard cells by threshold voltage in a DEF
import argparse
import re
import sys

THRESHOLDS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")


class ReadError(Exception):
    pass


def read_lef_classes(paths):
    classes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) == 2:
                    master = words[1]
                elif words[:1] == ["CLASS"] and master is not None:
                    classes[master] = " ".join(words[1:]).rstrip(" ;")
                    master = None
    if not classes:
        raise ReadError("no cell classes found in the LEF files")
    return classes


def read_components(path):
    components = []
    declared = None
    with open(path) as handle:
        inside = False
        statement = ""
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise ReadError(f"{path}:{number}: cannot read '{line.strip()}'")
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = re.fullmatch(r"\s*-\s+(\S+)\s+(\S+)(\s+\+.*)?\s*;", statement)
            if not match:
                raise ReadError(f"{path}:{number}: cannot read component '{statement.strip()[:80]}'")
            components.append((match.group(1), match.group(2)))
            statement = ""
        else:
            raise ReadError(f"{path}: no complete COMPONENTS section")
    if statement.strip():
        raise ReadError(f"{path}: component left unfinished: '{statement.strip()[:80]}'")
    if declared != len(components):
        raise ReadError(f"{path}: COMPONENTS declares {declared}, the section holds {len(components)}")
    return components


def main():
    parser = argparse.ArgumentParser(description="Shares of SLVT, LVT and RVT cells in a DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--max-slvt", type=float, default=32.0, help="percent of logic cells")
    parser.add_argument("lefs", nargs="+")
    arguments = parser.parse_args()

    classes = read_lef_classes(arguments.lefs)
    components = read_components(arguments.def_file)

    # Classification
    # Taps, fillers and decaps are counted apart, since the flow places them
    # in RVT and they would dilute the share of logic cells.
    logic = dict.fromkeys(THRESHOLDS.values(), 0)
    physical = dict.fromkeys(THRESHOLDS.values(), 0)
    macros = 0
    unclassified = []
    for name, master in components:
        cell_class = classes.get(master)
        if cell_class is None:
            unclassified.append(f"{name} ({master}, in no LEF)")
            continue
        if cell_class.startswith("BLOCK"):
            macros += 1
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if not match:
            unclassified.append(f"{name} ({master})")
            continue
        group = physical if cell_class.startswith(PHYSICAL_CLASSES) else logic
        group[THRESHOLDS[match.group(1)]] += 1

    logic_total = sum(logic.values())
    all_total = logic_total + sum(physical.values())
    print(f"{arguments.def_file}: {len(components)} components, {macros} macros")
    print(f"{'':8}{'logic cells':>20}{'all standard cells':>24}")
    for threshold in THRESHOLDS.values():
        both = logic[threshold] + physical[threshold]
        print(f"{threshold:8}{logic[threshold]:>10}{100.0 * logic[threshold] / max(logic_total, 1):>9.1f}%"
              f"{both:>14}{100.0 * both / max(all_total, 1):>9.1f}%")
    print(f"{'total':8}{logic_total:>10}{'':10}{all_total:>14}")

    failures = 0
    if unclassified:
        print(f"FAIL {len(unclassified)} cells without a threshold: {', '.join(unclassified[:5])}")
        failures += 1
    if logic_total == 0:
        print("FAIL no logic cells found")
        failures += 1
    slvt_share = 100.0 * logic["SLVT"] / max(logic_total, 1)
    if slvt_share > arguments.max_slvt:
        print(f"FAIL SLVT is {slvt_share:.1f}% of logic cells, limit {arguments.max_slvt:g}%")
        failures += 1
    print("VT SHARE FAIL" if failures else f"VT SHARE PASS: SLVT {slvt_share:.1f}% of logic cells (limit {arguments.max_slvt:g}%)")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ReadError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        print("VT SHARE FAIL")
        sys.exit(1)
