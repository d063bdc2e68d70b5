#!/usr/bin/env bash
# The constraint check must reject a pin plan with a wrong clock, a missing standard, a wrong bank
# or a 21st ADC input pair
set -uo pipefail
build=${BUILD:-build}/constraints
mkdir -p "$build"
failures=0

expect_reject() {
  local name=$1 lpf=$2
  if python3 flow/check_constraints.py --lpf "$lpf" >"$build/$name.log" 2>&1; then
    echo "FAIL constraints-$name: accepted"
    failures=$((failures + 1))
  else
    echo "rejected $name: $(grep 'constraint error' "$build/$name.log" | head -1)"
  fi
}

sed 's/"adc_l_dco" 280 MHZ/"adc_l_dco" 140 MHZ/' constraints/dgtz.lpf >"$build/frequency.lpf"
expect_reject frequency "$build/frequency.lpf"
grep -v 'IOBUF PORT "sdram_dq\[7\]"' constraints/dgtz.lpf >"$build/standard.lpf"
expect_reject standard "$build/standard.lpf"
sed 's/LOCATE COMP "trigger_in" SITE "K5"/LOCATE COMP "trigger_in" SITE "T29"/' constraints/dgtz.lpf >"$build/bank.lpf"
expect_reject bank "$build/bank.lpf"

# A second copy of ADC L's frame clock, as a board fan-out would need, on a top with that port
sed 's/^  input  logic        adc_l_fco,$/&\n  input  logic        adc_l_fco_copy,/' rtl/shell/dgtz_top.sv >"$build/pairs_top.sv"
{ cat constraints/dgtz.lpf
  echo 'LOCATE COMP "adc_l_fco_copy" SITE "AC7";'
  echo 'IOBUF PORT "adc_l_fco_copy" IO_TYPE=LVDS DIFFRESISTOR=100;'; } >"$build/pairs.lpf"
if python3 flow/check_constraints.py --top "$build/pairs_top.sv" --lpf "$build/pairs.lpf" >"$build/pairs.log" 2>&1; then
  echo "FAIL constraints-pairs: accepted"
  failures=$((failures + 1))
elif ! grep -q "21 ADC input pairs" "$build/pairs.log"; then
  echo "FAIL constraints-pairs: rejected for another reason: $(grep 'constraint error' "$build/pairs.log" | head -1)"
  failures=$((failures + 1))
else
  echo "rejected pairs: $(grep 'ADC input pairs' "$build/pairs.log")"
fi

python3 flow/check_constraints.py || failures=$((failures + 1))
if [ "$failures" -gt 0 ]; then
  echo "FAIL constraints: $failures"
  exit 1
fi
echo "PASS constraints"
