"""Registers whose next state differs between two synthesized netlists, and their cones."""
import argparse
import fnmatch
import gzip
import os
import random
import re
import subprocess
import sys
import tempfile
import threading

# Cells that start and end cones: flip-flops, latches, clock gates and macros
BOUNDARY = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
FLIP_FLOP = re.compile(r"^(DFF|SDF)")


def read_pin_directions(lef_files):
    directions = {}
    for path in lef_files:
        opener = gzip.open if path.endswith(".gz") else open
        master = pin = None
        with opener(path, "rt") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bhd][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif constant is not None:
            yield ("constant", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Netlist:
    # Tie cells of this glob stand for their pair (the instance one level
    # up), whichever of the two drives, so a change of the tie cell alone
    # changes no cone.
    pair_ties = None

    def __init__(self, path, directions):
        self.ports = {}
        self.cells = {}
        self.directions = directions
        with open(path) as handle:
            self.parse(list(tokens(handle.read())))
        self.index()

    def parse(self, items):
        position = 0

        def take(kind=None, value=None):
            nonlocal position
            item = items[position]
            if (kind and item[0] != kind) or (value and item[1] != value):
                raise SyntaxError(f"expected {value or kind}, found {item[1]!r} (token {position})")
            position += 1
            return item[1]

        def peek():
            return items[position][1]

        def bit(name):
            if peek() != "[":
                return name
            take(value="[")
            index = take("number")
            take(value="]")
            return f"{name}[{index}]"

        def expression():
            if peek() == "{":
                take(value="{")
                bits = []
                while True:
                    bits.extend(expression())
                    if peek() == "}":
                        take(value="}")
                        return bits
                    take(value=",")
            if items[position][0] == "constant":
                raise SyntaxError(f"constant {take()} in a cell connection")
            return [bit(take("name"))]

        take(value="module")
        self.name = take("name")
        while peek() != ";":
            position += 1
        take(value=";")
        while peek() != "endmodule":
            keyword = take("name")
            if keyword in ("input", "output", "inout", "wire"):
                indices = None
                if peek() == "[":
                    take(value="[")
                    high = int(take("number"))
                    take(value=":")
                    low = int(take("number"))
                    take(value="]")
                    indices = range(min(low, high), max(low, high) + 1)
                while True:
                    name = take("name")
                    if keyword != "wire":
                        bits = [name] if indices is None else [f"{name}[{index}]" for index in indices]
                        for port_bit in bits:
                            self.ports[port_bit] = keyword
                    if peek() == ";":
                        break
                    take(value=",")
                take(value=";")
            elif keyword == "assign":
                raise SyntaxError("assign statements are not handled")
            else:
                master = keyword
                name = take("name")
                take(value="(")
                pins = {}
                while peek() != ")":
                    take(value=".")
                    pin = take("name")
                    take(value="(")
                    bits = expression() if peek() != ")" else []
                    take(value=")")
                    if len(bits) == 1 and pin in self.directions.get(master, {}):
                        pins[pin] = bits[0]
                    else:
                        for offset, net in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - offset}]"] = net
                    if peek() == ",":
                        take(value=",")
                take(value=")")
                take(value=";")
                if master not in self.directions:
                    raise SyntaxError(f"{name}: no LEF view of {master}")
                self.cells[name] = (master, pins)

    def direction(self, master, pin):
        known = self.directions[master]
        if pin in known:
            return known[pin]
        bus = pin.split("[")[0]
        for name, direction in known.items():
            if name.split("[")[0] == bus:
                return direction
        raise KeyError(f"{master} has no pin {pin}")

    def index(self):
        self.driver = {}
        self.inputs = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        for name, (master, pins) in self.cells.items():
            inputs = []
            for pin, net in pins.items():
                if self.direction(master, pin) == "OUTPUT":
                    if net in self.driver:
                        raise ValueError(f"net {net} has two drivers")
                    self.driver[net] = ("cell", name, pin)
                else:
                    inputs.append((pin, net))
            self.inputs[name] = sorted(inputs)

    def is_boundary(self, name):
        return bool(BOUNDARY.match(self.cells[name][0]))

    def leaf(self, net):
        """The start of a cone at this net, or None for a gate output."""
        source = self.driver.get(net)
        if source is None:
            raise ValueError(f"net {net} has no driver")
        if source[0] == "port":
            return ("port", source[1])
        if self.is_boundary(source[1]):
            return ("pin", source[1], source[2])
        if self.pair_ties and fnmatch.fnmatchcase(source[1], self.pair_ties) \
                and self.cells[source[1]][0].startswith("TIE"):
            return ("pair", source[1].rsplit(".", 1)[0])
        return None

    def endpoints(self):
        """Every input of a boundary cell and every output port, with its net."""
        found = {}
        for name in self.cells:
            if self.is_boundary(name):
                for pin, net in self.inputs[name]:
                    found[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                found[("port", port)] = port
        return found

    def simulate(self, functions, leaf_values, mask):
        """Values of every net for the leaf values given, many patterns at once."""
        values = {}

        def value(net):
            if net in values:
                return values[net]
            leaf = self.leaf(net)
            if leaf is not None:
                result = leaf_values(leaf)
            else:
                _, name, pin = self.driver[net]
                pins = self.cells[name][1]
                result = 0
                for term in functions[self.cells[name][0]][pin]:
                    product = mask
                    for literal, positive in term:
                        input_value = value(pins[literal])
                        product &= input_value if positive else ~input_value
                    result |= product
                result &= mask
            values[net] = result
            return result

        for net in self.driver:
            value(net)
        return values


def read_functions(liberty_files):
    """Output functions of the combinational cells, as lists of product terms."""
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = parse_function(match.group(1))
    return functions


def parse_function(text):
    """A sum of products such as '(!A1 * B) + (C)', or a constant."""
    text = text.strip()
    if text in ("0", "1"):
        return [] if text == "0" else [[]]
    terms = []
    for product in text.split("+"):
        product = product.strip()
        if not re.fullmatch(r"\(?[!A-Za-z0-9_ *]+\)?", product):
            raise ValueError(f"function {text!r} is not a sum of products")
        literals = []
        for literal in product.strip("()").split("*"):
            literal = literal.strip()
            literals.append((literal.lstrip("!"), not literal.startswith("!")))
        terms.append(literals)
    return terms


def write_miter(path, old, new, functions, pairs):
    """Both netlists over shared leaves in one BLIF, with an XOR output for each pair of nets."""
    names = {}

    def name(key):
        if key not in names:
            names[key] = f"w{len(names)}"
        return names[key]

    leaves = set()

    def net_name(netlist, tag, net):
        leaf = netlist.leaf(net)
        if leaf is not None:
            leaves.add(leaf)
            return name(("leaf",) + leaf)
        return name((tag, net))

    lines = []
    for netlist, tag in ((old, "old"), (new, "new")):
        for cell, (master, pins) in netlist.cells.items():
            if netlist.is_boundary(cell):
                continue
            inputs = [pin for pin, _ in netlist.inputs[cell]]
            for pin, net in pins.items():
                if netlist.direction(master, pin) != "OUTPUT":
                    continue
                signals = [net_name(netlist, tag, pins[input_pin]) for input_pin in inputs]
                lines.append(".names " + " ".join(signals + [name((tag, net))]))
                for term in functions[master][pin]:
                    row = ["-"] * len(inputs)
                    for literal, positive in term:
                        row[inputs.index(literal)] = "1" if positive else "0"
                    lines.append("".join(row) + " 1")
    outputs = []
    for index, (old_net, new_net) in enumerate(pairs):
        outputs.append(f"pair{index}")
        lines.append(f".names {net_name(old, 'old', old_net)} {net_name(new, 'new', new_net)} pair{index}")
        lines.append("10 1")
        lines.append("01 1")
    with open(path, "w") as blif:
        blif.write(".model miter\n")
        blif.write(".inputs " + " ".join(name(("leaf",) + leaf) for leaf in sorted(leaves)) + "\n")
        blif.write(".outputs " + " ".join(outputs) + "\n")
        blif.write("\n".join(lines) + "\n.end\n")


def proved_equal(old, new, functions, pairs, abc, conflicts=None):
    """The pairs that ABC proves equal, by SAT sweeping of the miter."""
    sweep = "fraig" if conflicts is None else f"fraig -C {conflicts}"
    with tempfile.TemporaryDirectory() as folder:
        miter = os.path.join(folder, "miter.blif")
        swept = os.path.join(folder, "swept.blif")
        write_miter(miter, old, new, functions, pairs)
        subprocess.run([abc, "-c", f"read_blif {miter}; strash; {sweep}; write_blif {swept}"],
                       check=True, stdout=subprocess.DEVNULL)
        with open(swept) as blif:
            text = blif.read().replace("\\\n", " ")
    # A constant output is written as a .names line with no inputs
    constant = set(re.findall(r"^\.names (pair\d+)\n 0$", text, flags=re.M))
    return [pair for index, pair in enumerate(pairs) if f"pair{index}" in constant]


def write_cone_verilog(path, netlist, functions, gates, changed, endpoints):
    """The cone gates as a module of assigns, its ports named after the nets, for synthesis to the spare cells."""
    names = {}

    def name(net):
        if net not in names:
            names[net] = "n_" + re.sub(r"[^A-Za-z0-9_]", "_", net)
        return names[net]

    inputs = set()
    outputs = [endpoints[key] for key in changed]
    lines = []
    for gate in sorted(gates):
        master, pins = netlist.cells[gate]
        for pin, net in sorted(pins.items()):
            if netlist.direction(master, pin) != "OUTPUT":
                if netlist.leaf(net) is not None:
                    inputs.add(net)
                continue
            terms = []
            for term in functions[master][pin]:
                literals = [("" if positive else "~") + name(pins[literal]) for literal, positive in term]
                terms.append("(" + (" & ".join(literals) if literals else "1'b1") + ")")
            lines.append(f"  assign {name(net)} = {' | '.join(terms) if terms else chr(49) + chr(39) + 'b0'};")
    for net in outputs:
        if netlist.leaf(net) is not None:
            inputs.add(net)
            lines.append(f"  assign out_{name(net)} = {name(net)};")
    ports = [f"  input {name(net)}" for net in sorted(inputs)]
    ports += [f"  output {'out_' if netlist.leaf(net) is not None else ''}{name(net)}" for net in outputs]
    wires = sorted({name(net) for gate in gates for pin, net in netlist.cells[gate][1].items()
                    if netlist.direction(netlist.cells[gate][0], pin) == "OUTPUT" and net not in outputs})
    with open(path, "w") as handle:
        handle.write("module cone (\n" + ",\n".join(ports) + "\n);\n")
        for wire in wires:
            handle.write(f"  wire {wire};\n")
        handle.write("\n".join(lines) + "\nendmodule\n")
    with open(path + ".nets", "w") as handle:
        for net, port in sorted(names.items()):
            handle.write(f"{port} {net}\n")


def tcl_word(text):
    if re.search(r"[\s{}\\]", text):
        raise ValueError(f"name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="synthesized netlist of the routed database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, once a file")
    parser.add_argument("--lib", action="append", required=True, help="cell Liberty, once a file")
    parser.add_argument("--abc", required=True, help="ABC executable")
    parser.add_argument("--out", required=True, help="cone list for the ECO script")
    parser.add_argument("--conflicts", type=int, help="conflict limit of each SAT call (ABC's default if not given)")
    parser.add_argument("--no-reuse", action="store_true",
                        help="build every cone gate from the new netlist, for an old netlist whose gate and net "
                             "names are not those of the database")
    parser.add_argument("--pair-ties", help="tie cells (glob) that stand for their pair, see Netlist.pair_ties")
    parser.add_argument("--new-registers", action="store_true",
                        help="accept flip-flops that only the new netlist has; their cones are listed as newreg")
    parser.add_argument("--cone-verilog", help="write the new gates of the cones as one Verilog module of assigns")
    parser.add_argument("--clock-peers", help="write the flip-flops that share each new register's clock net")
    parser.add_argument("--force", action="append", default=[],
                        help="cells of the new netlist (glob) whose fan-out is always built from the new netlist")
    arguments = parser.parse_args()

    directions = read_pin_directions(arguments.lef)
    Netlist.pair_ties = arguments.pair_ties
    functions = read_functions(arguments.lib)
    old = Netlist(arguments.old, directions)
    new = Netlist(arguments.new, directions)
    for netlist in (old, new):
        for cell, (master, pins) in netlist.cells.items():
            if not netlist.is_boundary(cell):
                for pin in pins:
                    if netlist.direction(master, pin) == "OUTPUT" and pin not in functions.get(master, {}):
                        sys.exit(f"no function for {master}/{pin}")

    # Registers and ports pair by name
    old_boundary = {name for name in old.cells if old.is_boundary(name)}
    new_boundary = {name for name in new.cells if new.is_boundary(name)}
    added_registers = sorted(new_boundary - old_boundary) if arguments.new_registers else []
    if old_boundary != new_boundary - set(added_registers):
        only_old = sorted(old_boundary - new_boundary)
        only_new = sorted(new_boundary - old_boundary)
        sys.exit(f"registers differ by name: {len(only_old)} only in the old netlist {only_old[:3]}, "
                 f"{len(only_new)} only in the new {only_new[:3]}")
    for name in added_registers:
        if not FLIP_FLOP.match(new.cells[name][0]):
            sys.exit(f"{name} is new in the new netlist and is no flip-flop")
    if old.ports != new.ports:
        sys.exit("the ports differ")

    # Random patterns on the shared leaves
    patterns = 4096
    mask = (1 << patterns) - 1
    generator = random.Random(1)
    leaf_patterns = {}

    def leaf_values(leaf):
        if leaf not in leaf_patterns:
            leaf_patterns[leaf] = generator.getrandbits(patterns)
        return leaf_patterns[leaf]

    old_values = old.simulate(functions, leaf_values, mask)
    new_values = new.simulate(functions, leaf_values, mask)

    # Endpoints and candidate nets, proved in one miter
    # Every endpoint goes in, so one that the proof leaves open counts as
    # changed. Each gate output of the new netlist is paired with an old net
    # of the same simulated value, which it may replace if the two are proved
    # equal.
    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()
    added_keys = [key for key in sorted(new_endpoints) if key[0] in added_registers]
    new_endpoints_shared = {key: net for key, net in new_endpoints.items() if key[0] not in added_registers}
    endpoint_pairs = [(old_endpoints[key], new_endpoints[key]) for key in sorted(new_endpoints_shared)]
    old_by_value = {}
    for net, value in old_values.items():
        if old.leaf(net) is None and not arguments.no_reuse:
            old_by_value.setdefault(value, net)
    candidate_pairs = []
    for net, value in new_values.items():
        if new.leaf(net) is None and value in old_by_value:
            candidate_pairs.append((old_by_value[value], net))
    proved = set(proved_equal(old, new, functions, endpoint_pairs + candidate_pairs, arguments.abc,
                              arguments.conflicts))

    # Forced cells
    # Their fan-out up to the registers counts as changed and is never taken
    # from the old netlist, even where it is proved equal, so that the cells
    # themselves reach the database.
    forced_cells = [name for name in new.cells
                    if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.force)]
    if arguments.force and not forced_cells:
        sys.exit(f"no cell of the new netlist matches {arguments.force}")
    loads = {}
    for name in new.cells:
        for _, net in new.inputs[name]:
            loads.setdefault(net, []).append(name)
    forced_nets = set()
    stack = [net for name in forced_cells for pin, net in new.cells[name][1].items()
             if new.direction(new.cells[name][0], pin) == "OUTPUT"]
    while stack:
        net = stack.pop()
        if net in forced_nets:
            continue
        forced_nets.add(net)
        for name in loads.get(net, []):
            if new.is_boundary(name):
                continue
            stack.extend(output for pin, output in new.cells[name][1].items()
                         if new.direction(new.cells[name][0], pin) == "OUTPUT")

    changed = [key for key, pair in zip(sorted(new_endpoints_shared), endpoint_pairs)
               if pair not in proved or pair[1] in forced_nets]
    changed += [key for key in added_keys if key[1] == "D"]
    unhandled = [key for key in changed if not (FLIP_FLOP.match(new.cells.get(key[0], ("",))[0]) and key[1] == "D")
                 and not (arguments.new_registers and key[0] == "port")]
    if unhandled:
        sys.exit(f"{len(unhandled)} changed cones end elsewhere than at a flip-flop's D, among them {unhandled[:5]}")
    if not changed:
        sys.exit("no register's next state differs")
    existing = {new_net: old_net for old_net, new_net in candidate_pairs
                if (old_net, new_net) in proved and new_net not in forced_nets}

    # Cones, from the changed D pins back to registers, macros and ports
    gates = []
    seen = set()
    stack = [new_endpoints[key] for key in changed]
    while stack:
        net = stack.pop()
        if net in seen or new.leaf(net) is not None:
            continue
        seen.add(net)
        _, name, _ = new.driver[net]
        gates.append(name)
        stack.extend(input_net for _, input_net in new.inputs[name])

    # New gates when every proved net is found in the database
    needed = set()
    stack = [new_endpoints[key] for key in changed]
    while stack:
        net = stack.pop()
        if net in needed or new.leaf(net) is not None or net in existing:
            continue
        needed.add(net)
        _, name, _ = new.driver[net]
        stack.extend(input_net for _, input_net in new.inputs[name])

    nets = {net for name in gates for net in new.cells[name][1].values()}
    with open(arguments.out, "w") as out:
        for name, pin in changed:
            if name == "port":
                out.write(f"output {tcl_word(pin)} {tcl_word(new_endpoints[(name, pin)])}\n")
            elif name in added_registers:
                master, pins = new.cells[name]
                connections = " ".join(f"{tcl_word(pin)} {tcl_word(net)}" for pin, net in sorted(pins.items()))
                out.write(f"newreg {tcl_word(name)} {master} {{{connections}}}\n")
            else:
                out.write(f"register {tcl_word(name)} {tcl_word(new.cells[name][1]['D'])}\n")
        if arguments.pair_ties:
            for name in sorted(new.cells):
                if fnmatch.fnmatchcase(name, arguments.pair_ties) and new.cells[name][0].startswith("TIE"):
                    out.write(f"tie {tcl_word(name)}\n")
        for name in sorted(gates):
            master, pins = new.cells[name]
            connections = " ".join(f"{tcl_word(pin)} {tcl_word(net)}" for pin, net in sorted(pins.items()))
            out.write(f"gate {tcl_word(name)} {master} {{{connections}}}\n")
        for net in sorted(nets):
            leaf = new.leaf(net)
            if leaf is not None:
                out.write(f"leaf {tcl_word(net)} " + " ".join(tcl_word(word) for word in leaf) + "\n")
            elif net in existing:
                out.write(f"existing {tcl_word(net)} {tcl_word(existing[net])}\n")

    if arguments.cone_verilog:
        write_cone_verilog(arguments.cone_verilog, new, functions, gates, changed, new_endpoints)
    if arguments.clock_peers:
        with open(arguments.clock_peers, "w") as handle:
            for name in added_registers:
                clock = new.cells[name][1].get("CLK")
                for other in sorted(new_boundary):
                    if other != name and FLIP_FLOP.match(new.cells[other][0]) \
                            and new.cells[other][1].get("CLK") == clock:
                        handle.write(f"{other}\n")

    print(f"cells: {len(old.cells)} in the old netlist, {len(new.cells)} in the new ({len(new.cells) - len(old.cells):+d})")
    print(f"endpoints: {len(endpoint_pairs)}, {len(endpoint_pairs) - len(changed)} proved unchanged")
    if forced_cells:
        print(f"forced cells: {len(forced_cells)}, reaching {sum(1 for key in changed if new_endpoints[key] in forced_nets)} endpoints")
    print(f"changed registers: {len(changed)}")
    for name, _ in changed:
        print(f"  {name}")
    print(f"cone gates: {len(gates)}")
    print(f"cone nets proved equal to an old net: {sum(1 for net in nets if net in existing)}")
    print(f"new gates if every such net is in the database: {len(needed)}")


def run(status):
    try:
        main()
        status.append(0)
    except SystemExit as stop:
        if stop.code not in (None, 0):
            print(stop.code, file=sys.stderr)
        status.append(0 if stop.code in (None, 0) else 1)


# Simulation recurses through adder chains hundreds of gates deep, so the
# work runs in a thread with a large stack.
if __name__ == "__main__":
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    status = []
    worker = threading.Thread(target=run, args=(status,))
    worker.start()
    worker.join()
    sys.exit(status[0] if status else 1)
