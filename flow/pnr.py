#!/usr/bin/env python3
"""Place and route one image on one seed and summarize its timing and utilization."""
import argparse
import json
import os
import re
import subprocess
import sys
import time

import check_timing

CLOCK_TARGETS = {"proc_clk": 80.0, "sys_clk": 125.0, "capl_clk": 140.0, "capr_clk": 140.0,
                 "rx_clk": 125.0}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--image", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--json", required=True)
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--floorplan", default="constraints/floorplan.json")
    parser.add_argument("--placement", default="")
    parser.add_argument("--placer", default="static")
    parser.add_argument("--router", default="router2")
    parser.add_argument("--density", type=float, default=0.0,
                        help="heap placer's maximum placement density; 0 keeps nextpnr's default")
    parser.add_argument("--role-fill", type=float, default=0.0,
                        help="trial only: role regions' fill limit instead of the floorplan's")
    parser.add_argument("--shrink-role", action="store_true",
                        help="trial only: role regions less their reserve's columns, reserve dropped")
    parser.add_argument("--alt-weights", action="store_true", help="router2's alternate weights")
    parser.add_argument("--no-route", action="store_true")
    parser.add_argument("--diagnostic", action="store_true",
                        help="let a timing failure finish the run, for its reports; never a sign-off run")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    env = dict(os.environ)
    env["DGTZ_FLOORPLAN"] = os.path.abspath(args.floorplan)
    env["DGTZ_PLACEMENT"] = os.path.abspath(args.placement) if args.placement else ""
    env["DGTZ_SITES_OUT"] = os.path.join(os.path.abspath(args.out), "shell_sites.json")
    env["DGTZ_CROSSINGS_OUT"] = os.path.join(os.path.abspath(args.out), "crossings.json")
    env["DGTZ_REGIONS_OUT"] = os.path.join(os.path.abspath(args.out), "regions.json")
    env["DGTZ_FLOW_DIR"] = os.path.abspath("flow")
    env["DGTZ_ROLE_FILL"] = str(args.role_fill) if args.role_fill else ""
    env["DGTZ_SHRINK_ROLE"] = "1" if args.shrink_role else ""
    digest_path = args.json + ".shell_sha256"
    env["DGTZ_SHELL_SHA"] = open(digest_path).read().strip() if os.path.exists(digest_path) else ""
    log = os.path.join(args.out, "nextpnr.log")
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8",
               "--json", args.json, "--lpf", args.lpf, "--seed", str(args.seed),
               "--placer", args.placer, "--router", args.router,
               "--pre-place", os.path.abspath("flow/floorplan.py"),
               "--report", os.path.join(args.out, "report.json"), "--detailed-timing-report",
               "--placed-svg", os.path.join(args.out, "placed.svg"),
               "--log", log, "-q"]
    if args.placer == "heap":
        # nextpnr 0.11 allows max(10000, cells^2 / N) attempts per cell, about 80 million here,
        # so a cell without a legal site in its region keeps the run searching. A huge N leaves
        # the floor of 10,000, and such a cell stops the run with its name.
        command += ["--placer-heap-cell-placement-timeout", "1000000000"]
    if args.density:
        command += ["--placer-heap-beta", str(args.density)]
    if args.alt_weights:
        command.append("--router2-alt-weights")
    if args.diagnostic:
        command.append("--timing-allow-fail")
    if args.no_route:
        command.append("--no-route")
    else:
        command += ["--pre-route", os.path.abspath("flow/dump_sites.py"),
                    "--post-route", os.path.abspath("flow/dump_crossings.py"),
                    "--textcfg", os.path.join(args.out, "image.config"),
                    "--write", os.path.join(args.out, "routed.json")]
    start = time.time()
    result = subprocess.run(command, env=env)
    minutes = (time.time() - start) / 60
    summary = {"image": args.image, "seed": args.seed, "exit": result.returncode,
               "diagnostic": args.diagnostic, "role_fill": args.role_fill, "shrink_role": args.shrink_role,
               "alt_weights": args.alt_weights,
               "minutes": round(minutes, 1)}

    text = open(log, errors="replace").read() if os.path.exists(log) else ""

    # Timing after routing, hold included; a missing or unreadable section fails the run
    summary["clocks"], summary["hold"], timing_error = {}, None, ""
    if not args.no_route:
        try:
            timing = check_timing.read(text.splitlines())
            summary["clocks"], summary["hold"] = timing["clocks"], timing["hold"]
            print(f"{args.out}: {check_timing.describe(timing)}")
        except check_timing.Unparsed as error:
            timing_error = str(error)
            print(f"TIMING FAILED: {log}: {error}")
    summary["timing_error"] = timing_error
    summary["utilization"] = {m.group(1): (int(m.group(2)), int(m.group(3)))
                              for m in re.finditer(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)", text)}
    with open(os.path.join(args.out, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    print(json.dumps(summary, indent=1))
    return result.returncode or (1 if timing_error else 0)


if __name__ == "__main__":
    sys.exit(main())
