#!/usr/bin/env python3
# Copy of a flat netlist cut for a netlist-to-netlist equivalence proof
#
# Each REVISION bit's tie cells are removed and the net that the pair drives
# becomes a primary input named after the bit (revision_tie_<bit>), so the
# proof holds for any value of the eight bits. The tie cell that drove the
# net gives the value that the netlist reads, which must match --revision.
# Spare cells are removed once every net they touch is shown to reach no
# other cell and no port. Scan outputs become plain wires.
#
# --cut-data frees the D pin of a register on both sides of a proof, for read
# data that differs by design. --cones then writes, for a check of its own,
# the next state that the register loses and the condition under which a
# REVISION bit is read, both over the register states and inputs.
import argparse
import fnmatch
import gzip
import re
import sys

from eco_cones import BOUNDARY, parse_function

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

    def connect(self, item, pin, net):
        found = re.match(r"(\s*[A-Za-z_][\w$]*\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\()(.*)(\)\s*;\s*)$", item["text"], re.S)
        if found is None:
            raise CutError(f"cannot connect pin {pin} of {item['name']}")
        body = found.group(2)
        for name, start, end in connections(body):
            if name == pin:
                item["text"] = found.group(1) + body[:start] + net + body[end:] + found.group(3)
                item["pins"][pin] = net
                item["nets"] = {name_of(token) for expression in item["pins"].values() for token in TOKEN.findall(expression)}
                return
        raise CutError(f"{item['name']} has no pin {pin}")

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


def cut_data(netlist, registers):
    by_name = {item["name"]: item for item in netlist.instances()}
    sources = []
    for index, register in enumerate(registers):
        item = by_name.get(register)
        if item is None:
            raise CutError(f"cut data: no register {register}")
        if not item["master"].startswith(("DFF", "SDF")) or "D" not in item["pins"]:
            raise CutError(f"cut data: {register} is a {item['master']}, not a flip-flop with a D pin")
        expression = item["pins"]["D"].strip()
        if not TOKEN.fullmatch(expression):
            raise CutError(f"cut data: D of {register} is an expression, {expression}")
        new = f"cut_data_{index}"
        netlist.connect(item, "D", new)
        sources.append((register, name_of(expression)))
        print(f"cut: D of {register} from net {name_of(expression)}, now input {new}")
    for index in range(len(registers)):
        netlist.add_input(f"cut_data_{index}")
    return sources


