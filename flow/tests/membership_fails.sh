#!/usr/bin/env bash
# The membership check must pass a placement that keeps to its regions and stop one with a
# cell outside its region, a tile holding both sides, a box drawn in the wrong place, or a
# missing site
set -uo pipefail
cases=tests/cases/membership
build=${BUILD:-build}/membership
mkdir -p "$build"
status=0

expect() {
  local want=$1 name=$2
  shift 2
  python3 flow/check_membership.py "$@" >"$build/$name.log" 2>&1
  local got=$?
  if [ "$got" -eq "$want" ]; then
    echo "PASS membership: $name ($(grep -m1 "^MEMBERSHIP" "$build/$name.log"))"
  else
    echo "FAIL membership: $name exited $got, expected $want"
    cat "$build/$name.log"
    status=1
  fi
}

expect 0 inside --sites $cases/sites_inside.json --regions $cases/regions.json
expect 1 outside --sites $cases/sites_outside.json --regions $cases/regions.json
grep -q "1 outside their region, 1 tiles with shell and role cells" "$build/outside.log" || {
  echo "FAIL membership: outside case not reported as one stray and one shared tile"; status=1; }

# The right placement against a capture box moved one column to the right
sed 's/\[2, 70, 65, 93\]/[3, 70, 66, 93]/' $cases/regions.json >"$build/regions_wrong_box.json"
sed 's/X3\/Y75/X2\/Y75/' $cases/sites_inside.json >"$build/sites_edge.json"
expect 1 wrong-box --sites "$build/sites_edge.json" --regions "$build/regions_wrong_box.json"

# A constrained cell without a site, and a region file without cells
grep -v "DP16KD" $cases/sites_inside.json >"$build/sites_missing.json"
expect 1 missing-site --sites "$build/sites_missing.json" --regions $cases/regions.json
echo '{"regions": {}, "cells": {}}' >"$build/regions_empty.json"
expect 1 no-regions --sites $cases/sites_inside.json --regions "$build/regions_empty.json"
exit $status
