#!/usr/bin/env python3
"""Release sign-off: every full-size run of both images, one summary, N passed and N failed."""
import argparse
import concurrent.futures
import json
import os
import subprocess
import sys
import threading
import time

import release_tables

IMAGES = ["a", "b"]
PLACEMENT = "constraints/shell_placement.json"

# Simulation sets of the sign-off and the capture units timed alone, each in a build folder of its own
# so that they run side by side
SIMULATIONS = [
    ("long-a", ["tb/top/run", "r1-long", "r2-long", "rate-a"], "tb_a"),
    ("long-b", ["tb/top_b/run", "r1-long", "r2-long", "rate-b", "gates-long"], "tb_b"),
    ("coverage", ["make", "-s", "coverage"], None),
    ("netlist-smoke", ["make", "-s", "netlist-smoke"], None),
    ("x-check-a", ["tb/top/xcheck"], "xcheck_a"),
    ("x-check-b", ["tb/top/xcheck_b"], "xcheck_b"),
    ("capture-timing", ["tb/unit/capture/timing_seeds"], None),
]


class Release:
    def __init__(self, build, log_dir):
        self.build = build
        self.log_dir = log_dir
        self.results = []
        self.lock = threading.Lock()

    def record(self, name, passed, detail=""):
        with self.lock:
            self.results.append((name, bool(passed), detail))
            print(f"{'PASS' if passed else 'FAIL'} {name}{': ' + detail if detail else ''}", flush=True)

    def run(self, name, command, env=None, describe=None):
        """Run one command with its output in a log of its own; a crash or missing tool fails."""
        log = os.path.join(self.log_dir, f"{name}.log")
        start = time.time()
        print(f"start {name}: {' '.join(command)}", flush=True)
        try:
            with open(log, "w") as handle:
                code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                      env={**os.environ, **(env or {})}).returncode
        except OSError as error:
            self.record(name, False, str(error))
            return False
        tail = open(log, errors="replace").read().strip().splitlines()
        last = tail[-1] if tail else "no output"
        passed = code == 0
        detail = f"{(time.time() - start) / 60:.1f} min"

        # A row with a reader takes its detail from the files the command wrote, and fails when
        # one of them cannot be read
        if describe:
            try:
                detail += ", " + describe()
            except release_tables.Unreadable as error:
                detail += f", {error}"
                passed = False
            # pnr.py ends its output with its summary, whose closing bracket tells nothing
            if code:
                detail += f", exit {code}" + (f": {last}" if last.strip("{}[] ") else "")
        else:
            detail += ", " + last
        self.record(name, passed, detail)
        return passed


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True).stdout.strip()


def place_and_route(release, image, seed, out, minutes):
    command = ["python3", "flow/pnr.py", "--image", image, "--seed", str(seed),
               "--json", os.path.join(release.build, "synth", f"image_{image}.json"),
               "--lpf", "constraints/dgtz.lpf", "--floorplan", "constraints/floorplan.json",
               "--placement", PLACEMENT, "--minutes", str(minutes), "--out", out]
    return release.run(f"pnr-{image}-seed{seed}", command, describe=lambda: release_tables.pnr_row(out))


