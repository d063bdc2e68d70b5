# nextpnr post-route script: every path between registers of different clocks, with routed delays
import json
import os
import shutil

SEQUENTIAL_CLOCK_PORTS = {
    "TRELLIS_FF": ["CLK"],
    "DP16KD": ["CLKA", "CLKB"],
    "MULT18X18D": ["CLK0"],
    "IOLOGIC": ["CLK"],
    "SIOLOGIC": ["CLK"],
    "TRELLIS_RAMW": [],
}
COMB_TYPES = {"TRELLIS_COMB"}
MAX_LUTS = 4


def clock_pin(cell):
    for port in SEQUENTIAL_CLOCK_PORTS.get(cell.type, []):
        for name, info in cell.ports:
            if name == port and info.net is not None:
                return port, info.net
    return None, None


def clock_of(cell):
    port, net = clock_pin(cell)
    return None if net is None else net.name


def net_of(cell, port_name):
    for name, info in cell.ports:
        if name == port_name:
            return info.net
    return None


def output_nets(cell):
    nets = []
    for name, info in cell.ports:
        if info.type == PortType.PORT_OUT and info.net is not None:
            nets.append(info.net)
    return nets


clock_nets = set()
for name, cell in ctx.cells:
    clock = clock_of(cell)
    if clock:
        clock_nets.add(clock)

paths = []
for name, cell in ctx.cells:
    source_clock = clock_of(cell)
    if source_clock is None:
        continue
    # Walk forward through LUTs to the next registers
    frontier = [(net, 0, 0.0, []) for net in output_nets(cell) if net.name not in clock_nets]
    seen = set()
    while frontier:
        net, luts, delay, via = frontier.pop()
        if (net.name, luts) in seen:
            continue
        seen.add((net.name, luts))
        for user in net.users:
            sink = user.cell
            route = ctx.getNetinfoRouteDelay(net, user) / 1000.0
            if sink.type in COMB_TYPES:
                if luts < MAX_LUTS:
                    for next_net in output_nets(sink):
                        frontier.append((next_net, luts + 1, delay + route + 0.4, via + [sink.name]))
                continue
            sink_clock = clock_of(sink)
            if sink_clock is None or sink_clock == source_clock:
                continue
            paths.append({"source": name, "source_clock": source_clock, "sink": sink.name,
                          "sink_port": str(user.port), "sink_clock": sink_clock, "luts": luts,
                          "delay_ns": round(delay + route, 3), "via": via[:4]})

# Fan-out of each register's output, for the synchronizer check
fanout = {}
for path in paths:
    sink = ctx.cells[path["sink"]]
    users = []
    for net in output_nets(sink):
        for user in net.users:
            users.append({"cell": user.cell.name, "type": str(user.cell.type),
                          "clock": clock_of(user.cell)})
    fanout[path["sink"]] = users

# Clock switches: a DCCA gate merged with others in one LUT. Its delay runs from the gate's input
# to the merged clock's global buffer. nextpnr times the DCCA at zero, and the LUT takes the
# fastest figure of the speed-8 database, because this delay widens a crossing bound.
SWITCH_LUT_NS = 0.153


def switch_delay(gate):
    gated = net_of(gate, "CLKO")
    if gated is None:
        return {"error": "gate output unconnected"}
    loads = list(gated.users)
    if len(loads) != 1:
        return {"error": f"gate output {gated.name} drives {len(loads)} LUTs, not one"}
    merge = loads[0]
    merged = net_of(merge.cell, "F")
    buffers = [] if merged is None else [user for user in list(merged.users) if user.cell.type == "DCCA"]
    if len(buffers) != 1:
        return {"error": f"merged clock of {merge.cell.name} reaches {len(buffers)} global buffers, not one"}
    to_merge = ctx.getNetinfoRouteDelay(gated, merge) / 1000.0
    to_buffer = ctx.getNetinfoRouteDelay(merged, buffers[0]) / 1000.0
    return {"merge": merge.cell.name, "merge_input": str(merge.port), "buffer": buffers[0].cell.name,
            "merged_net": merged.name, "route_to_merge_ns": round(to_merge, 3), "lut_ns": SWITCH_LUT_NS,
            "route_to_buffer_ns": round(to_buffer, 3), "delay_ns": round(to_merge + SWITCH_LUT_NS + to_buffer, 3)}


# A global buffer that also feeds a LUT is no switch, so only gates whose every load is a LUT count
switches = {}
for name, cell in ctx.cells:
    output = net_of(cell, "CLKO") if cell.type == "DCCA" else None
    loads = list(output.users) if output is not None else []
    if loads and all(user.cell.type in COMB_TYPES for user in loads):
        switches[name] = switch_delay(cell)


