#!/usr/bin/env python3
# Damaged copies of the spare stage's DEF and spare list, one case at a time
import argparse
import re
import sys

# Case: check target, make options, text that the check's errors must hold
CASES = {
    "spare_removed": ("spare-check", "", "c05 has 0 nand2"),
    "spare_moved": ("spare-check", "", "spare_c11_inverter_1 is placed at"),
    "spare_resized": ("spare-check", "", "spare_c20_buffer_0 is a BUFx3"),
    "spare_wrong_vt": ("spare-check", "", "spare_c02_xor2_0 is a XOR2x1_ASAP7_75t_R"),
    "spare_input_open": ("spare-check", "", "spare_c07_aoi22_0/B2 is on no net"),
    "spare_input_wrong_tie": ("spare-check", "", "spare_c07_nor2_0/A is on spare_c07_tie_low"),
    "spare_output_connected": ("spare-check", "", "spare_c15_inverter_0/Y drives"),
    "spare_flop_in_chain": ("spare-check", "", "spare_c03_flip_flop_0/SI is on"),
    "used_flop_in_chain": ("spare-check", "SPARE_USED={out}/used.txt", "spare_c03_flip_flop_1/SI is on"),
    "used_spare_moved": ("spare-check", "SPARE_USED={out}/used.txt", "spare_c09_and2_0 is placed at"),
    "list_row_missing": ("spare-check", "", "spare_c26_or2_0 is in the layout but not in the list"),
    "reach_west_xor2": ("spare-reach", "", "from the nearest xor2, over"),
    "site_moved": ("spare-check", "SPARE_SITES={out}/sites.csv", "from the site of c12"),
    "reach_kind_missing": ("spare-reach", "", "no spare of kind oai22"),
    "revision_split": ("revision-pairs", "", "bit 3: the pair does not abut"),
    "revision_rows": ("revision-pairs", "", "bit 6: the pair is not in one row"),
    "revision_swapped": ("revision-pairs", "", "the pairs set"),
    "revision_both_drive": ("revision-pairs", "", "bit 5: 2 cells of the pair drive"),
    "revision_master": ("revision-pairs", "", "bit 0: u_ring_node.g_revision[0].u_bit.u_high is a TIEHIx1_ASAP7_75t_L"),
    "revision_value": ("revision-pairs", "REVISION_BITS=0x11", "not 0x11"),
}


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Def:
    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.readlines()
        self.start = {}
        for index, line in enumerate(self.lines):
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["NETS"]) and len(words) == 3:
                self.start[words[0]] = index
        if set(self.start) != {"COMPONENTS", "NETS"}:
            raise ValueError(f"{path}: no COMPONENTS or NETS section")

    def section(self, name):
        index = self.start[name] + 1
        while not self.lines[index].startswith("END " + name):
            yield index
            index += 1

    def count(self, name, change):
        index = self.start[name]
        words = self.lines[index].split()
        self.lines[index] = f"{name} {int(words[1]) + change} ;\n"

    def component(self, name):
        prefix = f"- {escaped(name)} "
        for index in self.section("COMPONENTS"):
            if self.lines[index].lstrip().startswith(prefix):
                return index
        raise ValueError(f"no component {name}")

    def remove(self, name):
        del self.lines[self.component(name)]
        self.count("COMPONENTS", -1)
        self._reindex()
        pattern = re.compile(r" \( " + re.escape(escaped(name)) + r" \S+ \)")
        for index in self.section("NETS"):
            if "(" in self.lines[index]:
                self.lines[index] = pattern.sub("", self.lines[index])

    def _reindex(self):
        for index, line in enumerate(self.lines):
            if line.startswith("NETS "):
                self.start["NETS"] = index

    def move(self, name, dx, dy, orient=None):
        index = self.component(name)
        line = self.lines[index]
        match = re.search(r"\( (-?\d+) (-?\d+) \) (\S+)", line)
        x, y = int(match.group(1)) + dx, int(match.group(2)) + dy
        self.lines[index] = line[:match.start()] + f"( {x} {y} ) {orient or match.group(3)}" + line[match.end():]

    def resize(self, name, master):
        index = self.component(name)
        words = self.lines[index].split(" ")
        position = words.index(escaped(name))
        words[position + 1] = master
        self.lines[index] = " ".join(words)

    def master(self, name):
        line = self.lines[self.component(name)]
        return line.split()[2]

    def net_of(self, name, pin):
        token = f"( {escaped(name)} {pin} )"
        for index in self.section("NETS"):
            if token in self.lines[index]:
                return index, self.lines[index].split()[1]
        return None, None

    def disconnect(self, name, pin):
        index, net = self.net_of(name, pin)
        if index is None:
            raise ValueError(f"{name}/{pin} is on no net")
        self.lines[index] = self.lines[index].replace(f" ( {escaped(name)} {pin} )", "", 1)
        return net

    def connect(self, name, pin, net):
        prefix = f"- {net} "
        for index in self.section("NETS"):
            line = self.lines[index]
            if line.lstrip().startswith(prefix):
                position = line.index(prefix) + len(prefix)
                self.lines[index] = line[:position] + f"( {escaped(name)} {pin} ) " + line[position:]
                return
        raise ValueError(f"no net {net}")

    def find_net(self, test):
        for index in self.section("NETS"):
            line = self.lines[index]
            if line.lstrip().startswith("- ") and test(line):
                return line.split()[1]
        raise ValueError("no net fits the case")

    def write(self, path):
        with open(path, "w") as handle:
            handle.writelines(self.lines)


