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

# Every clock of the design with its target in MHz, named as nextpnr prints it less its global
# buffer decoration. The last three have only a few flops each and are timed at the frequencies
# that nextpnr derives from the PLLs.
CLOCK_TARGETS = {"proc_clk": 80.0, "sys_clk": 125.0, "capl_clk": 140.0, "capr_clk": 140.0,
                 "rgmii_rxc": 125.0, "phase_clk": 40.0, "u_clock_reset.pll_clk": 80.0,
                 "u_clock_reset.fallback_clk": 62.5}

# nextpnr keeps each period in whole picoseconds, and derives the capture clocks' from the bit
# clock's, so capl_clk's 7,143 ps becomes 2 x 3,571 ps and is printed as 140.02 MHz
TARGET_ROUNDING_PS = 1.5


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


def clock_key(name):
    """A clock's name in the log without the global buffer's prefix or the pad's suffix."""
    if name.startswith("$glbnet$"):
        name = name[len("$glbnet$"):]
    if name.endswith("$TRELLIS_IO_IN"):
        name = name[:-len("$TRELLIS_IO_IN")]
    return name


def compare(timing, targets):
    """Problems of the log's clocks against the clock table: missing, extra, other target, missed."""
    problems = []
    found = {}
    for name, clock in timing["clocks"].items():
        key = clock_key(name)
        if key in found:
            problems.append(f"clock {key} reported twice ('{found[key][0]}' and '{name}')")
            continue
        found[key] = (name, clock)
        if key not in targets:
            problems.append(f"clock '{name}' is not in the clock table")
    for key, target in targets.items():
        if key not in found:
            problems.append(f"{key} missing from the log")
            continue
        name, clock = found[key]
        if not clock["target"] > 0 or abs(1e6 / clock["target"] - 1e6 / target) > TARGET_ROUNDING_PS:
            problems.append(f"{key} timed at {clock['target']:.2f} MHz, its target is {target:.2f} MHz")
        elif not clock["pass"] or clock["fmax"] < target:
            problems.append(f"{key} missed, {clock['fmax']:.2f} MHz against {target:.2f} MHz")
    return problems


def figures(timing, targets):
    ordered = sorted(timing["clocks"].items(),
                     key=lambda item: (list(targets).index(clock_key(item[0])) if clock_key(item[0]) in targets
                                       else len(targets), item[0]))
    clocks = ", ".join(f"{clock_key(name)} {clock['fmax']:.1f}/{clock['target']:g}" for name, clock in ordered)
    return f"{clocks}, {describe(timing)}"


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
    parser.add_argument("--clocks", help="JSON map of clock name to target in MHz, instead of the design's table")
    args = parser.parse_args()
    try:
        targets = json.load(open(args.clocks)) if args.clocks else CLOCK_TARGETS
        if not isinstance(targets, dict) or not targets or \
                not all(isinstance(value, (int, float)) and value > 0 for value in targets.values()):
            raise Unparsed(f"clock table {args.clocks} is not a map of names to MHz")
        lines = open(args.log, errors="replace").read().splitlines()
        timing = read(lines)
    except (OSError, ValueError, Unparsed) as error:
        print(f"TIMING FAILED: {args.log}: {error}")
        return 2
    for name, clock in timing["clocks"].items():
        print(f"  {name}: {clock['fmax']:.2f} MHz against {clock['target']:.2f} MHz, "
              f"{'met' if clock['pass'] else 'missed'}")
    print(f"  {describe(timing)}")
    problems = compare(timing, targets)
    for problem in problems:
        print(f"  {problem}")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({**timing, "problems": problems}, handle, indent=1)
    met = not problems and not timing["hold"]["violations"]
    print(f"TIMING {'MET' if met else 'MISSED'}: {figures(timing, targets)}"
          + (f" ({len(problems)} clock problem{'s' if len(problems) > 1 else ''})" if problems else ""))
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
