# ==========================================================================
# guarded_stage.tcl -- a shared back-end stage with guarded timing repair
# ==========================================================================

# Hold repair at the top reaches the resizer's buffer limit (RSZ-0060) on
# shift paths into the lite_clk registers, which it cannot mend. The stage
# then goes on with the buffers it has placed, and the routed checks and
# sign-off report what is left.
rename repair_timing repair_timing_unguarded
proc repair_timing {args} {
  if {[catch {repair_timing_unguarded {*}$args} message]} {
    puts "repair_timing $args stopped: $message"
  }
}

source $::env(FLOW_DIR)/$::env(STAGE_SCRIPT)
