#!/usr/bin/env python3
"""Full-size release runs: both images on four seeds, placement comparison, crossings, bitstreams."""
import argparse
import concurrent.futures
import json
import os
import subprocess
import sys

IMAGES = ["a", "b"]


def run(name, command, results):
    print(f"{name}: {' '.join(command)}", flush=True)
    result = subprocess.run(command)
    results.append((name, result.returncode == 0))
    print(f"{'PASS' if result.returncode == 0 else 'FAIL'} {name}", flush=True)
    return result.returncode == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", nargs="+", type=int, default=[1, 2, 3, 4])
    parser.add_argument("--build", default=os.environ.get("BUILD", "build"))
    args = parser.parse_args()
    results = []

    images = [image for image in IMAGES if os.path.isdir(f"rtl/role_{image}") and
              any(name.endswith(".sv") for name in os.listdir(f"rtl/role_{image}"))]
    for image in IMAGES:
        if image not in images:
            results.append((f"image-{image}", False))
            print(f"FAIL image-{image}: its role is not in the tree")

    # Synthesis of the shell, each role and the joined netlists
    for image in images:
        run(f"synth-{image}", ["make", "-s", f"synth-{image}"], results)

    # Place and route, every image on every seed, side by side
    placement = "constraints/shell_placement.json"
    jobs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(images) * len(args.seeds)) as pool:
        for image in images:
            for seed in args.seeds:
                out = os.path.join(args.build, "release", f"{image}_seed{seed}")
                command = ["python3", "flow/pnr.py", "--image", image, "--seed", str(seed),
                           "--json", os.path.join(args.build, "synth", f"image_{image}.json"),
                           "--lpf", "constraints/dgtz.lpf", "--out", out]
                if os.path.exists(placement):
                    command += ["--placement", placement]
                else:
                    results.append((f"placement-file", False))
                jobs.append((image, seed, out, pool.submit(run, f"pnr-{image}-seed{seed}", command, results)))
        concurrent.futures.wait([job[3] for job in jobs])

    # Timing of every clock, hold included, on every run
    for image, seed, out, _ in jobs:
        summary_path = os.path.join(out, "summary.json")
        if not os.path.exists(summary_path):
            results.append((f"timing-{image}-seed{seed}", False))
            continue
        summary = json.load(open(summary_path))
        hold = summary.get("hold")
        met = (summary["exit"] == 0 and summary["clocks"] and hold is not None and not hold["violations"] and
               all(c["pass"] for c in summary["clocks"].values()))
        results.append((f"timing-{image}-seed{seed}", bool(met)))
        hold_text = ("hold unread" if hold is None else "hold none" if not hold["violations"] else
                     f"hold {hold['violations']} violations, worst {hold['worst_ns']:.2f} ns")
        print(f"{'PASS' if met else 'FAIL'} timing-{image}-seed{seed}: " +
              ", ".join(f"{name} {c['fmax']:.1f}/{c['target']:.0f}" for name, c in summary["clocks"].items()) +
              f", {hold_text}")

    # Crossing bounds and bitstreams on every routed run
    for image, seed, out, _ in jobs:
        crossings = os.path.join(out, "crossings.json")
        run(f"crossings-{image}-seed{seed}", ["python3", "flow/check_crossings.py", crossings], results)
        run(f"bitstream-{image}-seed{seed}",
            ["ecppack", "--compress", os.path.join(out, "image.config"), os.path.join(out, "image.bit")], results)

    # Shell sites of the two images, seed by seed
    if len(images) == 2:
        for seed in args.seeds:
            run(f"compare-seed{seed}", ["python3", "flow/placement.py", "compare",
                                        os.path.join(args.build, "release", f"a_seed{seed}", "shell_sites.json"),
                                        os.path.join(args.build, "release", f"b_seed{seed}", "shell_sites.json")],
                results)

    # Long simulations: rates, coverage, netlist smoke test, four-state run
    run("tb-long", ["tb/top/run", "long"], results)
    run("coverage", ["tb/coverage/run"], results)

    passed = sum(1 for _, ok in results if ok)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
