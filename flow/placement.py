#!/usr/bin/env python3
"""Take the shell placement from a routed build, or compare the shell sites of two builds."""
import argparse
import json
import sys


def load(path):
    return json.load(open(path))["cells"]


def reference(path, commit):
    summary = json.load(open(path))
    clocks = ", ".join(f"{name} {clock['fmax']:.1f}" for name, clock in summary.get("clocks", {}).items())
    return {"image": summary["image"], "seed": summary["seed"], "commit": commit or summary.get("commit", ""),
            "clocks_mhz": clocks}


def extract(args):
    cells = load(args.routed)
    record = {
        "generator": "flow/placement.py extract, from the site dump of the reference build (make placement)",
        "shell_netlist_sha256": open(args.shell_digest).read().strip() if args.shell_digest else "",
        "reference": reference(args.summary, args.commit),
        "cells": cells,
    }
    with open(args.output, "w") as handle:
        json.dump(record, handle, indent=0, sort_keys=True)
        handle.write("\n")
    print(f"placement: {len(cells)} shell cells written to {args.output}")
    return 0


def compare(args):
    first, second = load(args.first), load(args.second)
    only_first = sorted(set(first) - set(second))
    only_second = sorted(set(second) - set(first))
    moved = sorted(name for name in set(first) & set(second) if first[name] != second[name])
    for name in (only_first + only_second + moved)[:20]:
        print(f"  {name}: {first.get(name, '-')} / {second.get(name, '-')}")
    print(f"compare: {len(first)} and {len(second)} shell cells, {len(only_first)} only in the first, "
          f"{len(only_second)} only in the second, {len(moved)} on different sites")
    return 1 if (only_first or only_second or moved) else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    take = commands.add_parser("extract")
    take.add_argument("--routed", required=True)
    take.add_argument("--output", required=True)
    take.add_argument("--shell-digest")
    take.add_argument("--summary", required=True, help="summary.json of the reference build")
    take.add_argument("--commit", default="", help="commit of the reference build's netlist, when the summary's is later")
    check = commands.add_parser("compare")
    check.add_argument("first")
    check.add_argument("second")
    args = parser.parse_args()
    return extract(args) if args.command == "extract" else compare(args)


if __name__ == "__main__":
    sys.exit(main())
