#!/usr/bin/env bash
# The timing check must report hold violations from a routed log, pass a clean one, and refuse a
# log whose timing section is cut short or cannot be read
set -uo pipefail
build=${BUILD:-build}/hold_check
mkdir -p "$build"
status=0

# A shift register whose clock stays in fabric routing has real hold violations; on the
# global clock network it has none
yosys -q -p "synth_ecp5 -top shift -json $build/shift.json" tests/cases/hold/shift.v || exit 1
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$build/shift.json" --lpf tests/cases/hold/shift.lpf \
  --router router2 --seed 1 --no-promote-globals --log "$build/fabric.log" -q >/dev/null 2>&1
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$build/shift.json" --lpf tests/cases/hold/shift.lpf \
  --router router2 --seed 1 --log "$build/global.log" -q >/dev/null 2>&1

expect() {
  local want=$1 name=$2 log=$3
  python3 flow/check_timing.py --clocks tests/cases/hold/clocks.json "$log" >"$build/$name.out" 2>&1
  local got=$?
  if [ "$got" -eq "$want" ]; then
    echo "PASS hold-check: $name ($(grep -m1 -E "hold:|TIMING FAILED" "$build/$name.out"))"
  else
    echo "FAIL hold-check: $name exited $got, expected $want"
    cat "$build/$name.out"
    status=1
  fi
}

expect 1 fabric-clock "$build/fabric.log"
grep -q -E "hold: [1-9][0-9]* violations, worst -" "$build/fabric-clock.out" || {
  echo "FAIL hold-check: no hold violation read from the fabric-clock run"; status=1; }
expect 0 global-clock "$build/global.log"
grep -q "hold: none" "$build/global-clock.out" || { echo "FAIL hold-check: clean run not read as hold none"; status=1; }

# Damaged logs: cut before the histogram, an Fmax line changed, no routing, a hold path lost
histogram=$(grep -n "Slack histogram" "$build/fabric.log" | tail -1 | cut -d: -f1)
head -n $((histogram - 1)) "$build/fabric.log" >"$build/cut.log"
expect 2 cut-short "$build/cut.log"
sed 's/MHz (PASS at/MHz (OK at/' "$build/global.log" >"$build/fmax.log"
expect 2 fmax-unreadable "$build/fmax.log"
grep -v "Routing complete" "$build/global.log" >"$build/unrouted.log"
expect 2 not-routed "$build/unrouted.log"
first_hold=$(grep -n -m1 -E "^Info: +hold " "$build/fabric.log" | cut -d: -f1)
sed "${first_hold}d" "$build/fabric.log" >"$build/hold_lost.log"
expect 2 hold-path-lost "$build/hold_lost.log"
exit $status
