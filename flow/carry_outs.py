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


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: carry_outs.py JOINED_NETLIST OUTPUT")
    print(f"{drop(sys.argv[1], sys.argv[2])} unread role carry outs left unconnected")
