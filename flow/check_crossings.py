#!/usr/bin/env python3
"""Check the routed clock crossings of one or more images against the crossing table."""
import argparse
import json
import re
import sys
from collections import defaultdict

SYNCHRONIZERS = {"gray", "level", "toggle"}
BOUNDED = {"reset", "handshake", "quasi_static"}
MECHANISMS = SYNCHRONIZERS | BOUNDED | {"ram_port"}
DATA_PORTS = {"M", "DI"}
RESET_PORTS = {"LSR"}
ROUNDING_NS = 0.05


class TableError(Exception):
    pass


def load_table(path):
    table = json.load(open(path))
    margin = float(table["margin_ns"])
    clocks = {}
    for name, clock in table["clocks"].items():
        clocks[name] = {"period": float(clock["period_ns"]),
                        "nets": [re.compile(pattern) for pattern in clock["nets"]]}
    rows = []
    for number, row in enumerate(table["crossings"], 1):
        label = f"row {number} ({row.get('name', '?')})"
        for key in ("name", "from", "to", "source", "sink", "mechanism"):
            if key not in row:
                raise TableError(f"{label}: no {key}")
        if row["mechanism"] not in MECHANISMS:
            raise TableError(f"{label}: unknown mechanism {row['mechanism']}")
        sources = as_list(row["from"])
        sinks = as_list(row["to"])
        for clock in sources + sinks:
            if clock not in clocks:
                raise TableError(f"{label}: unknown clock {clock}")
        if any(row["name"] == other["name"] for other in rows):
            raise TableError(f"{label}: name used twice")
        bound = row.get("bound_ns")
        if bound is not None and float(bound) < 0:
            raise TableError(f"{label}: negative bound")
        switch = sampled_edge(row, label, sources, sinks, clocks, margin)
        if bound is not None and row["mechanism"] != "ram_port":
            for source in sources:
                for sink in sinks:
                    limit = derived_bound(row["mechanism"], clocks[source]["period"],
                                          clocks[sink]["period"], margin)
                    if float(bound) > limit + ROUNDING_NS:
                        raise TableError(f"{label}: bound {bound} ns exceeds {limit:.2f} ns "
                                         f"derived for {source} to {sink}")
        rows.append({"number": number, "name": row["name"], "from": sources, "to": sinks,
                     "source": as_list(row["source"]), "sink": as_list(row["sink"]),
                     "ports": re.compile(row["sink_ports"]) if "sink_ports" in row else None,
                     "mechanism": row["mechanism"], "bound": None if bound is None else float(bound),
                     "switch": switch})
    return clocks, margin, rows


def sampled_edge(row, label, sources, sinks, clocks, margin):
    """Edge, clock switch and setup of a row whose receiving edge sits a fixed time after the launch."""
    if "sample_edge_ns" not in row:
        return None
    if "bound_ns" in row:
        raise TableError(f"{label}: a bound and a sampled edge")
    if row["mechanism"] not in SYNCHRONIZERS - {"gray"} or len(sources) != 1 or len(sinks) != 1:
        raise TableError(f"{label}: a sampled edge needs a level or toggle row between two clocks")
    if not isinstance(row.get("clock_switch"), str) or not isinstance(row.get("setup_ns"), (int, float)):
        raise TableError(f"{label}: a sampled edge needs its clock switch and setup time")
    edge, setup = float(row["sample_edge_ns"]), float(row["setup_ns"])
    period = clocks[sinks[0]]["period"]
    if not 0 < edge - setup - margin or edge > period:
        raise TableError(f"{label}: sampled edge {edge} ns leaves no time or lies beyond one period")
    if period - setup - 2 * margin <= 0:
        raise TableError(f"{label}: a {period} ns period leaves no window between the early and late limits")
    return {"edge": edge, "gate": row["clock_switch"], "setup": setup, "period": period}


def figure(record, key):
    value = record.get(key) if isinstance(record, dict) else None
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not 0 <= value < float("inf"):
        return None
    return float(value)


def record_error(record, what):
    if not isinstance(record, dict):
        return f"{what} not in the dump"
    if "error" in record:
        return f"{what} cannot be read ({record['error']})"
    return None


