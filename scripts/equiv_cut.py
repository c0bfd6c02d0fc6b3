#!/usr/bin/env python3
# Copy of a flat netlist cut for a netlist-to-netlist equivalence proof
#
# Each REVISION bit's tie cells are removed and the net that the pair drives
# becomes a primary input named after the bit (revision_tie_<bit>), so the
# proof holds for any value of the eight bits. The tie cell that drove the
# net gives the value that the netlist reads, which must match --revision.
# Spare cells are removed once every net they touch is shown to reach no
# other cell and no port. Scan outputs become plain wires.
import argparse
import fnmatch
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*(?::\s*\d+\s*)?\])?")
BUFFER = re.compile(r"(BUFx|HB\dx)")
INVERTER = re.compile(r"INVx")
FLOP_FAMILY = re.compile(r"([A-Z]+)x\d+[a-z]*_ASAP7_75t_(?:L|R|SL)$")
FLOP_OUTPUTS = ("Q", "QN")
TIE_CELLS = {"TIEHIx1_ASAP7_75t_R": ("H", 1), "TIELOx1_ASAP7_75t_R": ("L", 0)}
PHYSICAL_ONLY = ("TAPCELL_*", "*FILLER*", "DECAP*")
DECLARATIONS = ("input", "output", "inout", "wire")


class CutError(Exception):
    pass


def name_of(token):
    if token.startswith("\\"):
        return token[1:].strip()
    return re.sub(r"\s+", "", token)


def split_statements(text):
    statements = []
    start = 0
    index = 0
    while index < len(text):
        character = text[index]
        if character == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if text.startswith("/*", index):
            end = text.find("*/", index)
            if end < 0:
                raise CutError("unterminated comment")
            index = end + 2
            continue
        if text.startswith("//", index):
            end = text.find("\n", index)
            index = len(text) if end < 0 else end
            continue
        if character == ";":
            statements.append(text[start:index + 1])
            start = index + 1
        index += 1
    return statements, text[start:]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def connections(body):
    """Pin connections of an instance body as (pin, start, end) spans of each expression."""
    spans = []
    index = 0
    while True:
        match = re.compile(r"\.\s*([\w$]+)\s*\(").search(body, index)
        if match is None:
            return spans
        depth = 1
        cursor = match.end()
        while depth:
            if cursor >= len(body):
                raise CutError(f"unbalanced connection of pin {match.group(1)}")
            character = body[cursor]
            if character == "\\":
                while cursor < len(body) and not body[cursor].isspace():
                    cursor += 1
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            cursor += 1
        spans.append((match.group(1), match.end(), cursor - 1))
        index = cursor


