#!/usr/bin/env bash
# The netlist smoke case must fail on image A's netlist with one LUT4 INIT bit flipped
#
# The LUT is the readout queue's multiplexer in front of bit 5 of the role's event word, and
# minterm 1 (a word popped with both queue sources low) occurs on most words of an event.
set -u
cd "$(dirname "$0")/../.."
dir=build/netlist/planted
mkdir -p $dir

make -s synth-a > $dir/synth.log 2>&1 || { echo "FAIL synthesis of image A, see $dir/synth.log"; exit 1; }
python3 tb/netlist/plant_fault.py --netlist build/synth/image_a.json --output $dir/image_a.json \
  --net u_role.event_data --bit 5 --minterm 1 || { echo "FAIL could not plant the fault"; exit 1; }

BUILD_DIR=$dir NETLIST=$dir/image_a.json tb/netlist/run a
if grep -q -E "^FAIL smoke: [0-9]+ errors" $dir/a/smoke.log; then
  grep -m3 "^ERROR" $dir/a/smoke.log
  echo "PASS netlist smoke caught the planted fault"
  exit 0
fi
echo "FAIL the planted fault was not reported by the smoke case (logs in $dir/a)"
exit 1
