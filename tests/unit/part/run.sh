#!/usr/bin/env bash
# ==========================================================================
# run.sh -- build and run the partition unit testbench
# ==========================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD:-$root/build}/part_rtl/unit${WAYS:+_ways$WAYS}
ways=${WAYS:-}
mkdir -p "$out"

# Build
defines=()
if [ -n "$ways" ]; then
  printf '`define GJ_WAYS %s\n' "$ways" > "$out/gj_config.vh"
  defines=(-I"$out")
fi
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  "${defines[@]}" -I"$root/rtl" \
  --top-module gj_part_unit_tb -Mdir "$out/obj" -o gj_part_unit_tb \
  "$root/tests/unit/part/gj_part_unit_tb.sv" \
  "$root/rtl/gj_part.v" "$root/rtl/gj_part_way.v" "$root/rtl/gj_part_outq.v" \
  "$root/rtl/gj_sram.v" "$root/sim/fakeram_256x128.v" > "$out/build.log"

# Runs, each passing only on a final BENCH PASS. A run written with a
# leading '!' is a bad input that must fail.
status=0
for run in "$@"; do
  expect=pass
  if [ "${run:0:1}" = "!" ]; then
    expect=fail
    run=${run:1}
  fi
  log="$out/${run//[^A-Za-z0-9=]/_}.log"
  "$out/obj/gj_part_unit_tb" +verilator+rand+reset+2 $run > "$log" 2>&1 || true
  result=fail
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] &&
     ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    result=pass
  fi
  if [ "$result" = "$expect" ]; then
    echo "ok   $run ($result as expected)"
  else
    echo "FAIL $run ($result, expected $expect; see $log)"
    status=1
  fi
done
exit $status
