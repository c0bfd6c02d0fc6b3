"""Wires and vias by layer that differ between two DEFs of one design, and the cells that moved or changed."""
import argparse
import collections
import re
import sys

ROUTE_WORD = re.compile(r"\( [^)]*\)|[^\s()]+")


def read_def(path):
    """Placed cells, and for each net the set of its wire and via shapes (layer, points or via)."""
    cells = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "COMPONENTS":
                text = " ".join(statement)
                match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells[name] = (master, int(x), int(y), orient)
            elif section in ("NETS", "SPECIALNETS"):
                name = statement[1]
                nets[(section, name)] = route_shapes(statement)
            statement = []
    return cells, nets


def route_shapes(words):
    """Each routed segment of a net as (layer, description), counted."""
    shapes = collections.Counter()
    text = " ".join(words)
    for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b", text)[1:]:
        tokens = ROUTE_WORD.findall(part.split(" + ")[0].rstrip(" ;"))
        if not tokens:
            continue
        layer = tokens[0]
        points = [token for token in tokens[1:] if token.startswith("(")]
        vias = [token for token in tokens[1:]
                if not token.startswith("(") and not token.isdigit() and token not in ("RECT", "MASK", "TAPER", "VIRTUAL")]
        shapes[(layer, " ".join(points) + " " + " ".join(vias))] += 1
        for via in vias:
            shapes[(via_layer(via), "via " + via + " " + (points[-1] if points else ""))] += 1
    return shapes


def via_layer(via):
    """The cut layer of a via, from its name as the kit and the router write it."""
    match = re.match(r"VIA(\d)(\d)", via, flags=re.I) or re.search(r"M(\d)[_ ]?M(\d)", via, flags=re.I)
    if match:
        return f"V{match.group(1)}{match.group(2)}"
    return "via " + via


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    arguments = parser.parse_args()

    cells_before, nets_before = read_def(arguments.before)
    cells_after, nets_after = read_def(arguments.after)
    if not cells_before or not nets_before or not cells_after or not nets_after:
        print("LAYER CHANGES FAIL: a DEF has no components or no nets")
        return 1

    moved = sorted(name for name in cells_before if name in cells_after and cells_before[name] != cells_after[name])
    added = sorted(set(cells_after) - set(cells_before))
    removed = sorted(set(cells_before) - set(cells_after))
    print(f"cells: {len(cells_before)} before, {len(cells_after)} after, {len(added)} added, "
          f"{len(removed)} removed, {len(moved)} moved or changed")
    for name in (added + removed + moved)[:10]:
        print(f"  {name}")

    changed_nets = 0
    by_layer = collections.defaultdict(lambda: [0, 0])
    for key in sorted(set(nets_before) | set(nets_after)):
        before = nets_before.get(key, collections.Counter())
        after = nets_after.get(key, collections.Counter())
        if before == after:
            continue
        changed_nets += 1
        for (layer, _), count in (after - before).items():
            by_layer[layer][0] += count
        for (layer, _), count in (before - after).items():
            by_layer[layer][1] += count
    print(f"nets whose wires or vias changed: {changed_nets}")
    print(f"{'layer':<8} {'added':>7} {'removed':>8}")
    for layer in sorted(by_layer):
        print(f"{layer:<8} {by_layer[layer][0]:>7} {by_layer[layer][1]:>8}")
    print("LAYER CHANGES " + ("PASS" if not added and not removed and not moved else "FAIL: cells differ"))
    return 0 if not added and not removed and not moved else 1


if __name__ == "__main__":
    sys.exit(main())
