#!/usr/bin/env bash
# Role carry chains started with a half that ignores the carry in must keep the logic, with the
# carry in tied or left unconnected, a wrong start constant or bit 0 sum must be caught, and nextpnr
# must pack the started chains without their feed-in slices
set -uo pipefail
cd "$(dirname "$0")/../.."
cases=tests/cases/carry_chains
cells=rtl/sim/ecp5_netlist
build=${BUILD:-build}/carry_heads
mkdir -p "$build"
rm -f "$build"/*.json "$build"/*.json.* "$build"/*.v "$build"/*.vvp "$build"/*.out "$build"/*.log

for tool in yosys iverilog vvp nextpnr-ecp5 python3; do
  command -v $tool >/dev/null || { echo "FAIL carry-heads: $tool not found"; exit 1; }
done

if ! yosys -q -l "$build/synth.log" -p "read_slang $cases/operands.sv --top carry_top;
    synth_ecp5 -nowidelut -top carry_top -json $build/carry.json" >/dev/null 2>&1; then
  echo "FAIL carry-heads: synthesis of the case, see $build/synth.log"
  exit 1
fi

python3 flow/tests/carry_netlists.py heads "$build/carry.json" "$build/shifted.json" "$build/planted.json" \
  "$build/planted_sum.json" "$build/freed.json"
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

for name in shifted freed; do
  result=$(compare $name "$build/$name.json")
  if [[ $result =~ ^RESULT\ ([0-9]+)\ cycles,\ 0\ differing,\ 0\ with ]] && [ "${BASH_REMATCH[1]}" -eq 4000 ]; then
    echo "PASS carry-heads: $name netlist matches the original (${result#RESULT })"
  else
    echo "FAIL carry-heads: $name netlist against the original: ${result:-no result, see $build/$name.out}"
    status=1
  fi
done

for name in planted planted_sum; do
  result=$(compare $name "$build/$name.json")
  if [[ $result =~ ^RESULT\ 4000\ cycles,\ ([0-9]+)\ differing,\ 0\ with ]] && [ "${BASH_REMATCH[1]}" -gt 0 ]; then
    echo "PASS carry-heads: $name netlist caught (${result#RESULT })"
  else
    echo "FAIL carry-heads: $name netlist not caught: ${result:-no result, see $build/$name.out}"
    status=1
  fi
done

# The case has no pin plan, so its ports may go unconstrained here and only here
python3 flow/carry_outs.py "$build/shifted.json" "$build/outs_only.json" >"$build/outs_only.out" 2>&1 &&
  python3 flow/carry_outs.py --carry-ins "$build/shifted.json" "$build/nextpnr.json" >"$build/nextpnr.out" 2>&1 ||
  { echo "FAIL carry-heads: carry_outs.py failed, see $build/outs_only.out and $build/nextpnr.out"; exit 1; }
freed=$(sed -n 's/^\([0-9]*\) constant role carry ins left unconnected$/\1/p' "$build/nextpnr.out")
[[ $freed =~ ^[0-9]+$ ]] || { echo "FAIL carry-heads: no carry in count in $build/nextpnr.out"; exit 1; }
for name in outs_only nextpnr; do
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$build/$name.json" --lpf-allow-unconstrained \
    --pack-only -q --log "$build/pack_$name.log" >"$build/pack_$name.out" 2>&1 ||
    { echo "FAIL carry-heads: nextpnr could not pack $name.json, see $build/pack_$name.out"; exit 1; }
done
before=$(python3 flow/tests/carry_netlists.py comb "$build/pack_outs_only.log" 2>&1) || { echo "FAIL carry-heads: $before"; exit 1; }
after=$(python3 flow/tests/carry_netlists.py comb "$build/pack_nextpnr.log" 2>&1) || { echo "FAIL carry-heads: $after"; exit 1; }
if [ "$freed" -gt 0 ] && [ $((before - after)) -eq $((2 * freed)) ]; then
  echo "PASS carry-heads: TRELLIS_COMB $before packed, $after with $freed carry ins unconnected"
else
  echo "FAIL carry-heads: TRELLIS_COMB $before packed, $after with $freed carry ins unconnected, expected $((2 * freed)) fewer"
  status=1
fi
[ $status -eq 0 ] && echo "PASS carry-heads: shifted, freed and planted netlists and packing"
exit $status
