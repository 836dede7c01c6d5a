#!/bin/bash
# ==========================================================================
# run.sh -- runs the control and SRAM model testbenches
# ==========================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/ctrl_rtl/unit}
rtl=${2:-$root/rtl}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"

iverilog -g2012 -o "$out/ctrl_tb.vvp" -I "$rtl" \
    "$root/tests/unit/ctrl/ctrl_tb.v" \
    "$rtl/gj_sync.v" \
    "$rtl/gj_reset.v" \
    "$rtl/gj_clkdiv.v" \
    "$rtl/gj_clkgate.v" \
    "$rtl/gj_axil.v" \
    "$rtl/gj_passseq.v" \
    "$rtl/gj_ctrl.v" \
    "$rtl/gj_power.v" \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
    2> "$out/iverilog.log"

iverilog -g2012 -o "$out/fakeram_tb.vvp" \
    "$root/tests/unit/ctrl/fakeram_tb.v" \
    "$root/sim/fakeram_256x128.v" \
    2> "$out/iverilog_fakeram.log"

vvp -n "$out/ctrl_tb.vvp" | tee "$out/ctrl_tb.log"
vvp -n "$out/fakeram_tb.vvp" | tee "$out/fakeram_tb.log"
grep -q "^PASS ctrl_tb" "$out/ctrl_tb.log"
grep -q "^PASS fakeram_tb" "$out/fakeram_tb.log"

# Random start states in Verilator
# Function splitting is off because Verilator 5.046 otherwise loses a fork
# of the long initial block across split functions.
verilator --binary --timing -j 2 --output-split-cfuncs 0 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --timescale 1ns/1ps --x-initial unique --x-assign unique \
    --Mdir "$out/verilator" -I"$rtl" --top-module ctrl_tb \
    "$root/tests/unit/ctrl/ctrl_tb.v" \
    "$rtl/gj_sync.v" \
    "$rtl/gj_reset.v" \
    "$rtl/gj_clkdiv.v" \
    "$rtl/gj_clkgate.v" \
    "$rtl/gj_axil.v" \
    "$rtl/gj_passseq.v" \
    "$rtl/gj_ctrl.v" \
    "$rtl/gj_power.v" \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
    > "$out/verilator_build.log" 2>&1

for seed in 1 2 3 4; do
    "$out/verilator/Vctrl_tb" +verilator+rand+reset+2 +verilator+seed+$seed | tee "$out/ctrl_tb_seed$seed.log"
    grep -q "^PASS ctrl_tb" "$out/ctrl_tb_seed$seed.log"
done
