# ==========================================================================
# drv_eco.tcl -- slew and capacitance repair on the routed top
# ==========================================================================

# The first whole sign-off run of the top (runs/top_signoff.rst) found 473
# pins over the 320 ps slew limit, in three groups that the flow's
# repair_design never saw:
#
# * test_mode fans out to 433 pins, the SE pins of the queues' clock gates
#   among them. buffer_ports skips an input under case analysis, and
#   repair_design does not buffer a net that a port drives, so the net had
#   no buffer (6.2 ns at SS).
# * Nets that the case analysis on test_mode makes constant (clamp_en,
#   part_clk_en and the gates beside them) are skipped by repair_design.
# * Tie cells drive up to 8 loads across the strip.
#
# A handful of output-port and wire-buffer nets were over the limit as
# extracted, though not under the route stage's global-route estimate.
#
# This round buffers test_mode, gives every tie load its own tie cell, and
# runs repair_design with test_mode free, so that the constant nets are
# seen, on the extracted parasitics. It changes no register and no clock
# net, and runs no timing repair. The edits are placed, every signal net is routed again along new
# guides, as in eco.tcl, and the result is drv.odb with its SPEF.
#
# It starts from the routed database (route.odb), not from the ECO round:
# that round's repair timed the nets it made with wire-load models, put
# 145 ps delay cells on s_spill_tdata inputs in its hold repair, and ended
# at -69.1 ps of setup against the routed database's -50.9 ps
# (runs/top_signoff.rst).

source $::env(FLOW_DIR)/backend.tcl

read_corners
read_db $build_dir/route.odb
set_wire_parasitics
read_built_constraints

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*}
set report_dir $build_dir/reports
set block [ord::get_db_block]

# The route stage's extraction of the same database
foreach corner $corners {
  read_spef -corner $corner $build_dir/route.spef
}
report_check_types -max_slew -max_capacitance -violators -format end
record_stage drv_start 0

# Each cell's master before the edits, so that only new and changed cells
# move.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}


# ==========================================================================
# Placement of the changes
# ==========================================================================

# Only new and resized cells move: the others are locked around the
# legalisation and placed again after it.
proc place_changes {} {
  global before block
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      incr changed
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  puts "cells added or resized: $changed"
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
}

# ==========================================================================
# Edits
# ==========================================================================

# One tie cell for each load, placed beside it.
set tie_masters {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match TIE* $name]} {
    lappend tie_masters $name
  }
}
foreach master [lsort -unique $tie_masters] {
  set pin [expr {[string match TIEHI* $master] ? "H" : "L"}]
  set library [get_name [[lindex [get_lib_cells */$master] 0] liberty_library]]
  set port $library/$master/$pin
  puts "tie fanout repair on $port"
  repair_tie_fanout -separation 0.5 $port
}

# A buffer beside the test_mode pin takes all its loads, so that
# repair_design can build the net's buffer tree from it.
set test_mode_loads [get_pins -of_objects [get_nets test_mode] -filter "direction == input"]
puts "test_mode loads: [llength $test_mode_loads]"
set pin_box [lindex [[lindex [[$block findBTerm test_mode] getBPins] 0] getBoxes] 0]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pin_x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
# The pin is on the north edge: the buffer goes a micron inside the core.
set pin_y [expr {double(min([$pin_box yMin], [$core yMax] - $dbu)) / $dbu}]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $test_mode_loads \
  -location [list $pin_x $pin_y] -buffer_name test_mode_port_buffer -net_name test_mode_buffered

# test_mode is static and never timed as data, so freeing it changes no
# timing that repair_design reads; it only lets the nets behind it count.
# The repair runs on the extracted parasitics before any global route.
# Nets new to the session are sized from their Steiner trees. A second pass
# on global-route estimates was tried and left out: the router's
# incremental mode crashed (signal 11) when it closed over the removed tie
# nets, and after a full global route the estimate stopped on RSZ-0074 (a
# net with routes to 2 of its 4 pins).
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
place_changes
global_connect

set_global_routing_layer_adjustment M2-$top_layer 0.25
pin_access
global_route -congestion_iterations 100 -congestion_report_file $report_dir/congestion_drv.rpt

# As in eco.tcl, every signal wire is taken off and the nets are routed
# again along the new guides.
set rewired 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "nets routed again: $rewired"

# ==========================================================================
# Detailed route and checks
# ==========================================================================

detailed_route -output_drc $report_dir/drv_drc.rpt -drc_report_iter_step 10 -verbose 1

set markers 0
if {[file exists $report_dir/drv_drc.rpt]} {
  set report [open $report_dir/drv_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
set antenna_nets [check_antennas -report_file $report_dir/antenna_drv.rpt]
puts "router markers $markers, antenna nets $antenna_nets"

check_supplies
write_db $build_dir/drv.odb

extract_routed $build_dir/drv.spef
report_check_types -max_slew -max_capacitance -violators -format end
report_checks -path_delay max -scenes SS -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes FF -group_path_count 3 -digits 1
record_stage drv 0 $markers

if {![design_is_routed]} {
  utl::error FLW 87 "unrouted nets remain after the slew round"
}
if {$markers > 0 || $antenna_nets > 0} {
  utl::warn FLW 88 "$markers router markers and $antenna_nets antenna nets remain, see $report_dir"
}
