#!/bin/bash
# ==========================================================================
# run.sh -- builds and runs the top datapath testbench in Icarus
# ==========================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD:-$root/build}/top_rtl/unit
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"

# Build
iverilog -g2012 -o "$out/gj_top_unit_tb.vvp" -I "$root/rtl" \
    "$root/tests/unit/top/gj_top_unit_tb.v" \
    "$root"/rtl/gj_*.v \
    "$root/sim/fakeram_256x128.v" \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
    2> "$out/iverilog.log"

# Runs, each passing only on a final BENCH PASS. A run written with a
# leading '!' is a bad input that must fail.
if [ $# -eq 0 ]; then
    set -- "+tuples=400 +keys=300" \
           "+tuples=8192 +keys=6144 +read_back +empty_pass" \
           "+tuples=40000 +keys=60000 +read_back" \
           "+tuples=20000 +keys=20000 +spill_stall=30 +result_stall=30 +input_gap=20 +read_back +seed=5" \
           "+tuples=20000 +keys=60000 +spill_block=15000 +read_back +seed=13" \
           "+tuples=12000 +keys=8000 +result_stall=97 +seed=12" \
           "!+tuples=2000 +keys=1000 +miscount" \
           "!+tuples=8192 +keys=6144 +read_back +budget_extra=1"
fi
status=0
for run in "$@"; do
    expect=pass
    if [ "${run:0:1}" = "!" ]; then
        expect=fail
        run=${run:1}
    fi
    log="$out/${run//[^A-Za-z0-9=]/_}.log"
    vvp -n "$out/gj_top_unit_tb.vvp" $run > "$log" 2>&1 || true
    result=fail
    if [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" = "BENCH PASS" ]; then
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
