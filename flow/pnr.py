#!/usr/bin/env python3
"""Place and route one image on one seed and summarize its timing and utilization."""
import argparse
import json
import os
import signal
import re
import subprocess
import sys
import time

import carry_outs
import check_timing

LEGALISE_STALL_MINUTES = 2

# The static placer legalises its logic once the spreading has brought the overlap low enough,
# after 601 to 631 iterations in every first stage of image B that did (release 1.1 and commit
# 61129b3's successors). Stages that had not by then were still spreading after 3,500. Image A's
# stages are not limited this way, because their counts were not recorded.
SPREAD_ITERATIONS = 1000


def wait_first_stage(stage, log, limit_minutes, spread_limit):
    """Wait for a first stage; a reason string if it must be stopped, empty once it has ended."""
    start = time.time()
    last_size, last_change = -1, time.time()
    while stage.poll() is None:
        time.sleep(20)
        if not limit_minutes:
            continue
        if time.time() - start > limit_minutes * 60:
            return f"did not finish in {limit_minutes} minutes"
        if spread_limit and spread_stalled(log):
            return f"had not legalised after {SPREAD_ITERATIONS} spreading iterations"
        size = os.path.getsize(log) if os.path.exists(log) else 0
        if size != last_size:
            last_size, last_change = size, time.time()
            continue
        with open(log, errors="replace") as handle:
            lines = handle.read().strip().splitlines()
        if lines and "Strict legalising" in lines[-1] and \
                time.time() - last_change > LEGALISE_STALL_MINUTES * 60:
            return f"sat in the strict legaliser for {LEGALISE_STALL_MINUTES} minutes"
    return ""


def stop_nextpnr(log):
    """Stop the nextpnr run that writes log. The stage's own pnr.py starts it in a session of
    its own, so stopping that pnr.py leaves it running."""
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            arguments = open(f"/proc/{entry}/cmdline", "rb").read().split(b"\0")
        except OSError:
            continue
        if arguments and os.path.basename(arguments[0]) == b"nextpnr-ecp5" and \
                os.path.abspath(log).encode() in [os.path.abspath(argument.decode(errors="replace")).encode()
                                                   for argument in arguments[1:]]:
            try:
                os.kill(int(entry), signal.SIGKILL)
            except OSError:
                pass


