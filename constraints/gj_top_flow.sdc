# ==========================================================================
# gj_top_flow.sdc -- implementation constraints of the groupjoin top
# ==========================================================================

# This file stands alone because the flow reads a copy of it from its
# results folder. scan_en has no case analysis here, so the flow times
# shift paths at the core clock and repairs their hold. The sign-off modes
# then hold it by case analysis.

create_clock -name clk -period 909 [get_ports clk]

# --------------------------------------------------------------------------
# AXI4-Lite and forwarded clocks
# --------------------------------------------------------------------------

set lite_root [get_pins -hierarchical *u_lite_mux/Y]

# Created on the test mux at the root of the lite_clk tree, which also
# stops clk from reaching the AXI4-Lite registers through the mux while
# test_mode is free.
create_generated_clock -name lite_clk -source [get_ports clk] -divide_by 2 $lite_root

# The outside AXI4-Lite master runs on this port, a sink of the lite_clk
# tree.
create_generated_clock -name axil_aclk -source $lite_root -master_clock lite_clk -divide_by 1 [get_ports axil_aclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# --------------------------------------------------------------------------
# Derates
# --------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has a typical timing view only, so its delays carry twice the
# ordinary derate at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set lite_reference [at_mean_arrival lite_clk]

proc port_budget {pattern reference budget} {
    foreach {direction command} {input set_input_delay output set_output_delay} {
        set ports [get_ports -filter "direction == $direction" $pattern]
        if {[llength $ports] == 0} {
            continue
        }
        $command {*}$reference -max $budget $ports
        $command {*}$reference -min 0 $ports
    }
}

port_budget s_tuple_*  $core_reference 360
port_budget s_spill_*  $core_reference 450
port_budget m_spill_*  $core_reference 450
port_budget m_result_* $core_reference 410
port_budget s_axil_*   $lite_reference 1000
port_budget scan_in*   $core_reference 364
port_budget scan_out*  $core_reference 364
port_budget scan_en    $core_reference 364

# scan_en is fixed by case analysis in every sign-off mode, and the tester
# changes it only during shift, whose clock period is 10 ns, so it settles
# at least one shift period before a capture's launch edge. It gets a
# second core cycle for setup, counted at the launch clock, with hold kept
# at the launch edge, so the flow does not size its tree for a path that no
# mode times. Counted at the capture clock instead, the hold check of the
# lite_clk registers moved a whole core cycle late. Shift paths into the SI
# pins keep their single-cycle setup and their hold repair.
set_multicycle_path -setup -start 2 -from [get_ports scan_en]
set_multicycle_path -hold -start 1 -from [get_ports scan_en]

# test_mode is set before a test session and held through it, so it is
# never timed as data. The flow holds it low, as the functional and
# power-off modes do. Capture mode differs in holding the clamps, parking
# and partition clock gates open and in the divider's longer reset hold,
# and sign-off times it apart. The queue clock gates take scan_en as their
# test enable, so in capture they follow their enables as here.
set_case_analysis 0 [get_ports test_mode]

# The port is the source of axil_aclk and starts no timed path.
set_output_delay {*}$lite_reference 0 [get_ports axil_aclk]

# --------------------------------------------------------------------------
# Asynchronous resets and power handshake
# --------------------------------------------------------------------------

set async_inputs [get_ports {rst_n axil_rst_n pm_off_req}]
set async_outputs [get_ports pm_off_ack]
set_input_delay -clock clk 0 $async_inputs
set_output_delay -clock clk 0 $async_outputs

# Both resets and the power-off request enter two-stage synchronizers on
# the core clock, so only the wire to the first stage is bounded. The
# resets also reach the reset pins of the AXI4-Lite clear chains, whose
# recovery checks this bound covers. The timer does not time through a
# reset pin to the flop's output, so the clear of the AXI4-Lite registers
# is timed only by their recovery and removal checks from the chains.
set_max_delay 909 -ignore_clock_latency -from $async_inputs

# A synchronizer takes its input at any time, so there is no hold check.
set_false_path -hold -from $async_inputs

# The power manager reads the acknowledge through its own synchronizer.
set_max_delay 909 -ignore_clock_latency -to $async_outputs

# An asynchronous output has no hold requirement at its reader.
set_false_path -hold -to $async_outputs