# Clock arrivals, each from the driver of the clock net. nextpnr gives the global network no
# delay, so a route over it reads 0 ns.
def arrival(cell, port):
    net = net_of(cell, port)
    if net is None:
        return {"error": f"{port} of {cell.name} unconnected"}
    driver = net.driver.cell
    if driver is None:
        return {"error": f"net {net.name} has no driver"}
    if len(net.wires) == 0:
        return {"error": f"net {net.name} is not routed"}
    users = [user for user in list(net.users) if user.cell.name == cell.name and str(user.port) == port]
    if len(users) != 1:
        return {"error": f"{port} of {cell.name} is not a load of {net.name}"}
    delay = ctx.getNetinfoRouteDelay(net, users[0]) / 1000.0
    return {"net": net.name, "driver": driver.name, "driver_port": str(net.driver.port),
            "driver_type": str(driver.type), "route_ns": round(delay, 3)}


arrivals = {}
for path in paths:
    for name in (path["source"], path["sink"]):
        if name not in arrivals:
            cell = ctx.cells[name]
            port, net = clock_pin(cell)
            arrivals[name] = arrival(cell, port) if net is not None else {"error": f"{name} has no clock"}

# Global buffers, the user's gates included, with the route into each
buffers = {}
for name, cell in ctx.cells:
    if cell.type != "DCCA":
        continue
    feed = arrival(cell, "CLKI")
    output = net_of(cell, "CLKO")
    if "error" in feed:
        buffers[name] = feed
    elif output is None:
        buffers[name] = {"error": f"CLKO of {name} unconnected"}
    else:
        buffers[name] = {"input_net": feed["net"], "input_driver": feed["driver"], "input_port": feed["driver_port"],
                         "input_driver_type": feed["driver_type"], "route_ns": feed["route_ns"],
                         "output_net": output.name}

# Each switch also gets the route from its clock source to the gate
for name, record in switches.items():
    feed = buffers[name]
    if "error" in record:
        continue
    if "error" in feed:
        switches[name] = {"error": f"gate input: {feed['error']}"}
        continue
    record.update({"input_net": feed["input_net"], "input_driver": feed["input_driver"],
                   "input_port": feed["input_port"], "input_driver_type": feed["input_driver_type"],
                   "route_to_gate_ns": feed["route_ns"]})

# Flop clock-to-output and hold on M and DI, from the Trellis timing database
CELL_TIMING = os.path.join("ECP5", "timing", "speed_8", "cells.json")
FLOP_ENTRY = "SLOGICB"
DATA_PINS = {"M0", "M1", "DI0", "DI1"}


def timing_database():
    ecppack = shutil.which("ecppack")
    beside = os.path.join(os.path.dirname(ecppack), "..", "share", "trellis", "database") if ecppack else None
    for root in (os.environ.get("TRELLIS_DB"), beside):
        if root and os.path.exists(os.path.join(root, CELL_TIMING)):
            return os.path.join(root, CELL_TIMING)
    return None


def flop_timing():
    database = timing_database()
    if database is None:
        missing = {"error": f"{CELL_TIMING} of the Trellis database not found (set TRELLIS_DB)"}
        return missing, missing
    try:
        entries = json.load(open(database))[FLOP_ENTRY]
    except (OSError, ValueError, KeyError) as error:
        unread = {"error": f"{CELL_TIMING} entry {FLOP_ENTRY} cannot be read ({error})"}
        return unread, unread

    # Columns are minimum, typical and maximum in ps
    outputs = [entry[edge] for entry in entries if entry.get("type") == "IOPath" and entry.get("from_pin") == "CLK"
               and entry.get("to_pin") in ("Q0", "Q1") for edge in ("rising", "falling")]
    holds = [entry["hold"] for entry in entries if entry.get("type") == "SetupHold"
             and entry.get("clock") == ["posedge", "CLK"] and entry.get("pin") in DATA_PINS]
    if outputs:
        clock_to_output = {"min": round(min(row[0] for row in outputs) / 1000.0, 3),
                           "max": round(max(row[2] for row in outputs) / 1000.0, 3),
                           "source": f"{CELL_TIMING} {FLOP_ENTRY} CLK to Q0/Q1"}
    else:
        clock_to_output = {"error": f"{CELL_TIMING} entry {FLOP_ENTRY} has no CLK to Q0/Q1 delay"}
    if holds:
        hold = {"min": round(min(row[0] for row in holds) / 1000.0, 3),
                "max": round(max(row[2] for row in holds) / 1000.0, 3),
                "source": f"{CELL_TIMING} {FLOP_ENTRY} hold of M0, M1, DI0, DI1"}
    else:
        hold = {"error": f"{CELL_TIMING} entry {FLOP_ENTRY} has no hold on M or DI"}
    return clock_to_output, hold


clock_to_output, hold = flop_timing()

with open(os.environ["DGTZ_CROSSINGS_OUT"], "w") as handle:
    json.dump({"clock_nets": sorted(clock_nets), "paths": paths, "sink_fanout": fanout,
               "clock_switches": switches, "clock_arrivals": arrivals, "global_buffers": buffers,
               "clock_to_output_ns": clock_to_output, "hold_ns": hold}, handle, indent=0)
print(f"CROSSINGS: {len(paths)} register-to-register paths between clocks")
