#!/usr/bin/env bash
# The routed-log timing check must find every clock of the table at its target, and fail on a
# clock that is missing, renamed, extra, timed at another target or missed
set -uo pipefail
cd "$(dirname "$0")/../.."
build=${BUILD:-build}/clock_table
mkdir -p "$build"
log=tests/cases/timing/routed.log
failures=0
count=0

# Timing section of a routed image A build, with one line changed by a sed script
variant() {
  local name=$1 script=$2
  sed -e "$script" "$log" >"$build/$name.log"
  if cmp -s "$log" "$build/$name.log" && [ "$name" != routed ]; then
    echo "FAIL clock-table: $name changed nothing"
    failures=$((failures + 1))
  fi
}

expect() {
  local want=$1 name=$2 reason=$3
  count=$((count + 1))
  python3 flow/check_timing.py "$build/$name.log" >"$build/$name.out" 2>&1
  local got=$?
  if [ "$got" -eq "$want" ] && grep -q -- "$reason" "$build/$name.out"; then
    echo "PASS clock-table: $name (exit $got): $(grep -m1 -- "$reason" "$build/$name.out" | sed 's/^ *//')"
  else
    echo "FAIL clock-table: $name expected exit $want with '$reason', got $got: $(tail -1 "$build/$name.out")"
    failures=$((failures + 1))
  fi
}

variant routed ""
expect 0 routed "TIMING MET"

variant missing "/'\$glbnet\$proc_clk'/d"
expect 1 missing "proc_clk missing from the log"

variant target "s/106.20 MHz (PASS at 80.00 MHz)/106.20 MHz (PASS at 62.50 MHz)/"
expect 1 target "proc_clk timed at 62.50 MHz, its target is 80.00 MHz"

variant renamed "s/'\$glbnet\$proc_clk'/'\$glbnet\$u_clock_reset.proc_merged'/"
expect 1 renamed "clock '\$glbnet\$u_clock_reset.proc_merged' is not in the clock table"

variant extra "/'phase_clk'/p; s/'phase_clk': 750.75/'phase_clk_copy': 750.75/"
expect 1 extra "clock 'phase_clk_copy' is not in the clock table"

variant missed "s/106.20 MHz (PASS at 80.00 MHz)/61.10 MHz (FAIL at 80.00 MHz)/"
expect 1 missed "proc_clk missed, 61.10 MHz against 80.00 MHz"

variant cut "/Slack histogram/,\$d"
expect 2 cut "no slack histogram after routing"

if [ $failures -eq 0 ]; then
  echo "PASS clock-table: $count cases"
  exit 0
fi
echo "FAIL clock-table: $failures of $count cases"
exit 1
