#!/usr/bin/env bash
# The region site-count check must stop a build whose region is too small for its cells, and
# one whose flip-flops fit the sites but not the 80% fill limit
set -euo pipefail
build=${BUILD:-build}/region_check
mkdir -p "$build"
netlist=${BUILD:-build}/synth/image_a.json
[ -f "$netlist" ] || make -s synth-a

run_check() {
  DGTZ_FLOORPLAN=$1 DGTZ_PLACEMENT= DGTZ_REGION_CHECK_ONLY=1 \
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$netlist" --lpf constraints/dgtz.lpf \
    --pre-place flow/floorplan.py --no-route -q --log "$build/$2.log" >"$build/$2.out" 2>&1 || true
}

# Both cases side by side
run_check tests/cases/floorplan_short.json short &
run_check tests/cases/floorplan_fill.json fill &
run_check constraints/floorplan.json committed &
wait

status=0
short=$(grep -h "^RuntimeError: REGION CHECK FAILED" "$build/short.out" | head -1 || true)
if [[ $short == *"left_short lut"* && $short == *"left_short ebr"* ]]; then
  echo "$short"
  echo "PASS region-check: short region rejected"
else
  echo "FAIL region-check: short region not rejected"
  status=1
fi

# Only the flip-flops may fail here: LUTs are at 69% and the sites hold every flip-flop
fill=$(grep -h "^RuntimeError: REGION CHECK FAILED" "$build/fill.out" | head -1 || true)
if [[ $fill == "RuntimeError: REGION CHECK FAILED: role_fill ff 36000 > 34816 (80% of 43520)" ]]; then
  echo "$fill"
  echo "PASS region-check: flip-flops over the 80% limit rejected"
else
  echo "FAIL region-check: flip-flops over the 80% limit not rejected (${fill:-no failure})"
  status=1
fi

if grep -q "REGION CHECK PASSED" "$build/committed.out" && grep -q "REGION CHECK ONLY" "$build/committed.out"; then
  echo "PASS region-check: committed floorplan fits"
  grep -h "^WAIVED" "$build/committed.out" || true
else
  echo "FAIL region-check: committed floorplan does not fit, see $build/committed.out"
  status=1
fi
exit $status
