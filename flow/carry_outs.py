#!/usr/bin/env python3
"""Role carry chains without a carry out where none is read, for nextpnr."""
import json
import sys


def drop(source, target):
    """Copy of a joined netlist whose role carry chains have no carry out where none is read.

    nextpnr ends a chain with a pass-out carry cell, a slice of two LUT sites, whenever its last
    carry out has a net, read or not, and yosys leaves such a net on nearly every chain. We leave
    those outputs unconnected (x, which yosys will not read back, so the copy is for nextpnr
    only). Shell cells keep theirs, so that the shell packs as in the committed placement.
    """
    design = json.load(open(source))
    top = next(module for module in design["modules"].values()
               if module.get("attributes", {}).get("top") not in (None, "00000000000000000000000000000000"))
    readers = set()
    for cell in top["cells"].values():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) != "output":
                readers.update(bit for bit in bits if isinstance(bit, int))
    for port in top["ports"].values():
        readers.update(bit for bit in port["bits"] if isinstance(bit, int))
    dropped = 0
    for name, cell in top["cells"].items():
        if cell["type"] != "CCU2C" or not name.startswith("u_role."):
            continue
        carry = cell["connections"].get("COUT", [])
        if len(carry) == 1 and isinstance(carry[0], int) and carry[0] not in readers:
            cell["connections"]["COUT"] = ["x"]
            dropped += 1
    with open(target, "w") as handle:
        json.dump(design, handle)
    return dropped


def free_carry_ins(path):
    """Leave unconnected the carry in of every role chain whose first half ignores it.

    A half whose propagate LUT4 is zero for every value of its inputs passes on its generate
    LUT2, and with its sum unread it never reads its carry in (join.py --start-carry-chains starts
    chains with such a half). Without a net on that input the packer adds no feed-in slice, two LUT sites, in
    front of the chain. Like the carry outs, this is for nextpnr's copy only.
    """
    design = json.load(open(path))
    top = next(module for module in design["modules"].values()
               if module.get("attributes", {}).get("top") not in (None, "00000000000000000000000000000000"))
    readers = set()
    for cell in top["cells"].values():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) != "output":
                readers.update(bit for bit in bits if isinstance(bit, int))
    for port in top["ports"].values():
        readers.update(bit for bit in port["bits"] if isinstance(bit, int))
    freed = 0
    for name, cell in top["cells"].items():
        if cell["type"] != "CCU2C" or not name.startswith("u_role.") or cell["connections"]["CIN"][0] not in ("0", "1"):
            continue
        pins = [cell["connections"][pin + "0"][0] for pin in "ABCD"]
        if cell["parameters"]["INJECT1_0"] != "NO" or cell["connections"]["S0"][0] in readers:
            continue
        varying = [position for position, pin in enumerate(pins) if pin not in ("0", "1")]
        tied = sum(int(pin) << position for position, pin in enumerate(pins) if pin in ("0", "1"))
        init = int(cell["parameters"]["INIT0"], 2)
        propagates = [(init >> (tied | sum(((value >> bit) & 1) << position for bit, position in enumerate(varying)))) & 1
                      for value in range(1 << len(varying))]
        if not any(propagates):
            cell["connections"]["CIN"] = ["x"]
            freed += 1
    with open(path, "w") as handle:
        json.dump(design, handle)
    return freed


if __name__ == "__main__":
    arguments = sys.argv[1:]
    carry_ins = arguments[:1] == ["--carry-ins"]
    if carry_ins:
        arguments = arguments[1:]
    if len(arguments) != 2:
        sys.exit("usage: carry_outs.py [--carry-ins] JOINED_NETLIST OUTPUT")
    print(f"{drop(*arguments)} unread role carry outs left unconnected")
    if carry_ins:
        print(f"{free_carry_ins(arguments[1])} constant role carry ins left unconnected")
