#!/usr/bin/env bash
# Folding role carry operand inverters must keep the logic: the carry_chains case before and
# after the fold must agree over random operands, and a fold that keeps the old carry tables
# must not
set -uo pipefail
cd "$(dirname "$0")/../.."
cases=tests/cases/carry_chains
cells=rtl/sim/ecp5_netlist
build=${BUILD:-build}/carry_fold
mkdir -p "$build"
rm -f "$build"/*.json "$build"/*.v "$build"/*.vvp "$build"/*.out

for tool in yosys iverilog vvp python3; do
  command -v $tool >/dev/null || { echo "FAIL carry-fold: $tool not found"; exit 1; }
done

if ! yosys -q -l "$build/synth.log" -p "read_slang $cases/operands.sv --top carry_top;
    synth_ecp5 -nowidelut -top carry_top -json $build/carry.json" >/dev/null 2>&1; then
  echo "FAIL carry-fold: synthesis of the case, see $build/synth.log"
  exit 1
fi

python3 flow/tests/carry_netlists.py fold "$build/carry.json" "$build/folded.json" "$build/planted.json"
status=$?

# Netlist pair in Icarus, printing the testbench's result line
compare() {
  local name=$1 candidate=$2 side json
  for side in reference candidate; do
    json=$build/carry.json
    [ $side = candidate ] && json=$candidate
    yosys -q -l "$build/${name}_$side.log" -p "read_json $json; hierarchy -top carry_top;
      rename carry_top carry_$side; select -module carry_$side;
      write_verilog -noattr -selected $build/${name}_$side.v" >/dev/null 2>&1 || return 1
  done
  iverilog -g2012 -o "$build/$name.vvp" $cases/carry_pair_tb.sv "$build/${name}_reference.v" \
    "$build/${name}_candidate.v" $cells/LUT4.sv $cells/CCU2C.sv $cells/TRELLIS_FF.sv >"$build/$name.out" 2>&1 || return 1
  vvp -n "$build/$name.vvp" +vectors=4000 >>"$build/$name.out" 2>&1 || return 1
  grep -m1 "^RESULT" "$build/$name.out"
}

result=$(compare folded "$build/folded.json")
if [[ $result =~ ^RESULT\ ([0-9]+)\ cycles,\ 0\ differing,\ 0\ with ]] && [ "${BASH_REMATCH[1]}" -eq 4000 ]; then
  echo "PASS carry-fold: folded netlist matches the original (${result#RESULT })"
else
  echo "FAIL carry-fold: folded netlist against the original: ${result:-no result, see $build/folded.out}"
  status=1
fi

result=$(compare planted "$build/planted.json")
if [[ $result =~ ^RESULT\ 4000\ cycles,\ ([0-9]+)\ differing,\ 0\ with ]] && [ "${BASH_REMATCH[1]}" -gt 0 ]; then
  echo "PASS carry-fold: fold without the table change caught (${result#RESULT })"
else
  echo "FAIL carry-fold: fold without the table change not caught: ${result:-no result, see $build/planted.out}"
  status=1
fi
exit $status
