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


def start_carry_chains(top):
    """Start every role carry chain with a half that ignores its carry in.

    nextpnr puts a feed-in slice, two LUT sites, in front of every chain whose first carry in has
    a net, constants included, because the first slice would otherwise read its neighbour's
    carry. A half whose propagate LUT4 is zero passes on its generate LUT2, the INIT[3:0] table
    on B and A, and never reads its carry in. Where a chain's last half is unread we move every
    half up by one and start with a half whose inputs are all tied high and whose INIT is 0x0008
    (or 0x0000), which gives the chain's constant carry in, so the chain keeps its cells. In every
    other chain with a constant carry in and tied C and D on its first half, that half keeps A
    and B and makes the carry of bit 0 itself, and a LUT4 beside it forms the bit's sum. Either
    way the packer adds no feed-in once carry_outs.py leaves the first carry in unconnected.
    """
    cells = top["cells"]
    readers = set()
    for cell in cells.values():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "input":
                readers.update(bit for bit in bits if isinstance(bit, int))
    readers.update(bit for port in top["ports"].values() for bit in port["bits"] if isinstance(bit, int))

    carries = {name: cell for name, cell in cells.items() if cell["type"] == "CCU2C" and name.startswith(ROLE_PREFIX)}
    next_cell = {}
    by_carry_in = {}
    for name, cell in carries.items():
        carry_in = cell["connections"]["CIN"][0]
        if isinstance(carry_in, int):
            by_carry_in[carry_in] = name
    for name, cell in carries.items():
        carry_out = cell["connections"]["COUT"][0]
        if isinstance(carry_out, int) and carry_out in by_carry_in:
            next_cell[name] = by_carry_in[carry_out]
    has_previous = set(next_cell.values())

    # A start half's sum is read by nothing, but yosys refuses an output tied to x, so each gets
    # a net of its own
    free_net = 1 + max(bit for cell in cells.values() for bits in cell["connections"].values()
                       for bit in bits if isinstance(bit, int))

    # One half as (inputs, INIT, INJECT1, sum)
    def half(cell, index):
        pins = {pin: cell["connections"][pin + str(index)] for pin in "ABCD"}
        return (pins, cell["parameters"]["INIT" + str(index)], cell["parameters"]["INJECT1_" + str(index)],
                cell["connections"]["S" + str(index)])

    shifted = started = 0
    sums = {}
    for head in list(carries):
        first = carries[head]
        carry_in = first["connections"]["CIN"][0]
        if head in has_previous or carry_in not in ("0", "1") or first["parameters"]["INJECT1_0"] != "NO":
            continue
        chain = [head]
        while chain[-1] in next_cell:
            chain.append(next_cell[chain[-1]])
        last = carries[chain[-1]]

        # Free last half: every half moves up by one behind a tied start half
        if not any(isinstance(bit, int) and bit in readers for bit in last["connections"]["S1"] + last["connections"]["COUT"]):
            halves = [half(carries[name], index) for name in chain for index in (0, 1)]
            start = ({pin: ["1"] for pin in "ABCD"}, format(8 if carry_in == "1" else 0, "016b"), "NO", [free_net])
            free_net += 1
            halves = [start] + halves[:-1]
            for position, (pins, init, inject, total) in enumerate(halves):
                cell = carries[chain[position // 2]]
                index = str(position % 2)
                for pin in "ABCD":
                    cell["connections"][pin + index] = pins[pin]
                cell["parameters"]["INIT" + index] = init
                cell["parameters"]["INJECT1_" + index] = inject
                cell["connections"]["S" + index] = total
            shifted += 1
            continue

        # Otherwise the first half makes the carry of bit 0 from A and B, with C and D tied
        tied_c, tied_d = first["connections"]["C0"][0], first["connections"]["D0"][0]
        if tied_c not in ("0", "1") or tied_d not in ("0", "1"):
            continue
        init = int(first["parameters"]["INIT0"], 2)
        upper = (int(tied_d) << 3) | (int(tied_c) << 2)
        table = 0
        for index in range(4):
            propagate = (init >> (upper | index)) & 1
            carry = int(carry_in) if propagate else (init >> index) & 1
            table |= carry << index
        sum_table = init ^ (0xFFFF if carry_in == "1" else 0)
        sums[head + "$bit0_sum"] = {
            "hide_name": 1, "type": "LUT4", "parameters": {"INIT": format(sum_table, "016b")},
            "attributes": {}, "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
            "connections": {"A": first["connections"]["A0"], "B": first["connections"]["B0"], "C": [tied_c],
                            "D": [tied_d], "Z": first["connections"]["S0"]}}
        first["parameters"]["INIT0"] = format(table, "016b")
        first["connections"]["C0"] = ["1"]
        first["connections"]["D0"] = ["1"]
        first["connections"]["S0"] = [free_net]
        free_net += 1
        started += 1
    cells.update(sums)
    return shifted, started


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--shell", required=True)
    parser.add_argument("--role", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", default="dgtz_top")
    parser.add_argument("--fold-carry-inverters", action="store_true")
    parser.add_argument("--start-carry-chains", action="store_true")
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
    if args.start_carry_chains:
        shifted, started = start_carry_chains(top)
        print(f"started {shifted} role carry chains with a half of their own and {started} with a carry of "
              f"bit 0 and its sum beside them")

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
