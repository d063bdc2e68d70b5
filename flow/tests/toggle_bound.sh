#!/usr/bin/env bash
# Reference toggle row: launch side against the capture side, both timed from the processing PLL
set -uo pipefail
cd "$(dirname "$0")/../.."
build=${BUILD:-build}/toggle_bound
mkdir -p "$build"
failures=0
cases=0

# The toggle path, its fan-out and the switch's gate-to-buffer delay come from a routed image A
# build. The clock arrivals, global buffers, PLL-to-gate route and flop figures were written for
# this test at that build's order of size, so every case takes its numbers from the base at run
# time and still holds when the base is replaced by a newer routed dump.
dump=tests/cases/crossings/toggle_dump.json

# Copy of the base with one change, and the figures the row should show for the copy
variant() {
  local name=$1 change=$2
  python3 - "$dump" "$build/$name" "$change" <<'PYTHON'
import json, sys

table = json.load(open("constraints/crossings.json"))
row = next(row for row in table["crossings"] if row["name"] == "reference toggle")
edge, setup, margin = row["sample_edge_ns"], row["setup_ns"], table["margin_ns"]
period = table["clocks"][row["to"]]["period_ns"]
gate = row["clock_switch"]


def sides(dump):
    path = next(path for path in dump["paths"] if "u_reference_sync" in path["sink"])
    switch = dump["clock_switches"][gate]
    arrivals, buffers = dump["clock_arrivals"], dump.get("global_buffers", {})
    record = arrivals[path["source"]]
    source, driver, kind = record["route_ns"], record["driver"], record["driver_type"]
    seen = set()
    while kind == "DCCA" and driver != gate:
        if driver in seen:
            raise KeyError(driver)
        seen.add(driver)
        buffer = buffers[driver]
        source += buffer["route_ns"]
        driver, kind = buffer["input_driver"], buffer["input_driver_type"]
    sink = arrivals[path["sink"]]["route_ns"] + switch["delay_ns"] + switch["route_to_gate_ns"]
    output = dump["clock_to_output_ns"]
    hold = row.get("hold_ns", dump["hold_ns"]["max"])
    return {"source": source, "output": output["max"], "delay": path["delay_ns"],
            "launch": source + output["max"] + path["delay_ns"],
            "launch_min": source + output["min"] + path["delay_ns"],
            "edge": edge, "sink": sink, "capture": edge + sink - setup - margin,
            "early": edge - period + sink + hold + margin}


def set_launch(launch):
    path["delay_ns"] = round(launch - base["source"] - base["output"], 3)


def later(record, key, ns):
    record[key] = round(record[key] + ns, 3)


# phase_clk through a chain of global buffers. The first route reaches the toggle flop, and each
# further one feeds the next buffer back towards the PLL.
def through_buffers(*routes):
    names = ["$gbuf$phase_clk", "u_clock_reset.u_phase_gate", "u_clock_reset.u_phase_spare"]
    path["source_clock"] = "$glbnet$phase_clk"
    dump["clock_nets"] = sorted(set(dump["clock_nets"]) | {"$glbnet$phase_clk"})
    source.update(net="$glbnet$phase_clk", driver=names[0], driver_port="CLKO", driver_type="DCCA",
                  route_ns=round(routes[0], 3))
    for number, route in enumerate(routes[1:]):
        last = number == len(routes) - 2
        buffers[names[number]] = {
            "input_net": "phase_clk" if last else f"{names[number + 1]}_CLKO",
            "input_driver": "u_clock_reset.u_proc_pll" if last else names[number + 1],
            "input_port": "CLKOS" if last else "CLKO",
            "input_driver_type": "EHXPLLL" if last else "DCCA",
            "route_ns": round(route, 3), "output_net": f"{names[number]}_CLKO"}


dump = json.load(open(sys.argv[1]))
base = sides(dump)
path = next(path for path in dump["paths"] if "u_reference_sync" in path["sink"])
source = dump["clock_arrivals"][path["source"]]
sink = dump["clock_arrivals"][path["sink"]]
switch = dump["clock_switches"][gate]
buffers = dump["global_buffers"]
exec(sys.argv[3])
json.dump(dump, open(sys.argv[2] + ".json", "w"), indent=1)

try:
    figures = sides(dump)
except (KeyError, TypeError, StopIteration):
    figures = {}
json.dump(figures, open(sys.argv[2] + ".figures", "w"), indent=1)
PYTHON
}

