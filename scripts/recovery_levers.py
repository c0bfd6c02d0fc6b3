#!/usr/bin/env python3
# Expected gains of the power and area levers, from a sign-off run's power list and setup slack
import argparse
import collections
import csv
import re
import statistics
import sys

from def_layout import SPARE_NAME, Layout, ReadError
from power_breakdown import (CLOCK_GATE, FLOP, HOLD_BUFFER, REVISION_TIE, SRAM_MASTER, clock_tree, output_nets,
                             read_power, vt_of)

DRIVE = re.compile(r"^(.*?)x(\d+)(p\d+)?(f?)(_ASAP7_75t_(?:SL|L|R))$")
# Drives that the flow may not use
BARRED = re.compile(r"x1p|xp")


def read_slack(path):
    slack = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != ["instance", "master", "slack"]:
            raise ReadError(f"{path}: header is not instance, master, slack")
        for number, row in enumerate(reader, start=2):
            if len(row) != 3:
                raise ReadError(f"{path}:{number}: unparsed line {row}")
            try:
                slack[row[0].replace("\\", "")] = None if row[2] == "-" else float(row[2])
            except ValueError:
                raise ReadError(f"{path}:{number}: unparsed slack {row[2]}")
    if not slack:
        raise ReadError(f"{path}: no cells")
    return slack


def drive_value(match):
    return float(match.group(2) + ("." + match.group(3)[1:] if match.group(3) else ""))


def smaller_master(master, masters):
    """The next smaller drive of the same cell and threshold that the flow may use"""
    match = DRIVE.match(master)
    if not match:
        return None
    stem, flag, vt = match.group(1), match.group(4), match.group(5)
    current = drive_value(match)
    best = None
    for name in masters:
        other = DRIVE.match(name)
        if not other or BARRED.search(name) or (other.group(1), other.group(4), other.group(5)) != (stem, flag, vt):
            continue
        value = drive_value(other)
        if value < current and (best is None or value > best[0]):
            best = (value, name)
    return best[1] if best else None


def mw(watts):
    return 1e3 * watts


