#!/usr/bin/env python3
"""Check that every constrained cell sits in its own region and no tile holds shell and role cells."""
import argparse
import json
import re
import sys

SITE = re.compile(r"X(\d+)/Y(\d+)/")
SHOWN = 20


def check(sites, regions):
    boxes = {name: region["box"] for name, region in regions["regions"].items()}
    role_cells = set(regions.get("role_cells", []))
    outside, unplaced = [], []
    tiles = {}
    for name, region_name in regions["cells"].items():
        site = sites.get(name)
        match = SITE.match(site or "")
        if not match:
            unplaced.append(name)
            continue
        x, y = int(match.group(1)), int(match.group(2))
        x0, y0, x1, y1 = boxes[region_name]
        if not (x0 <= x <= x1 and y0 <= y <= y1):
            outside.append((name, region_name, site))
        tiles.setdefault((x, y), set()).add("role" if name in role_cells else "shell")
    shared = sorted(tile for tile, sides in tiles.items() if len(sides) > 1)

    for name, region_name, site in outside[:SHOWN]:
        print(f"  outside {region_name}: {name} at {site}")
    for x, y in shared[:SHOWN]:
        print(f"  shell and role cells in tile X{x}/Y{y}")
    for name in unplaced[:SHOWN]:
        print(f"  no site: {name}")
    print(f"MEMBERSHIP: {len(regions['cells'])} constrained cells, {len(outside)} outside their region, "
          f"{len(shared)} tiles with shell and role cells, {len(unplaced)} without a site")
    return not (outside or shared or unplaced)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sites", required=True, help="site dump of every cell, written before routing")
    parser.add_argument("--regions", required=True, help="region of every constrained cell, from the floorplan script")
    args = parser.parse_args()
    sites = json.load(open(args.sites))["cells"]
    regions = json.load(open(args.regions))
    if not regions.get("cells"):
        print("MEMBERSHIP FAILED: the region file constrains no cell")
        return 1
    passed = check(sites, regions)
    print("MEMBERSHIP PASSED" if passed else "MEMBERSHIP FAILED")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
