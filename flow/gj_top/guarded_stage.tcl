# ==========================================================================
# guarded_stage.tcl -- a shared back-end stage with the top's hold repair
# and global-route bound
# ==========================================================================

# The top repairs hold to its own margin with the delay cells allowed. Its
# own registers are timed as sign-off times them, and 8 ps covers the 4 to
# 6 ps by which flat timing reads worse than a partition's view on paths
# into a partition. The 14 ps of the shared scripts is the partition's
# target.
#
# After global route, hold repair mends the real misses in about 100
# iterations. It then stays on the AXI4-Lite registers, whose misses a
# session with both corners reads falsely (README), at about 20 s an
# iteration, so it is bounded.
set hold_iterations 120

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
    lappend args -max_iterations $::hold_iterations
  }
  if {[catch {repair_timing_unguarded {*}$args} message]} {
    puts "repair_timing $args stopped: $message"
  }
  if {$hold} {
    set_dont_use [get_lib_cells $::hold_cells]
  }
}

# The staging SRAMs block M1 to M4 across 84 um of the strip's 96, so M6 is
# the only horizontal layer over them, and every net between the strip's
# west and east ends crosses there. M6 therefore keeps back a tenth of its
# capacity at the top instead of a quarter. Cell pins lie on M1 and M2, so
# the detailed router needs its reserve on the lower layers. On a placed
# trial database, one global-route iteration left an overflow of 2,713 at a
# quarter, 621 at 0.15 and 265 at a tenth (runs/top_route.rst).
rename set_global_routing_layer_adjustment set_global_routing_layer_adjustment_shared
proc set_global_routing_layer_adjustment {layers adjustment} {
  set_global_routing_layer_adjustment_shared $layers $adjustment
  dict for {layer value} $::route_layer_adjustments {
    set_global_routing_layer_adjustment_shared $layer $value
  }
}

# Global routing of the top is bounded. On the floorplan of runs/top_cts.rst
# section 8 it had not converged after 60 extra iterations (135 min), with
# the overflow left around the staging SRAMs. Each global route other than
# the start of an incremental one gets $::route_iterations extra iterations
# and may end with overflow, which the detailed router then resolves; the
# route log and the congestion reports give what was left, and the
# routing check of sign-off fails on any marker the detailed router leaves.
rename global_route global_route_unbounded
proc global_route {args} {
  if {[lsearch -exact $args -start_incremental] < 0} {
    set position [lsearch -exact $args -congestion_iterations]
    if {$position >= 0} {
      set args [lreplace $args $position [expr {$position + 1}]]
    }
    lappend args -congestion_iterations $::route_iterations -allow_congestion
    puts "global_route bounded to $::route_iterations extra iterations, congestion allowed"
  }
  global_route_unbounded {*}$args
}

# Detailed routing of the top is bounded too. The first full run took the
# markers from 20,945 to 23 by its 24th iteration and to 15 by its 41st,
# and then spent about 7 min on each stubborn-tiles iteration. What is left
# after the bound stays in the route reports and fails the sign-off's
# routing check.
set route_end_iterations 45
rename detailed_route detailed_route_unbounded
proc detailed_route {args} {
  if {[lsearch -exact $args -droute_end_iter] < 0} {
    lappend args -droute_end_iter $::route_end_iterations
    puts "detailed_route bounded to $::route_end_iterations iterations"
  }
  detailed_route_unbounded {*}$args
}

# Pins that the floorplan put in line with a strap's end move to a free
# track before the router reads pin access (pin_clearance.tcl). On a
# routed database nothing is left to move.
source $::env(FLOW_DIR)/gj_top/pin_clearance.tcl
rename pin_access pin_access_shared
proc pin_access {args} {
  clear_pins_of_straps
  pin_access_shared {*}$args
}

source $::env(FLOW_DIR)/$::env(STAGE_SCRIPT)
