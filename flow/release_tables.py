#!/usr/bin/env python3
"""Markdown tables of routed builds for the run records: clocks, hold, crossings, membership, fill, paths."""
import argparse
import json
import os
import re
import subprocess
import sys

CLOCKS = [("proc_clk", "Processing", 80), ("sys_clk", "System", 125), ("capl_clk", "Capture L", 140),
          ("capr_clk", "Capture R", 140), ("rgmii_rxc", "Receive", 125)]
ESTIMATES = {"a": "46,400 LUTs, 120 EBRs, 80 MULT18", "b": "51,000 LUTs, 124 EBRs, 96 MULT18"}


def clock_of(name):
    for key, label, target in CLOCKS:
        if key in name:
            return key, label, target
    return None


def load(folder):
    summary = json.load(open(os.path.join(folder, "summary.json")))
    report = json.load(open(os.path.join(folder, "report.json")))
    return summary, report


def crossings(folder):
    result = subprocess.run([sys.executable, "flow/check_crossings.py", os.path.join(folder, "crossings.json")],
                            capture_output=True, text=True)
    last = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else "no output"
    rows = len(re.findall(r"^\s+PASS ", result.stdout, re.M))
    failed = len(re.findall(r"^\s+FAIL ", result.stdout, re.M))
    return ("pass" if result.returncode == 0 else "**fail**"), rows, failed, last


def membership(folder):
    result = subprocess.run([sys.executable, "flow/check_membership.py", "--sites",
                             os.path.join(folder, "shell_sites_all.json"), "--regions",
                             os.path.join(folder, "regions.json")], capture_output=True, text=True)
    line = [text for text in result.stdout.splitlines() if text.startswith("MEMBERSHIP:")]
    return result.returncode == 0, line[0] if line else "no membership line"


def compare(first, second):
    result = subprocess.run([sys.executable, "flow/placement.py", "compare", first, second],
                            capture_output=True, text=True)
    match = re.search(r"(\d+) only in the first, (\d+) only in the second, (\d+) on different sites", result.stdout)
    if not match:
        return "unread"
    return str(sum(int(value) for value in match.groups()))


def worst_paths(report):
    paths = []
    for path in report["critical_paths"]:
        if path["from"].split()[-1] != path["to"].split()[-1]:
            continue
        clock = clock_of(path["from"])
        if not clock:
            continue
        steps = path["path"]
        total = sum(step["delay"] for step in steps)
        logic = sum(step["delay"] for step in steps if step["type"] != "routing")
        edges = "" if path["from"] == path["to"] else f" ({path['from'].split()[0]} to {path['to'].split()[0]})"
        paths.append((clock[1] + edges, total, logic, steps[0]["from"]["cell"], steps[-1]["to"]["cell"]))
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", help="routed build folders")
    parser.add_argument("--placement", default="constraints/shell_placement.json")
    args = parser.parse_args()

    print("| Build | " + " | ".join(f"{label} ({target})" for _, label, target in CLOCKS) +
          " | Hold | Crossings | Membership | Shell sites vs placement | vs other image |")
    print("|---" * (len(CLOCKS) + 6) + "|")
    details = []
    for folder in args.folders:
        summary, report = load(folder)
        values = {}
        for name, clock in summary["clocks"].items():
            found = clock_of(name)
            if found:
                values[found[0]] = clock
        cells = []
        for key, _, target in CLOCKS:
            clock = values.get(key)
            cells.append("unread" if clock is None else
                         (f"{clock['fmax']:.1f}" if clock["pass"] else f"**{clock['fmax']:.1f}**"))
        hold = summary.get("hold")
        hold_text = "unread" if hold is None else "none" if not hold["violations"] else f"**{hold['violations']}**"
        verdict, rows, failed, _ = crossings(folder)
        member_ok, member_line = membership(folder)
        name = os.path.basename(folder.rstrip("/"))
        image = summary["image"]
        other = folder.replace(f"{image}_seed", f"{'b' if image == 'a' else 'a'}_seed")
        sites = compare(args.placement, os.path.join(folder, "shell_sites.json"))
        versus = compare(os.path.join(folder, "shell_sites.json"), os.path.join(other, "shell_sites.json")) \
            if other != folder and os.path.exists(os.path.join(other, "shell_sites.json")) else "no build"
        print(f"| {name} | " + " | ".join(cells) + f" | {hold_text} | {verdict} ({rows} rows"
              f"{', ' + str(failed) + ' failed' if failed else ''}) | {'pass' if member_ok else '**fail**'} | "
              f"{sites} | {versus} |")
        used = summary["utilization"]
        details.append((name, image, member_line, used, worst_paths(report), summary.get("minutes")))

    print()
    print("| Build | Logic cells | Flip-flops | EBR | MULT18 | Estimate | Minutes |")
    print("|---|---|---|---|---|---|---|")
    for name, image, _, used, _, minutes in details:
        print(f"| {name} | {used['TRELLIS_COMB'][0]:,} | {used['TRELLIS_FF'][0]:,} | {used['DP16KD'][0]} | "
              f"{used['MULT18X18D'][0]} | {ESTIMATES.get(image, '')} | {minutes} |")
    print()
    for name, _, member_line, _, paths, _ in details:
        print(f"{name}: {member_line}")
        for label, total, logic, source, sink in paths:
            print(f"    {label}: {total:.2f} ns ({logic:.2f} logic) {source} -> {sink}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
