#!/usr/bin/env python3
"""Both images must leave the same shell flops with a constant data input.

The packer puts each constant driver in the slice of one flop whose data input it drives, so
if the images differ in those flops, the driver's slice differs and one image cannot route on
the other's shell placement."""
import argparse
import json
import sys


def constant_flops(path):
    design = json.load(open(path))
    flops = set()
    for module in design["modules"].values():
        for name, cell in module.get("cells", {}).items():
            if cell["type"] != "TRELLIS_FF" or name.startswith("u_role."):
                continue
            data = cell["connections"].get("DI", [])
            if data and isinstance(data[0], str):
                flops.add((name, data[0]))
    return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    first, second = constant_flops(args.first), constant_flops(args.second)
    differ = sorted(first ^ second)
    for name, value in differ[:10]:
        side = "first" if (name, value) in first else "second"
        print(f"  {name} loads constant {value} in the {side} image only")
    if differ:
        print(f"FAIL shell constants: {len(differ)} shell flops load a constant in one image only")
        return 1
    print(f"PASS shell constants: the same {len(first)} shell flops load a constant in both images")
    return 0


if __name__ == "__main__":
    sys.exit(main())
