#!/usr/bin/env bash
# The shell digest check must pass on the joined netlists of the synth check, refuse missing or
# damaged digests, and fail on a shell synthesized from a copy with one changed LUT
set -uo pipefail
build=${BUILD:-build}
work=$build/shell_digest_fails
rm -rf "$work"
mkdir -p "$work"
status=0

expect() {
  local want=$1 name=$2 reason=$3
  shift 3
  python3 flow/check_shell_digest.py "$@" >"$work/$name.out" 2>&1
  local got=$?
  local last
  last=$(tail -1 "$work/$name.out")
  if [ "$got" -ne "$want" ]; then
    echo "FAIL shell-digest: $name exited $got, expected $want"
    cat "$work/$name.out"
    status=1
  elif ! grep -q -- "$reason" "$work/$name.out"; then
    echo "FAIL shell-digest: $name did not report '$reason'"
    cat "$work/$name.out"
    status=1
  else
    echo "PASS shell-digest: $name ($last)"
  fi
}

# Netlists of the synth check
expect 0 unchanged "SHELL DIGEST PASSED" --joined "$build/synth/image_a.json" "$build/synth/image_b.json" \
  --shell "$build/synth/shell.json"

# Small stand-ins for a joined netlist and the placement
committed=$(python3 -c "import json; print(json.load(open('constraints/shell_placement.json'))['shell_netlist_sha256'])")
other=$(printf '%s' "$committed" | tr '0-9a-f' '1-9a-f0')
stand_in() {
  local name=$1 attribute=$2 side=$3
  printf '{"modules": {"dgtz_top": {"attributes": {"shell_netlist_sha256": "%s"}}}}\n' "$attribute" \
    >"$work/$name.json"
  if [ -n "$side" ]; then printf '%s\n' "$side" >"$work/$name.json.shell_sha256"; fi
}
stand_in good "$committed" "$committed"
stand_in no_side "$committed" ""
stand_in short "$committed" "${committed:0:8}"
stand_in other_side "$other" "$other"
stand_in other_attribute "$other" "$committed"
printf '{"cells": {}}\n' >"$work/placement_without_digest.json"
printf '{"shell_netlist_sha256": "%s"\n' "$committed" >"$work/placement_cut.json"

expect 0 stand-in "SHELL DIGEST PASSED" --joined "$work/good.json"
expect 1 side-file-missing "No such file" --joined "$work/no_side.json"
expect 1 side-file-short "is not one SHA-256 digest" --joined "$work/short.json"
expect 1 side-file-differs "differs from the placement's" --joined "$work/other_side.json"
expect 1 attribute-differs "disagrees with" --joined "$work/other_attribute.json"
expect 1 netlist-missing "No such file" --shell "$work/none.json"
expect 1 placement-without-digest "is None, not a SHA-256 digest" --placement "$work/placement_without_digest.json" \
  --joined "$work/good.json"
expect 1 placement-cut "placement_cut.json" --placement "$work/placement_cut.json" --joined "$work/good.json"

# A shell changed in one term of the trigger pin's edge detector, synthesized by the Makefile's
# own rule in a copy of the tree. The copy keeps the repository's relative paths, because the
# netlist's source attributes hold them and would change the digest on their own. With
# "control" the copy is left unchanged and must give the committed digest.
tree=$work/tree
mkdir -p "$tree/rtl" "$tree/flow"
cp -r rtl/common rtl/shell "$tree/rtl/"
cp Makefile "$tree/"
cp flow/run_stage.py flow/synth_shell.tcl flow/io_cells.v "$tree/flow/"
if [ "${1:-}" != control ]; then
  sed -i 's/(level\[1\] && !level\[0\])/(level[1] \&\& level[0])/' "$tree/rtl/shell/proc/proc_pin_edge.sv"
  if cmp -s rtl/shell/proc/proc_pin_edge.sv "$tree/rtl/shell/proc/proc_pin_edge.sv"; then
    echo "FAIL shell-digest: the edge detector's line was not found, nothing changed"
    exit 1
  fi
fi
start=$(date +%s)
if ! make -s -C "$tree" BUILD=build build/synth/shell.json >"$work/synth.out" 2>&1; then
  echo "FAIL shell-digest: synthesis of the copied shell failed"
  tail -20 "$work/synth.out"
  exit 1
fi
echo "copied shell synthesized in $(($(date +%s) - start)) s"
if [ "${1:-}" = control ]; then
  expect 0 copied-shell "SHELL DIGEST PASSED" --shell "$tree/build/synth/shell.json"
else
  expect 1 changed-shell "differs from the placement's" --shell "$tree/build/synth/shell.json"
fi
exit $status