def pins(line):
    return re.findall(r"\( (\S+) (\S+) \)", line.split(" + ")[0])


def logic_net(line):
    found = pins(line)
    return len(found) >= 2 and not line.split()[1].startswith("spare_") and all(
        owner != "PIN" and not owner.startswith(("spare_", "u_ring_node.g_revision")) for owner, _ in found)


def chain_net(line):
    found = [pin for _, pin in pins(line)]
    return "QN" in found and "SI" in found


def revision_driver(layout, bit):
    for kind, pin in (("high", "H"), ("low", "L")):
        name = f"u_ring_node.g_revision[{bit}].u_bit.u_{kind}"
        index, net = layout.net_of(name, pin)
        if index is not None and len(pins(layout.lines[index])) >= 2:
            return name, pin, net
    raise ValueError(f"no driving cell for REVISION bit {bit}")


def partner(layout, name):
    """The other cell of a REVISION pair and its output, taken off any net it is on"""
    other, pin = (name[:-3] + "high", "H") if name.endswith("_low") else (name[:-4] + "low", "L")
    if layout.net_of(other, pin)[0] is not None:
        layout.disconnect(other, pin)
    return other, pin


def cluster_middles(rows):
    """Mean place of each cluster's spares in the list, from the cells' corners"""
    places = {}
    for row in rows[1:]:
        fields = row.strip().split(",")
        places.setdefault(fields[3], []).append((float(fields[4]), float(fields[5])))
    return {cluster: (sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots))
            for cluster, spots in places.items()}


