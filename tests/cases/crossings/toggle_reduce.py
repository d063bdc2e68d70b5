#!/usr/bin/env python3
"""Reduce a routed crossing dump to the records that the reference toggle row reads."""
import argparse
import json
import os
import sys

SOURCE = "u_align.phase_toggle"
SINK = "u_align.u_reference_sync."


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump", help="crossings.json of a routed image A build")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "toggle_dump.json"))
    args = parser.parse_args()
    full = json.load(open(args.dump))

    # Toggle path and its first stage
    paths = [path for path in full["paths"]
             if path["source"].startswith(SOURCE) and path["sink"].startswith(SINK)]
    if len(paths) != 1:
        sys.exit(f"{args.dump}: {len(paths)} paths from {SOURCE} to {SINK}, expected one")
    path = paths[0]
    fanout = full["sink_fanout"][path["sink"]]

    # Clock nets named by the path and its fan-out
    used = {path["source_clock"], path["sink_clock"]} | {user["clock"] for user in fanout if user["clock"]}
    nets = [net for net in full["clock_nets"] if net in used]

    reduced = {
        "clock_nets": nets,
        "paths": [path],
        "sink_fanout": {path["sink"]: fanout},
        "clock_switches": full["clock_switches"],
        "clock_arrivals": {cell: full["clock_arrivals"][cell] for cell in (path["source"], path["sink"])},
        "global_buffers": full["global_buffers"],
        "clock_to_output_ns": full["clock_to_output_ns"],
        "hold_ns": full["hold_ns"],
    }

    # The database references must stay relative, since the file is committed
    for key in ("clock_to_output_ns", "hold_ns"):
        if os.path.isabs(str(reduced[key].get("source", ""))):
            sys.exit(f"{args.dump}: {key} names an absolute path")

    with open(args.out, "w") as out:
        json.dump(reduced, out, indent=1)
        out.write("\n")
    print(f"{args.out}: {path['source']} to {path['sink']}, {path['delay_ns']} ns")


if __name__ == "__main__":
    main()