# Run the check on a copy and look for a line of the row's block that matches the reason and
# shows each named figure. A check that hangs is stopped and counts as a wrong result.
expect() {
  local want=$1 name=$2 reason=$3
  shift 3
  cases=$((cases + 1))
  timeout 60 python3 flow/check_crossings.py "$build/$name.json" >"$build/$name.out" 2>&1
  local status=$?
  local shown
  if shown=$(python3 - "$want" "$status" "$build/$name" "$reason" "$@" <<'PYTHON'
import json, re, sys

want, status, stem, reason, names = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4], sys.argv[5:]
lines = open(stem + ".out").read().splitlines()
start = next((index for index, line in enumerate(lines)
              if re.search(r"reference toggle( \[|:)", line)), None)
if start is None:
    print("row not printed")
    sys.exit(1)
block = [lines[start]]
for line in lines[start + 1:]:
    if not line.startswith("        "):
        break
    block.append(line)

figures = json.load(open(stem + ".figures"))
expected = [figures[name] for name in names]


def shows(line):
    numbers = [float(number) for number in re.findall(r"-?\d+\.\d+", line)]
    return all(any(abs(number - figure) <= 0.006 for number in numbers) for figure in expected)


# A failure must be explained below the row line, which shows the figures of every case
verdict = block[0].split()[0]
searched = block if want == "pass" else block[1:]
matched = [line.strip() for line in searched if re.search(reason, line, re.IGNORECASE) and shows(line)]
print(matched[0] if matched else " | ".join(line.strip() for line in block))
if want == "pass":
    sys.exit(0 if status == 0 and verdict == "PASS" and matched else 1)
sys.exit(0 if status not in (0, 124) and verdict == "FAIL" and matched else 1)
PYTHON
  ); then
    echo "PASS toggle-bound: $name ($want): $shown"
  else
    echo "FAIL toggle-bound: $name expected to $want (exit $status): $shown"
    failures=$((failures + 1))
  fi
}

# Both sides around the late limit
variant routed "pass"
expect pass routed "launch.*capture" source output delay launch edge sink capture early
variant below "set_launch(base['capture'] - 0.01)"
expect pass below "launch" launch capture
variant above "set_launch(base['capture'] + 0.01)"
expect fail above "capture" launch capture

# A longer phase_clk route with the data delay unchanged, which the data-delay bound accepted
variant long_phase_route "later(source, 'route_ns', max(6.0, base['capture'] - base['launch'] + 0.5))"
expect fail long_phase_route "capture" launch capture

# A later capture clock moves the limit, one part of its arrival at a time
variant beyond "set_launch(base['capture'] + 0.5)"
expect fail beyond "capture" launch capture
variant late_sink_route "set_launch(base['capture'] + 0.5); later(sink, 'route_ns', 1.0)"
expect pass late_sink_route "launch" launch capture
variant late_gate_route "set_launch(base['capture'] + 0.5); later(switch, 'route_to_gate_ns', 1.0)"
expect pass late_gate_route "launch" launch capture

# The early limit, reached by a capture clock that arrives later still
variant early_edge_pass "later(sink, 'route_ns', base['launch_min'] - base['early'] - 0.01)"
expect pass early_edge_pass "early" early
variant early_edge_fail "later(sink, 'route_ns', base['launch_min'] - base['early'] + 0.01)"
expect fail early_edge_fail "early" launch_min early
variant slow_switch "later(switch, 'delay_ns', base['launch_min'] - base['early'] + 1.0)"
expect fail slow_switch "early" launch_min early

# Arrivals that do not start at one processing PLL
variant other_pll_launch "source['driver'] = 'u_clock_reset.u_sys_pll'; source['driver_port'] = 'CLKOS'"
expect fail other_pll_launch "pll"
variant other_pll_capture "switch['input_driver'] = 'u_clock_reset.u_sys_pll'; switch['input_port'] = 'CLKOS3'"
expect fail other_pll_capture "pll"
variant fabric_launch "source.update(driver='phase_clk_LUT4_Z', driver_port='F', driver_type='TRELLIS_COMB')"
expect fail fabric_launch "pll|phase_clk_LUT4_Z"
variant other_buffer_capture "sink.update(net='\$glbnet\$sys_clk', driver='\$gbuf\$sys_clk')"
expect fail other_buffer_capture "pll|gbuf|buffer"