class Netlist:
    def __init__(self, text, top):
        statements, self.tail = split_statements(text)
        self.items = []
        self.header = None
        for text_of in statements:
            plain = strip_comments(text_of).strip()
            if plain.startswith("module"):
                found = re.match(r"module\s+(\\\S+|[\w$]+)", plain)
                if found and name_of(found.group(1)) == top:
                    self.header = len(self.items)
            self.items.append({"text": text_of, "kind": self.kind(plain)})
        if self.header is None:
            raise CutError(f"no module {top}")
        if "endmodule" not in self.tail and not any("endmodule" in item["text"] for item in self.items):
            raise CutError("no endmodule")
        for item in self.items:
            self.parse(item)

    @staticmethod
    def kind(plain):
        first = plain.split(None, 1)[0] if plain else ""
        if plain.startswith("module") or plain.startswith("endmodule"):
            return "module"
        if first in DECLARATIONS:
            return "declaration"
        if first == "assign":
            return "assign"
        return "instance"

    def parse(self, item):
        plain = strip_comments(item["text"]).strip()
        if plain.startswith("endmodule"):
            plain = plain[len("endmodule"):].strip()
            item["kind"] = self.kind(plain)
        item["plain"] = plain
        if item["kind"] == "instance":
            found = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;$", plain, re.S)
            if found is None:
                raise CutError(f"statement not read: {plain[:120]}")
            item["master"] = found.group(1)
            item["name"] = name_of(found.group(2))
            body = found.group(3)
            item["pins"] = {pin: body[start:end] for pin, start, end in connections(body)}
            item["nets"] = {name_of(token) for expression in item["pins"].values() for token in TOKEN.findall(expression)}
        elif item["kind"] == "assign":
            item["nets"] = {name_of(token) for token in TOKEN.findall(plain[len("assign"):].rstrip(";"))}
        elif item["kind"] == "declaration":
            found = re.match(r"(input|output|inout|wire)\s*(\[[^\]]*\])?\s*(.*);$", plain, re.S)
            if found is None:
                raise CutError(f"declaration not read: {plain[:120]}")
            item["direction"] = found.group(1)
            item["range"] = found.group(2) or ""
            item["names"] = [name_of(token) for token in re.split(r"\s*,\s*", found.group(3).strip())]
        else:
            item["nets"] = set()

    def instances(self):
        return [item for item in self.items if item["kind"] == "instance" and not item.get("removed")]

    def users(self):
        table = {}
        for index, item in enumerate(self.items):
            if item.get("removed") or item["kind"] not in ("instance", "assign"):
                continue
            for net in item["nets"]:
                table.setdefault(net, set()).add(index)
        return table

    def ports(self):
        names = {}
        for item in self.items:
            if item["kind"] == "declaration" and item["direction"] != "wire" and not item.get("removed"):
                for name in item["names"]:
                    names[name] = item["direction"]
        return names

    def base(self, net):
        return re.sub(r"\[.*$", "", net)

    def drop_declaration(self, net):
        for item in self.items:
            if item["kind"] == "declaration" and item["direction"] == "wire" and net in item["names"]:
                item["names"].remove(net)
                if item["names"]:
                    item["text"] = f"\n wire {item['range']} {', '.join(escape(name) for name in item['names'])};"
                else:
                    item["removed"] = True

    def rename(self, item, old, new):
        plain = item["text"]
        # An escaped name ends at white space, so one is kept after it
        replacement = new + " " if new.startswith("\\") else new
        def swap(match):
            return replacement if name_of(match.group(0)) == old else match.group(0)
        found = re.match(r"(\s*[A-Za-z_][\w$]*\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\()(.*)(\)\s*;\s*)$", plain, re.S)
        if found is None:
            raise CutError(f"cannot rename {old} in {plain.strip()[:120]}")
        body = found.group(2)
        pieces = []
        last = 0
        for _, start, end in connections(body):
            pieces.append(body[last:start])
            pieces.append(TOKEN.sub(swap, body[start:end]))
            last = end
        pieces.append(body[last:])
        item["text"] = found.group(1) + "".join(pieces) + found.group(3)

    def add_input(self, name):
        header = self.items[self.header]
        header["text"] = re.sub(r"\)\s*;\s*$", f",\n    {name});", header["text"])
        self.items.insert(self.header + 1, {"text": f"\n input {name};", "kind": "declaration", "direction": "input",
                                            "range": "", "names": [name], "plain": ""})

    def remove_port(self, name):
        header = self.items[self.header]
        found = re.match(r"(.*?\bmodule\s+(?:\\\S+\s|[\w$]+)\s*\()(.*)(\)\s*;\s*)$", header["text"], re.S)
        if found is None:
            raise CutError("module header not read")
        names = [part.strip() for part in found.group(2).split(",")]
        if name not in names:
            raise CutError(f"no port {name} in the module header")
        names.remove(name)
        header["text"] = found.group(1) + ",\n    ".join(names) + found.group(3)
        for item in self.items:
            if item["kind"] == "declaration" and item["direction"] != "wire" and name in item["names"]:
                if len(item["names"]) != 1:
                    raise CutError(f"port {name} is declared together with others")
                item["direction"] = "wire"
                item["text"] = f"\n wire {item['range']} {name};"
                return
        raise CutError(f"port {name} has no declaration")

    def write(self):
        return "".join(item["text"] for item in self.items if not item.get("removed")) + self.tail


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name) else "\\" + name + " "


