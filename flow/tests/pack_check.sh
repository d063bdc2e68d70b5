#!/usr/bin/env bash
# The packing check must refuse a design over the device's capacity and a log without its rows
set -u
cd "$(dirname "$0")/../.."
status=0
for name in over_capacity missing_row; do
  if python3 flow/check_pack.py tests/cases/pack/$name.log; then
    echo "FAIL check_pack accepted tests/cases/pack/$name.log"
    status=1
  else
    echo "refused $name as it should"
  fi
done
if python3 flow/check_pack.py tests/cases/pack/absent.log 2>/dev/null; then
  echo "FAIL check_pack accepted a missing log"
  status=1
fi
[ $status -eq 0 ] && echo "PASS pack check"
exit $status
