#!/usr/bin/env python3
"""Line coverage of the synthesizable RTL from merged Verilator coverage data."""
import argparse
import collections
import os
import re
import sys

FOLDERS = ["rtl/common", "rtl/shell", "rtl/role_a", "rtl/role_b"]
REQUIRED_PERCENT = 90.0

# The image B back-pressure build compiles a copy of the top level with one header line added
# (tb/top_b/small_event_buffer.py), so its lines are moved back by one onto the original.
COPIES = {"dgtz_top_small.sv": ("rtl/shell/dgtz_top.sv", 1)}


def fail(message):
    print(f"FAIL line coverage: {message}")
    sys.exit(1)


def parse_span(text, line):
    lines = set()
    for part in filter(None, text.split(",")):
        first, _, last = part.partition("-")
        lines.update(range(int(first), int(last or first) + 1))
    return lines or {line}


def read_points(path):
    pattern = re.compile(r"^C '(.*)' (\d+)$")
    points = []
    for number, text in enumerate(open(path, errors="replace"), 1):
        text = text.rstrip("\n")
        if not text.startswith("C "):
            continue
        match = pattern.match(text)
        if not match:
            fail(f"{path} line {number} unparsed")
        fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01")[1:])
        if "f" not in fields or "l" not in fields:
            fail(f"{path} line {number} has no file or line")
        points.append((fields, int(match.group(2))))
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("data", help="merged coverage data from verilator_coverage --write")
    parser.add_argument("--root", default=".", help="repository root")
    parser.add_argument("--least", type=int, default=10, help="number of least-covered files listed")
    args = parser.parse_args()

    if not os.path.isfile(args.data):
        fail(f"no coverage data in {args.data}")
    points = read_points(args.data)
    if not points:
        fail(f"{args.data} holds no coverage points")

    # One count per point of the source, summed over instances, parameter sets and both images
    counts = collections.Counter()
    spans = {}
    for fields, count in points:
        name = os.path.normpath(fields["f"])
        offset = 0
        if os.path.basename(name) in COPIES:
            name, offset = COPIES[os.path.basename(name)]
        if os.path.isabs(name):
            name = os.path.relpath(name, os.path.abspath(args.root))
        key = (name, int(fields["l"]) - offset, fields.get("n"), fields.get("t"), fields.get("o"))
        counts[key] += count
        spans[key] = {line - offset for line in parse_span(fields.get("S", ""), int(fields["l"]))}

    # Every point's lines, per source file
    hits = collections.defaultdict(lambda: collections.defaultdict(list))
    for key, count in counts.items():
        for line in spans[key]:
            hits[key[0]][line].append(count)

    # A line counts as covered only when every point on it was reached
    files = {}
    for name, lines in hits.items():
        folder = next((folder for folder in FOLDERS if name.startswith(folder + "/")), None)
        if folder is None:
            continue
        covered = sum(1 for counts in lines.values() if min(counts) > 0)
        files[name] = (folder, covered, len(lines))
    if not files:
        fail(f"{args.data} has no point in {', '.join(FOLDERS)}")

    # Sources that neither testbench compiled
    sources = sorted(os.path.relpath(os.path.join(directory, entry), args.root)
                     for folder in FOLDERS
                     for directory, _, entries in os.walk(os.path.join(args.root, folder))
                     for entry in entries if entry.endswith(".sv"))
    unmeasured = [name for name in sources if name not in files]

    print(f"{'folder':<14} {'covered':>8} {'lines':>8} {'percent':>8}")
    total_covered = total_lines = 0
    for folder in FOLDERS:
        covered = sum(c for f, c, _ in files.values() if f == folder)
        lines = sum(n for f, _, n in files.values() if f == folder)
        total_covered += covered
        total_lines += lines
        percent = 100.0 * covered / lines if lines else 0.0
        print(f"{folder:<14} {covered:>8} {lines:>8} {percent:>7.1f}%")
    total_percent = 100.0 * total_covered / total_lines
    print(f"{'total':<14} {total_covered:>8} {total_lines:>8} {total_percent:>7.1f}%")

    print(f"\n{args.least} least-covered files")
    ranked = sorted(files.items(), key=lambda item: (item[1][1] / item[1][2], -item[1][2]))
    for name, (_, covered, lines) in ranked[:args.least]:
        print(f"  {name:<48} {covered:>6} of {lines:>6} {100.0 * covered / lines:>6.1f}%")
    for name in unmeasured:
        print(f"no coverage points: {name}")

    summary = f"{total_covered} of {total_lines} lines, {total_percent:.1f}%"
    print(f"line coverage: {summary}")
    if total_percent < REQUIRED_PERCENT:
        fail(f"{summary}, below the {REQUIRED_PERCENT:.0f}% required")
    print(f"PASS line coverage: {summary}, at least {REQUIRED_PERCENT:.0f}% required")
    return 0


if __name__ == "__main__":
    sys.exit(main())
