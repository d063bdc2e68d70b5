#!/usr/bin/env python3
"""Join the shell netlist and one role netlist without further optimization."""
import argparse
import hashlib
import json
import os
import subprocess
import sys
import tempfile

ROLE_PREFIX = "u_role."
CARRY_OPERANDS = {"A0": 1, "B0": 2, "A1": 1, "B1": 2}


def lut_output(init, pins, value):
    """Output of a LUT4 whose only varying input takes value, the others at their constants."""
    index = 0
    for position, pin in enumerate("ABCD"):
        bit = pins[pin]
        level = value if isinstance(bit, int) else int(bit == "1")
        index |= level << position
    return (init >> index) & 1


def fold_carry_inverters(top):
    """Fold role inverters and buffers that only feed carry cell operands into those cells.

    abc leaves a one-input LUT in front of a carry cell wherever a subtraction inverts a register,
    and each takes a LUT site. Inverting an A or B operand of a carry half is the same as reading
    the half's INIT with that index bit flipped, which keeps the propagate LUT4 and the generate
    LUT2 in INIT[3:0] consistent, so the LUT goes and the half reads the register directly.
    """
    cells = top["cells"]
    loads = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "input":
                for bit in bits:
                    loads.setdefault(bit, []).append((name, port))
    port_bits = {bit for port in top["ports"].values() for bit in port["bits"]}

    folded = []
    for name, cell in cells.items():
        if cell["type"] != "LUT4" or not name.startswith(ROLE_PREFIX):
            continue
        pins = {pin: cell["connections"][pin][0] for pin in "ABCD"}
        varying = [pin for pin, bit in pins.items() if isinstance(bit, int)]
        output = cell["connections"]["Z"][0]
        users = loads.get(output, [])
        if len(varying) != 1 or output in port_bits or not users:
            continue
        if not all(cells[user]["type"] == "CCU2C" and user.startswith(ROLE_PREFIX) and port in CARRY_OPERANDS
                   for user, port in users):
            continue
        init = int(cell["parameters"]["INIT"], 2)
        low, high = lut_output(init, pins, 0), lut_output(init, pins, 1)
        if low == high:
            continue
        source = pins[varying[0]]
        for user, port in users:
            carry = cells[user]
            carry["connections"][port] = [source]
            if low:
                key = "INIT" + port[1]
                table = int(carry["parameters"][key], 2)
                flip = CARRY_OPERANDS[port]
                table = sum(((table >> (index ^ flip)) & 1) << index for index in range(16))
                carry["parameters"][key] = format(table, "016b")
        folded.append(name)
    for name in folded:
        del cells[name]
    return len(folded)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--shell", required=True)
    parser.add_argument("--role", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", default="dgtz_top")
    parser.add_argument("--fold-carry-inverters", action="store_true")
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as scratch:
        joined = os.path.join(scratch, "joined.json")
        script = (f"read_json {args.shell}; delete =A:blackbox; read_json {args.role}; "
                  f"hierarchy -top {args.top}; flatten; write_json {joined}")
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit("join: yosys failed\n" + result.stdout + result.stderr)
        design = json.load(open(joined))

    # Shell cells first, in the shell netlist's order, so that names nextpnr derives from a
    # running count during packing come out the same in every image
    shell_cells = json.load(open(args.shell))["modules"][args.top]["cells"]
    top = design["modules"][args.top]
    cells = top["cells"]
    ordered = {}
    for name in shell_cells:
        if name in cells:
            ordered[name] = cells[name]
    missing = [name for name in shell_cells if name not in cells and not name == "u_role"]
    if missing:
        sys.exit(f"join: {len(missing)} shell cells lost, first {missing[0]}")
    for name, cell in cells.items():
        if name not in ordered:
            if not name.startswith(ROLE_PREFIX) and cell["type"] != "$scopeinfo":
                sys.exit(f"join: cell {name} is neither in the shell nor in the role")
            if cell["type"] != "$scopeinfo":
                ordered[name] = cell
    top["cells"] = ordered
    if args.fold_carry_inverters:
        print(f"folded {fold_carry_inverters(top)} role inverters into their carry cells")

    shell_digest = hashlib.sha256(open(args.shell, "rb").read()).hexdigest()
    top.setdefault("attributes", {})["shell_netlist_sha256"] = shell_digest
    with open(args.output, "w") as handle:
        json.dump(design, handle)
    with open(args.output + ".shell_sha256", "w") as handle:
        handle.write(shell_digest + "\n")
    print(f"joined {sum(1 for n in ordered if not n.startswith(ROLE_PREFIX))} shell cells and "
          f"{sum(1 for n in ordered if n.startswith(ROLE_PREFIX))} role cells, shell netlist {shell_digest[:16]}")


if __name__ == "__main__":
    main()
