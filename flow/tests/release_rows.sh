#!/usr/bin/env bash
# The release's place-and-route and bitstream rows must read their figures from a routed build
# and fail on every file that is missing or cannot be read; so must the utilization table
set -uo pipefail
build=${BUILD:-build}/release_rows
rm -rf "$build"
mkdir -p "$build"
status=0

# A small routed build: the hold test's shift register, its bitstream, and the first stage
# record that flow/pnr.py keeps after two restarts
good=$build/good
mkdir -p "$good"
yosys -q -p "synth_ecp5 -top shift -json $build/shift.json" tests/cases/hold/shift.v || exit 1
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$build/shift.json" --lpf tests/cases/hold/shift.lpf \
  --router router2 --router2-alt-weights --seed 1 --textcfg "$good/image.config" --log "$good/nextpnr.log" \
  -q >/dev/null 2>&1 || { echo "FAIL release-rows: nextpnr did not route the shift register"; exit 1; }
ecppack --compress "$good/image.config" "$good/image.bit" || exit 1
printf '{"placer": "static", "seed": 201}' >"$good/first_stage.json"
printf '{"image": "a", "seed": 1, "first_stage": {"placer": "static", "seed": 201}}\n' >"$good/summary.json"

expect() {
  local want=$1 name=$2 reason=$3 folder=$build/$2
  python3 flow/release_tables.py --rows "$folder" >"$build/$name.out" 2>&1
  local got=$?
  if [ "$got" -ne "$want" ]; then
    echo "FAIL release-rows: $name exited $got, expected $want"
    cat "$build/$name.out"
    status=1
  elif ! grep -q -- "$reason" "$build/$name.out"; then
    echo "FAIL release-rows: $name did not report '$reason'"
    cat "$build/$name.out"
    status=1
  else
    echo "PASS release-rows: $name ($(grep -m1 -E "^UNREAD" "$build/$name.out" || grep -m1 "^ROW pnr" "$build/$name.out"))"
  fi
}

damage() {
  local name=$1
  cp -r "$good" "$build/$name"
}

expect 0 good "first stage static seed 201, [0-9]* router2 iterations, Fmax clk [0-9.]* MHz"
grep -q -E "^ROW bitstream-good: [0-9,]+ bytes$" "$build/good.out" || {
  echo "FAIL release-rows: no bitstream size in the good build"; status=1; }

# First stage record
damage no-first-stage
rm "$build/no-first-stage/first_stage.json"
expect 1 no-first-stage "UNREAD pnr-no-first-stage: first stage unread"
damage first-stage-cut
printf '{"placer": "static", "se' >"$build/first-stage-cut/first_stage.json"
expect 1 first-stage-cut "UNREAD pnr-first-stage-cut: first stage unread"
damage first-stage-disagrees
printf '{"placer": "static", "seed": 1}' >"$build/first-stage-disagrees/first_stage.json"
expect 1 first-stage-disagrees "UNREAD pnr-first-stage-disagrees: first stage unread: summary.json has"

# Router iterations and Fmax in the routed log
damage no-router2
sed -i '/Running router2/d' "$build/no-router2/nextpnr.log"
expect 1 no-router2 "UNREAD pnr-no-router2: router iterations unread: no router2 run"
damage iteration-lost
sed -i '0,/ iter=2 /{/ iter=2 /d}' "$build/iteration-lost/nextpnr.log"
expect 1 iteration-lost "not numbered from 1"
damage iteration-unreadable
sed -i '0,/ iter=1 /s/ overused=/ overused=x/' "$build/iteration-unreadable/nextpnr.log"
expect 1 iteration-unreadable "router iterations unread: Info: *iter=1 .*overused=x"
damage router-unfinished
sed -i '/Router2 time/d' "$build/router-unfinished/nextpnr.log"
expect 1 router-unfinished "router2 did not finish"
damage fmax-unreadable
sed -i 's/MHz (PASS at/MHz (OK at/' "$build/fmax-unreadable/nextpnr.log"
expect 1 fmax-unreadable "Fmax unread"

# Bitstream
damage no-bitstream
rm "$build/no-bitstream/image.bit"
expect 1 no-bitstream "UNREAD bitstream-no-bitstream: .*No such file"
damage bitstream-cut
head -c 100000 "$good/image.bit" >"$build/bitstream-cut/image.bit"
expect 1 bitstream-cut "100,000 bytes without the closing program-done command"
damage bitstream-other-part
python3 -c "import sys; path = sys.argv[1]; data = open(path, 'rb').read(); \
open(path, 'wb').write(data.replace(b'LFE5U-85F', b'LFE5U-45F', 1))" "$build/bitstream-other-part/image.bit"
expect 1 bitstream-other-part "no LFE5U-85F-8CABGA756 header"

# The release's own rows: a good row carries the figures, a failed command fails its row, and so
# does a command that succeeds but leaves files that cannot be read
python3 - "$build" <<'EOF' || status=1
import contextlib
import os
import sys

sys.path.insert(0, "flow")
import release
import release_tables

build = sys.argv[1]
logs = os.path.join(build, "logs")
os.makedirs(logs, exist_ok=True)
runner = release.Release(build, logs)
cases = [("good", "pnr", "true", True), ("good", "bitstream", "true", True), ("good", "pnr", "false", False),
         ("router-unfinished", "pnr", "true", False), ("bitstream-cut", "bitstream", "true", False)]
failed = 0
for folder, kind, command, want in cases:
    path = os.path.join(build, folder)
    reader = release_tables.pnr_row if kind == "pnr" else release_tables.bitstream_row
    with open(os.path.join(logs, "release.out"), "a") as out, contextlib.redirect_stdout(out):
        got = runner.run(f"{kind}-{folder}-{command}", [command], describe=lambda: reader(path))
    detail = runner.results[-1][2]
    right = got == want and (not want or ("MHz" if kind == "pnr" else "bytes") in detail)
    failed += not right
    print(f"{'PASS' if right else 'FAIL'} release-rows: release row {kind}-{folder}-{command} "
          f"{'passed' if got else 'failed'} ({detail})")

# Utilization of image B at the release 1.1 counts, then with its EBR count lost
summary = {"image": "b", "utilization": {"TRELLIS_COMB": [62160, 83640], "TRELLIS_FF": [50970, 83640],
                                         "DP16KD": [153, 208], "MULT18X18D": [64, 156]}}
rows = release_tables.utilization(summary)
right = rows[0] == ["Logic cells", "62,160 of 83,640", "51,100", "+11,060 (+21.6%)", "62,160", "equal"]
failed += not right
print(f"{'PASS' if right else 'FAIL'} release-rows: utilization ({rows[0]})")
del summary["utilization"]["DP16KD"]
try:
    rows = release_tables.utilization(summary)
    print(f"FAIL release-rows: utilization without EBR gave {rows}")
    failed += 1
except release_tables.Unreadable as error:
    print(f"PASS release-rows: utilization without EBR ({error})")
sys.exit(1 if failed else 0)
EOF
exit $status