def cut_revision(netlist, width, stem):
    users = netlist.users()
    ports = netlist.ports()
    by_name = {item["name"]: index for index, item in enumerate(netlist.items) if item["kind"] == "instance"}
    value = 0
    inputs = []
    print(f"{'bit':>3}  {'driver':40} {'loads':>5}  net")
    for bit in range(width):
        cells = [index for name, index in by_name.items() if name.startswith(f"{stem}[{bit}].")]
        if not cells:
            raise CutError(f"bit {bit}: no tie cell under {stem}[{bit}]")
        driven = []
        for index in cells:
            item = netlist.items[index]
            if item["master"] not in TIE_CELLS:
                raise CutError(f"bit {bit}: {item['name']} is a {item['master']}, not a tie cell")
            pin, level = TIE_CELLS[item["master"]]
            if set(item["pins"]) - {pin}:
                raise CutError(f"bit {bit}: {item['name']} has pins other than {pin}")
            expression = item["pins"].get(pin, "").strip()
            net = name_of(expression) if expression else None
            if net is not None and not TOKEN.fullmatch(expression):
                raise CutError(f"bit {bit}: {item['name']} drives an expression, {expression}")
            loads = sorted(users.get(net, set()) - {index}) if net else []
            if net and (net in ports or netlist.base(net) in ports):
                raise CutError(f"bit {bit}: {item['name']} drives port {net}")
            if loads:
                driven.append((item, level, net, loads))
            elif net:
                netlist.drop_declaration(net)
            item["removed"] = True
        if len(driven) != 1:
            raise CutError(f"bit {bit}: {len(driven)} tie cells of the pair have loads, not one")
        item, level, net, loads = driven[0]
        new = f"revision_tie_{bit}"
        for index in loads:
            netlist.rename(netlist.items[index], net, new)
        netlist.drop_declaration(net)
        inputs.append(new)
        value |= level << bit
        print(f"{bit:>3}  {item['name'] + ' (' + str(level) + ')':40} {len(loads):>5}  {net} -> {new}")

    # Inserted last, since a new statement moves the indices above
    for new in inputs:
        netlist.add_input(new)
    return value


def cut_spares(netlist, pattern):
    users = netlist.users()
    ports = netlist.ports()
    spares = {index for index, item in enumerate(netlist.items)
              if item["kind"] == "instance" and not item.get("removed") and fnmatch.fnmatchcase(item["name"], pattern)}
    nets = set()
    for index in spares:
        nets |= netlist.items[index]["nets"]
    for net in sorted(nets):
        if net in ports or netlist.base(net) in ports:
            raise CutError(f"spare net {net} is a port")
        others = users.get(net, set()) - spares
        if others:
            names = ", ".join(sorted(netlist.items[index].get("name", "assign") for index in others)[:4])
            raise CutError(f"spare net {net} reaches cells that are not spares: {names}")
    for index in spares:
        netlist.items[index]["removed"] = True
    for net in nets:
        netlist.drop_declaration(net)
    return len(spares), len(nets)


def fold_clones(netlist, suffix):
    instances = netlist.instances()
    by_name = {item["name"]: item for item in instances}
    through = {}
    for item in instances:
        if BUFFER.match(item["master"]) or INVERTER.match(item["master"]):
            through[item["pins"].get("Y", "").strip()] = item

    def root(expression):
        net = name_of(expression.strip())
        inverted = 0
        for _ in range(10000):
            cell = through.get(net)
            if cell is None:
                return net, inverted
            inverted ^= bool(INVERTER.match(cell["master"]))
            net = name_of(cell["pins"]["A"].strip())
        raise CutError(f"buffer loop at {net}")

    users = netlist.users()
    index_of = {id(item): index for index, item in enumerate(netlist.items)}
    clones = [item for item in instances if re.search(suffix + "$", item["name"])]
    sources = set()
    for clone in clones:
        source = by_name.get(re.sub(suffix + "$", "", clone["name"]))
        if source is None:
            raise CutError(f"clone {clone['name']} has no source register")
        families = [FLOP_FAMILY.match(item["master"]) for item in (clone, source)]
        if not all(families) or families[0].group(1) != families[1].group(1) or set(clone["pins"]) != set(source["pins"]):
            raise CutError(f"clone {clone['name']} is a {clone['master']}, unlike its source's {source['master']}")
        for pin in clone["pins"]:
            if pin in FLOP_OUTPUTS or pin == "SI":
                continue
            if root(clone["pins"][pin]) != root(source["pins"][pin]):
                raise CutError(f"clone {clone['name']} pin {pin} does not come from its source's driver "
                               f"({root(clone['pins'][pin])} against {root(source['pins'][pin])})")
        clone_index = index_of[id(clone)]
        for pin in FLOP_OUTPUTS:
            if pin not in clone["pins"]:
                continue
            old = name_of(clone["pins"][pin].strip())
            new_expression = source["pins"].get(pin, "").strip()
            if not new_expression:
                raise CutError(f"clone {clone['name']} drives {pin}, which its source leaves open")
            for index in users.get(old, set()) - {clone_index}:
                item = netlist.items[index]
                netlist.rename(item, old, new_expression)
                item["nets"] = (item["nets"] - {old}) | {name_of(new_expression)}
            netlist.drop_declaration(old)
        clone["removed"] = True
        sources.add(source["name"])
    return len(clones), len(sources)


