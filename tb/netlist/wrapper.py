#!/usr/bin/env python3
"""Write a dgtz_top around the netlist that carries the nets the testbenches read."""
import argparse
import json
import re
import sys

# Nets that only the memory statistics of the full-rate case read, and that synthesis may leave
# without a name. They are tied low, and the smoke cases never look at them.
STATISTICS_ONLY = {"mem_cmd_valid", "mem_cmd_ready", "mem_rd_valid"}

# Nets that lost their name in synthesis, found through the flip-flop that drives them: the
# source file and the register assigned in that flop's always_ff block
DRIVEN_BY_FLOP = {"event_fifo_empty": ("rtl/shell/event_fifo.sv", "rd_empty")}


def declarations(path):
    """Packed type of every logic or wire declared in the top level, by name."""
    text = re.sub(r"//[^\n]*", "", open(path).read())
    types = {}
    for match in re.finditer(r"^\s*(logic|wire)\s+((?:\[[^\]]*\]\s*)*)([^;=()]+);", text, re.M):
        for name in match.group(3).split(","):
            types[name.strip()] = (match.group(1) + " " + match.group(2)).strip()
    return types


def steady_cycles(path):
    match = re.search(r"parameter\s+int\s+CLOCK_STEADY_CYCLES\s*=\s*([0-9_]+)", open(path).read())
    if not match:
        sys.exit(f"wrapper: no CLOCK_STEADY_CYCLES default in {path}")
    return int(match.group(1).replace("_", ""))


def flop_line(path, register):
    """Line of the always_ff block that assigns the register."""
    lines = open(path).read().split("\n")
    block = None
    for number, line in enumerate(lines, 1):
        if re.search(r"\balways_ff\b", line):
            block = number
        if re.search(rf"\b{register}\s*<=", line):
            if block is None:
                sys.exit(f"wrapper: {register} in {path} is not assigned in an always_ff block")
            return block
    sys.exit(f"wrapper: no assignment to {register} in {path}")


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top-rtl", default="rtl/shell/dgtz_top.sv")
    parser.add_argument("--bench", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    top = json.load(open(args.netlist))["modules"]["dgtz_top"]
    netnames = top["netnames"]
    types = declarations(args.top_rtl)
    steady = steady_cycles(args.top_rtl)

    probes = sorted({name for path in args.bench for name in re.findall(r"\bdut\.(\w+)", open(path).read())})

    ports = []
    for name, port in top["ports"].items():
        width = len(port["bits"])
        range_text = f"[{width - 1}:0] " if width > 1 else ""
        ports.append(f"  {port['direction']:<6} wire {range_text}{name}")

    body, missing = [], []
    for name in probes:
        if name in top["ports"]:
            continue
        if name not in types:
            sys.exit(f"wrapper: the testbench reads dut.{name}, which {args.top_rtl} does not declare")
        declared = f"  {types[name]} {name};"
        if name in netnames:
            width = len(netnames[name]["bits"])
            body += [declared, f"  assign {name} = u_netlist.{name};",
                     f"  initial if ($bits({name}) != {width}) $fatal(1, \"{name} has {width} bits in the netlist\");"]
        elif name in DRIVEN_BY_FLOP:
            source, register = DRIVEN_BY_FLOP[name]
            line = flop_line(source, register)
            flops = [cell for cell, value in top["cells"].items() if value["type"] == "TRELLIS_FF" and
                     any(part.startswith(f"{source}:{line}.") for part in value["attributes"].get("src", "").split("|"))]
            if len(flops) != 1:
                sys.exit(f"wrapper: {len(flops)} flip-flops come from {source}:{line}, one expected for {name}")
            body += [declared, f"  assign {name} = u_netlist.{escaped(flops[0])}.Q;"]
        elif name in STATISTICS_ONLY:
            body += [declared, f"  assign {name} = '0;"]
        else:
            missing.append(name)
    if missing:
        sys.exit(f"wrapper: the netlist has no net for dut.{', dut.'.join(missing)}")

    with open(args.output, "w") as handle:
        handle.write("// Synthesized netlist in place of dgtz_top, with the nets the testbenches read\n")
        handle.write("module dgtz_top\n  import dgtz_pkg::*;\n#(\n")
        handle.write(f"  parameter int CLOCK_STEADY_CYCLES = {steady}\n) (\n")
        handle.write(",\n".join(ports) + "\n);\n\n")
        handle.write(f"  initial if (CLOCK_STEADY_CYCLES != {steady})\n")
        handle.write(f"    $fatal(1, \"the netlist was synthesized with CLOCK_STEADY_CYCLES {steady}\");\n\n")
        handle.write("  dgtz_netlist u_netlist (.*);\n\n")
        handle.write("\n".join(body) + "\n\nendmodule\n")
    print(f"{len(probes)} nets read by the testbench, CLOCK_STEADY_CYCLES {steady}")


if __name__ == "__main__":
    main()