def damage(case, layout, rows, out):
    if case == "spare_removed":
        layout.remove("spare_c05_nand2_0")
    elif case == "spare_moved":
        layout.move("spare_c11_inverter_1", 1080, 0)
    elif case == "spare_resized":
        layout.resize("spare_c20_buffer_0", layout.master("spare_c20_buffer_0").replace("BUFx2", "BUFx3"))
    elif case == "spare_wrong_vt":
        layout.resize("spare_c02_xor2_0", re.sub(r"_(SL|L)$", "_R", layout.master("spare_c02_xor2_0")))
    elif case == "spare_input_open":
        layout.disconnect("spare_c07_aoi22_0", "B2")
    elif case == "spare_input_wrong_tie":
        layout.disconnect("spare_c07_nor2_0", "A")
        layout.connect("spare_c07_nor2_0", "A", "spare_c07_tie_low")
    elif case == "spare_output_connected":
        layout.connect("spare_c15_inverter_0", "Y", layout.find_net(logic_net))
    elif case in ("spare_flop_in_chain", "used_flop_in_chain"):
        flop = "spare_c03_flip_flop_0" if case == "spare_flop_in_chain" else "spare_c03_flip_flop_1"
        layout.disconnect(flop, "SI")
        layout.connect(flop, "SI", layout.find_net(chain_net))
        if case == "used_flop_in_chain":
            with open(f"{out}/used.txt", "w") as handle:
                handle.write(flop + "\n")
    elif case == "used_spare_moved":
        layout.connect("spare_c09_and2_0", "Y", layout.find_net(logic_net))
        layout.move("spare_c09_and2_0", 540, 0)
        with open(f"{out}/used.txt", "w") as handle:
            handle.write("spare_c09_and2_0\n")
    elif case == "list_row_missing":
        rows[:] = [row for row in rows if not row.startswith("spare_c26_or2_0,")]
    elif case == "reach_west_xor2":
        # Every cluster west of two thirds of the way from the westernmost
        # cluster to the easternmost, so the case holds for any site plan
        middles = cluster_middles(rows)
        xs = [x for x, _ in middles.values()]
        bound = min(xs) + 2 * (max(xs) - min(xs)) / 3
        for cluster, (x, _) in sorted(middles.items()):
            if x < bound:
                layout.remove(f"spare_{cluster}_xor2_0")
    elif case == "site_moved":
        # Sites at the clusters' middles, but c12's 25 um east of its own
        with open(f"{out}/sites.csv", "w") as handle:
            handle.write("cluster,x_um,y_um,region\n")
            for cluster, (x, y) in sorted(cluster_middles(rows).items()):
                handle.write(f"{cluster},{x + (25.0 if cluster == 'c12' else 0.0):.3f},{y:.3f},any\n")
    elif case == "reach_kind_missing":
        for cluster in range(28):
            layout.remove(f"spare_c{cluster:02d}_oai22_0")
    elif case == "revision_split":
        layout.move("u_ring_node.g_revision[3].u_bit.u_high", 540, 0)
    elif case == "revision_rows":
        layout.move("u_ring_node.g_revision[6].u_bit.u_low", 0, 270 * 4)
    elif case == "revision_swapped":
        name, pin, net = revision_driver(layout, 2)
        other = name[:-4] + "high" if name.endswith("_low") else name[:-5] + "low"
        layout.disconnect(name, pin)
        layout.connect(*partner(layout, name), net)
    elif case == "revision_both_drive":
        name, pin, net = revision_driver(layout, 5)
        layout.connect(*partner(layout, name), net)
    elif case == "revision_master":
        layout.resize("u_ring_node.g_revision[0].u_bit.u_high", "TIEHIx1_ASAP7_75t_L")
    elif case == "revision_value":
        pass
    else:
        raise ValueError(f"unknown case {case}")


def main():
    parser = argparse.ArgumentParser(description="Writes damaged.def and damaged.csv for one case")
    parser.add_argument("--cases", action="store_true", help="list the cases: name, target, make options")
    parser.add_argument("--case")
    parser.add_argument("--expect", help="check that this log of the case's run holds the case's error")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--list", dest="list_path")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if arguments.cases:
        for name, (target, options, _) in CASES.items():
            print(name, target, options.format(out=arguments.out))
        return 0
    if arguments.case not in CASES:
        raise ValueError(f"unknown case {arguments.case}")
    if arguments.expect:
        text = CASES[arguments.case][2]
        with open(arguments.expect) as handle:
            lines = handle.read().splitlines()
        found = any(line.startswith("error: ") and text in line for line in lines)
        print(f"damage case {arguments.case}: " + ("caught" if found else f"failed, but no error holds '{text}'"))
        return 0 if found else 1

    layout = Def(arguments.def_path)
    with open(arguments.list_path) as handle:
        rows = handle.readlines()
    damage(arguments.case, layout, rows, arguments.out)
    layout.write(f"{arguments.out}/damaged.def")
    with open(f"{arguments.out}/damaged.csv", "w") as handle:
        handle.writelines(rows)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"damage: {error}")
        sys.exit(1)
