# ==========================================================================
# gj_top_ports.sdc -- drivers, loads and budgets at the top's ports
# ==========================================================================

# The mode file names the clocks that time the ports in core_clock and
# lite_clock, and sets its case analysis, before this file is read.

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# --------------------------------------------------------------------------
# Clock references
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival $core_clock]
set lite_reference [at_mean_arrival $lite_clock]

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

# --------------------------------------------------------------------------
# Streams on the core clock
# --------------------------------------------------------------------------

port_budget s_tuple_*  $core_reference 360
port_budget s_spill_*  $core_reference 450
port_budget m_spill_*  $core_reference 450
port_budget m_result_* $core_reference 410

# --------------------------------------------------------------------------
# AXI4-Lite on lite_clk
# --------------------------------------------------------------------------

port_budget s_axil_* $lite_reference 1000

# --------------------------------------------------------------------------
# Forwarded AXI4-Lite clock
# --------------------------------------------------------------------------

# Where the port is the source of axil_aclk it starts no timed path, and
# the delay only marks it as constrained.
set_output_delay {*}$lite_reference 0 [get_ports axil_aclk]

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

# The tester gets 40% of the period on each side. Outside shift the chains
# carry no test data, but their ports keep the same share of the core
# period so that every SI pin and chain end stays timed.
set scan_budget [expr {0.4 * [get_property [get_clocks $core_clock] period]}]
port_budget scan_in*  $core_reference $scan_budget
port_budget scan_out* $core_reference $scan_budget

# --------------------------------------------------------------------------
# Asynchronous resets and power handshake
# --------------------------------------------------------------------------

set async_inputs [get_ports {rst_n axil_rst_n pm_off_req}]
set async_outputs [get_ports pm_off_ack]
set_input_delay -clock $core_clock 0 $async_inputs
set_output_delay -clock $core_clock 0 $async_outputs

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

