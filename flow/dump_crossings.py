# nextpnr post-route script: every path between registers of different clocks, with routed delays
import json
import os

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


def clock_of(cell):
    for port in SEQUENTIAL_CLOCK_PORTS.get(cell.type, []):
        for name, info in cell.ports:
            if name == port and info.net is not None:
                return info.net.name
    return None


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

with open(os.environ["DGTZ_CROSSINGS_OUT"], "w") as handle:
    json.dump({"clock_nets": sorted(clock_nets), "paths": paths, "sink_fanout": fanout,
               "clock_switches": switches}, handle, indent=0)
print(f"CROSSINGS: {len(paths)} register-to-register paths between clocks")
