#!/usr/bin/env python3
# Sequential equivalence of the cloned, stitched netlist with the global placement
#
# Both netlists start from all registers at zero, so every clone starts equal
# to its source register. scan_en is tied low and the scan outputs are left
# out, so only the functional mode is compared. The SRAMs are cut out: their
# inputs become compared outputs and their read data common inputs. Every
# clock is a free input sampled at each step, which covers the two
# asynchronous clocks and the stage clock gates. Only "Networks are
# equivalent" passes.
import argparse
import pathlib
import re
import shutil
import subprocess
import sys


def damage(netlist, instance, pin, net):
    text = netlist.read_text()
    escaped = re.escape(instance)
    cell = re.search(r"^\s*\w+\s+\\?" + escaped + r"\s+\((.*?)\);", text, re.S | re.M)
    if cell is None:
        sys.exit(f"damage: no instance {instance}")
    body = cell.group(1)
    new_body, count = re.subn(r"(\." + pin + r"\()\s*[^()]*?\s*(\))", r"\g<1>" + net.replace("\\", "\\\\") + r" \g<2>", body, count=1)
    if count != 1:
        sys.exit(f"damage: {instance} has no pin {pin}")
    netlist.write_text(text[:cell.start(1)] + new_body + text[cell.end(1):])
    print(f"damaged: {instance} pin {pin} now on {net}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gold", required=True)
    parser.add_argument("--gate", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--macro-lib", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--damage-file", help="damage cases, one a line: INSTANCE PIN NET")
    parser.add_argument("--damage", type=int, help="case number in the damage file, from 1, applied to a copy of the gate netlist")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--yosys", required=True, help="Yosys executable")
    parser.add_argument("--abc", required=True, help="ABC executable")
    arguments = parser.parse_args()

    work = pathlib.Path(arguments.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    gate = work / "gate.v"
    shutil.copy(arguments.gate, gate)
    if arguments.damage:
        cases = [line.split() for line in pathlib.Path(arguments.damage_file).read_text().splitlines()
                 if line.strip() and not line.startswith("#")]
        if not 1 <= arguments.damage <= len(cases) or len(cases[arguments.damage - 1]) != 3:
            sys.exit(f"damage: no case {arguments.damage} in {arguments.damage_file}")
        damage(gate, *cases[arguments.damage - 1])

    # Miter
    script = [f"read_liberty -ignore_miss_func {lib}" for lib in arguments.lib]
    script.append(f"read_liberty -lib {arguments.macro_lib}")
    script += [f"read_verilog -sv {model}" for model in arguments.model]
    script += [
        "proc",
        f"read_verilog {arguments.gold}",
        "rename rmsc gold",
        f"read_verilog {gate}",
        "rename rmsc gate",
        "hierarchy -check",
        "flatten -wb gold gate",
        "expose -evert gold/t:fakeram7_2048x39 gate/t:fakeram7_2048x39",
    ]

    # The buffers on scan_en flatten into aliases of it, so the tie must not
    # unset its drivers, or the aliases are cut off and left undriven.
    for side in ("gold", "gate"):
        script += [f"cd {side}", "delete -port w:scan_en w:scan_out", "connect -nounset -set scan_en 1'b0", "cd .."]
    script += [
        "miter -equiv -flatten gold gate miter",
        "hierarchy -top miter",
        "check -assert",
        "clk2fflogic",
        "opt -fast",
        "setattr -unset init w:*",
        "setundef -init -zero",
        "opt_clean",
        "techmap",
        "opt -fast",
        "aigmap",
        "opt_clean",
        "stat",
        f"write_aiger -zinit {work / 'miter.aig'}",
    ]
    (work / "miter.ys").write_text("\n".join(script) + "\n")
    try:
        miter = subprocess.run([arguments.yosys, "-q", "-l", str(work / "miter.log"), str(work / "miter.ys")],
                               capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"EQUIV CLONES FAIL: the miter took over {arguments.timeout} s")
    if miter.returncode != 0 or not (work / "miter.aig").exists():
        print((miter.stdout + miter.stderr)[-2000:])
        sys.exit("EQUIV CLONES FAIL: the miter was not built (an undriven or doubly driven net fails its check)")

    # Proof
    try:
        proof = subprocess.run([arguments.abc, "-c", f"read_aiger {work / 'miter.aig'}; print_stats; dprove -v"],
                               capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"EQUIV CLONES FAIL: no answer within {arguments.timeout} s")
    (work / "proof.log").write_text(proof.stdout + proof.stderr)
    for line in proof.stdout.splitlines():
        if re.search(r"miter|Latch-corr|Networks are|asserted|failed", line):
            print(line.strip())
    if proof.returncode == 0 and "Networks are equivalent" in proof.stdout:
        print("EQUIV CLONES PASS")
        return
    sys.exit("EQUIV CLONES FAIL")


if __name__ == "__main__":
    main()
