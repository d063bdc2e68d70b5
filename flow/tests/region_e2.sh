#!/usr/bin/env bash
# Review row E2: image B's role, charge integration included, must fit the committed role regions at 80%,
# checked without any written waiver the floorplan may carry
set -uo pipefail
build=${BUILD:-build}/region_e2
mkdir -p "$build"
netlist=${BUILD:-build}/synth/image_b.json
[ -f "$netlist" ] || make -s synth-b || exit 1

# The netlist as image B's builds place it, without unread carry outs and constant carry ins
python3 flow/carry_outs.py --carry-ins "$netlist" "$build/image_b.json" > "$build/carry_outs.out" 2>&1 ||
  { echo "FAIL region-e2: carry outs not dropped, see $build/carry_outs.out"; exit 1; }

DGTZ_FLOORPLAN=constraints/floorplan.json DGTZ_PLACEMENT= DGTZ_REGION_CHECK_ONLY=1 DGTZ_NO_WAIVER=1 \
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$build/image_b.json" --lpf constraints/dgtz.lpf \
  --pre-place flow/floorplan.py --no-route -q --log "$build/image_b.log" >"$build/image_b.out" 2>&1

if grep -q "^RuntimeError: REGION CHECK ONLY" "$build/image_b.out"; then
  echo "PASS region-e2: image B fits the role regions at 80%"
  exit 0
fi
failure=$(grep -h "^RuntimeError: " "$build/image_b.out" | head -1)
echo "FAIL region-e2: ${failure:-no region check result, see $build/image_b.out}"
exit 1
