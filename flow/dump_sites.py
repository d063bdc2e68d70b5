# nextpnr pre-route script: the placed site of every cell, shell cells in their own file, then
# the region membership check
import json
import os
import sys

sites_path = os.environ["DGTZ_SITES_OUT"]
regions_path = os.environ.get("DGTZ_REGIONS_OUT", "")
regions = json.load(open(regions_path)) if regions_path else {}

sys.path.insert(0, os.environ["DGTZ_FLOW_DIR"])
import cell_keys

# The floorplan script tells renamed carry cells of the role from those of the shell
role_cells = set(regions.get("role_cells", []))
shell, every = {}, {}
for name, cell in ctx.cells:
    site = str(cell.bel.name) if hasattr(cell.bel, "name") else str(cell.bel)
    every[name] = site
    if name not in role_cells and not name.startswith("u_role."):
        shell[cell_keys.shell_key(name, cell)] = site
with open(sites_path, "w") as handle:
    json.dump({"cells": shell}, handle, indent=0, sort_keys=True)
with open(sites_path.replace(".json", "_all.json"), "w") as handle:
    json.dump({"cells": every}, handle)
unplaced = [name for name, site in every.items() if site in ("", "None")]
print(f"SITES: wrote {len(shell)} shell cell sites of {len(every)} cells")
if unplaced:
    # nextpnr's router asserts on an unplaced cell; stop here with the names instead
    raise RuntimeError(f"SITES: {len(unplaced)} cells were left unplaced: {', '.join(unplaced[:10])}")

if regions.get("cells"):
    import check_membership
    if not check_membership.check(every, regions):
        raise RuntimeError("MEMBERSHIP FAILED: a cell sits outside its region or a tile holds both sides")
    print("MEMBERSHIP PASSED")

if os.environ.get("DGTZ_PLACE_ONLY"):
    open(os.path.join(os.path.dirname(sites_path), "placed.done"), "w").write("placed\n")
    raise RuntimeError("PLACE ONLY: stopped after the site dump")
