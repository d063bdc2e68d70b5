# nextpnr pre-place script: floorplan regions, their site-count check, fixed shell placement
import json
import os
import re
import sys

sys.path.insert(0, os.environ.get("DGTZ_FLOW_DIR", "flow"))
import cell_keys  # noqa: E402

ROLE_PREFIX = "u_role."
SITE_TYPES = {"TRELLIS_COMB": "lut", "TRELLIS_FF": "ff", "DP16KD": "ebr", "MULT18X18D": "mult"}
RESOURCES = ("lut", "ff", "ff_tiles", "ebr", "mult")
FILLED = ("lut", "ff", "ff_tiles")

floorplan = json.load(open(os.environ["DGTZ_FLOORPLAN"]))
placement_path = os.environ.get("DGTZ_PLACEMENT", "")
regions_out = os.environ.get("DGTZ_REGIONS_OUT", "")

# Side of each cell, filled in once the slice groups are known
RENAMED = "$nextpnr_"
cell_kind = {}


def kind_of(name):
    return cell_kind.get(name) or ("role" if name.startswith(ROLE_PREFIX) else "shell")


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


# Regions
regions = floorplan["regions"]
by_name = {region["name"]: region for region in regions}

# Two trial settings for image B, never for a sign-off build. DGTZ_ROLE_FILL raises the role
# regions' fill limit. DGTZ_SHRINK_ROLE cuts from the top of each role box the logic rows its
# reserve would take at the fill limit, keeping every EBR and multiplier row, and then asks only
# that the build fits the smaller box.
role_fill = float(os.environ.get("DGTZ_ROLE_FILL") or 0)

# A written waiver of the role regions' fill limit, printed on every build that uses it
waiver = floorplan.get("waiver", {})
if waiver.get("role_fill") and not role_fill and not os.environ.get("DGTZ_NO_WAIVER"):
    if not waiver.get("reason"):
        raise RuntimeError("FLOORPLAN: the role fill waiver gives no reason")
    print(f"WAIVED: role regions filled to {100 * waiver['role_fill']:.0f}% against the floorplan's limit, "
          f"because {waiver['reason']}")
    role_fill = waiver["role_fill"]
shrink_role = bool(os.environ.get("DGTZ_SHRINK_ROLE"))
SPECIAL_ROWS = (10, 22, 34, 46, 58, 70, 82)
for region in regions:
    if region["kind"] != "role":
        continue
    if role_fill:
        print(f"role region {region['name']} filled to {100 * role_fill:.0f}% against the floorplan's "
              f"{100 * region.get('fill', 1.0):.0f}%")
        region["fill"] = role_fill
    if shrink_role and region.get("reserve", {}).get("lut"):
        x0, y0, x1, y1 = region["box"]
        rows = -(-int(region["reserve"]["lut"] / region.get("fill", 1.0)) // (8 * (x1 - x0 + 1)))
        for _ in range(rows):
            y1 -= 1
            while y1 in SPECIAL_ROWS:
                y1 -= 1
        if any(y1 < row <= region["box"][3] for row in SPECIAL_ROWS):
            raise RuntimeError(f"FLOORPLAN: shrinking {region['name']} would cut an EBR or multiplier row")
        region["box"] = [x0, y0, x1, y1]
        print(f"TRIAL: role region {region['name']} shrunk by {rows} logic rows to {region['box']}, reserve dropped")
        region["reserve"] = {}
for region in regions:
    if region.get("kind") not in ("shell", "role"):
        raise RuntimeError(f"FLOORPLAN: region {region['name']} has no kind (shell or role)")
    x0, y0, x1, y1 = region["box"]
    ctx.createRectangularRegion(region["name"], x0, y0, x1, y1)
    rules = []
    for rule in region["cells"]:
        if isinstance(rule, str):
            rule = {"pattern": rule}
        rules.append((re.compile(rule["pattern"]), set(rule["types"]) if "types" in rule else None,
                      bool(rule.get("inputs") or "types" in rule),
                      re.compile(rule["clock"]) if "clock" in rule else None))
    region["rules"] = rules
    region["clock_patterns"] = [re.compile(pattern) for pattern in region.get("clocks", [".*"])]

# Boxes are disjoint, so no tile can take cells of two regions
for index, first in enumerate(regions):
    for second in regions[index + 1:]:
        a, b = first["box"], second["box"]
        if a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]:
            raise RuntimeError(f"FLOORPLAN: boxes of {first['name']} and {second['name']} overlap")