def spread_stalled(log):
    """True when a static placement has spread past SPREAD_ITERATIONS without legalising its logic."""
    if not os.path.exists(log):
        return False
    text = open(log, errors="replace").read()
    if text.count("Strict legalising") >= 2:
        return False
    iterations = re.findall(r"^Info: iter=(\d+) ", text, re.MULTILINE)
    return bool(iterations) and int(iterations[-1]) >= SPREAD_ITERATIONS


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--image", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--json", required=True)
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--floorplan", default="constraints/floorplan.json")
    parser.add_argument("--placement", default="")
    # Both images place with the static placer, whose placements of image B were 25% shorter than
    # the heap placer's. With the charge integration image B's static stages only legalise since
    # its role lost 1,500 packed logic cells (the settings select, the pile-up flag and the carry
    # starts), and not on every seed, so a first stage falls back to other seeds and then to the
    # heap placer.
    parser.add_argument("--placer", default="static", help="static or heap")
    # Image B's static first stage took over 35 minutes, still converging, with four builds and
    # other runs sharing the machine; a stall in the legaliser is caught on its own
    parser.add_argument("--first-stage-minutes", type=int, default=90,
                        help="time limit of a static first stage, after which the next attempt places it")
    parser.add_argument("--first-placer", default="",
                        help="placer of a locked build's first stage; the second stage's by default")
    parser.add_argument("--router", default="router2")
    parser.add_argument("--density", type=float, default=0.0,
                        help="heap placer's maximum placement density; 0 keeps nextpnr's default")
    parser.add_argument("--role-fill", type=float, default=0.0,
                        help="trial only: role regions' fill limit instead of the floorplan's")
    parser.add_argument("--shrink-role", action="store_true",
                        help="trial only: role regions less their reserve's columns, reserve dropped")
    # router2's default weights raise the cost of a shared wire so fast that most of our full
    # builds turned back up after a few dozen iterations. The alternate ones lean on the history
    # cost and kept bringing the overuse down, more slowly.
    parser.add_argument("--default-weights", action="store_true", help="router2's default weights")
    parser.add_argument("--heap-timeout", type=int, default=10000,
                        help="heap placer's N in its max(10000, cells^2 / N) attempts per cell")
    parser.add_argument("--parallel-refine", action="store_true",
                        help="trial: nextpnr's parallel refiner after the heap placer instead of its annealing pass")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--no-tmdriv", action="store_true", help="trial: placement for wirelength alone")
    parser.add_argument("--start-temperature", type=float, default=0.0, help="trial: the annealing placer's start")
    parser.add_argument("--heatmap", action="store_true", help="router2's congestion maps under heatmap/")
    parser.add_argument("--role-start", default="",
                        help="site dump of a placement of the whole image; the role starts from its sites "
                             "(with --placement and without this, a first stage makes it)")
    parser.add_argument("--single-stage", action="store_true",
                        help="trial only: a locked build without the first stage, the role placed around the fixed shell")
    parser.add_argument("--place-only", action="store_true",
                        help="stop after placement, once the site dump and membership check are written")
    parser.add_argument("--no-route", action="store_true")
    parser.add_argument("--minutes", type=int, default=0,
                        help="time limit of the build's own nextpnr run, after which it is stopped and fails; 0 for none")
    parser.add_argument("--diagnostic", action="store_true",
                        help="let a timing failure finish the run, for its reports; never a sign-off run")
    args = parser.parse_args()
    # At its attempt budget the heap placer gave up on a flip-flop of image B's left strip on
    # every seed; unlimited, it placed image B's role at 88.7% of a strip before
    if args.image == "b" and args.placer == "heap":
        args.heap_timeout = 0

    os.makedirs(args.out, exist_ok=True)
    if os.path.exists(os.path.join(args.out, "first_stage.json")):
        os.remove(os.path.join(args.out, "first_stage.json"))
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                           text=True).stdout.strip()

    # A locked build places in two stages. The static placer spreads cells without regard to their
    # regions, so around a fixed shell it left the role 20 to 27% more wire than a whole-image
    # placement. The first stage places the whole image in the same regions and seed, and the
    # second keeps its role sites, moves the shell to its committed sites and refines the role.
    if args.placement and not args.role_start and not args.no_route and not args.single_stage:
        first = os.path.join(args.out, "first_stage")
        # The static placer's strict legaliser searches without limit when a cluster finds no
        # free site in its region. In image B those are role-middle LUT RAMs without a read flop,
        # which it places after every LUT and flop pair and then finds no tile with three free
        # slices for (runs/image_b_pnr). Every legalisation that finished left the step within
        # 15 s. A first stage whose log has ended in that step for
        # LEGALISE_STALL_MINUTES is stopped and placed again from another seed (the build's seed
        # plus 100, then 200), and after that with the heap placer, which fails or finishes.
        first_placer = args.first_placer or args.placer
        attempts = [(first_placer, args.seed)]
        # Image B's static spreading legalised on about half of its seeds (seed 1 of commit
        # e61250c, not seed 2), and a seed that does not is stopped after 1,000 iterations, about
        # 15 minutes, so image B tries four more seeds before the heap placer
        if first_placer == "static":
            retries = 4 if args.image == "b" else 2
            attempts += [("static", args.seed + 100 * step) for step in range(1, retries + 1)] + [("heap", args.seed)]
        code = 1
        for placer, first_seed in attempts:
            command = [sys.executable, os.path.abspath(__file__), "--image", args.image,
                       "--seed", str(first_seed), "--json", args.json, "--lpf", args.lpf,
                       "--floorplan", args.floorplan, "--placer", placer,
                       "--heap-timeout", str(args.heap_timeout if placer == args.placer else 0),
                       "--place-only", "--out", first]
            command += (["--role-fill", str(args.role_fill)] if args.role_fill else [])
            command += (["--shrink-role"] if args.shrink_role else [])
            command += (["--parallel-refine", "--threads", str(args.threads)] if args.parallel_refine else [])
            command += (["--density", str(args.density)] if args.density else [])
            command += (["--no-tmdriv"] if args.no_tmdriv else [])
            # A new attempt writes its own log, so that the stall checks never read the last one's
            first_log = os.path.join(first, "nextpnr.log")
            if os.path.exists(first_log):
                os.remove(first_log)
            stage = subprocess.Popen(command, start_new_session=True)
            stalled = wait_first_stage(stage, os.path.join(first, "nextpnr.log"),
                                       args.first_stage_minutes if placer == "static" else 0, args.image == "b")
            if stalled:
                os.killpg(stage.pid, signal.SIGKILL)
                stage.wait()
                stop_nextpnr(first_log)
                print(f"FIRST STAGE: the {placer} placer on seed {first_seed} {stalled}")
                continue
            code = stage.returncode
            summary_first = {"placer": placer, "seed": first_seed}
            break
        if code:
            print(f"FIRST STAGE FAILED: {first}")
            return 1
        with open(os.path.join(args.out, "first_stage.json"), "w") as handle:
            json.dump(summary_first, handle)
        args.role_start = os.path.join(first, "shell_sites_all.json")

    env = dict(os.environ)
    env["DGTZ_FLOORPLAN"] = os.path.abspath(args.floorplan)
    env["DGTZ_PLACEMENT"] = os.path.abspath(args.placement) if args.placement else ""
    env["DGTZ_SITES_OUT"] = os.path.join(os.path.abspath(args.out), "shell_sites.json")
    env["DGTZ_CROSSINGS_OUT"] = os.path.join(os.path.abspath(args.out), "crossings.json")
    env["DGTZ_REGIONS_OUT"] = os.path.join(os.path.abspath(args.out), "regions.json")
    env["DGTZ_FLOW_DIR"] = os.path.abspath("flow")
    env["DGTZ_ROLE_FILL"] = str(args.role_fill) if args.role_fill else ""
    env["DGTZ_SHRINK_ROLE"] = "1" if args.shrink_role else ""
    env["DGTZ_ROLE_START"] = os.path.abspath(args.role_start) if args.role_start else ""
    env["DGTZ_PLACE_ONLY"] = "1" if args.place_only else ""
    digest_path = args.json + ".shell_sha256"
    env["DGTZ_SHELL_SHA"] = open(digest_path).read().strip() if os.path.exists(digest_path) else ""
    log = os.path.join(args.out, "nextpnr.log")
    netlist = args.json
    if args.image == "b":
        netlist = os.path.join(args.out, "netlist.json")
        print(f"{args.out}: {carry_outs.drop(args.json, netlist)} unread role carry outs left unconnected")
        print(f"{args.out}: {carry_outs.free_carry_ins(netlist)} constant role carry ins left unconnected")
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8",
               "--json", netlist, "--lpf", args.lpf, "--seed", str(args.seed),
               "--placer", args.placer, "--router", args.router,
               "--pre-place", os.path.abspath("flow/floorplan.py"),
               "--report", os.path.join(args.out, "report.json"), "--detailed-timing-report",
               "--placed-svg", os.path.join(args.out, "placed.svg"),
               "--log", log, "-q"]
    if args.placer == "heap":
        # nextpnr 0.11 states max(10000, cells^2 / N) attempts per cell, but at N = 10,000 it
        # printed 134,556 for image A and 10,000 for image B, which do not follow from their cell
        # counts, so N sets the budget only loosely. Zero leaves it unlimited, and a cell without
        # a legal site then keeps the run searching.
        command += ["--placer-heap-cell-placement-timeout", str(args.heap_timeout)]
    if args.density:
        command += ["--placer-heap-beta", str(args.density)]
    command += ["--threads", str(args.threads)]
    if args.no_tmdriv:
        command.append("--no-tmdriv")
    if args.start_temperature:
        command += ["--starttemp", str(args.start_temperature)]
    if args.parallel_refine:
        command.append("--parallel-refine")
    if not args.default_weights:
        command.append("--router2-alt-weights")
    if args.heatmap:
        os.makedirs(os.path.join(args.out, "heatmap"), exist_ok=True)
        command += ["--router2-heatmap", os.path.join(args.out, "heatmap", "congestion")]
    if args.diagnostic:
        command.append("--timing-allow-fail")
    if args.no_route:
        command.append("--no-route")
    else:
        command += ["--pre-route", os.path.abspath("flow/dump_sites.py"),
                    "--post-route", os.path.abspath("flow/dump_crossings.py"),
                    "--textcfg", os.path.join(args.out, "image.config"),
                    "--write", os.path.join(args.out, "routed.json")]
    marker = os.path.join(args.out, "placed.done")
    if os.path.exists(marker):
        os.remove(marker)
    start = time.time()
    stage = subprocess.Popen(command, env=env, start_new_session=True)
    stopped = False
    try:
        code = stage.wait(timeout=args.minutes * 60 if args.minutes else None)
    except subprocess.TimeoutExpired:
        os.killpg(stage.pid, signal.SIGKILL)
        stage.wait()
        code, stopped = 1, True
        print(f"STOPPED: {args.out} did not finish in {args.minutes} minutes")
    result = subprocess.CompletedProcess(command, code)
    minutes = (time.time() - start) / 60
    summary = {"image": args.image, "seed": args.seed, "exit": result.returncode,
               "commit": commit + ("+changes" if dirty else ""),
               "diagnostic": args.diagnostic, "role_fill": args.role_fill, "shrink_role": args.shrink_role,
               "alt_weights": not args.default_weights, "parallel_refine": args.parallel_refine, "role_start": args.role_start,
               "place_only": args.place_only,
               "first_stage": (json.load(open(os.path.join(args.out, "first_stage.json")))
                               if os.path.exists(os.path.join(args.out, "first_stage.json")) else None),
               "minutes": round(minutes, 1), "time_limit": args.minutes,
               "stopped": stopped}

    text = open(log, errors="replace").read() if os.path.exists(log) else ""

    # Timing after routing, hold included, against the clock table; a missing or unreadable
    # section fails the run, and so does a clock that is missing, extra or timed at another target
    summary["clocks"], summary["hold"], timing_error, clock_problems = {}, None, "", []
    placed = os.path.exists(marker)
    if args.place_only:
        summary["placed"] = placed
        print(f"{args.out}: {'placed' if placed else 'NOT PLACED'}")
    elif not args.no_route:
        try:
            timing = check_timing.read(text.splitlines())
            summary["clocks"], summary["hold"] = timing["clocks"], timing["hold"]
            clock_problems = check_timing.compare(timing, check_timing.CLOCK_TARGETS)
            print(f"{args.out}: {check_timing.describe(timing)}")
            for problem in clock_problems:
                print(f"TIMING: {problem}")
        except check_timing.Unparsed as error:
            timing_error = str(error)
            print(f"TIMING FAILED: {log}: {error}")
    summary["timing_error"] = timing_error
    summary["clock_problems"] = clock_problems
    summary["utilization"] = {m.group(1): (int(m.group(2)), int(m.group(3)))
                              for m in re.finditer(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)", text)}
    with open(os.path.join(args.out, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    print(json.dumps(summary, indent=1))
    if args.place_only:
        return 0 if placed else 1
    return result.returncode or (1 if timing_error or (clock_problems and not args.diagnostic) else 0)


if __name__ == "__main__":
    sys.exit(main())
