#!/usr/bin/env python3
"""Run the listed checks, each in its own process, and print one summary line."""
import argparse
import concurrent.futures
import os
import shlex
import subprocess
import sys
import time


def read_list(path):
    """Checks in stages: a line '---' ends a stage, and the checks of one stage run side by side.

    A command that starts with after=NAME waits for check NAME of the same stage and then starts
    at once, outside the job limit, so that a long check behind a short one need not wait for
    the whole stage. Such rows and the rows they wait for are the longest chain, and every other
    row runs at a lower priority so that the chain is not slowed by the rest.
    """
    checks, stage, names = [], 0, {}
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        if line == "---":
            stage += 1
            continue
        name, _, command = line.partition(" ")
        command, after = command.strip(), None
        if command.startswith("after="):
            after, _, command = command[len("after="):].partition(" ")
            command = command.strip()
            if names.get(after) != stage:
                sys.exit(f"{path}:{number}: check {name} waits for {after}, which is not an earlier check of its stage")
        if not command:
            sys.exit(f"{path}:{number}: check {name} has no command")
        names[name] = stage
        checks.append((name, command, stage, after))
    return checks


BACKGROUND_NICENESS = 10


def run_one(name, command, log_path, timeout, niceness=0):
    start = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(["bash", "-c", command], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout, preexec_fn=(lambda: os.nice(niceness)) if niceness else None)
        ok, reason = result.returncode == 0, f"exit {result.returncode}"
    except subprocess.TimeoutExpired:
        ok, reason = False, f"timed out after {timeout} s"
    return ok, reason, time.time() - start


def read_misses(path):
    misses = {}
    if os.path.exists(path):
        for line in open(path):
            line = line.strip()
            if line and not line.startswith("#"):
                name, _, reason = line.partition(" ")
                misses[name] = reason.strip()
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", default="tests/checks.list")
    parser.add_argument("--misses", default="tests/known_misses.list")
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--logs", default="build/checks")
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("CHECK_JOBS", "8")))
    args = parser.parse_args()

    checks = read_list(args.list)
    misses = read_misses(args.misses)
    unknown_misses = set(misses) - {check[0] for check in checks}
    if unknown_misses:
        sys.exit(f"known misses name no check: {' '.join(sorted(unknown_misses))}")
    if args.only:
        unknown = set(args.only) - {check[0] for check in checks}
        if unknown:
            sys.exit(f"unknown checks: {' '.join(sorted(unknown))}")
        checks = [check for check in checks if check[0] in args.only]
    os.makedirs(args.logs, exist_ok=True)

    passed, failed, missed = [], [], []
    for stage in sorted({check[2] for check in checks}):
        batch = [check for check in checks if check[2] == stage]
        waiting = [check for check in batch if check[3] is not None]
        chain = {check[0] for check in waiting} | {check[3] for check in waiting}
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool, \
                concurrent.futures.ThreadPoolExecutor(max_workers=max(1, len(waiting))) as later:
            futures = {name: pool.submit(run_one, name, command,
                                         os.path.join(args.logs, name + ".log"), args.timeout,
                                         0 if name in chain else BACKGROUND_NICENESS)
                       for name, command, _, after in batch if after is None}

            # Checks behind another start when it ends, whether it passed or not
            def run_after(name, command, after):
                if after in futures:
                    concurrent.futures.wait([futures[after]])
                return run_one(name, command, os.path.join(args.logs, name + ".log"), args.timeout)
            for name, command, _, after in waiting:
                futures[name] = later.submit(run_after, name, command, after)

            for name, _, _, _ in batch:
                ok, reason, seconds = futures[name].result()
                log_path = os.path.join(args.logs, name + ".log")
                if name in misses:
                    # A listed miss must still fail; once it passes it has to leave the list
                    if ok:
                        failed.append(name)
                        print(f"FAIL {name} ({seconds:.0f} s, listed as a known miss but passed)", flush=True)
                    else:
                        missed.append(name)
                        print(f"MISS {name} ({seconds:.0f} s, {reason}; known miss: {misses[name]})", flush=True)
                    continue
                if ok:
                    passed.append(name)
                    print(f"PASS {name} ({seconds:.0f} s)", flush=True)
                else:
                    failed.append(name)
                    print(f"FAIL {name} ({seconds:.0f} s, {reason})", flush=True)
                    with open(log_path, errors="replace") as log:
                        tail = log.readlines()[-15:]
                    for line in tail:
                        print("    " + line.rstrip())
    if missed:
        print(f"{len(missed)} known misses, listed in {args.misses}: {' '.join(missed)}")
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
