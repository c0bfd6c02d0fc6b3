#!/usr/bin/env python3
# REVISION tie pairs: masters, placement side by side, and the value they set
import argparse

from def_layout import Layout, run_check, verdict

CELLS = {"high": ("TIEHIx1_ASAP7_75t_R", "H", 1), "low": ("TIELOx1_ASAP7_75t_R", "L", 0)}
EDGE_TOLERANCE_UM = 0.0005


def main():
    parser = argparse.ArgumentParser(description="REVISION tie pairs of a layout")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--bits", required=True, help="expected value of the eight bits, such as 0x10")
    parser.add_argument("--width", type=int, default=8)
    parser.add_argument("lefs", nargs="+")
    arguments = parser.parse_args()

    expected = int(arguments.bits, 0)
    if not 0 <= expected < 1 << arguments.width:
        raise ValueError(f"--bits {arguments.bits} does not fit {arguments.width} bits")
    layout = Layout(arguments.def_path, arguments.lefs)
    errors = []
    value = 0
    driver_nets = {}

    print(f"{arguments.def_path}: REVISION pairs, expected value 0x{expected:02x}")
    print(f"{'bit':>3}  {'high (x, y um)':>20}  {'low (x, y um)':>20}  {'driver':7} {'loads':>5}  net")
    for bit in range(arguments.width):
        stem = f"u_ring_node.g_revision[{bit}].u_bit.u_"
        pair = {}
        for kind, (master, _, _) in CELLS.items():
            component = layout.components.get(stem + kind)
            if component is None:
                errors.append(f"bit {bit}: {stem}{kind} is not in the layout")
            elif component.master != master:
                errors.append(f"bit {bit}: {stem}{kind} is a {component.master}, not a {master}")
            elif component.status not in ("PLACED", "FIXED"):
                errors.append(f"bit {bit}: {stem}{kind} is not placed")
            else:
                pair[kind] = component
        if len(pair) != 2:
            print(f"{bit:3d}  pair incomplete")
            continue

        # Side by side in one row
        high, low = pair["high"], pair["low"]
        high_box, low_box = layout.box(high), layout.box(low)
        high_row, low_row = layout.row_at(high), layout.row_at(low)
        if high_row is None or low_row is None or high_row != low_row:
            errors.append(f"bit {bit}: the pair is not in one row "
                          f"({high_row.name if high_row else 'none'} and {low_row.name if low_row else 'none'})")
        elif abs(high_box[2] - low_box[0]) > EDGE_TOLERANCE_UM and abs(low_box[2] - high_box[0]) > EDGE_TOLERANCE_UM:
            errors.append(f"bit {bit}: the pair does not abut (high {high_box[0]:.3f} to {high_box[2]:.3f} um, "
                          f"low {low_box[0]:.3f} to {low_box[2]:.3f} um)")

        # Exactly one cell drives logic
        driving = []
        for kind, component in pair.items():
            _, pin, _ = CELLS[kind]
            net = layout.pin_net.get((component.name, pin))
            loads = layout.loads(net, (component.name, pin)) if net else []
            if loads:
                driving.append((kind, net, loads))
            elif net and layout.other_pins(net, (component.name, pin)):
                errors.append(f"bit {bit}: {component.name}/{pin} is on {net} with pins that are no loads")
        if len(driving) != 1:
            errors.append(f"bit {bit}: {len(driving)} cells of the pair drive logic, not exactly one")
            kind, net, loads = ("-", "-", [])
        else:
            kind, net, loads = driving[0]
            value |= CELLS[kind][2] << bit
            if net in driver_nets:
                errors.append(f"bit {bit}: net {net} also carries bit {driver_nets[net]}")
            driver_nets[net] = bit
        print(f"{bit:3d}  ({high_box[0]:8.3f},{high_box[1]:8.3f})  ({low_box[0]:8.3f},{low_box[1]:8.3f})  "
              f"{kind:7} {len(loads):5d}  {net}")

    print(f"REVISION bits read 0x{value:02x}, expected 0x{expected:02x}")
    if value != expected:
        errors.append(f"the pairs set 0x{value:02x}, not 0x{expected:02x}")
    return verdict("REVISION PAIRS", errors, f"{arguments.width} pairs set 0x{value:02x}")


if __name__ == "__main__":
    run_check(main, "REVISION PAIRS")