def check_build(release, image, seed, out):
    """Timing with hold, membership, crossings and bitstream of one routed build."""
    name = f"{image}-seed{seed}"
    summary_path = os.path.join(out, "summary.json")
    if not os.path.exists(summary_path):
        for check in ("timing", "membership", "crossings", "bitstream"):
            release.record(f"{check}-{name}", False, "no summary of the build")
        return None
    summary = json.load(open(summary_path))
    release.run(f"timing-{name}", ["python3", "flow/check_timing.py", os.path.join(out, "nextpnr.log")])
    release.run(f"membership-{name}", ["python3", "flow/check_membership.py",
                                       "--sites", os.path.join(out, "shell_sites_all.json"),
                                       "--regions", os.path.join(out, "regions.json")])
    release.run(f"crossings-{name}", ["python3", "flow/check_crossings.py", os.path.join(out, "crossings.json")])
    release.run(f"bitstream-{name}", ["ecppack", "--compress", os.path.join(out, "image.config"),
                                      os.path.join(out, "image.bit")],
                describe=lambda: release_tables.bitstream_row(out))
    return summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", nargs="+", type=int, default=[1, 2, 3, 4])
    parser.add_argument("--build", default=os.environ.get("BUILD", "build"))
    parser.add_argument("--sim-jobs", type=int, default=4, help="cases run side by side in each set")
    # A build whose router does not converge would otherwise keep the sign-off running without end
    parser.add_argument("--pnr-minutes", type=int, default=180,
                        help="time limit of each build's second placement stage and routing")
    args = parser.parse_args()

    out_root = os.path.join(args.build, "release")
    log_dir = os.path.join(out_root, "logs")
    os.makedirs(log_dir, exist_ok=True)
    release = Release(args.build, log_dir)
    started = time.time()

    # The tree and its committed placement
    commit = git("rev-parse", "HEAD")
    changes = git("status", "--porcelain", "--untracked-files=no")
    release.record("clean-tree", not changes, f"commit {commit[:12]}" + (", local changes" if changes else ""))
    placement = json.load(open(PLACEMENT)) if os.path.exists(PLACEMENT) else None
    reference = (placement or {}).get("reference")
    release.record("placement-named", bool(reference),
                   f"reference image {reference['image']} seed {reference['seed']}, commit {reference['commit']}, "
                   f"{len(placement['cells'])} shell cells" if reference else "no committed placement or reference")

    # Synthesis, then the shell netlist against the one the placement was taken from
    for image in IMAGES:
        release.run(f"synth-{image}", ["make", "-s", f"synth-{image}"])
    release.run("shell-netlist", ["python3", "flow/check_shell_digest.py", "--placement", PLACEMENT,
                                  "--shell", os.path.join(args.build, "synth", "shell.json"), "--joined",
                                  *[os.path.join(args.build, "synth", f"image_{image}.json") for image in IMAGES]])

    # Place and route beside the simulations; each nextpnr takes one core
    builds = [(image, seed, os.path.join(out_root, f"{image}_seed{seed}")) for image in IMAGES for seed in args.seeds]
    workers = len(builds) + len(SIMULATIONS)
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        jobs = [pool.submit(place_and_route, release, image, seed, out, args.pnr_minutes)
                for image, seed, out in builds]
        for name, command, folder in SIMULATIONS:
            # The four-state runs' 7-minute wall time limit is sized for CI. Beside eight
            # place-and-route runs image B's took longer than that in one release run.
            env = {"JOBS": str(args.sim_jobs), "XCHECK_TIMEOUT": "2400"}
            if folder:
                env["BUILD_DIR"] = os.path.join(out_root, folder)
            jobs.append(pool.submit(release.run, name, command, env))
        concurrent.futures.wait(jobs)

    summaries = {}
    for image, seed, out in builds:
        summaries[(image, seed)] = check_build(release, image, seed, out)

    # Shell sites: each build against the committed placement, and the two images seed by seed
    for image, seed, out in builds:
        release.run(f"sites-{image}-seed{seed}-reference", ["python3", "flow/placement.py", "compare",
                                                            PLACEMENT, os.path.join(out, "shell_sites.json")])
    for seed in args.seeds:
        release.run(f"sites-seed{seed}-a-b", ["python3", "flow/placement.py", "compare",
                                              os.path.join(out_root, f"a_seed{seed}", "shell_sites.json"),
                                              os.path.join(out_root, f"b_seed{seed}", "shell_sites.json")])

    # One summary with the commit
    passed = sum(1 for _, ok, _ in release.results if ok)
    failed = len(release.results) - passed
    record = {"commit": commit, "local_changes": bool(changes), "reference": reference,
              "hours": round((time.time() - started) / 3600, 2),
              "builds": {f"{image}_seed{seed}": summaries[(image, seed)] for image, seed, _ in builds},
              "results": [{"name": name, "pass": ok, "detail": detail} for name, ok, detail in release.results],
              "passed": passed, "failed": failed}
    with open(os.path.join(out_root, "summary.json"), "w") as handle:
        json.dump(record, handle, indent=1)
    with open(os.path.join(out_root, "summary.txt"), "w") as handle:
        handle.write(f"release sign-off of commit {commit}{' with local changes' if changes else ''}\n")
        for name, ok, detail in release.results:
            handle.write(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}\n")
        handle.write(f"{passed} passed, {failed} failed\n")
    print(f"summary: {os.path.join(out_root, 'summary.txt')}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