def region_at(x, y):
    for region in regions:
        if inside(region["box"], x, y):
            return region["name"]
    return None


# Sites in each region. An EBR takes its own tile and the next one to the right, so a border
# between the two would give one EBR to two regions.
capacity = {region["name"]: dict.fromkeys(RESOURCES, 0) for region in regions}
logic_tiles = set()
for bel in ctx.getBels():
    resource = SITE_TYPES.get(ctx.getBelType(bel))
    if resource is None:
        continue
    location = ctx.getBelLocation(bel)
    name = region_at(location.x, location.y)
    if resource == "ebr" and name != region_at(location.x + 1, location.y):
        raise RuntimeError(f"FLOORPLAN: a region border splits the EBR at X{location.x}/Y{location.y}")
    if name is not None:
        capacity[name][resource] += 1
        if resource == "ff" and (location.x, location.y) not in logic_tiles:
            logic_tiles.add((location.x, location.y))
            capacity[name]["ff_tiles"] += 1

# Cells to regions by hierarchy. Only fabric, EBR and multiplier cells take a region: I/O
# cells and clock buffers have fixed sites outside every region.
REGION_TYPES = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B"}

# Synthesis names a cell after a wire it touches, with the cell type and port appended. Only a
# cell that drives its wire surely sits in that wire's unit. A name taken from an input may
# belong to a reader in another unit (image A has about 3,500 such names in channel 0's front
# end against about 50 in each other channel), so these cells go by their connections.
AUTONAME = re.compile(r"_(LUT4|TRELLIS_FF|CCU2C|PFUMX|L6MUX21|TRELLIS_DPR16X4|DP16KD|MULT18X18D)_([A-Z]+[0-9]*)")
OUTPUT_PORT = re.compile(r"(Z|Q|S0|S1|COUT|DO[0-9]*|P[0-9]*)$")
# Cells of a unit that serves every channel, but whose name does not say which channel
# (registers synthesized from one packed array), follow their neighbours instead of the unit
follow = [re.compile(pattern) for pattern in floorplan.get("follow", [])]


def clock_of(cell):
    for port, info in cell.ports:
        if str(port) == "CLK" and info.net is not None:
            return info.net.name
    return None


# A LUT RAM's write port counts as a flip-flop on its write clock
RAM_WRITE_PORTS = ("WAD", "WD", "WRE")


def write_clock_of(cell):
    for port, info in cell.ports:
        if str(port) == "WCK" and info.net is not None:
            return info.net.name
    return None


# Clocks of the flip-flops a cell loads, through at most a few LUT levels
LOAD_DEPTH = 4
load_clock_cache = {}


def load_clocks(name, depth=LOAD_DEPTH):
    if name in load_clock_cache:
        return load_clock_cache[name]
    clocks = set()
    cell = ctx.cells[name]
    for port, info in cell.ports:
        if info.net is None or info.net.driver.cell is None or info.net.driver.cell.name != name:
            continue
        for user in info.net.users:
            if user.cell.type == "TRELLIS_FF":
                clocks.add(clock_of(user.cell))
            elif user.cell.type == "TRELLIS_COMB" and str(user.port).startswith(RAM_WRITE_PORTS):
                clocks.add(write_clock_of(user.cell))
            elif user.cell.type == "TRELLIS_RAMW" and depth > 1:
                clocks |= load_clocks(user.cell.name, depth - 1)
            elif user.cell.type == "TRELLIS_COMB" and depth > 1:
                clocks |= load_clocks(user.cell.name, depth - 1)
            else:
                clocks.add(None)
    if depth == LOAD_DEPTH:
        load_clock_cache[name] = clocks
    return clocks


# A rule with a clock takes the unit's flip-flops on that clock and the LUTs whose every load is
# one of them, so the two halves of a crossing unit can go to two regions
def on_clock(name, cell, pattern):
    if pattern is None:
        return True
    if cell.type == "TRELLIS_FF":
        clock = clock_of(cell)
        return clock is not None and bool(pattern.search(clock))
    if cell.type == "TRELLIS_COMB":
        clocks = load_clocks(name)
        return bool(clocks) and None not in clocks and all(pattern.search(clock) for clock in clocks)
    return False