def main():
    parser = argparse.ArgumentParser(description="Expected gains of the recovery levers")
    parser.add_argument("--power", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--slack", required=True, help="setup slack at SS at each cell's outputs (ps)")
    parser.add_argument("--goal-ps", type=float, default=40.0, help="setup slack to keep")
    parser.add_argument("--step-ps", type=float, default=15.0, help="slack that a slower cell may take")
    parser.add_argument("--clock-ports", default="clk_pix,clk_ring")
    parser.add_argument("lefs", nargs="+")
    arguments = parser.parse_args()
    try:
        power = read_power(arguments.power)
        slack = read_slack(arguments.slack)
        layout = Layout(arguments.def_file, arguments.lefs)
    except (OSError, ReadError) as error:
        print(f"RECOVERY LEVERS FAIL: {error}")
        return 1
    errors = []
    bound = arguments.goal_ps + arguments.step_ps
    area = {name: master.width * master.height for name, master in layout.masters.items()}
    clock_groups = clock_tree(layout, arguments.clock_ports.split(","))

    logic = {}
    for name, component in layout.components.items():
        if component.master == SRAM_MASTER or layout.is_physical(component):
            continue
        if name not in power:
            errors.append(f"{name} has no power in the sign-off list")
            continue
        if name not in slack:
            errors.append(f"{name} has no slack in the slack list")
            continue
        logic[name] = component

    def kind(name):
        master = logic[name].master
        if SPARE_NAME.fullmatch(name) or REVISION_TIE.match(name):
            return "spare"
        if HOLD_BUFFER.match(name):
            return "hold"
        if name in clock_groups:
            return "clock"
        if FLOP.match(master):
            return "flop"
        return "logic"

    print(f"{arguments.def_file}, setup slack at SS from {arguments.slack}, power at TT from {arguments.power}")
    print(f"slack bound {bound:.0f} ps: the goal of {arguments.goal_ps:.0f} ps and a step of {arguments.step_ps:.0f} ps")
    print()

    # Flip-flops above x1
    print("== flip-flops above x1")
    mean = {}
    by_master = collections.defaultdict(list)
    for name in logic:
        if kind(name) == "flop":
            by_master[logic[name].master].append(power[name][4])
    for master, values in by_master.items():
        mean[master] = statistics.fmean(values)
    print(f"{'master':24} {'cells':>6} {'mean uW':>8} {'x1 uW':>8} {'>= bound':>9} {'gain mW':>8} {'gain um2':>9}")
    flop_gain = [0.0, 0.0, 0]
    for master in sorted(by_master):
        match = DRIVE.match(master)
        if not match or match.group(2) == "1":
            print(f"{master:24} {len(by_master[master]):6d} {1e6 * mean[master]:8.2f}")
            continue
        single = f"{match.group(1)}x1{match.group(5)}"
        if single not in mean:
            errors.append(f"no {single} in the design to price {master} against")
            continue
        loose = [name for name in logic if logic[name].master == master
                 and slack[name] is not None and slack[name] >= bound]
        gain = len(loose) * (mean[master] - mean[single])
        area_gain = len(loose) * (area[master] - area[single])
        flop_gain[0] += gain
        flop_gain[1] += area_gain
        flop_gain[2] += len(loose)
        print(f"{master:24} {len(by_master[master]):6d} {1e6 * mean[master]:8.2f} {1e6 * mean[single]:8.2f} "
              f"{len(loose):9d} {mw(gain):8.3f} {area_gain:9.2f}")
    print(f"{'to x1':24} {flop_gain[2]:6d} {'':8} {'':8} {'':9} {mw(flop_gain[0]):8.3f} {flop_gain[1]:9.2f}")
    print()

    # Smaller drives for logic
    # Internal power and leakage are taken to scale with the cell's width,
    # while the switching power stays with the load.
    print("== logic cells that can take a smaller drive")
    downsized = collections.Counter()
    logic_gain = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name in logic:
        if kind(name) != "logic" or slack[name] is None or slack[name] < bound:
            continue
        master = logic[name].master
        smaller = smaller_master(master, layout.masters)
        if smaller is None or area[smaller] >= area[master]:
            continue
        ratio = area[smaller] / area[master]
        _, internal, switching, leakage, total = power[name]
        domain = "active" if internal + switching > 0 else "idle in the workload"
        entry = logic_gain[domain]
        entry[0] += 1
        entry[1] += (internal + leakage) * (1 - ratio)
        entry[2] += area[master] - area[smaller]
        downsized[f"{master} to {smaller}"] += 1
    print(f"{'cells':22} {'count':>6} {'gain mW':>8} {'gain um2':>9}")
    for domain, (count, gain, area_gain) in sorted(logic_gain.items()):
        print(f"{domain:22} {count:6d} {mw(gain):8.3f} {area_gain:9.2f}")
    for change, count in downsized.most_common(8):
        print(f"  {change:50} {count:6d}")
    print()

    # SLVT to LVT
    # The leakage ratio of each SLVT cell to its LVT twin is taken from the
    # twins' mean leakage in the same run, where the design has at least five
    # of each, and from the median ratio of those pairs otherwise.
    print("== SLVT cells back to LVT")
    leakage = collections.defaultdict(list)
    for name in logic:
        leakage[logic[name].master].append(power[name][3])
    ratios = {}
    for master, values in leakage.items():
        if vt_of(master) != "SLVT":
            continue
        twin = master[:-len("_SL")] + "_L"
        if len(values) >= 5 and len(leakage.get(twin, [])) >= 5 and statistics.fmean(values) > 0:
            ratios[master] = statistics.fmean(leakage[twin]) / statistics.fmean(values)
    if not ratios:
        errors.append("no SLVT cell has an LVT twin in the design to take the leakage ratio from")
        typical = 1.0
    else:
        typical = statistics.median(ratios.values())
    print(f"leakage ratio LVT / SLVT: median {typical:.3f} over {len(ratios)} cell pairs")
    print(f"{'slack at least':>14} {'cells':>6} {'leakage mW':>11} {'saved mW':>9}")
    slvt = [name for name in logic if vt_of(logic[name].master) == "SLVT" and kind(name) in ("logic", "clock", "hold")]
    for floor in (arguments.goal_ps, bound, bound + arguments.step_ps, 100.0):
        chosen = [name for name in slvt if slack[name] is not None and slack[name] >= floor]
        leak = sum(power[name][3] for name in chosen)
        saved = sum(power[name][3] * (1 - ratios.get(logic[name].master, typical)) for name in chosen)
        print(f"{floor:14.0f} {len(chosen):6d} {mw(leak):11.4f} {mw(saved):9.4f}")
    print(f"SLVT logic cells: {len(slvt)}, leakage {mw(sum(power[name][3] for name in slvt)):.4f} mW")
    print()

    # Gates with no load
    # A gate is unloaded when every load of its outputs is an unloaded gate,
    # so the old next-state cones that the ECO cut off count whole.
    print("== gates with no load")
    dead = set()
    changed = True
    while changed:
        changed = False
        for name, component in logic.items():
            if name in dead or kind(name) not in ("logic", "hold"):
                continue
            loads = [owner for net in output_nets(layout, component) for owner, _ in layout.loads(net)]
            if all(owner != "PIN" and owner in dead for owner in loads):
                dead.add(name)
                changed = True
    unloaded = sorted(dead)
    masters = collections.Counter(logic[name].master for name in unloaded)
    print(f"gates: {len(unloaded)}, area {sum(area[logic[name].master] for name in unloaded):.2f} um2, "
          f"power {mw(sum(power[name][4] for name in unloaded)):.4f} mW "
          f"(leakage {mw(sum(power[name][3] for name in unloaded)):.4f} mW)")
    if unloaded:
        print(f"from {unloaded[0]} to {unloaded[-1]} in name order")
    print("by cell: " + ", ".join(f"{master} {count}" for master, count in masters.most_common(6)))
    print()

    # Clock tree
    print("== clock tree buffers")
    tree = [name for name in clock_groups if not CLOCK_GATE.match(logic[name].master)]
    leaves = []
    for name in tree:
        loads = [owner for net in output_nets(layout, logic[name]) for owner, _ in layout.loads(net) if owner != "PIN"]
        if loads and not any(owner in clock_groups for owner in loads):
            leaves.append(name)
    by_master = collections.Counter(logic[name].master for name in tree)
    print("tree buffers: " + ", ".join(f"{master} {count}" for master, count in by_master.most_common()))
    print(f"{'leaf buffers':24} {'count':>6} {'internal mW':>12} {'switching mW':>13}")
    for master, count in collections.Counter(logic[name].master for name in leaves).most_common():
        chosen = [name for name in leaves if logic[name].master == master]
        print(f"{master:24} {count:6d} {mw(sum(power[name][1] for name in chosen)):12.4f} "
              f"{mw(sum(power[name][2] for name in chosen)):13.4f}")
    for smaller in ("BUFx8_ASAP7_75t_L", "BUFx6f_ASAP7_75t_L", "BUFx4f_ASAP7_75t_L"):
        chosen = [name for name in leaves if logic[name].master == "BUFx12_ASAP7_75t_L"]
        ratio = area[smaller] / area["BUFx12_ASAP7_75t_L"]
        gain = sum((power[name][1] + power[name][3]) * (1 - ratio) for name in chosen)
        print(f"leaf BUFx12 to {smaller}: {mw(gain):.4f} mW, "
              f"{len(chosen) * (area['BUFx12_ASAP7_75t_L'] - area[smaller]):.2f} um2")

    # Levels of the tree below each clock port, the trunk counted
    depth = {}
    pending = []
    for port in arguments.clock_ports.split(","):
        net = next(name for name, pins in layout.nets.items() if ("PIN", port) in pins)
        pending.append((net, 0))
    while pending:
        net, level = pending.pop()
        for owner, _ in layout.loads(net):
            if owner in clock_groups and owner not in depth:
                depth[owner] = level + 1
                for output in output_nets(layout, logic[owner]):
                    pending.append((output, level + 1))
    print(f"{'level':>5} {'cells':>6} {'internal mW':>12} {'switching mW':>13}")
    for level in sorted(set(depth.values())):
        chosen = [name for name in depth if depth[name] == level]
        print(f"{level:5d} {len(chosen):6d} {mw(sum(power[name][1] for name in chosen)):12.4f} "
              f"{mw(sum(power[name][2] for name in chosen)):13.4f}")
    print()

    if errors:
        for error in errors[:20]:
            print(f"error: {error}")
        print(f"RECOVERY LEVERS FAIL: {len(errors)} errors")
        return 1
    print("RECOVERY LEVERS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
