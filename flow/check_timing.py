#!/usr/bin/env python3
"""Read the timing section after routing from a nextpnr-ecp5 log: Fmax per clock and hold."""
import argparse
import json
import re
import sys

ROUTED = "Info: Routing complete."
FMAX = re.compile(r"^(Info|Warning|ERROR): Max frequency for clock +'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)$")
HOLD_COUNT = re.compile(r"^Info: (\d+) Hold/min time violations \(showing (\d+) worst paths\):$")
HOLD_PATH = re.compile(r"^(ERROR|Warning): Hold/min time violation for (clock '[^']+'|path '[^']+' -> '[^']+'):$")
HOLD_LINE = re.compile(r"^Info: +hold +(-?[\d.]+) +(-?[\d.]+) Source (\S+)$")
HISTOGRAM = "Info: Slack histogram:"
HISTOGRAM_BIN = re.compile(r"^Info: \[ *-?\d+, *-?\d+\) \|[*+ ]*$")


class Unparsed(Exception):
    pass


def read(lines):
    """Timing after routing, or Unparsed when a section is missing or a line cannot be read."""
    starts = [index for index, line in enumerate(lines) if line == ROUTED]
    if not starts:
        raise Unparsed("no routed design (no 'Routing complete.' line)")
    section = lines[starts[-1] + 1:]

    # Fmax of every clock
    clocks = {}
    for line in section:
        if "Max frequency for clock" in line:
            match = FMAX.match(line)
            if not match:
                raise Unparsed(f"cannot read Fmax line: {line}")
            clocks[match.group(2)] = {"fmax": float(match.group(3)), "target": float(match.group(5)),
                                      "pass": match.group(4) == "PASS"}
    if not clocks:
        raise Unparsed("no Fmax line after routing")

    # Hold, printed only when there are violations
    hold = {"violations": 0, "worst_ns": None, "paths": []}
    counts = [index for index, line in enumerate(section) if "Hold/min time violations" in line]
    if len(counts) > 1:
        raise Unparsed("more than one hold summary after routing")
    if counts:
        match = HOLD_COUNT.match(section[counts[0]])
        if not match:
            raise Unparsed(f"cannot read hold summary: {section[counts[0]]}")
        hold["violations"] = int(match.group(1))
        shown = min(int(match.group(2)), hold["violations"])
        clock = None
        for line in section[counts[0] + 1:]:
            if "Hold/min time violation for" in line:
                path = HOLD_PATH.match(line)
                if not path:
                    raise Unparsed(f"cannot read hold path header: {line}")
                clock = path.group(2)
            elif line.startswith("Info:") and line.split()[1:2] == ["hold"]:
                figure = HOLD_LINE.match(line)
                if not figure or clock is None:
                    raise Unparsed(f"cannot read hold line: {line}")
                hold["paths"].append({"clock": clock, "slack_ns": float(figure.group(2)), "endpoint": figure.group(3)})
                clock = None
            elif FMAX.match(line):
                break
        if len(hold["paths"]) != shown:
            raise Unparsed(f"hold summary shows {shown} paths, {len(hold['paths'])} were read")
        hold["worst_ns"] = min(path["slack_ns"] for path in hold["paths"])
    elif any("Hold/min time violation" in line for line in section):
        raise Unparsed("hold violation without its summary line")

    # The histogram closes every timing report, so a log cut short before it is incomplete
    if HISTOGRAM not in section:
        raise Unparsed("no slack histogram after routing")
    bins = section[section.index(HISTOGRAM) + 3:]
    if not bins or not all(HISTOGRAM_BIN.match(line) for line in bins[:20]):
        raise Unparsed("cannot read the slack histogram")
    return {"clocks": clocks, "hold": hold}


def describe(timing):
    hold = timing["hold"]
    if hold["violations"]:
        worst = min(hold["paths"], key=lambda path: path["slack_ns"])
        return (f"hold: {hold['violations']} violations, worst {hold['worst_ns']:.2f} ns "
                f"({worst['clock']}, {worst['endpoint']})")
    return "hold: none"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--json", help="write the figures here")
    args = parser.parse_args()
    try:
        lines = open(args.log, errors="replace").read().splitlines()
        timing = read(lines)
    except (OSError, Unparsed) as error:
        print(f"TIMING FAILED: {args.log}: {error}")
        return 2
    for name, clock in timing["clocks"].items():
        print(f"  {name}: {clock['fmax']:.2f} MHz against {clock['target']:.2f} MHz, "
              f"{'met' if clock['pass'] else 'missed'}")
    print(f"  {describe(timing)}")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(timing, handle, indent=1)
    met = all(clock["pass"] for clock in timing["clocks"].values()) and not timing["hold"]["violations"]
    print(f"TIMING {'MET' if met else 'MISSED'}: {args.log}")
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