named = {}
fabric = []
for name, cell in ctx.cells:
    if cell.type not in REGION_TYPES:
        continue
    fabric.append(name)
    if any(pattern.match(name) for pattern in follow):
        continue
    reader = AUTONAME.search(name)
    from_input = bool(reader and not OUTPUT_PORT.match(reader.group(2)))
    for region in regions:
        # A rule for one cell type (multipliers, say) also takes names from inputs, because a
        # multiplier is named after its operands and sits in the unit that names it. Other rules
        # take them only when they say so.
        if any(pattern.match(name) and (types is None or cell.type in types) and (inputs or not from_input)
               and on_clock(name, cell, clock) for pattern, types, inputs, clock in region["rules"]):
            if region["kind"] != kind_of(name):
                raise RuntimeError(f"FLOORPLAN: {kind_of(name)} cell {name} matches {region['kind']} region {region['name']}")
            named[name] = region["name"]
            break

# Slice groups. The packer clusters a flip-flop with the LUT or carry cell on its DI input, a
# carry chain, and RAM LUTs with their write port. A cluster that spans two regions has no legal
# site, and the static legaliser then searches without end, so each group gets one region.
SLICE_PORTS = {("TRELLIS_FF", "DI"), ("TRELLIS_COMB", "FCI"), ("TRELLIS_COMB", "WD"),
               ("TRELLIS_COMB", "WAD0"), ("TRELLIS_COMB", "WAD1"), ("TRELLIS_COMB", "WAD2"),
               ("TRELLIS_COMB", "WAD3"), ("TRELLIS_COMB", "FXA"), ("TRELLIS_COMB", "FXB")}
SLICE_DRIVERS = {"TRELLIS_COMB", "TRELLIS_RAMW"}
parent = {}


def group_root(name):
    parent.setdefault(name, name)
    while parent[name] != name:
        parent[name] = parent[parent[name]]
        name = parent[name]
    return name


# The packer's constant drivers feed flip-flops all over the device without sharing their slices
CONSTANT_DRIVERS = ("$PACKER_GND", "$PACKER_VCC")

for name, net in ctx.nets:
    driver = net.driver.cell
    if driver is None or driver.type not in SLICE_DRIVERS or driver.name.startswith(CONSTANT_DRIVERS):
        continue
    for user in net.users:
        if (user.cell.type, str(user.port)) in SLICE_PORTS:
            parent[group_root(user.cell.name)] = group_root(driver.name)

members = {}
for name in parent:
    members.setdefault(group_root(name), []).append(name)


def group_of(name):
    return members[group_root(name)] if name in parent else [name]


# Shell or role. The packer renames carry cells from a running count, so a renamed cell takes
# the side of its group, or of most of its neighbours when the whole group was renamed. A group
# never holds both sides, because the role boundary is registered on both sides.
mixed = []
for root, cells in members.items():
    sides = {"role" if name.startswith(ROLE_PREFIX) else "shell" for name in cells if not name.startswith(RENAMED)}
    if len(sides) > 1:
        mixed.append(root)
    side = next(iter(sides)) if len(sides) == 1 else None
    for name in cells:
        cell_kind[name] = side
if mixed:
    raise RuntimeError(f"FLOORPLAN: {len(mixed)} slice groups mix shell and role cells, first {members[mixed[0]][:4]}")

# Region of each group by majority. A group without a named cell (a carry chain renamed by the
# packer) votes through its local nets instead, among regions of its own kind.
LOCAL_NET_ENDS = 32
local_nets = {}
for name, net in ctx.nets:
    # The users vector iterates only in a plain loop
    ends = [] if net.driver.cell is None else [net.driver.cell.name]
    for user in net.users:
        ends.append(user.cell.name)
        if len(ends) > LOCAL_NET_ENDS:
            break
    else:
        local_nets[name] = ends

# The cell map iterates only in a plain loop
all_cells = []
for name, cell in ctx.cells:
    all_cells.append(name)
undecided = [name for name in all_cells if name.startswith(RENAMED) and not cell_kind.get(name)]
undecided_groups = {}
for name in undecided:
    undecided_groups.setdefault(group_root(name) if name in parent else name, []).append(name)
for cells in undecided_groups.values():
    votes = {"role": 0, "shell": 0}
    for name in cells:
        for port, info in ctx.cells[name].ports:
            if info.net is None:
                continue
            for other in local_nets.get(info.net.name, ()):
                if not other.startswith(RENAMED):
                    votes["role" if other.startswith(ROLE_PREFIX) else "shell"] += 1
    if votes["role"] == votes["shell"]:
        raise RuntimeError(f"FLOORPLAN: cannot tell the side of renamed cells {cells[:4]}")
    for name in cells:
        cell_kind[name] = max(votes, key=votes.get)
