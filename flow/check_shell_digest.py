#!/usr/bin/env python3
"""Compare the shell netlist digest of each joined image with the committed placement's."""
import argparse
import hashlib
import json
import os
import re
import sys

DIGEST = re.compile(r"[0-9a-f]{64}")
ATTRIBUTE = re.compile(rb'"shell_netlist_sha256":\s*"([^"]*)"')


class Unreadable(Exception):
    pass


def committed(path):
    try:
        value = json.load(open(path)).get("shell_netlist_sha256")
    except OSError as error:
        raise Unreadable(str(error))
    except (ValueError, AttributeError) as error:
        raise Unreadable(f"{path}: {error}")
    if not isinstance(value, str) or not DIGEST.fullmatch(value):
        raise Unreadable(f"{path}: shell_netlist_sha256 is {value!r}, not a SHA-256 digest")
    return value


def recorded(joined):
    """The digest that flow/join.py wrote beside the joined netlist and into its top attributes."""
    side = joined + ".shell_sha256"
    try:
        text = open(side).read()
        netlist = open(joined, "rb").read()
    except OSError as error:
        raise Unreadable(str(error))
    value = text.strip()
    if not DIGEST.fullmatch(value):
        raise Unreadable(f"{side}: {value[:80]!r} is not one SHA-256 digest")
    inside = ATTRIBUTE.findall(netlist)
    if len(inside) != 1:
        raise Unreadable(f"{joined}: {len(inside)} shell_netlist_sha256 attributes, one expected")
    if inside[0].decode(errors="replace") != value:
        raise Unreadable(f"{joined}: its attribute {inside[0][:16].decode(errors='replace')} "
                         f"disagrees with {side} ({value[:16]})")
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placement", default="constraints/shell_placement.json")
    parser.add_argument("--joined", nargs="*", default=[], help="joined netlists, each with its .shell_sha256")
    parser.add_argument("--shell", nargs="*", default=[], help="shell netlists, hashed here")
    args = parser.parse_args()
    if not args.joined and not args.shell:
        parser.error("give --joined or --shell netlists")

    problems = []
    try:
        expected = committed(args.placement)
        print(f"  {args.placement}: {expected}")
    except Unreadable as error:
        expected = None
        problems.append(str(error))

    found = []
    for joined in args.joined:
        try:
            found.append((joined, recorded(joined)))
        except Unreadable as error:
            problems.append(str(error))
    for shell in args.shell:
        try:
            found.append((shell, hashlib.sha256(open(shell, "rb").read()).hexdigest()))
        except OSError as error:
            problems.append(str(error))

    for path, value in found:
        print(f"  {path}: {value}")
        if expected and value != expected:
            problems.append(f"{path}: shell netlist {value[:8]} differs from the placement's {expected[:8]}")

    for problem in problems:
        print(f"  {problem}")
    if problems:
        more = f" and {len(problems) - 1} more" if len(problems) > 1 else ""
        print(f"SHELL DIGEST FAILED: {problems[0]}{more}")
        return 1
    names = ", ".join(os.path.basename(path) for path, _ in found)
    print(f"SHELL DIGEST PASSED: shell {expected[:8]}, the placement's, in {names}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