# The toggle path itself missing
variant no_path "dump['paths'].remove(path); del dump['sink_fanout'][path['sink']]"
expect fail no_path "no path to time against the sampled edge"

# Figures missing, unreadable, non-numeric or negative
old_format="
for key in ('clock_arrivals', 'global_buffers', 'clock_to_output_ns', 'hold_ns'):
    del dump[key]
for key in ('input_net', 'input_driver', 'input_port', 'input_driver_type', 'route_to_gate_ns'):
    del switch[key]"
variant old_format "$old_format"
expect fail old_format "arrival|route_to_gate|clock.to.output|hold"
variant no_source_arrival "del dump['clock_arrivals'][path['source']]"
expect fail no_source_arrival "arrival|phase_toggle"
variant no_sink_arrival "del dump['clock_arrivals'][path['sink']]"
expect fail no_sink_arrival "arrival|u_reference_sync"
variant source_error "dump['clock_arrivals'][path['source']] = {'error': 'clock pin unrouted'}"
expect fail source_error "clock pin unrouted|arrival|phase_toggle"
variant no_switch "dump['clock_switches'].clear()"
expect fail no_switch "u_pll_gate|switch"
variant switch_error "dump['clock_switches'][gate] = {'error': 'gate output unconnected'}"
expect fail switch_error "gate output unconnected|u_pll_gate|switch"
variant no_gate_route "del switch['route_to_gate_ns']"
expect fail no_gate_route "route_to_gate|u_pll_gate|switch|gate"
variant no_clock_to_output "del dump['clock_to_output_ns']"
expect fail no_clock_to_output "clock.to.output"
variant clock_to_output_error "dump['clock_to_output_ns'] = {'error': 'Trellis database not found'}"
expect fail clock_to_output_error "database not found|clock.to.output"
variant no_hold "del dump['hold_ns']"
expect fail no_hold "hold"
variant text_figure "source['route_ns'] = str(source['route_ns'])"
expect fail text_figure "phase_toggle|arrival|route|numer"
variant boolean_figure "dump['clock_to_output_ns']['max'] = True"
expect fail boolean_figure "clock.to.output|numer"
variant negative_figure "sink['route_ns'] = -1.0"
expect fail negative_figure "negative|u_reference_sync|arrival|route"

# phase_clk through global buffers, whose routes are added back to the PLL
variant buffered "through_buffers(0.3 * base['source'], 0.7 * base['source'])"
expect pass buffered "launch" source launch
buffered_late="
needed = base['capture'] + 0.01 - base['output'] - base['delay']
through_buffers(0.3 * needed, 0.7 * needed)"
variant buffered_late "$buffered_late"
expect fail buffered_late "capture" launch capture
buffer_chain="
needed = base['capture'] + 0.01 - base['output'] - base['delay']
through_buffers(0.2 * needed, 0.4 * needed, 0.4 * needed)"
variant buffer_chain "$buffer_chain"
expect fail buffer_chain "capture" launch capture
variant buffer_missing "through_buffers(1.0, 2.4); del buffers['\$gbuf\$phase_clk']"
expect fail buffer_missing "gbuf|buffer"
variant buffer_error "through_buffers(1.0, 2.4); buffers['\$gbuf\$phase_clk'] = {'error': 'no input'}"
expect fail buffer_error "no input|gbuf|buffer"
buffer_loop="
through_buffers(1.0, 1.0, 1.0)
buffers['u_clock_reset.u_phase_gate'].update(input_driver='\$gbuf\$phase_clk', input_driver_type='DCCA')"
variant buffer_loop "$buffer_loop"
expect fail buffer_loop "pll|gbuf|phase_gate|buffer|loop"
buffer_from_fabric="
through_buffers(1.0, 2.4)
buffers['\$gbuf\$phase_clk'].update(input_driver='phase_clk_LUT4_Z', input_port='F', input_driver_type='TRELLIS_COMB')"
variant buffer_from_fabric "$buffer_from_fabric"
expect fail buffer_from_fabric "pll|phase_clk_LUT4_Z"

if [ $failures -eq 0 ]; then
  echo "PASS toggle-bound: $cases cases"
  exit 0
fi
echo "FAIL toggle-bound: $failures of $cases cases"
exit 1