role_cells = sorted(name for name in all_cells if kind_of(name) == "role")
print(f"sides: {len(role_cells)} role cells, {len(undecided)} renamed cells placed by their neighbours")


def neighbour_votes(cells, assigned_now):
    cell_set = set(cells)
    kind = kind_of(cells[0])
    votes = {}
    for name in cells:
        for port, info in ctx.cells[name].ports:
            if info.net is None:
                continue
            for other in local_nets.get(info.net.name, ()):
                region_name = assigned_now.get(other)
                if other in cell_set or region_name is None or by_name[region_name]["kind"] != kind:
                    continue
                votes[region_name] = votes.get(region_name, 0) + 1
    return votes


assigned = dict(named)
split_groups = 0
voted_groups = 0
for root, cells in members.items():
    votes = {}
    for name in cells:
        if name in named:
            votes[named[name]] = votes.get(named[name], 0) + 1
    if len(votes) > 1:
        split_groups += 1
    if not votes:
        votes = neighbour_votes(cells, named)
        if votes:
            voted_groups += 1
    if not votes:
        for name in cells:
            assigned.pop(name, None)
        continue
    region_name = max(sorted(votes), key=votes.get)
    for name in cells:
        assigned[name] = region_name
print(f"slice groups: {len(members)}, split across regions: {split_groups}, "
      f"placed by connection: {voted_groups}")

# Free cells join the region of at least two thirds of their local neighbours, over a few
# rounds so that short chains of free cells follow their ends
FILL_ROUNDS = 3
for _ in range(FILL_ROUNDS):
    joined = {}
    for name in fabric:
        if name in assigned:
            continue
        votes = neighbour_votes([name], assigned)
        if not votes:
            continue
        region_name = max(sorted(votes), key=votes.get)
        if votes[region_name] >= 2 and 3 * votes[region_name] >= 2 * sum(votes.values()):
            joined[name] = region_name
    for name, region_name in joined.items():
        for other in group_of(name):
            assigned[other] = region_name
    print(f"joined by connection: {len(joined)}")

# Cells on the follow list
followed = {}
for name in fabric:
    if name in assigned or not any(pattern.match(name) for pattern in follow):
        continue
    votes = neighbour_votes(group_of(name), assigned)
    if votes:
        region_name = max(sorted(votes), key=votes.get)
        for other in group_of(name):
            assigned[other] = region_name
        followed[region_name] = followed.get(region_name, 0) + 1
for region_name in sorted(followed):
    print(f"following neighbours into {region_name}: {followed[region_name]} cells")

# Crossing halves on a foreign clock move with their groups to a region of the same kind that
# runs their clock, the one most of their neighbours are in. The heap legaliser only searches
# within half a region's size of the solved position, and a flop pulled out by its own domain
# never reaches a site back inside a region of another domain.
moved = {}
for name in fabric:
    region_name = assigned.get(name)
    cell = ctx.cells[name]
    if region_name is None or cell.type != "TRELLIS_FF":
        continue
    clock = clock_of(cell)
    region = by_name[region_name]
    if clock is None or any(pattern.search(clock) for pattern in region["clock_patterns"]):
        continue
    homes = [other["name"] for other in regions if other["kind"] == region["kind"] and
             any(pattern.search(clock) for pattern in other["clock_patterns"])]
    if not homes:
        raise RuntimeError(f"FLOORPLAN: no {region['kind']} region runs clock {clock} of {name}")
    group = group_of(name)
    votes = neighbour_votes(group, assigned)
    home = max(homes, key=lambda other: (votes.get(other, 0), -homes.index(other)))
    for other in group:
        assigned[other] = home
    key = f"{region_name} to {home}, {clock}"
    moved[key] = moved.get(key, 0) + len(group)
for key in sorted(moved):
    print(f"foreign clock, moved {key}: {moved[key]} cells")

# Every fabric cell takes a region, so that no free cell can share a tile with the other kind.
# Cells still without one go to their kind's default region.
defaults = {region["kind"]: region["name"] for region in regions if region.get("default")}
left_over = {}
for name in fabric if regions else []:
    if name not in assigned:
        if kind_of(name) not in defaults:
            raise RuntimeError(f"FLOORPLAN: {name} has no region and there is no default {kind_of(name)} region")
        assigned[name] = defaults[kind_of(name)]
        left_over[assigned[name]] = left_over.get(assigned[name], 0) + 1
