# ==========================================================================
# eco.tcl -- last timing fixes on a routed level
# ==========================================================================

source $::env(FLOW_DIR)/backend.tcl

# A round reads the routed database named by ECO_FROM and writes the one
# named by ECO_TO, so a second round can start from the first.
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "route"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "eco"}]

read_corners
read_db $build_dir/$eco_from.odb
set_wire_parasitics
read_built_constraints

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*}
set report_dir $build_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

extract_routed $build_dir/$eco_from.spef
report_checks -path_delay max -scenes SS -group_path_count 5 -format end -digits 1
report_checks -path_delay min -scenes FF -group_path_count 5 -format end -digits 1
record_stage ${eco_to}_start 0

# Hold is repaired 1 ps above the 14 ps target, and a second round mends
# what routing the new buffers takes off. The whole reroute moved scan
# paths repaired to exactly 14 ps down to 13.5 ps, and a 4 ps allowance
# took 1,606 buffers onto the scan paths and cost 13 ps of setup.
set hold_target 15
set setup_worst [expr {[sta::worst_slack_scene [sta::find_scene SS] max] * 1e12}]
set hold_worst 1e6
foreach corner {SS FF} {
  set hold_worst [expr {min($hold_worst, [sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12)}]
}
if {$setup_worst >= 0 && $hold_worst >= $hold_target} {
  puts [format "nothing to repair: setup %.1f ps, hold %.1f ps" $setup_worst $hold_worst]
  set record [open $report_dir/${eco_to}_rerouted.txt w]
  puts $record "# nets routed again in the $eco_to round: none, nothing was edited"
  close $record
  write_db $build_dir/$eco_to.odb
  file copy -force $build_dir/$eco_from.spef $build_dir/$eco_to.spef
  record_stage $eco_to 0 0
  exit
}

# Each cell's master before the edits, so that only new and changed cells
# move.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# ==========================================================================
# Edits
# ==========================================================================

# The session starts without global routes, so the whole design is
# routed globally again before the incremental window opens.
set_global_routing_layer_adjustment M2-$top_layer 0.25
pin_access
global_route -congestion_iterations 100
global_route -start_incremental

# A register still short of setup gets a second clock buffer, up to 25 ps
# behind the mean arrival, within the 45 ps that port registers may keep.
delay_failing_clocks 25 $eco_to

# Slew, setup and hold. Nets that the repair touches are timed by estimate
# until they are routed, and the long select nets of the output queue came
# out 25 to 50 ps slower routed than estimated, so setup is repaired to a
# 40 ps margin.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 40 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_target -verbose

# ==========================================================================
# Placement of the changes
# ==========================================================================

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "cells added or resized: [llength $changed]"

detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect

global_route -end_incremental -congestion_report_file $report_dir/congestion_${eco_to}.rpt

# Nets on the pins of added or resized cells
set edited [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set edited [$net getName] 1
    }
  }
}

# The router broke the connectivity of untouched nets when it kept the old
# wires around new cells, and an incremental route stopped on an untouched
# net without pin access (DRT-1231), so every signal wire is taken off and
# the nets are routed again along the new guides. The round's record lists
# each net with its reason.
set record [open $report_dir/${eco_to}_rerouted.txt w]
puts $record "# nets routed again in the $eco_to round, with the reason"
set rewired 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
    set reason [expr {[dict exists $edited [$net getName]] ? "edited" : "untouched, whole reroute"}]
    puts $record "[$net getName]\t$reason"
  }
}
close $record
puts "nets routed again: $rewired, of them [dict size $edited] on edited cells (${eco_to}_rerouted.txt)"

# ==========================================================================
# Detailed route
# ==========================================================================

detailed_route \
  -output_drc $report_dir/${eco_to}_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1

set markers 0
if {[file exists $report_dir/${eco_to}_drc.rpt]} {
  set report [open $report_dir/${eco_to}_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
set antenna_nets [check_antennas -report_file $report_dir/antenna_${eco_to}.rpt]
puts "router markers $markers, antenna nets $antenna_nets"

check_supplies
write_db $build_dir/$eco_to.odb

extract_routed $build_dir/$eco_to.spef
report_checks -path_delay max -scenes SS -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes FF -group_path_count 3 -digits 1
record_stage $eco_to 0 $markers

if {![design_is_routed]} {
  utl::error FLW 85 "unrouted nets remain after the ECO"
}

# Markers do not stop the flow, so that finishing and sign-off can run on
# the best routed database. The sign-off routing check fails on each.
if {$markers > 0 || $antenna_nets > 0} {
  utl::warn FLW 86 "$markers router markers and $antenna_nets antenna nets remain, see $report_dir"
}
