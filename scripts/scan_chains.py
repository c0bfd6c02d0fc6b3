#!/usr/bin/env python3
# Scan chains of a netlist, traced from each scan_out back to its scan_in
import argparse
import fnmatch
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 40].splitlines()[0]}'")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Reader:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return ("end", "", self.tokens[-1][2] if self.tokens else 0)

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end" or (value is not None and token[1] != value):
            self.fail(f"expected '{value}'" if value else "unexpected end")
        self.index += 1
        return token

    def fail(self, message):
        kind, value, line = self.peek()
        raise NetlistError(f"{self.path}:{line}: {message} at '{value}'")


def read_expression(reader):
    """Bits of a connection, most significant first"""
    kind, value, _ = reader.peek()
    if value == "{":
        reader.take("{")
        bits = []
        while True:
            bits.extend(read_expression(reader))
            if reader.peek()[1] == ",":
                reader.take(",")
                continue
            reader.take("}")
            return bits
    if kind == "constant":
        reader.take()
        return [("constant", value)]
    if kind in ("name", "escaped"):
        reader.take()
        name = value
        if reader.peek()[1] == "[":
            reader.take("[")
            index = reader.take()[1]
            if reader.peek()[1] == ":":
                reader.fail("part selects are not read")
            reader.take("]")
            name = f"{name}[{index}]"
        return [("net", name)]
    reader.fail("unreadable connection")


def parse_netlist(path):
    with open(path) as handle:
        reader = Reader(tokenize(handle.read(), path), path)
    ports = {}
    instances = {}
    assigns = []
    while reader.peek()[0] != "end":
        kind, value, _ = reader.peek()
        if value == "module":
            reader.take()
            reader.take()
            if reader.peek()[1] == "(":
                while reader.take()[1] != ")":
                    pass
            reader.take(";")
        elif value == "endmodule":
            reader.take()
        elif value in ("input", "output", "inout", "wire"):
            reader.take()
            width = None
            if reader.peek()[1] == "[":
                reader.take("[")
                high = int(reader.take()[1])
                reader.take(":")
                low = int(reader.take()[1])
                reader.take("]")
                width = (high, low)
            while True:
                name = reader.take()[1]
                if value != "wire":
                    ports[name] = (value, width)
                if reader.peek()[1] == ",":
                    reader.take(",")
                    continue
                reader.take(";")
                break
        elif value == "assign":
            reader.take()
            target = read_expression(reader)
            reader.take("=")
            source = read_expression(reader)
            reader.take(";")
            if len(target) != len(source):
                reader.fail("assignment of unequal widths")
            assigns.extend(zip(target, source))
        elif kind in ("name", "escaped"):
            cell = reader.take()[1]
            name = reader.take()[1]
            if name in instances:
                reader.fail(f"instance {name} appears twice")
            pins = {}
            reader.take("(")
            while reader.peek()[1] != ")":
                reader.take(".")
                pin = reader.take()[1]
                reader.take("(")
                bits = [] if reader.peek()[1] == ")" else read_expression(reader)
                reader.take(")")
                pins[pin] = bits
                if reader.peek()[1] == ",":
                    reader.take(",")
            reader.take(")")
            reader.take(";")
            instances[name] = (cell, pins)
        else:
            reader.fail("unexpected statement")
    return ports, instances, assigns


def read_model_outputs(paths):
    """Output pins of every module in the simulation models"""
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.DOTALL)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            names = set()
            for declaration in re.finditer(r"\boutput\b([^;)]*)", match.group(2)):
                words = re.sub(r"\[[^\]]*\]|\b(reg|wire|logic)\b", " ", declaration.group(1))
                names.update(word for word in re.split(r"[\s,]+", words) if word)
            outputs[match.group(1)] = names
    return outputs


