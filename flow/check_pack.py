#!/usr/bin/env python3
"""Read the device utilisation block of a nextpnr-ecp5 log and fail when a resource is over capacity."""
import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_pack.py NEXTPNR_LOG")
    try:
        lines = open(sys.argv[1], errors="replace").read().splitlines()
    except OSError as error:
        sys.exit(f"PACK: cannot read {sys.argv[1]}: {error}")

    try:
        start = lines.index("Info: Device utilisation:") + 1
    except ValueError:
        sys.exit("PACK: no device utilisation section in the log")

    # Rows run until the first blank line
    rows = {}
    for line in lines[start:]:
        if not line.strip():
            break
        match = re.fullmatch(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+\d+%", line)
        if not match:
            sys.exit(f"PACK: cannot parse utilisation line: {line.strip()}")
        rows[match.group(1)] = (int(match.group(2)), int(match.group(3)))

    for needed in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D"):
        if needed not in rows:
            sys.exit(f"PACK: no {needed} row in the utilisation section")

    over = [f"{name} {used}/{available}" for name, (used, available) in rows.items() if used > available]
    summary = ", ".join(f"{name} {rows[name][0]}/{rows[name][1]}"
                        for name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D"))
    if over:
        print(f"PACK: over capacity: {', '.join(over)}")
        sys.exit(1)
    print(f"PACK: fits: {summary}")


if __name__ == "__main__":
    main()