def switch_figures(switch, dump):
    """Capture-side figures of the row's clock switch and the flop figures of the database."""
    records = dump.get("clock_switches")
    record = records.get(switch["gate"]) if isinstance(records, dict) else None
    error = record_error(record, f"clock switch {switch['gate']}")
    if error:
        return None, [error]

    errors = []
    for key in ("delay_ns", "route_to_gate_ns"):
        if figure(record, key) is None:
            errors.append(f"clock switch {switch['gate']} has no valid {key}")
    if not isinstance(record.get("buffer"), str):
        errors.append(f"clock switch {switch['gate']} names no global buffer")
    if record.get("input_driver_type") != "EHXPLLL":
        errors.append(f"clock switch {switch['gate']} is fed by {record.get('input_driver')} "
                      f"({record.get('input_driver_type')}), not a PLL")
    for key, columns in (("clock_to_output_ns", ("min", "max")), ("hold_ns", ("max",))):
        error = record_error(dump.get(key), key)
        missing = [column for column in columns if figure(dump.get(key), column) is None]
        if error or missing:
            errors.append(error or f"{key} has no valid {' or '.join(missing)}")
    if errors:
        return None, errors

    return {"buffer": record["buffer"], "pll": record.get("input_driver"),
            "switch": figure(record, "delay_ns") + figure(record, "route_to_gate_ns"),
            "output_min": figure(dump["clock_to_output_ns"], "min"),
            "output_max": figure(dump["clock_to_output_ns"], "max"),
            "hold": figure(dump["hold_ns"], "max")}, []


def launch_arrival(cell, gate, dump):
    """Clock arrival of a launching flop from the first driver that is not a global buffer."""
    arrivals = dump.get("clock_arrivals")
    buffers = dump.get("global_buffers")
    record = arrivals.get(cell) if isinstance(arrivals, dict) else None
    error = record_error(record, f"clock arrival of {cell}")
    if error:
        return None, None, error
    total = figure(record, "route_ns")
    driver, kind = record.get("driver"), record.get("driver_type")
    seen = set()
    while total is not None and kind == "DCCA" and driver != gate and driver not in seen:
        seen.add(driver)
        buffer = buffers.get(driver) if isinstance(buffers, dict) else None
        error = record_error(buffer, f"global buffer {driver}")
        if error:
            return None, None, error
        route = figure(buffer, "route_ns")
        total = None if route is None else total + route
        driver, kind = buffer.get("input_driver"), buffer.get("input_driver_type")
    if total is None:
        return None, None, f"clock arrival of {cell} has no valid route_ns"
    if kind != "EHXPLLL":
        return None, None, f"clock of {cell} starts at {driver} ({kind}), not a PLL"
    return total, driver, None


def capture_arrival(cell, figures, dump):
    """Clock arrival of a sampling flop through the row's switch, from the PLL output."""
    arrivals = dump.get("clock_arrivals")
    record = arrivals.get(cell) if isinstance(arrivals, dict) else None
    error = record_error(record, f"clock arrival of {cell}")
    if error:
        return None, error
    if record.get("driver") != figures["buffer"]:
        return None, f"clock of {cell} comes from {record.get('driver')}, not the switch's buffer {figures['buffer']}"
    route = figure(record, "route_ns")
    if route is None:
        return None, f"clock arrival of {cell} has no valid route_ns"
    return route + figures["switch"], None


def sampled_edge_check(row, members, dump, margin):
    """Launch and capture sides of a sampled-edge row, as printed figures and failures."""
    switch = row["switch"]
    figures, errors = switch_figures(switch, dump)
    if figures is None:
        return "", errors
    shown, tightest = "", None
    for path, _, _ in members:
        where = f" ({path['source']} to {path['sink']})"
        source, source_pll, error = launch_arrival(path["source"], switch["gate"], dump)
        sink, sink_error = capture_arrival(path["sink"], figures, dump)
        delay = figure(path, "delay_ns")
        for problem in (error, sink_error, None if delay is not None else "no valid delay_ns"):
            if problem:
                errors.append(problem + where)
        if error or sink_error or delay is None:
            continue
        if source_pll != figures["pll"]:
            errors.append(f"launch clock starts at {source_pll}, capture clock at {figures['pll']}{where}")
            continue

        launch = source + figures["output_max"] + delay
        earliest = source + figures["output_min"] + delay
        capture = switch["edge"] + sink - switch["setup"] - margin
        early = switch["edge"] - switch["period"] + sink + figures["hold"] + margin
        if launch > capture:
            errors.append(f"launch {launch:.2f} ns after the capture limit {capture:.2f} ns{where}")
        if earliest < early:
            errors.append(f"launch {earliest:.2f} ns (clock-to-output {figures['output_min']:.2f} ns) before the "
                          f"early limit {early:.2f} ns{where}")
        slack = min(capture - launch, earliest - early)
        if tightest is None or slack < tightest:
            tightest = slack
            shown = (f", launch {source:.2f} + {figures['output_max']:.2f} + {delay:.2f} = {launch:.2f} ns, "
                     f"capture {switch['edge']:.2f} + {sink:.2f} - {switch['setup']:.2f} - {margin:.2f} = "
                     f"{capture:.2f} ns, early limit {early:.2f} ns")
    return shown, errors


