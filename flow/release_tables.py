#!/usr/bin/env python3
"""Markdown tables of routed builds for the run records, and the release summary's detail of each build."""
import argparse
import json
import os
import re
import subprocess
import sys

import check_timing

CLOCKS = [(key, label, check_timing.CLOCK_TARGETS[key]) for key, label in
          [("proc_clk", "Processing"), ("sys_clk", "System"), ("capl_clk", "Capture L"),
           ("capr_clk", "Capture R"), ("rgmii_rxc", "Receive")]]
PART = "LFE5U-85F-8CABGA756"
ROUTER2_ITERATION = re.compile(r"^Info: +iter=(\d+) wires=\d+ overused=(\d+) overuse=\d+ archfail=\S+$")
RESOURCES = [("TRELLIS_COMB", "Logic cells"), ("TRELLIS_FF", "Flip-flops"), ("DP16KD", "EBR"),
             ("MULT18X18D", "MULT18")]

# Figures of the specification's resource budget, which gives no flip-flop estimate, and of the
# release 1.1 run record
ESTIMATES = {"a": {"TRELLIS_COMB": 46400, "DP16KD": 120, "MULT18X18D": 80},
             "b": {"TRELLIS_COMB": 51100, "DP16KD": 124, "MULT18X18D": 96}}
RELEASE_1_1 = {"a": {"TRELLIS_COMB": 50229, "TRELLIS_FF": 49766, "DP16KD": 112, "MULT18X18D": 80},
               "b": {"TRELLIS_COMB": 62160, "TRELLIS_FF": 50970, "DP16KD": 153, "MULT18X18D": 64}}


def clock_of(name):
    for key, label, target in CLOCKS:
        if check_timing.clock_key(name.split()[-1]) == key:
            return key, label, target
    return None


class Unreadable(Exception):
    pass


def short_clock(name):
    return name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "").split(".")[-1]


def clock_order(name):
    found = clock_of(name)
    return ([key for key, _, _ in CLOCKS].index(found[0]) if found else len(CLOCKS), name)


def first_stage(folder):
    """Placer and seed of the first stage that placed, as flow/pnr.py keeps them after any restart."""
    path = os.path.join(folder, "first_stage.json")
    try:
        record = json.load(open(path))
        summary = json.load(open(os.path.join(folder, "summary.json")))
    except (OSError, ValueError) as error:
        raise Unreadable(f"first stage unread: {error}")
    if not isinstance(record, dict) or record.get("placer") not in ("static", "heap") or \
            type(record.get("seed")) is not int:
        raise Unreadable(f"first stage unread: {path} holds {record!r}")
    if summary.get("first_stage") != record:
        raise Unreadable(f"first stage unread: summary.json has {summary.get('first_stage')!r}, "
                         f"first_stage.json {record!r}")
    return record["placer"], record["seed"]


def router_iterations(lines):
    """Iterations of the router2 run that ended in the routed design."""
    starts = [index for index, line in enumerate(lines) if line == "Info: Running router2..."]
    if not starts:
        raise Unreadable("router iterations unread: no router2 run")
    iterations = []
    for line in lines[starts[-1] + 1:]:
        if line.startswith("Info: Router2 time"):
            break
        if "iter=" in line:
            match = ROUTER2_ITERATION.match(line)
            if not match:
                raise Unreadable(f"router iterations unread: {line.strip()}")
            iterations.append((int(match.group(1)), int(match.group(2))))
    else:
        reached = f", iteration {iterations[-1][0]} with {iterations[-1][1]:,} overused wires" if iterations else ""
        raise Unreadable(f"router iterations unread: router2 did not finish{reached}")
    if not iterations or [number for number, _ in iterations] != list(range(1, len(iterations) + 1)):
        raise Unreadable(f"router iterations unread: {len(iterations)} lines, not numbered from 1")
    if iterations[-1][1]:
        raise Unreadable(f"router2 ended with {iterations[-1][1]} overused wires")
    return len(iterations)


def routed_log(folder):
    try:
        return open(os.path.join(folder, "nextpnr.log"), errors="replace").read().splitlines()
    except OSError as error:
        raise Unreadable(str(error))


def pnr_row(folder):
    """First stage, router iterations and Fmax per clock of one routed build, read from its own files."""
    placer, seed = first_stage(folder)
    lines = routed_log(folder)
    iterations = router_iterations(lines)
    try:
        clocks = check_timing.read(lines)["clocks"]
    except check_timing.Unparsed as error:
        raise Unreadable(f"Fmax unread: {error}")
    fmax = ", ".join(f"{short_clock(name)} {clocks[name]['fmax']:.1f}" for name in sorted(clocks, key=clock_order))
    return f"first stage {placer} seed {seed}, {iterations:,} router2 iterations, Fmax {fmax} MHz"