def read_cells(liberty_files):
    """Direction and function of every pin, by cell."""
    cells = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if found:
                    cell, pin = found.group(1), None
                    cells[cell] = {}
                    continue
                found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([^\s\")]+)", line)
                if found and cell:
                    pin = found.group(1)
                    cells[cell].setdefault(pin, {"direction": "input", "function": None})
                    continue
                found = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if found and cell and pin:
                    cells[cell][pin]["direction"] = found.group(1)
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and pin:
                    cells[cell][pin]["function"] = found.group(1)
    return cells


def write_cones(netlist, cells, sources, read_register, read_input, path):
    """The cut registers' old next state (REGISTER/D) and the read condition (read) as one BLIF.

    Leaves are named after the register, input or macro pin, so that the
    files of two netlists share them. A register leaf is its state (the D it
    took), so a QN pin is its inverse. The read condition is where the read
    register's next state depends on the read input: its cone is written
    twice, with the input at 1 and at 0, and the two are compared."""
    # The cuts before this one renamed nets in the text alone
    for item in netlist.instances():
        netlist.parse(item)
    inputs = {name for name, direction in netlist.ports().items() if direction == "input"}
    driver = {}
    for item in netlist.instances():
        master = item["master"]
        if master not in cells:
            raise CutError(f"cones: no Liberty view of {master}")
        pins = cells[master]
        outputs = [pin for pin in item["pins"] if pins.get(pin, {}).get("direction") == "output"]
        sequential = BOUNDARY.match(master) or any(pins[pin]["function"] is None for pin in outputs)
        for pin in outputs:
            tokens = [name_of(token) for token in TOKEN.findall(item["pins"][pin])]
            for offset, net in enumerate(tokens):
                if not sequential:
                    driver[net] = ("gate", item, pin)
                elif pin in FLOP_OUTPUTS and master.startswith(("DFF", "SDF")):
                    driver[net] = ("leaf", item["name"], pin == "QN")
                else:
                    bit = f"[{len(tokens) - 1 - offset}]" if len(tokens) > 1 else ""
                    driver[net] = ("leaf", f"{item['name']}/{pin}{bit}", False)

    lines = []
    leaves = set()
    inverted = set()
    done = set()
    pending = []
    gates = 0
    reached = set()

    def signal(net, copy):
        if copy and net == read_input:
            reached.add(copy)
            return f"const{copy}"
        source = driver.get(net)
        if source is None:
            if net in inputs or netlist.base(net) in inputs:
                leaves.add(net)
                return net
            raise CutError(f"cones: net {net} has no driver")
        if source[0] == "leaf":
            leaves.add(source[1])
            if not source[2]:
                return source[1]
            if source[1] not in inverted:
                inverted.add(source[1])
                lines.append(f".names {source[1]} {source[1]}@inverse\n0 1")
            return f"{source[1]}@inverse"
        if (net, copy) not in done:
            done.add((net, copy))
            pending.append((net, copy))
        return f"{net}@{copy or 'data'}"

    def emit():
        nonlocal gates
        while pending:
            net, copy = pending.pop()
            _, item, pin = driver[net]
            try:
                function = parse_function(cells[item["master"]][pin]["function"])
            except ValueError as error:
                raise CutError(f"cones: {item['master']} pin {pin}: {error}")
            used = sorted({literal for term in function for literal, _ in term})
            missing = [name for name in used if not item["pins"].get(name, "").strip()]
            if missing:
                raise CutError(f"cones: {item['name']} leaves pin {missing[0]} open")
            names = [signal(name_of(item["pins"][name].strip()), copy) for name in used]
            rows = []
            for term in function:
                row = ["-"] * len(used)
                for literal, positive in term:
                    row[used.index(literal)] = "1" if positive else "0"
                rows.append(("".join(row) + " 1").strip())
            lines.append(" ".join([".names"] + names + [f"{net}@{copy or 'data'}"]) + "".join("\n" + row for row in rows))
            gates += 1

    outputs = []
    for register, net in sources:
        lines.append(f".names {signal(net, '')} {register}/D\n1 1")
        outputs.append(f"{register}/D")
    emit()
    register = {item["name"]: item for item in netlist.instances()}.get(read_register)
    if register is None or "D" not in register["pins"]:
        raise CutError(f"cones: no read register {read_register} with a D pin")
    read_net = name_of(register["pins"]["D"].strip())
    high = signal(read_net, "1")
    low = signal(read_net, "0")
    emit()
    if not reached:
        raise CutError(f"cones: the next state of {read_register} does not depend on {read_input}")
    lines.append(f".names {high} {low} read\n10 1\n01 1")
    lines.append(".names const1\n1")
    lines.append(".names const0")
    outputs.append("read")
    with open(path, "w") as blif:
        blif.write(".model cones\n")
        blif.write(".inputs " + " ".join(sorted(leaves)) + "\n")
        blif.write(".outputs " + " ".join(outputs) + "\n")
        blif.write("\n".join(lines) + "\n.end\n")
    print(f"cones: {gates} gates over {len(leaves)} registers and inputs, read condition from "
          f"{read_register} and {read_input}, written to {path}")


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
    parser.add_argument("--cut-data", action="append", default=[], metavar="REGISTER",
                        help="register whose D pin becomes the input cut_data_<k>, k in the order given")
    parser.add_argument("--cones", metavar="BLIF", help="write the cut registers' old next state and the read condition")
    parser.add_argument("--read", nargs=2, metavar=("REGISTER", "INPUT"),
                        help="read condition for --cones: where the next state of REGISTER depends on INPUT")
    parser.add_argument("--lib", action="append", default=[], help="cell Liberty for --cones, once a file")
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
        if arguments.cones and not (arguments.cut_data and arguments.read and arguments.lib):
            raise CutError("--cones needs --cut-data, --read and --lib")
        if arguments.cut_data:
            cut_sources = cut_data(netlist, arguments.cut_data)
            if arguments.cones:
                write_cones(netlist, read_cells(arguments.lib), cut_sources, *arguments.read, arguments.cones)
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
