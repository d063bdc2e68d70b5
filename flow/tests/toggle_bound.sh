#!/usr/bin/env bash
# The reference toggle's bound follows the routed clock switch, and the row fails above it or
# without the switch delay
set -uo pipefail
cd "$(dirname "$0")/../.."
build=${BUILD:-build}/toggle_bound
mkdir -p "$build"
dump=tests/cases/crossings/toggle_dump.json
failures=0

# Copy of the routed dump with the toggle path's delay or the switch record changed
variant() {
  local name=$1 change=$2
  python3 - "$dump" "$build/$name.json" "$change" <<'PYTHON'
import json, sys
dump = json.load(open(sys.argv[1]))
path = next(path for path in dump["paths"] if "u_reference_sync" in path["sink"])
switches = dump["clock_switches"]
exec(sys.argv[3])
json.dump(dump, open(sys.argv[2], "w"))
PYTHON
}

expect() {
  local want=$1 name=$2 reason=$3
  python3 flow/check_crossings.py "$build/$name.json" >"$build/$name.out" 2>&1
  local got=$?
  local line
  line=$(grep -m1 -E "reference toggle" "$build/$name.out")
  if { [ "$want" = pass ] && [ $got -eq 0 ]; } ||
     { [ "$want" = fail ] && [ $got -ne 0 ] && grep -q -- "$reason" "$build/$name.out"; }; then
    echo "PASS toggle-bound: $name ($want): $line"
  else
    echo "FAIL toggle-bound: $name expected to $want (exit $got): $line"
    failures=$((failures + 1))
  fi
}

# Routed delay 0.62 ns, switch 3.48 ns, bound 6.25 + 3.48 - 2.0 = 7.73 ns
variant routed "pass"
expect pass routed ""
variant below "path['delay_ns'] = 7.7"
expect pass below ""
variant above "path['delay_ns'] = 7.8"
expect fail above "delay 7.8 ns over 7.73 ns"

# A delay that the generic one-period bound of 12.5 ns would let through
variant generic "path['delay_ns'] = 10.0"
expect fail generic "delay 10.0 ns over"

# No switch delay, an unreadable one, and one that would move the bound past a period
variant missing "switches.clear()"
expect fail missing "switch delay of u_clock_reset.u_pll_gate cannot be read"
variant unreadable "switches['u_clock_reset.u_pll_gate'] = {'error': 'gate output unconnected'}"
expect fail unreadable "cannot be read (gate output unconnected)"
variant slow_switch "switches['u_clock_reset.u_pll_gate']['delay_ns'] = 9.0"
expect fail slow_switch "puts the bound beyond one period"

if [ $failures -eq 0 ]; then
  echo "PASS toggle-bound: 7 cases"
  exit 0
fi
echo "FAIL toggle-bound: $failures of 7 cases"
exit 1