def bitstream_row(folder):
    """Size of the packed bitstream, once its header names the part and its end the program-done command."""
    path = os.path.join(folder, "image.bit")
    try:
        data = open(path, "rb").read()
    except OSError as error:
        raise Unreadable(str(error))
    # ecppack opens with a comment block naming the part before the preamble, and closes the
    # stream with ISC_PROGRAM_DONE (0x5E) and four bytes of 0xFF; a file cut short misses them
    preamble = data.find(b"\xff\xff\xbd\xb3")
    if preamble < 0 or f"Part: {PART}\0".encode() not in data[:preamble]:
        raise Unreadable(f"{path}: no {PART} header before the preamble")
    if not data.endswith(b"\x5e\x00\x00\x00\xff\xff\xff\xff"):
        raise Unreadable(f"{path}: {len(data):,} bytes without the closing program-done command")
    return f"{len(data):,} bytes"


def utilization(summary):
    """Used count of each resource against the estimate and release 1.1, as table cells."""
    image = summary.get("image")
    used = summary.get("utilization") or {}
    if image not in RELEASE_1_1:
        raise Unreadable(f"summary names image {image!r}")
    rows = []
    for key, label in RESOURCES:
        count = used.get(key)
        if not (isinstance(count, list) and len(count) == 2 and all(type(value) is int for value in count)):
            raise Unreadable(f"utilization of {key} unread: {count!r}")
        cells = [label, f"{count[0]:,} of {count[1]:,}"]
        for reference in (ESTIMATES[image].get(key), RELEASE_1_1[image][key]):
            if reference is None:
                cells += ["not given", "not given"]
            else:
                change = count[0] - reference
                cells += [f"{reference:,}", f"{change:+,} ({change / reference:+.1%})" if change else "equal"]
        rows.append(cells)
    return rows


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


def release_rows(folders):
    """The release summary's detail of the place-and-route and bitstream rows of each build."""
    unread = 0
    for folder in folders:
        name = os.path.basename(folder.rstrip("/"))
        for kind, describe in (("pnr", pnr_row), ("bitstream", bitstream_row)):
            try:
                print(f"ROW {kind}-{name}: {describe(folder)}")
            except Unreadable as error:
                print(f"UNREAD {kind}-{name}: {error}")
                unread += 1
    return 1 if unread else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", help="routed build folders")
    parser.add_argument("--placement", default="constraints/shell_placement.json")
    parser.add_argument("--rows", action="store_true", help="only the release rows of each build")
    args = parser.parse_args()
    if args.rows:
        return release_rows(args.folders)

    print("| Build | " + " | ".join(f"{label} ({target:g})" for _, label, target in CLOCKS) +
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
        details.append((folder, name, summary, member_line, worst_paths(report)))

    # Run figures and utilization; an item that cannot be read is marked and fails the script
    unread = []

    def read(folder, figure):
        try:
            return figure()
        except Unreadable as error:
            unread.append(f"{folder}: {error}")
            return "**unread**"

    print()
    print("| Build | First stage | Second stage minutes | Router2 iterations | Bitstream |")
    print("|---|---|---|---|---|")
    for folder, name, summary, _, _ in details:
        stage = read(folder, lambda: "{} seed {}".format(*first_stage(folder)))
        iterations = read(folder, lambda: f"{router_iterations(routed_log(folder)):,}")
        minutes = summary.get("minutes")
        if not isinstance(minutes, (int, float)):
            unread.append(f"{folder}: minutes unread: {minutes!r}")
            minutes = "**unread**"
        print(f"| {name} | {stage} | {minutes} | {iterations} | {read(folder, lambda: bitstream_row(folder))} |")

    # Builds of one image with equal counts share their rows
    groups = {}
    for folder, name, summary, _, _ in details:
        resources = read(folder, lambda: utilization(summary))
        key = resources if isinstance(resources, str) else tuple(tuple(cells) for cells in resources)
        groups.setdefault((summary.get("image"), key), []).append(name)
    print()
    print("| Builds | Resource | Used of sites | Specification's estimate | Against the estimate | "
          "Release 1.1 | Against release 1.1 |")
    print("|---|---|---|---|---|---|---|")
    for (_, resources), names in groups.items():
        if isinstance(resources, str):
            print(f"| {', '.join(names)} | {resources} | | | | | |")
            continue
        for cells in resources:
            print(f"| {', '.join(names)} | " + " | ".join(cells) + " |")

    print()
    for _, name, _, member_line, paths in details:
        print(f"{name}: {member_line}")
        for label, total, logic, source, sink in paths:
            print(f"    {label}: {total:.2f} ns ({logic:.2f} logic) {source} -> {sink}")
    for line in unread:
        print(f"UNREAD {line}", file=sys.stderr)
    return 1 if unread else 0


if __name__ == "__main__":
    sys.exit(main())
