# ==========================================================================
# handoff.tcl -- abstract, timing model and parasitics of one corner
# ==========================================================================

source $::env(FLOW_DIR)/backend.tcl

set corner $::env(CORNER)
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

# One corner a session, since with several loaded every model takes the
# slow clock-to-output.
source $platform/liberty_suppressions.tcl
foreach file [corner_liberty $corner] {
  read_liberty $file
}
foreach file [block_views $corner.lib] {
  read_liberty $file
}
read_db $build_dir/final.odb

# ==========================================================================
# Parasitics
# ==========================================================================

# The kit has one set of extraction rules, so the SS session extracts and
# the other corners read its SPEF.
if {$corner eq "SS"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $handoff_dir/$level.spef
}

# extract_parasitics leaves the timer without wires here too, so every
# corner reads the SPEF back. The SS models were written without it until
# this was found, with the partition's clock-to-output arcs 141 ps short
# (sts_busy 368 ps against 509 ps) and its tree 40 ps short.
read_spef $handoff_dir/$level.spef

# ==========================================================================
# Constraints
# ==========================================================================

# write_timing_model counts the clock port's driving cell into every arc,
# which hides hold at the top, so the models are timed from a copy of the
# SDC without it. The copy stays in the build folder, out of the hand-off.
set sdc_in [open $::env(SDC_FILE)]
set sdc_out [open $build_dir/handoff_$corner.sdc w]
foreach line [split [read $sdc_in] \n] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
set ::env(SDC_FILE) $build_dir/handoff_$corner.sdc
read_built_constraints

# ==========================================================================
# Views
# ==========================================================================

write_timing_model -library_name ${level}_$corner -cell_name $level $handoff_dir/$level.$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$level.lef
  write_verilog -remove_cells {FILLER* TAPCELL*} $handoff_dir/$level.v
}

# The top's clock tree places each partition's clock pin early by the mean
# clock arrival at the partition's port registers, taken here at SS with
# wires (flow/gj_top/clock_taps.tcl). The SDC copy has no driving cell, so
# the arrival counts from an ideal edge at the clk pin.
if {$corner eq "SS" && $level eq "gj_part"} {
  set patterns {in_* out_* ctl_* sts_*}
  set port_cells {}
  foreach cell [get_fanout -from [get_ports -filter "direction == input" $patterns] -flat -endpoints_only -only_cells] {
    lappend port_cells [get_full_name $cell]
  }
  foreach cell [get_fanin -to [get_ports -filter "direction == output" $patterns] -flat -startpoints_only -only_cells] {
    lappend port_cells [get_full_name $cell]
  }
  set port_cells [lsort -unique $port_cells]
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    if {[file dirname [get_full_name $pin]] in $port_cells} {
      lappend arrivals [lindex [dict values $corners] 0]
    }
  }
  if {[llength $arrivals] == 0} {
    utl::error FLW 91 "no port register found for the clock insertion"
  }
  set insertion [expr {1e12 * [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set out [open $handoff_dir/$level.clock_insertion w]
  puts $out [format "port_registers mean %.1f registers %d" $insertion [llength $arrivals]]
  close $out
  puts [format "clock insertion at %d port registers %.1f ps" [llength $arrivals] $insertion]
}

# Every supply net of the level must be a pin of the abstract, since the
# next level lands its straps there (VDD and VSS for the partition, VDD,
# VDDGJ and VSS for the top).
if {$corner eq "SS"} {
  set lef [open $handoff_dir/$level.lef]
  set text [read $lef]
  close $lef
  foreach net [[ord::get_db_block] getNets] {
    set use [$net getSigType]
    if {$use ni {POWER GROUND}} {
      continue
    }
    set rail [$net getName]
    if {![regexp "PIN $rail\\s+DIRECTION INOUT ;\\s+USE $use ;" $text]} {
      utl::error FLW 90 "the abstract has no $use pin $rail"
    }
  }
}
