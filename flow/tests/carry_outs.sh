#!/usr/bin/env bash
# carry_outs.py must leave exactly the unread role carry outs unconnected, and nextpnr must
# then pack each of those chains in two fewer LUT sites
set -uo pipefail
cd "$(dirname "$0")/../.."
cases=tests/cases/carry_chains
build=${BUILD:-build}/carry_outs
mkdir -p "$build"
rm -f "$build"/*.json "$build"/*.json.drop "$build"/*.log "$build"/*.out

for tool in yosys nextpnr-ecp5 python3; do
  command -v $tool >/dev/null || { echo "FAIL carry-outs: $tool not found"; exit 1; }
done

if ! yosys -q -l "$build/synth.log" -p "read_slang $cases/operands.sv --top carry_top;
    synth_ecp5 -nowidelut -top carry_top -json $build/carry.json" >/dev/null 2>&1; then
  echo "FAIL carry-outs: synthesis of the case, see $build/synth.log"
  exit 1
fi

if ! printed=$(python3 flow/carry_outs.py "$build/carry.json" "$build/dropped.json" 2>"$build/carry_outs.out"); then
  echo "FAIL carry-outs: carry_outs.py failed, see $build/carry_outs.out"
  exit 1
fi
echo "carry_outs.py: $printed"
python3 flow/tests/carry_netlists.py outs "$build/carry.json" "$build/dropped.json" "$printed"
status=$?

# The case has no pin plan, so its ports may go unconstrained here and only here
for name in carry dropped; do
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$build/$name.json" --lpf-allow-unconstrained \
    --pack-only -q --log "$build/pack_$name.log" >"$build/pack_$name.out" 2>&1 ||
    { echo "FAIL carry-outs: nextpnr could not pack $name.json, see $build/pack_$name.out"; exit 1; }
done
before=$(python3 flow/tests/carry_netlists.py comb "$build/pack_carry.log" 2>&1) || { echo "FAIL carry-outs: $before"; exit 1; }
after=$(python3 flow/tests/carry_netlists.py comb "$build/pack_dropped.log" 2>&1) || { echo "FAIL carry-outs: $after"; exit 1; }
dropped=${printed%% *}
[[ $dropped =~ ^[0-9]+$ ]] || { echo "FAIL carry-outs: no count in the line carry_outs.py printed"; exit 1; }
if [ "$dropped" -gt 0 ] && [ $((before - after)) -eq $((2 * dropped)) ]; then
  echo "PASS carry-outs: TRELLIS_COMB $before packed, $after with $dropped carry outs dropped"
else
  echo "FAIL carry-outs: TRELLIS_COMB $before packed, $after with $dropped carry outs dropped, expected $((2 * dropped)) fewer"
  status=1
fi
[ $status -eq 0 ] && echo "PASS carry-outs: count, untouched cells and planted copies"
exit $status