def read_stitch_report(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = re.fullmatch(r"chain (\d+): (\d+) flip-flops, (\S+) to (\S+)", line.strip())
            if not match:
                raise NetlistError(f"{path}:{number}: cannot read '{line.strip()}'")
            chain, length, first, last = match.groups()
            chains[int(chain)] = (int(length), first.replace("\\", ""), last.replace("\\", ""))
    return chains


def read_shift_periods(path):
    periods = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*create_clock\s+.*-period\s+([\d.]+)\s+\[get_ports\s+(\w+)\]", line)
            if match:
                periods[match.group(2)] = float(match.group(1))
    return periods


def trace_chain(chain, drivers, instances, scan_master):
    """Flip-flops from scan_in to scan_out, and the inversions on the way"""
    net = f"scan_out[{chain}]"
    target = f"scan_in[{chain}]"
    flops = []
    inversions = 0
    seen = set()
    while net != target:
        if net in seen:
            raise NetlistError(f"chain {chain} loops back to net {net}")
        seen.add(net)
        found = drivers.get(net, [])
        if len(found) != 1:
            last = flops[0] if flops else f"scan_out[{chain}]"
            raise NetlistError(f"chain {chain}: net {net} before {last} has {len(found)} drivers")
        name, pin = found[0]
        if name == "assign":
            net = pin
            continue
        cell, pins = instances[name]
        if re.match(r"BUF", cell):
            follow = "A"
        elif re.match(r"INV", cell):
            follow = "A"
            inversions += 1
        elif scan_master.match(cell) and pin == "QN":
            follow = "SI"
            inversions += 1
            flops.insert(0, name)
        else:
            raise NetlistError(f"chain {chain}: net {net} is driven by {name} ({cell}, pin {pin}), "
                               "which is no buffer, inverter or scan flip-flop")
        bits = pins.get(follow, [])
        if len(bits) != 1 or bits[0][0] != "net":
            raise NetlistError(f"chain {chain}: pin {follow} of {name} ({cell}) is open or constant")
        net = bits[0][1]
    return flops, inversions


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a netlist for the shift testbench")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stitch-report", required=True)
    parser.add_argument("--sdc", required=True, help="shift mode constraints")
    parser.add_argument("--plusargs", required=True, help="file of plusargs for the testbench")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--unchained", help="scan flip-flops (glob) that stay out of the chains, such as spares")
    parser.add_argument("models", nargs="+", help="simulation models of every cell")
    arguments = parser.parse_args()

    ports, instances, assigns = parse_netlist(arguments.netlist)
    outputs = read_model_outputs(arguments.models)
    expected = read_stitch_report(arguments.stitch_report)
    periods = read_shift_periods(arguments.sdc)

    # Drivers of every net
    drivers = {}
    missing = sorted({cell for cell, _ in instances.values() if cell not in outputs})
    if missing:
        raise NetlistError(f"no simulation model for {len(missing)} cells: {' '.join(missing[:8])}")
    for name, (cell, pins) in instances.items():
        for pin, bits in pins.items():
            if pin not in outputs[cell]:
                continue
            for offset, (kind, net) in enumerate(bits):
                if kind == "net":
                    bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                    drivers.setdefault(net, []).append((name, bit))
    for (target_kind, target), (source_kind, source) in assigns:
        if target_kind == "net" and source_kind == "net":
            drivers.setdefault(target, []).append(("assign", source))

    for port in ("scan_en", "scan_in", "scan_out", "clk_pix", "clk_ring"):
        if port not in ports:
            raise NetlistError(f"the netlist has no port {port}")
    for clock in ("clk_pix", "clk_ring"):
        if clock not in periods:
            raise NetlistError(f"{arguments.sdc} gives no period for {clock}")

    # Chains against the stitch report
    scan_master = re.compile(r"SDF[HL]x\d+_ASAP7_75t_(SL|L|R)$")
    failures = 0
    lines = [f"+pixel_period_ps={periods['clk_pix']:g}", f"+ring_period_ps={periods['clk_ring']:g}"]
    chained = set()
    for chain in range(arguments.chains):
        if chain not in expected:
            print(f"FAIL chain {chain}: not in the stitch report")
            failures += 1
            continue
        length, first, last = expected[chain]
        try:
            flops, inversions = trace_chain(chain, drivers, instances, scan_master)
        except NetlistError as error:
            print(f"FAIL {error}")
            failures += 1
            # Shift a broken chain all the same, at the stitched length and
            # with one inversion a flip-flop, to see where it goes wrong
            lines.append(f"+chain{chain}_length={length}")
            lines.append(f"+chain{chain}_inverted={length % 2}")
            continue
        problems = []
        if len(flops) != length:
            problems.append(f"{len(flops)} flip-flops where the stitch report has {length}")
        elif flops[0].lstrip("\\") != first or flops[-1].lstrip("\\") != last:
            problems.append(f"runs from {flops[0]} to {flops[-1]}, not from {first} to {last}")
        shared = chained.intersection(flops)
        if shared:
            problems.append(f"{len(shared)} flip-flops also in an earlier chain")
        chained.update(flops)
        parity = "inverted" if inversions % 2 else "not inverted"
        verdict = "FAIL" if problems else "ok  "
        print(f"{verdict} chain {chain}: {len(flops)} flip-flops, {inversions} inversions ({parity})"
              + (f": {'; '.join(problems)}" if problems else ""))
        failures += bool(problems)
        lines.append(f"+chain{chain}_length={len(flops)}")
        lines.append(f"+chain{chain}_inverted={inversions % 2}")

    scan_names = {name.lstrip("\\") for name, (cell, _) in instances.items() if scan_master.match(cell)}
    unchained = {name for name in scan_names
                 if arguments.unchained and fnmatch.fnmatchcase(name, arguments.unchained)}
    chained = {name.lstrip("\\") for name in chained}
    print(f"{len(chained)} of {len(scan_names) - len(unchained)} scan flip-flops in the chains")
    if arguments.unchained:
        print(f"{len(unchained)} flip-flops kept out of the chains ({arguments.unchained}), "
              f"{len(unchained & chained)} of them found in a chain")
        if not unchained or unchained & chained:
            failures += 1
    if chained != scan_names - unchained:
        failures += 1

    with open(arguments.plusargs, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