def cut_physical(netlist):
    count = 0
    for item in netlist.instances():
        if any(fnmatch.fnmatchcase(item["master"], pattern) for pattern in PHYSICAL_ONLY):
            if item["nets"]:
                raise CutError(f"{item['name']} ({item['master']}) has signal connections")
            item["removed"] = True
            count += 1
    return count


def swap_master(netlist, instance, old, new):
    for item in netlist.instances():
        if item["name"] == instance:
            master = item["master"]
            if not master.startswith(old):
                raise CutError(f"damage: {instance} is a {master}, which does not start with {old}")
            item["text"] = re.sub(r"^(\s*)" + re.escape(master), lambda match: match.group(1) + new + master[len(old):],
                                  item["text"], count=1)
            item["master"] = new + master[len(old):]
            print(f"damaged: {instance} is now a {item['master']}, was a {master}")
            return
    raise CutError(f"damage: no instance {instance}")


def main():
    parser = argparse.ArgumentParser(description="netlist copy for the equivalence proof")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="rmsc")
    parser.add_argument("--revision", required=True, help="value that the REVISION ties must give, such as 0x20")
    parser.add_argument("--width", type=int, default=8)
    parser.add_argument("--revision-cells", default="u_ring_node.g_revision")
    parser.add_argument("--spares", default="spare_*", help="instances to remove, a glob")
    parser.add_argument("--remove-output", action="append", default=[], help="output port to turn into a wire")
    parser.add_argument("--clones", default="_clone[0-9]+", help="name ending of register clones to fold onto their source")
    parser.add_argument("--swap", nargs=3, metavar=("INSTANCE", "OLD", "NEW"),
                        help="damage: the start OLD of one instance's master becomes NEW, such as AND2 to OR2")
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist) as source:
            netlist = Netlist(source.read(), arguments.top)
        print(f"{arguments.netlist}: {len(netlist.instances())} instances")
        if arguments.swap:
            swap_master(netlist, *arguments.swap)
        physical = cut_physical(netlist)
        spares, spare_nets = cut_spares(netlist, arguments.spares)
        value = cut_revision(netlist, arguments.width, arguments.revision_cells)
        clones, sources = fold_clones(netlist, arguments.clones)
        for port in arguments.remove_output:
            netlist.remove_port(port)
        with open(arguments.out, "w") as target:
            target.write(netlist.write())
    except (CutError, OSError) as error:
        sys.exit(f"EQUIV CUT FAIL: {arguments.netlist}: {error}")

    print(f"removed: {spares} spare cells on {spare_nets} nets of their own, {physical} physical-only cells, "
          f"outputs {' '.join(arguments.remove_output) or 'none'}")
    print(f"folded: {clones} register clones onto their {sources} source registers")
    print(f"REVISION ties give 0x{value:02x}, expected {arguments.revision}")
    if value != int(arguments.revision, 0):
        sys.exit(f"EQUIV CUT FAIL: {arguments.netlist}: REVISION ties give 0x{value:02x}, not {arguments.revision}")
    print(f"wrote {arguments.out}: {len(netlist.instances())} instances")


if __name__ == "__main__":
    main()
