#!/usr/bin/env bash
# The committed LPF and pin tables must equal their generators' output; the comparison must
# reject an edited copy of the tables, and the generator an LPF with a standard its bank cannot supply
set -uo pipefail
build=${BUILD:-build}/pin_table
mkdir -p "$build"
failures=0

# Committed files against their generators
python3 flow/pinplan.py --output "$build/dgtz.lpf" || failures=$((failures + 1))
if ! cmp -s "$build/dgtz.lpf" constraints/dgtz.lpf; then
  echo "FAIL pin-table: constraints/dgtz.lpf differs from flow/pinplan.py's output"
  diff "$build/dgtz.lpf" constraints/dgtz.lpf | head -20
  failures=$((failures + 1))
fi
python3 flow/pin_table.py --check doc/generated/pin_table.rst || failures=$((failures + 1))

# An edited copy: one pin moved in the port table
sed '0,/^     - R7$/s//     - R8/' doc/generated/pin_table.rst >"$build/edited.rst"
if cmp -s "$build/edited.rst" doc/generated/pin_table.rst; then
  echo "FAIL pin-table: the edit was not applied"
  failures=$((failures + 1))
elif python3 flow/pin_table.py --check "$build/edited.rst" >"$build/edited.log" 2>&1; then
  echo "FAIL pin-table: an edited copy of the tables was accepted"
  failures=$((failures + 1))
else
  echo "rejected edited copy: $(tail -1 "$build/edited.log")"
fi

# A 2.5 V standard in a 3.3 V bank
sed 's/IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33/IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS25/' \
  constraints/dgtz.lpf >"$build/voltage.lpf"
if python3 flow/pin_table.py --lpf "$build/voltage.lpf" --output "$build/voltage.rst" >"$build/voltage.log" 2>&1; then
  echo "FAIL pin-table: LVCMOS25 in a 3.3 V bank was accepted"
  failures=$((failures + 1))
else
  echo "rejected voltage: $(tail -1 "$build/voltage.log")"
fi

if [ "$failures" -gt 0 ]; then
  echo "FAIL pin-table: $failures"
  exit 1
fi
echo "PASS pin-table"
