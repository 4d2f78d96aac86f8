#!/bin/sh
simulation=$1
phase=$2
output=$3
shift 3

if ! timeout 3600 vvp -n "$simulation" +phase="$phase" +vcd="$output.raw.vcd" "$@" > "$output.log" 2>&1; then
  tail -n 20 "$output.log"
  echo "power simulation $phase did not finish"
  exit 1
fi
grep "^\[" "$output.log"
if grep -q "^ERROR\|POWER BENCH FAIL" "$output.log" || ! grep -q "^POWER BENCH PASS$" "$output.log"; then
  grep "^ERROR" "$output.log" | head -n 20
  echo "power simulation $phase failed"
  exit 1
fi

# OpenSTA takes the scope names as instance names, which keep the netlist's brackets escaped, and cannot
# parse the real values of the SRAM models.
sed -e '/^\$scope module /{s/\[/\\[/g;s/\]/\\]/g}' -e '/^r/d' "$output.raw.vcd" > "$output.vcd"
rm -f "$output.raw.vcd"
