#!/usr/bin/env python3
"""Copy a joined netlist with one INIT bit flipped in the LUT4 that feeds the flop driving one net bit."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--net", required=True, help="net driven by flops, for example u_role.event_data")
    parser.add_argument("--bit", type=int, required=True)
    parser.add_argument("--minterm", type=int, required=True, help="INIT bit to flip, 0 to 15")
    args = parser.parse_args()

    design = json.load(open(args.netlist))
    top = design["modules"]["dgtz_top"]
    if args.net not in top["netnames"]:
        sys.exit(f"plant: no net {args.net}")
    target = top["netnames"][args.net]["bits"][args.bit]

    # Drivers of the net bit and of the flop's data input
    def driver(bit, port):
        cells = [name for name, cell in top["cells"].items() if cell["connections"].get(port) == [bit]]
        return cells[0] if len(cells) == 1 else None

    flop = driver(target, "Q")
    if flop is None or top["cells"][flop]["type"] != "TRELLIS_FF":
        sys.exit(f"plant: {args.net}[{args.bit}] is not driven by one flip-flop")
    lut = driver(top["cells"][flop]["connections"]["DI"][0], "Z")
    if lut is None or top["cells"][lut]["type"] != "LUT4":
        sys.exit(f"plant: the data input of {flop} is not driven by a LUT4")

    # INIT is written most significant bit first
    init = list(top["cells"][lut]["parameters"]["INIT"])
    before = "".join(init)
    position = len(init) - 1 - args.minterm
    init[position] = "1" if init[position] == "0" else "0"
    top["cells"][lut]["parameters"]["INIT"] = "".join(init)

    with open(args.output, "w") as handle:
        json.dump(design, handle)
    print(f"planted: {lut} INIT {before} -> {''.join(init)} (minterm {args.minterm}), feeding {flop}")


if __name__ == "__main__":
    main()
