#!/usr/bin/env bash
# A static first stage must be stopped once it has spread for 1,000 iterations without legalising
# its logic, and never before or after it has
set -uo pipefail
cd "$(dirname "$0")/../.."
cases=tests/cases/static_logs
status=0
for case in spreading:1 legalised:0 early:0 missing:0; do
  name=${case%%:*}
  expected=${case##*:}
  result=$(python3 -c "import sys; sys.path.insert(0, 'flow'); import pnr
print(int(pnr.spread_stalled('$cases/$name.log')))" 2>&1)
  if [ "$result" = "$expected" ]; then
    echo "PASS spread-stall: $name.log gives $result"
  else
    echo "FAIL spread-stall: $name.log gives ${result:-nothing}, expected $expected"
    status=1
  fi
done
exit $status
