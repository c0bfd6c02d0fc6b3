#!/usr/bin/env python3
# Power and standard-cell area of a sign-off run by group
import argparse
import collections
import csv
import re
import sys

from def_layout import SPARE_NAME, Layout, ReadError

FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_BUFFER = re.compile(r"^(BUF|INV|CKINV)")
DRIVE = re.compile(r"x(\d+)(p\d+)?(f|DC)?_ASAP7")
VT = re.compile(r"_ASAP7_75t_(SL|L|R)$")
REVISION_TIE = re.compile(r"^u_ring_node\.g_revision\[\d+\]\.u_bit\.u_(high|low)$")
HOLD_BUFFER = re.compile(r"^hold\d+$")
SRAM_MASTER = "fakeram7_2048x39"


def read_power(path):
    power = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise ReadError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != 6:
                    raise ValueError
                values = [float(value) for value in row[2:]]
            except ValueError:
                raise ReadError(f"{path}:{number}: unparsed line {row}")
            power[row[0]] = (row[1], *values)
    if not power:
        raise ReadError(f"{path}: no instances")
    return power


def read_hold_classes(path):
    classes = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != ["instance", "class", "endpoint"]:
            raise ReadError(f"{path}: header is not instance,class,endpoint")
        for number, row in enumerate(reader, start=2):
            if len(row) != 3 or not HOLD_BUFFER.match(row[0]) or not row[1]:
                raise ReadError(f"{path}:{number}: unparsed row {row}")
            classes[row[0]] = row[1]
    if not classes:
        raise ReadError(f"{path}: no hold buffers")
    return classes


def output_nets(layout, component):
    return [layout.pin_net[(component.name, pin)] for pin, direction in layout.signal_pins(component).items()
            if direction == "OUTPUT" and (component.name, pin) in layout.pin_net]


def input_nets(layout, component):
    return [layout.pin_net[(component.name, pin)] for pin, direction in layout.signal_pins(component).items()
            if direction == "INPUT" and (component.name, pin) in layout.pin_net]


# Clock tree
# Walk from each clock port through buffers, inverters and clock gates to the
# register and SRAM clock pins. A tree cell whose sinks are all SRAM clock
# pins belongs to the SRAM clock line and its spurs.
def clock_tree(layout, clock_ports):
    parent_sinks = {}
    order = []
    pending = []
    for port in clock_ports:
        net = next((name for name, pins in layout.nets.items() if ("PIN", port) in pins), None)
        if net is None:
            raise ReadError(f"{layout.path}: no net on clock port {port}")
        pending.append((net, None))
    while pending:
        net, driver = pending.pop()
        for owner, pin in layout.loads(net):
            if owner == "PIN":
                continue
            component = layout.components[owner]
            is_gate = CLOCK_GATE.match(component.master) and pin == "CLK"
            is_buffer = CLOCK_BUFFER.match(component.master) and not HOLD_BUFFER.match(owner)
            if (is_gate or is_buffer) and owner not in parent_sinks:
                parent_sinks[owner] = (driver, set())
                order.append(owner)
                for output in output_nets(layout, component):
                    pending.append((output, owner))
            elif driver is not None:
                parent_sinks[driver][1].add(component.master == SRAM_MASTER)
    # Sinks seen below each cell
    for owner in reversed(order):
        driver, kinds = parent_sinks[owner]
        if driver is not None:
            parent_sinks[driver][1].update(kinds)
    groups = {}
    for owner in order:
        master = layout.components[owner].master
        kinds = parent_sinks[owner][1]
        if CLOCK_GATE.match(master):
            groups[owner] = "clock gates"
        elif kinds == {True}:
            groups[owner] = "SRAM clock line and spurs"
        else:
            groups[owner] = "clock buffers"
    return groups


# Unit of a cell without a unit in its name: the unit of the named cells that
# its output reaches first, or failing that, of those that drive it. Cells
# that reach only ports (the constant TDATA bits) count as ports.
def unit_of(name):
    return name.split(".")[0] if name.startswith("u_") else None


def reach_unit(layout, start, forward):
    seen = {start}
    frontier = [start]
    port = False
    for _ in range(64):
        units = collections.Counter()
        following = []
        for owner in frontier:
            component = layout.components[owner]
            nets = output_nets(layout, component) if forward else input_nets(layout, component)
            for net in nets:
                others = layout.loads(net) if forward else layout.drivers(net)
                for other, _ in others:
                    if other == "PIN":
                        port = True
                        continue
                    if other in seen:
                        continue
                    seen.add(other)
                    unit = unit_of(other)
                    if unit:
                        units[unit] += 1
                    else:
                        following.append(other)
        if units:
            return sorted(units.items(), key=lambda item: (-item[1], item[0]))[0][0]
        if not following:
            break
        frontier = following
    return "ports" if port else None


def vt_of(master):
    match = VT.search(master)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)] if match else None


def drive_of(master):
    match = DRIVE.search(master)
    return f"x{match.group(1)}" if match else "-"


