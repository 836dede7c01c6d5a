# ==========================================================================
# guarded_stage.tcl -- a shared back-end stage with the top's hold repair
# ==========================================================================

# The top repairs hold to its own margin with the delay cells allowed. Its
# own registers are timed as sign-off times them, and 8 ps covers the 4 to
# 6 ps by which flat timing reads worse than a partition's view on paths
# into a partition. The 14 ps of the shared scripts is the partition's
# target.
#
# Hold repair that reaches the resizer's buffer limit (RSZ-0060) stops
# with an error. The stage then goes on with the buffers it has placed,
# and the routed checks and sign-off report what is left.
rename repair_timing repair_timing_unguarded
proc repair_timing {args} {
  set position [lsearch -exact $args -hold_margin]
  if {$position >= 0} {
    lset args [expr {$position + 1}] $::hold_margin
  }
  set hold [expr {[lsearch -exact $args -hold] >= 0}]
  if {$hold} {
    unset_dont_use [get_lib_cells $::hold_cells]
  }
  if {[catch {repair_timing_unguarded {*}$args} message]} {
    puts "repair_timing $args stopped: $message"
  }
  if {$hold} {
    set_dont_use [get_lib_cells $::hold_cells]
  }
}

source $::env(FLOW_DIR)/$::env(STAGE_SCRIPT)
