#!/usr/bin/env bash
# Shell flops with a constant data input must be the same in both images; the check must also
# fail on a copy of image B with one more such flop
set -uo pipefail
build=${BUILD:-build}
mkdir -p "$build/shell_constants"
for image in a b; do
  [ -f "$build/synth/image_$image.json" ] || make -s synth-$image || exit 1
done

python3 flow/check_shell_constants.py "$build/synth/image_a.json" "$build/synth/image_b.json"
status=$?

bad=$build/shell_constants/image_b_bad.json
python3 - "$build/synth/image_b.json" "$bad" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
for module in design["modules"].values():
    cells = module.get("cells", {})
    name = next((n for n, c in cells.items() if c["type"] == "TRELLIS_FF" and n.startswith("u_proc.")
                 and not isinstance(c["connections"]["DI"][0], str)), None)
    if name:
        cells[name]["connections"]["DI"] = ["0"]
        break
json.dump(design, open(sys.argv[2], "w"))
PY
if python3 flow/check_shell_constants.py "$build/synth/image_a.json" "$bad" > "$build/shell_constants/bad.out"; then
  echo "FAIL shell constants: a shell flop tied low in image B only was not found"
  status=1
else
  echo "PASS shell constants: $(tail -1 "$build/shell_constants/bad.out")"
fi
exit $status