for region_name in sorted(left_over):
    print(f"default region {region_name}: {left_over[region_name]} cells")

# The packer puts each constant driver in the slice of the one flip-flop whose data input it
# drives (every other constant input is tied inside its own slice), so a driver takes the region
# of that flop. A role flop there would take the driver into a role tile and let it move between
# images, so none is allowed.
constant_flops = []
for name in CONSTANT_DRIVERS:
    if name not in ctx.cells:
        continue
    flops = []
    for port, info in ctx.cells[name].ports:
        if info.net is None:
            continue
        for user in info.net.users:
            if user.cell.type == "TRELLIS_FF" and str(user.port) == "DI":
                flops.append(user.cell.name)
    constant_flops += [flop for flop in flops if kind_of(flop) == "role"]
    homes = {assigned.get(flop) for flop in flops}
    if len(homes) == 1 and None not in homes:
        assigned[name] = homes.pop()
        print(f"constant driver {name} follows {', '.join(flops)} to {assigned[name]}")
    else:
        assigned.pop(name, None)
        print(f"constant driver {name} takes no region ({len(flops)} flip-flops on its data net)")
if constant_flops:
    raise RuntimeError(f"FLOORPLAN: {len(constant_flops)} role flip-flops take a constant data input, "
                       f"first {sorted(constant_flops)[0]}")

# With a committed shell placement, a shell cell's region is the one that holds its committed
# site. The rules above also weigh role neighbours, so without this a shell cell whose vote is
# close could be given another region in the second image than in the reference.
committed = {}
if placement_path:
    committed = json.load(open(placement_path))["cells"]
    regrouped = 0
    for name in fabric:
        if kind_of(name) == "role":
            continue
        bel = committed.get(cell_keys.shell_key(name, ctx.cells[name]))
        if bel is None:
            continue
        site = re.match(r"X(\d+)/Y(\d+)/", bel)
        home = region_at(int(site.group(1)), int(site.group(2))) if site else None
        if home is None or by_name[home]["kind"] != "shell":
            raise RuntimeError(f"PLACEMENT: shell cell {name} is committed to {bel}, outside every shell region")
        if assigned.get(name) != home:
            regrouped += 1
            assigned[name] = home
    print(f"PLACEMENT: {regrouped} shell cells take the region of their committed site")

# Constraints, and demand per region
demand = {region["name"]: dict.fromkeys(RESOURCES, 0) for region in regions}
control_sets = {region["name"]: {} for region in regions}
for name in fabric:
    region_name = assigned.get(name)
    if region_name is None:
        continue
    ctx.constrainCellToRegion(name, region_name)
    cell = ctx.cells[name]
    resource = SITE_TYPES.get(cell.type)
    if resource:
        demand[region_name][resource] += 1
    if cell.type == "TRELLIS_FF":
        # Port and parameter maps iterate only in a plain loop
        nets, params = {}, {}
        for port, info in cell.ports:
            nets[str(port)] = info.net.name if info.net is not None else ""
        for key, value in cell.params:
            params[str(key)] = str(value)
        tile_key = (nets.get("CLK", ""), nets.get("LSR", ""), params.get("CLKMUX", ""), params.get("LSRMUX", ""),
                    params.get("SRMODE", ""), params.get("GSR", ""))
        slice_key = (nets.get("CE", ""), params.get("CEMUX", ""))
        per_tile = control_sets[region_name].setdefault(tile_key, {})
        per_tile[slice_key] = per_tile.get(slice_key, 0) + 1