def as_list(value):
    return value if isinstance(value, list) else [value]


def derived_bound(mechanism, source_period, sink_period, margin):
    # Gray bits must land in order even when the faster side moves every cycle
    if mechanism == "gray":
        return min(source_period, sink_period) - margin
    return sink_period


def clock_name(net, clocks):
    bare = net
    if bare.startswith("$glbnet$"):
        bare = bare[len("$glbnet$"):]
    if bare.endswith("$TRELLIS_IO_IN"):
        bare = bare[:-len("$TRELLIS_IO_IN")]
    for name, clock in clocks.items():
        if any(pattern.fullmatch(bare) for pattern in clock["nets"]):
            return name
    return None


def longest_prefix(name, prefixes):
    best = -1
    for prefix in prefixes:
        if name.startswith(prefix) and len(prefix) > best:
            best = len(prefix)
    return best


def match_row(path, source_clock, sink_clock, rows):
    best, best_key = None, None
    for row in rows:
        if source_clock not in row["from"] or sink_clock not in row["to"]:
            continue
        if row["ports"] is not None and not row["ports"].fullmatch(path["sink_port"]):
            continue
        if (path["sink_port"] in RESET_PORTS) != (row["mechanism"] == "reset"):
            continue
        sink_length = longest_prefix(path["sink"], row["sink"])
        source_length = longest_prefix(path["source"], row["source"])
        if sink_length < 0 or source_length < 0:
            continue
        key = (sink_length, source_length, row["ports"] is not None)
        if best_key is None or key > best_key:
            best, best_key = row, key
    return best


