# ==========================================================================
# forward_clock.tcl -- axil_aclk balanced to the AXI4-Lite registers
# ==========================================================================

# The outside AXI4-Lite master runs on axil_aclk, and the s_axil_ budgets
# count from the mean arrival at the AXI4-Lite registers, so the port must
# arrive at that mean. The tree builder leaves the port's buffer on the
# root net. The buffer is moved to the net of the lite_clk tree whose
# arrival brings the port nearest the mean, and then given delay buffers
# while that brings it nearer. The sourcing script defines block, db and
# tree_root, and clock_taps.tcl defines mean_arrival.

proc port_arrival {buffer} {
  estimate_parasitics -placement
  return [get_property [get_pins [$buffer getName]/Y] arrival_max_rise]
}

set lite_mean [mean_arrival [sta::all_registers -clock lite_clk -clock_pins]]

set port_net [[$block findBTerm axil_aclk] getNet]
set port_buffer [[net_driver $port_net] getInst]
if {![string match BUF* [[$port_buffer getMaster] getName]]} {
  utl::error FLW 73 "axil_aclk is driven by [$port_buffer getName], not by a buffer"
}
set lite_root ""
foreach inst [$block getInsts] {
  if {[string match *u_lite_mux [$inst getName]]} {
    set lite_root [[$inst findITerm Y] getNet]
  }
}
if {$lite_root eq ""} {
  utl::error FLW 74 "no test mux at the root of lite_clk"
}
set before [port_arrival $port_buffer]

# Candidate nets are the root and every net that a buffer of its tree
# drives, ranked by how near their driver's arrival comes to the one that
# the port's buffer needs. The best four are tried.
set input [$port_buffer findITerm A]
set pin_now [get_property [get_pins [$port_buffer getName]/A] arrival_max_rise]
set wanted [expr {$pin_now - ($before - $lite_mean)}]
set ranked [list [list [expr {abs($pin_now - $wanted)}] $lite_root]]
foreach inst [$block getInsts] {
  if {$inst ne $port_buffer && [string match BUF* [[$inst getMaster] getName]] &&
      [tree_root $inst] eq [$lite_root getName]} {
    set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    lappend ranked [list [expr {abs($arrival - $wanted)}] [[$inst findITerm Y] getNet]]
  }
}
set best [$input getNet]
set best_error [expr {abs($before - $lite_mean)}]
foreach entry [lrange [lsort -real -index 0 $ranked] 0 3] {
  set net [lindex $entry 1]
  $input disconnect
  $input connect $net
  set error [expr {abs([port_arrival $port_buffer] - $lite_mean)}]
  if {$error < $best_error} {
    set best $net
    set best_error $error
  }
}
$input disconnect
$input connect $best

# Delay buffers in front of the port's buffer, each next to it
set added 0
while {[port_arrival $port_buffer] < $lite_mean && $added < 8} {
  set early [expr {$lite_mean - [port_arrival $port_buffer]}]
  set delay [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] axil_aclk_delay_$added]
  $delay setLocation {*}[$port_buffer getLocation]
  $delay setPlacementStatus PLACED
  set feed [$input getNet]
  [$delay findITerm A] connect $feed
  set net [odb::dbNet_create $block axil_aclk_delayed_$added]
  $net setSigType CLOCK
  [$delay findITerm Y] connect $net
  $input disconnect
  $input connect $net
  set late [expr {[port_arrival $port_buffer] - $lite_mean}]
  if {abs($late) >= $early} {
    $input disconnect
    $input connect $feed
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
    break
  }
  incr added
}
detailed_placement

set after [port_arrival $port_buffer]
puts [format "axil_aclk arrives %.1f ps, before %.1f ps, AXI4-Lite registers %.1f ps on average; on %s with %d delay buffers" \
  $after $before $lite_mean [[$input getNet] getName] $added]
