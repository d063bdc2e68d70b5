#!/usr/bin/env python3
"""Time one unit alone: synthesis, then out-of-context placement and routing at a target clock."""
import argparse
import glob
import json
import os
import re
import subprocess
import sys

# Units whose ports carry no I/O primitive; the capture and network units have their own
# timing scripts with fabric stand-ins for their I/O cells
# Targets are a third above each clock: 107 MHz for the processing clock, 167 for the system
# clock and 187 for the capture clocks
UNITS = {
    "proc_shell": {"clocks": {"clk": 107}},
    "dgtz_role": {"clocks": {"clk": 107}, "role": "rtl/role_a"},
    "control": {"clocks": {"clk": 167, "proc_clk": 107, "capl_clk": 187, "capr_clk": 187, "rx_clk": 167}},
    "event_buffer": {"clocks": {"clk": 167}},
    "event_fifo": {"clocks": {"wr_clk": 107, "rd_clk": 167}},
    "sample_align": {"clocks": {"clk": 107, "capl_clk": 187, "capr_clk": 187}},
}


def role_sources(folder):
    files = sorted(glob.glob(os.path.join(folder, "*.sv")) + glob.glob(os.path.join(folder, "*", "*.sv")))
    if not files:
        raise SystemExit(f"FAIL ooc: no SystemVerilog source in {folder}")
    return files


def sources(role):
    package = ["rtl/common/dgtz_pkg.sv"]
    common = sorted(set(glob.glob("rtl/common/*.sv")) - set(package))
    if role:
        return package + common + role
    shell = sorted(glob.glob("rtl/shell/*.sv") + glob.glob("rtl/shell/*/*.sv"))
    shell = [path for path in shell if not path.endswith(("dgtz_top.sv", "dgtz_role_boundary.sv"))]
    return package + common + shell


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("unit", choices=sorted(UNITS))
    parser.add_argument("--role", metavar="FOLDER",
                        help="role source folder for dgtz_role (default rtl/role_a); the common package is added")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds allowed for placement and routing")
    parser.add_argument("--build", default=os.path.join(os.environ.get("BUILD", "build"), "ooc"))
    args = parser.parse_args()
    unit = UNITS[args.unit]
    if args.role and "role" not in unit:
        parser.error("--role applies to dgtz_role only")
    role = args.role or unit.get("role")
    files = sources(role_sources(role) if role else None)
    tag = args.unit + (f"_{os.path.basename(os.path.normpath(role))}" if role else "")
    out = os.path.join(args.build, f"{tag}_seed{args.seed}")
    os.makedirs(out, exist_ok=True)

    cells = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
    netlist = os.path.join(out, "netlist.json")
    script = (f"read_slang --top {args.unit} --empty-blackboxes {cells}/ecp5/cells_bb.v flow/io_cells.v "
              + " ".join(files) +
              f"; synth_ecp5 -nowidelut -top {args.unit}; stat; write_json {netlist}")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(out, "yosys.log"), "-p", script])
    if result.returncode != 0:
        print(f"FAIL ooc {tag}: synthesis")
        return 1

    # Every clock port at the target frequency
    sdc = os.path.join(out, "clocks.sdc")
    with open(sdc, "w") as handle:
        for clock, target in unit["clocks"].items():
            handle.write(f"create_clock -period {1000.0 / target:.3f} [get_ports {clock}]\n")

    # The static placer and router2, as in the full-device flow
    log = os.path.join(out, "nextpnr.log")
    if os.path.exists(log):
        os.remove(log)
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8",
               "--out-of-context", "--placer", "static", "--router", "router2", "--seed", str(args.seed),
               "--json", netlist, "--sdc", sdc, "--log", log, "-q"]
    try:
        result = subprocess.run(command, timeout=args.timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        print(f"FAIL ooc {tag} seed {args.seed}: placement and routing ran past {args.timeout} s")
        return 1

    text = open(log, errors="replace").read() if os.path.exists(log) else ""
    # The last report is the one after routing
    clocks = {}
    for match in re.finditer(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL)", text):
        clocks[match.group(1)] = (float(match.group(2)), match.group(3))
    luts = re.search(r"TRELLIS_COMB:\s+(\d+)/", text)
    summary = {"unit": args.unit, "sources": role, "seed": args.seed, "targets_mhz": unit["clocks"],
               "clocks": clocks, "comb_cells": int(luts.group(1)) if luts else None, "exit": code}
    json.dump(summary, open(os.path.join(out, "summary.json"), "w"), indent=1)
    missed = [name for name, target in unit["clocks"].items()
              if name not in clocks or clocks[name][0] < target]
    ok = code == 0 and not missed and luts is not None
    print(f"{'PASS' if ok else 'FAIL'} ooc {tag} seed {args.seed}: " +
          ", ".join(f"{name} {clocks[name][0]:.1f} of {target}" if name in clocks else f"{name} not timed"
                    for name, target in unit["clocks"].items()) +
          f" MHz, {summary['comb_cells']} logic cells" + ("" if code == 0 else f", nextpnr exit {code}"))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