def main():
    parser = argparse.ArgumentParser(description="Power and cell area by group from a sign-off power list and a DEF")
    parser.add_argument("--power", required=True, help="sign-off's per-instance power at TT (W)")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--hold-classes", required=True, help="hold buffer list of the hold buffer classes report")
    parser.add_argument("--macro-power-mw", type=float, default=1.2, help="stated power of one SRAM")
    parser.add_argument("--clock-ports", default="clk_pix,clk_ring")
    parser.add_argument("lefs", nargs="+")
    arguments = parser.parse_args()

    try:
        power = read_power(arguments.power)
        hold_classes = read_hold_classes(arguments.hold_classes)
        layout = Layout(arguments.def_file, arguments.lefs)
    except (OSError, ReadError) as error:
        print(f"POWER BREAKDOWN FAIL: {error}")
        return 1

    errors = []
    clock_groups = clock_tree(layout, arguments.clock_ports.split(","))

    # Group of every instance
    rows = []
    how = collections.Counter()
    for name, component in sorted(layout.components.items()):
        master = component.master
        width_height = layout.masters[master]
        area = width_height.width * width_height.height
        if name not in power:
            errors.append(f"{name} ({master}) has no power in the sign-off list")
            continue
        listed_master, internal, switching, leakage, total = power[name]
        if listed_master != master:
            errors.append(f"{name} is a {master} in the DEF and a {listed_master} in the power list")
        detail = ""
        if master == SRAM_MASTER:
            group = "SRAMs"
        elif layout.is_physical(component):
            group = "taps, fill and decaps"
        elif SPARE_NAME.fullmatch(name):
            group = "spares"
        elif REVISION_TIE.match(name):
            group = "REVISION ties"
        elif HOLD_BUFFER.match(name):
            if name not in hold_classes:
                errors.append(f"hold buffer {name} is in no class of the hold buffer list")
                continue
            group = "hold buffers"
            detail = hold_classes[name]
        elif name in clock_groups:
            group = "clock tree"
            detail = clock_groups[name]
        elif FLOP.match(master):
            group = "flip-flops"
            detail = f"{drive_of(master)} {vt_of(master)}"
        else:
            group = "combinational"
            detail = unit_of(name)
            if detail:
                how["named"] += 1
            else:
                detail = reach_unit(layout, name, forward=True)
                if detail:
                    how["forward"] += 1
                else:
                    detail = reach_unit(layout, name, forward=False)
                    how["backward" if detail else "none"] += 1
            if not detail:
                errors.append(f"{name} ({master}) falls in no group: it reaches no unit")
                continue
        rows.append((name, master, group, detail, area, internal, switching, leakage, total))
    for name in sorted(set(power) - set(layout.components)):
        errors.append(f"{name} is in the power list but not in the DEF")
    extra = sorted(set(hold_classes) - set(layout.components))
    if extra:
        errors.append(f"{len(extra)} listed hold buffers are not in the DEF, {extra[0]} first")

    # Tables
    def table(title, key, selection=lambda row: True, share_of=None):
        sums = collections.OrderedDict()
        for row in rows:
            if not selection(row):
                continue
            entry = sums.setdefault(key(row), [0, 0.0, 0.0, 0.0, 0.0, 0.0])
            entry[0] += 1
            for index in range(5):
                entry[index + 1] += row[4 + index]
        print(f"== {title}")
        print(f"{'group':32} {'cells':>7} {'area um2':>9} {'internal':>9} {'switching':>9} {'leakage':>9} {'total mW':>9} {'share':>6}")
        for label in sorted(sums, key=lambda label: -sums[label][5]):
            count, area, internal, switching, leakage, total = sums[label]
            share = f"{100.0 * total / share_of:5.1f}%" if share_of else ""
            print(f"{label:32} {count:7d} {area:9.1f} {1e3 * internal:9.3f} {1e3 * switching:9.3f} "
                  f"{1e3 * leakage:9.3f} {1e3 * total:9.3f} {share:>6}")
        print()

    listed_total = sum(row[8] for row in rows)
    srams = sum(1 for row in rows if row[2] == "SRAMs")
    stated = srams * arguments.macro_power_mw * 1e-3
    cell_area = sum(row[4] for row in rows if row[2] not in ("SRAMs", "taps, fill and decaps"))
    print(f"{arguments.def_file} with {arguments.power}")
    print(f"listed power {1e3 * listed_total:.3f} mW, SRAMs' stated power {srams} x {arguments.macro_power_mw} mW, "
          f"total {1e3 * (listed_total + stated):.3f} mW")
    print(f"standard-cell area {cell_area:.2f} um2 (taps, fill and decaps left out)")
    print(f"combinational cells by unit: {how['named']} by name, {how['forward']} by the cells they drive, "
          f"{how['backward']} by the cells that drive them")
    print()
    grand = listed_total + stated
    table("groups", lambda row: row[2], share_of=grand)
    table("clock tree", lambda row: row[3], lambda row: row[2] == "clock tree", share_of=grand)
    table("flip-flops by drive and threshold", lambda row: row[3], lambda row: row[2] == "flip-flops", share_of=grand)
    table("combinational logic by unit", lambda row: row[3], lambda row: row[2] == "combinational", share_of=grand)
    table("hold buffers by class", lambda row: row[3], lambda row: row[2] == "hold buffers", share_of=grand)
    table("leakage by threshold", lambda row: vt_of(row[1]) or "SRAM and other",
          lambda row: row[2] != "taps, fill and decaps")

    if errors:
        for error in errors[:20]:
            print(f"error: {error}")
        print(f"POWER BREAKDOWN FAIL: {len(errors)} errors")
        return 1
    print("POWER BREAKDOWN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
