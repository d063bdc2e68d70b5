#!/usr/bin/env bash
# The floorplan must stop a build in which a role flip-flop loads a constant, because the
# packer may put the shared constant driver in that flop's slice, and pass the same role when
# the flop loads its reset instead
set -uo pipefail
cases=tests/cases/constant_flop
build=${BUILD:-build}/constant_flop
mkdir -p "$build"
status=0

check() {
  local name=$1
  shift
  yosys -q "$@" -p "synth_ecp5 -top top -json $build/$name.json" $cases/reset_copy.v || return 1
  DGTZ_FLOORPLAN=$cases/floorplan.json DGTZ_PLACEMENT= DGTZ_REGION_CHECK_ONLY=1 \
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$build/$name.json" --lpf $cases/pins.lpf \
    --pre-place flow/floorplan.py --no-route -q --log "$build/$name.log" >"$build/$name.out" 2>&1
  return 0
}

check constant -DCONSTANT_LOAD &
check reset &
wait

if grep -q "FLOORPLAN: 1 role flip-flops take a constant data input, first u_role\." "$build/constant.out"; then
  echo "PASS constant-flop: $(grep -m1 "^RuntimeError: FLOORPLAN" "$build/constant.out")"
else
  echo "FAIL constant-flop: a role flop loading a constant was not stopped, see $build/constant.out"
  status=1
fi

if grep -q "REGION CHECK ONLY" "$build/reset.out" && ! grep -q "FLOORPLAN:" "$build/reset.out"; then
  echo "PASS constant-flop: a role flop loading its reset passes"
else
  echo "FAIL constant-flop: the reset-loading role was not passed, see $build/reset.out"
  status=1
fi
exit $status