def check_dump(path_file, clocks, margin, rows, show):
    dump = json.load(open(path_file))
    errors = []
    net_clock = {}

    def clock_of(net):
        if net not in net_clock:
            net_clock[net] = clock_name(net, clocks)
        return net_clock[net]

    unknown_nets = sorted(net for net in dump["clock_nets"] if clock_of(net) is None)

    groups = defaultdict(list)
    unlisted = []
    for path in dump["paths"]:
        source_clock = clock_of(path["source_clock"])
        sink_clock = clock_of(path["sink_clock"])
        if source_clock is None or sink_clock is None:
            unlisted.append(path)
            continue
        if source_clock == sink_clock:
            # Two nets of one clock, such as a pin and its global buffer
            continue
        row = match_row(path, source_clock, sink_clock, rows)
        if row is None:
            unlisted.append(path)
        else:
            groups[row["number"]].append((path, source_clock, sink_clock))

    fanout = dump.get("sink_fanout", {})
    print(f"crossings of {path_file}")
    for net in unknown_nets:
        print(f"  FAIL  clock net {net} matches no clock of the table")
        errors.append(f"clock net {net} matches no clock of the table")

    for row in rows:
        members = groups.get(row["number"], [])
        pairs = sorted({f"{source}->{sink}" for _, source, sink in members})
        row_errors = []
        bound, sampled_text = row["bound"], ""
        if row["switch"]:
            sampled_text, row_errors = sampled_edge_check(row, members, dump, margin)
        if not members:
            # A sampled-edge row times a path that must exist, so without one it cannot pass
            if row["switch"]:
                row_errors.append("no path to time against the sampled edge")
            print(f"  {'FAIL' if row_errors else '----'}  {row['name']}: no paths")
            for error in row_errors:
                print(f"        {error}")
            errors += [f"{row['name']}: {error}" for error in row_errors]
            continue

        luts = max(path["luts"] for path, _, _ in members)
        delays = [path["delay_ns"] for path, _, _ in members]
        worst = max(delays)
        figures = f"{len(members)} paths, LUTs {luts}, delay {min(delays):.2f} to {worst:.2f} ns"

        if row["mechanism"] in SYNCHRONIZERS:
            for path, _, sink_clock in members:
                if path["luts"] > 0:
                    row_errors.append(f"{path['luts']} LUT(s) before the first stage "
                                      f"{path['sink']} (from {path['source']})")
                if path["sink_port"] not in DATA_PORTS:
                    row_errors.append(f"{path['sink']} entered on {path['sink_port']}, not a data input")
                users = fanout.get(path["sink"])
                if users is None:
                    row_errors.append(f"no fan-out recorded for {path['sink']}")
                    continue
                own = [user for user in users if user["type"] == "TRELLIS_FF" and user["clock"] is not None
                       and clock_of(user["clock"]) == sink_clock]
                if len(users) != 1 or len(own) != 1:
                    names = ", ".join(user["cell"] for user in users[:4])
                    row_errors.append(f"first stage {path['sink']} drives {len(users)} loads ({names}), "
                                      f"not one {sink_clock} register")

        if row["mechanism"] == "gray":
            skew = worst - min(delays)
            limit = bound if bound is not None else min(
                derived_bound("gray", clocks[source]["period"], clocks[sink]["period"], margin)
                for _, source, sink in members)
            figures += f", skew {skew:.2f} ns, bound {limit:.2f} ns"
            if skew > limit:
                fast = min(members, key=lambda member: member[0]["delay_ns"])[0]
                slow = max(members, key=lambda member: member[0]["delay_ns"])[0]
                row_errors.append(f"skew {skew:.2f} ns over {limit:.2f} ns "
                                  f"({slow['sink']} {slow['delay_ns']} ns, {fast['sink']} {fast['delay_ns']} ns)")
        elif row["switch"]:
            figures += sampled_text or ", no launch and capture figures"
        elif row["mechanism"] != "ram_port":
            over = []
            for path, source, sink in members:
                limit = bound if bound is not None else derived_bound(
                    row["mechanism"], clocks[source]["period"], clocks[sink]["period"], margin)
                if path["delay_ns"] > limit:
                    over.append((path, limit))
            shown = bound if bound is not None else min(
                derived_bound(row["mechanism"], clocks[source]["period"], clocks[sink]["period"], margin)
                for _, source, sink in members)
            figures += f", bound {shown:.2f} ns"
            for path, limit in over[:show]:
                row_errors.append(f"delay {path['delay_ns']} ns over {limit:.2f} ns "
                                  f"({path['source']} to {path['sink']})")
            if len(over) > show:
                row_errors.append(f"{len(over) - show} more paths over the bound")

        verdict = "FAIL" if row_errors else "PASS"
        print(f"  {verdict}  {row['name']} [{row['mechanism']}, {' '.join(pairs)}]: {figures}")
        for error in row_errors[:show]:
            print(f"        {error}")
        errors += [f"{row['name']}: {error}" for error in row_errors]

    if unlisted:
        print(f"  FAIL  unlisted crossings: {len(unlisted)} paths")
        seen = set()
        for path in unlisted:
            key = (path["source"].rsplit(".", 1)[0], path["sink"].rsplit(".", 1)[0],
                   path["source_clock"], path["sink_clock"])
            if key in seen:
                continue
            seen.add(key)
            if len(seen) > show:
                break
            print(f"        {path['source']} ({path['source_clock']}) to {path['sink']} "
                  f"({path['sink_clock']}), {path['luts']} LUTs, {path['delay_ns']} ns")
        errors.append(f"{len(unlisted)} paths match no row")
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dumps", nargs="*", help="crossings.json written by flow/dump_crossings.py")
    parser.add_argument("--table", default="constraints/crossings.json")
    parser.add_argument("--show", type=int, default=8, help="offending paths listed per group")
    args = parser.parse_args()

    try:
        clocks, margin, rows = load_table(args.table)
    except (OSError, ValueError, KeyError, TableError) as error:
        print(f"crossing table {args.table}: {error}")
        print("FAIL crossings: table not usable")
        return 1

    if not args.dumps:
        print(f"PASS crossings: table {args.table} has {len(rows)} rows, no dump given")
        return 0

    errors = []
    unreadable = 0
    for dump in args.dumps:
        try:
            errors += check_dump(dump, clocks, margin, rows, args.show)
        except (OSError, ValueError, KeyError) as error:
            unreadable += 1
            print(f"  FAIL  {dump}: cannot be read ({error})")

    if errors or unreadable:
        found = ([f"{len(errors)} violations"] if errors else []) + ([f"{unreadable} dump(s) unreadable"] if unreadable else [])
        print(f"FAIL crossings: {', '.join(found)}")
        return 1
    print(f"PASS crossings: {len(args.dumps)} dump(s), {len(rows)} table rows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
