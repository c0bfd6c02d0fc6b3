"""Cone list of a metal-only change, its gates taken from the cone's synthesis to the spare cells."""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cones import Netlist, read_pin_directions, tcl_word  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cones", required=True, help="cone list of the change, from eco_cones.py")
    parser.add_argument("--nets", required=True, help="port names of the cone module and their nets")
    parser.add_argument("--mapped", required=True, help="the cone module synthesized to the spare cells")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, once a file")
    parser.add_argument("--spare-cells", nargs="+", required=True, help="masters that the spares offer")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    net_of_port = {}
    with open(arguments.nets) as handle:
        for line in handle:
            port, net = line.split()
            net_of_port[port] = net
    port_of_net = {net: port for port, net in net_of_port.items()}

    mapped = Netlist(arguments.mapped, read_pin_directions(arguments.lef))
    foreign = sorted({master for master, _ in mapped.cells.values() if master not in arguments.spare_cells})
    if foreign:
        sys.exit(f"the mapped cone uses cells that no spare offers: {' '.join(foreign)}")

    # Inner nets of the mapped cone get a prefix, so that they meet no net
    # of the database; ports keep the cone's net names.
    def net_name(net):
        if net.startswith("out_"):
            net = net[len("out_"):]
        if net in net_of_port:
            return net_of_port[net]
        return f"spare_cone{net}"

    lines = []
    with open(arguments.cones) as handle:
        for line in handle:
            kind = line.split(maxsplit=1)[0]
            if kind in ("register", "output", "newreg", "leaf", "tie"):
                lines.append(line.rstrip("\n"))
            elif kind not in ("gate", "existing"):
                sys.exit(f"cone list: cannot read {line!r}")
    for name in sorted(mapped.cells):
        master, pins = mapped.cells[name]
        connections = " ".join(f"{tcl_word(pin)} {tcl_word(net_name(net))}" for pin, net in sorted(pins.items()))
        lines.append(f"gate {tcl_word('spare_cone' + name)} {master} {{{connections}}}")
    for port in mapped.ports:
        if port.startswith("out_") and mapped.driver.get(port, ("",))[0] == "port":
            sys.exit(f"cone output {port} is an input passed through, which no spare gate carries")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"spare gates: {len(mapped.cells)}")
    counts = {}
    for master, _ in mapped.cells.values():
        counts[master] = counts.get(master, 0) + 1
    for master in sorted(counts):
        print(f"  {master}: {counts[master]}")
    unused = sorted(set(port_of_net) - {net_name(net) for _, pins in mapped.cells.values() for net in pins.values()})
    if unused:
        print(f"cone nets that the mapped cone no longer uses: {len(unused)}")


if __name__ == "__main__":
    main()
