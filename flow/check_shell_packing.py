#!/usr/bin/env python3
"""Both images must feed every shell flop through the same port after packing."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    first, second = json.load(open(args.first)), json.load(open(args.second))
    if not first or not second:
        print("FAIL shell packing: an empty packing dump")
        return 1
    # Only the port is compared: a net from the role may carry another name in each image
    names = sorted(set(first) | set(second))
    differ = [name for name in names
              if first.get(name, "absent").split("=")[0] != second.get(name, "absent").split("=")[0]]
    for name in differ[:10]:
        print(f"  {name}: {first.get(name, 'absent')} / {second.get(name, 'absent')}")
    if differ:
        print(f"FAIL shell packing: {len(differ)} of {len(names)} shell flops take their data otherwise in the two images")
        return 1
    print(f"PASS shell packing: all {len(names)} shell flops take their data through the same port in both images")
    return 0


if __name__ == "__main__":
    sys.exit(main())
