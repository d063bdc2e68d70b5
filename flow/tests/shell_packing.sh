#!/usr/bin/env bash
# Shell flops must take their data through the same port (DI or M) in both packed images; the
# check must also fail on a dump of image B with one flop moved to the other port
set -uo pipefail
build=${BUILD:-build}/shell_packing
mkdir -p "$build"
for image in a b; do
  netlist=${BUILD:-build}/synth/image_$image.json
  [ -f "$netlist" ] || make -s synth-$image || exit 1
  rm -f "$build/image_$image.json"
  DGTZ_PACKING_OUT=$build/image_$image.json nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
    --json "$netlist" --lpf constraints/dgtz.lpf --pre-place flow/dump_packing.py -q \
    --log "$build/image_$image.log" >"$build/image_$image.out" 2>&1
  if ! grep -q "PACKING WRITTEN" "$build/image_$image.out" || [ ! -s "$build/image_$image.json" ]; then
    echo "FAIL shell packing: no packing dump for image $image, see $build/image_$image.out"
    exit 1
  fi
done

python3 flow/check_shell_packing.py "$build/image_a.json" "$build/image_b.json"
status=$?

python3 - "$build/image_b.json" "$build/image_b_bad.json" <<'PY'
import json, sys
flops = json.load(open(sys.argv[1]))
name = next(n for n, data in sorted(flops.items()) if data.startswith("DI="))
flops[name] = "M=" + flops[name][3:]
json.dump(flops, open(sys.argv[2], "w"))
PY
if python3 flow/check_shell_packing.py "$build/image_a.json" "$build/image_b_bad.json" > "$build/bad.out"; then
  echo "FAIL shell packing: a flop moved from DI to M in image B only was not found"
  status=1
else
  echo "PASS shell packing: $(tail -1 "$build/bad.out")"
fi
exit $status