# A logic tile's eight flip-flops share one clock and one LSR net, and the two of a slice share
# a clock enable, so a region needs at least this many tiles for its flip-flops
SLICES_PER_TILE = 4
for region_name, sets in control_sets.items():
    tiles = 0
    for enables in sets.values():
        slices = sum((count + 1) // 2 for count in enables.values())
        tiles += -(-slices // SLICES_PER_TILE)
    demand[region_name]["ff_tiles"] = tiles
    print(f"region {region_name}: {len(sets)} clock and LSR sets, "
          f"{sum(len(enables) for enables in sets.values())} with their clock enables")

if regions_out:
    with open(regions_out, "w") as handle:
        json.dump({"regions": {region["name"]: {"box": region["box"], "kind": region["kind"]} for region in regions},
                   "cells": assigned, "role_cells": role_cells}, handle)

# Region check. A region must hold the larger of this build's demand and image B's figure, plus
# the reserve for the later change. LUT and flip-flop sites are filled only to the region's
# limit, because carry chains and shared slice controls keep a region from filling.
short = []
print("region check: need = max(this build, image B) + reserve, against the region's limit")
for region in regions:
    name = region["name"]
    image_b = region.get("image_b", {})
    reserve = region.get("reserve", {})
    for resource in RESOURCES:
        need = max(demand[name][resource], image_b.get(resource, 0)) + reserve.get(resource, 0)
        sites = capacity[name][resource]
        limit = region.get("fill", 1.0) if resource in FILLED else 1.0
        usable = int(sites * limit)
        percent = 100.0 * need / sites if sites else (0.0 if need == 0 else float("inf"))
        print(f"region {name:<14} {region['kind']:<5} {resource:<4} need {need:>6} (build {demand[name][resource]:>6}, "
              f"image B {image_b.get(resource, 0):>6}, reserve {reserve.get(resource, 0):>4}) "
              f"sites {sites:>6} fill {percent:5.1f}% limit {100 * limit:.0f}%")
        if need > usable:
            short.append(f"{name} {resource} {need} > {usable} ({100 * limit:.0f}% of {sites})")
if short:
    raise RuntimeError("REGION CHECK FAILED: " + "; ".join(short))
print("REGION CHECK PASSED")
if os.environ.get("DGTZ_REGION_CHECK_ONLY"):
    raise RuntimeError("REGION CHECK ONLY: stopped before placement")

# Fixed shell placement from the committed placement file
if placement_path:
    record = json.load(open(placement_path))
    taken_from = record.get("shell_netlist_sha256", "")
    this_shell = os.environ.get("DGTZ_SHELL_SHA", "")
    if not taken_from or taken_from != this_shell:
        raise RuntimeError(f"PLACEMENT: the placement was taken from shell netlist {taken_from[:16] or 'unknown'}, "
                           f"this build's shell is {this_shell[:16] or 'unknown'}; retake it with make placement")
    placement = record["cells"]
    applied = bound = 0
    for name, cell in ctx.cells:
        if kind_of(name) == "role":
            continue
        bel = placement.get(cell_keys.shell_key(name, cell))
        if bel is None:
            raise RuntimeError(f"PLACEMENT: shell cell {name} has no committed site")
        # Global buffers are bound while packing; their site must already be the committed one
        current = str(getattr(cell.bel, "name", cell.bel)) if cell.bel is not None else ""
        if current not in ("", "None"):
            if current != bel:
                raise RuntimeError(f"PLACEMENT: {name} was packed to {current}, committed {bel}")
            bound += 1
            continue
        cell.setAttr("BEL", bel)
        applied += 1
    missing = len(placement) - applied - bound
    print(f"PLACEMENT: applied {applied} shell sites, {bound} bound in packing, "
          f"{missing} committed sites without a cell")
    if missing:
        raise RuntimeError(f"PLACEMENT: {missing} committed sites have no cell")

# Starting sites of the role from a placement of the whole image in the same regions. Regions
# are disjoint, so these sites never meet the committed shell sites. The static placer takes
# every bound cell as placed, and the annealer that follows it moves weakly bound cells, so it
# refines the role around the committed shell instead of spreading it afresh.
role_start_path = os.environ.get("DGTZ_ROLE_START", "")
if role_start_path:
    start = json.load(open(role_start_path))["cells"]
    # The bel iterator works only in a plain loop
    bels = {}
    for bel in ctx.getBels():
        bels[str(bel.name) if hasattr(bel, "name") else str(bel)] = bel
    started = missing = 0
    for name, cell in ctx.cells:
        if kind_of(name) != "role" or cell.type not in REGION_TYPES:
            continue
        site = start.get(name)
        if site is None or site not in bels:
            missing += 1
            continue
        bel = bels[site]
        if region_at(ctx.getBelLocation(bel).x, ctx.getBelLocation(bel).y) != assigned.get(name):
            raise RuntimeError(f"ROLE START: {name} starts at {site}, outside its region {assigned.get(name)}")
        ctx.bindBel(bel, cell, STRENGTH_WEAK)
        started += 1
    print(f"ROLE START: {started} role cells start from {os.path.basename(role_start_path)}, {missing} without a site")
    if missing:
        raise RuntimeError(f"ROLE START: {missing} role cells have no starting site")
