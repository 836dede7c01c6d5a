# ==========================================================================
# handoff.tcl -- abstract, timing model and parasitics of one corner
# ==========================================================================

source $::env(FLOW_DIR)/backend.tcl

set corner $::env(CORNER)
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

# ==========================================================================
# Forwarded clock arcs
# ==========================================================================

# Rewrites the model's arcs that start at the forwarded clock port. Checks
# and clock-to-output arcs of the other pins are moved by the port's
# arrival, so that they count from the port (shifts holds setup, hold and
# output values by edge). The writer also gives the port two arcs from
# itself, which are merged into one rising_edge arc from source with the
# rise tables of the first and the fall tables of the second, since both
# edges of the divided clock follow a rising edge of source. The second
# arc's rise table is dropped because it is not a delay (one TT model held
# infinite values there).
proc forward_clock_arcs {file port source shifts} {
  set in [open $file]
  set lines [split [read $in] \n]
  close $in

  set out {}
  set pin ""
  set group {}
  set depth 0
  set forward {}
  foreach line $lines {
    if {[llength $group] == 0} {
      regexp {^\s*pin\("([^"]+)"\)} $line -> pin
      if {[regexp {^\s*timing\(\)\s*\{} $line]} {
        set group [list $line]
        set depth 1
      } else {
        lappend out $line
      }
      continue
    }
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth > 0} {
      continue
    }
    set text [join $group \n]
    set group {}
    if {![regexp "related_pin : \"$port\";" $text]} {
      lappend out $text
      continue
    }
    regexp {timing_type : (\w+);} $text -> type
    set edge [expr {[string match *rising* $type] ? "rise" : "fall"}]
    if {$pin eq $port} {
      if {[dict size $forward] == 0} {
        lappend out @forward@
      }
      dict set forward $edge $text
      continue
    }

    switch -glob $type {
      setup_* {set shift [dict get $shifts setup $edge]}
      hold_*  {set shift [expr {-[dict get $shifts hold $edge]}]}
      default {set shift [expr {-[dict get $shifts output $edge]}]}
    }
    set table ""
    set rows {}
    foreach row [split $text \n] {
      regexp {^\s*(\w+)\(\w*\)\s*\{} $row -> table
      if {![string match *transition $table] &&
          [regexp {^(\s*values\(")([^"]*)("\);)$} $row -> head numbers tail]} {
        set numbers [join [lmap value [split $numbers ,] {format %.5f [expr {$value + $shift}]}] ,]
        set row $head$numbers$tail
      }
      lappend rows $row
    }
    lappend out [join $rows \n]
  }

  if {![dict exists $forward rise] || ![dict exists $forward fall]} {
    utl::error FLW 92 "no rising and falling arc from $port to itself in [file tail $file]"
  }
  set fall_tables {\n\s*cell_fall\(.*?\n\s*\}\n\s*fall_transition\(.*?\n\s*\}}
  regexp $fall_tables [dict get $forward fall] tables
  regsub $fall_tables [dict get $forward rise] $tables arc
  regsub "related_pin : \"$port\";" $arc "related_pin : \"$source\";" arc
  set index [lsearch -exact $out @forward@]
  set out [lreplace $out $index $index $arc]

  set lib [open $file w]
  puts -nonewline $lib [join $out \n]
  close $lib
}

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
# Forwarded clock
# ==========================================================================

# The model writer makes arcs only from clocks defined on ports, and
# lite_clk is defined at the test mux, so the AXI4-Lite ports of gj_top
# would get no arc. In the model session lite_clk is defined on axil_aclk
# as well, where the outside master takes it, and the writer then relates
# every AXI4-Lite arc to that pin.
set forwarded [get_clocks -quiet axil_aclk]
if {$forwarded ne ""} {
  set lite_root [get_pins -hierarchical *u_lite_mux/Y]
  set forward_pin [sta::get_port_pin [get_ports axil_aclk]]
  delete_generated_clock $forwarded
  create_generated_clock -name lite_clk -source [get_ports clk] -divide_by 2 [list $lite_root [get_ports axil_aclk]]
  set_propagated_clock [get_clocks lite_clk]

  # The writer still counts these arcs from the clk edge, without derates
  # and with the port's own arrival left in, so the arrival at axil_aclk is
  # taken out of them afterwards. The early to late spread at the test mux
  # is common to the port and the registers and is credited, as sign-off
  # does. The port is loaded as the SDC loads it, so the arcs hold exactly
  # for that load on axil_aclk.
  unset_timing_derate
  set fall_time [expr {[get_property [get_clocks lite_clk] period] / 2}]
  set shifts {}
  foreach edge {rise fall} {
    set edge_time [expr {$edge eq "rise" ? 0.0 : $fall_time}]
    set common [expr {[get_property $lite_root arrival_max_$edge] - [get_property $lite_root arrival_min_$edge]}]
    set early [expr {[get_property $forward_pin arrival_min_$edge] - $edge_time}]
    set late [expr {[get_property $forward_pin arrival_max_$edge] - $edge_time}]
    dict set shifts setup  $edge [expr {$late - $common}]
    dict set shifts hold   $edge [expr {$early + $common}]
    dict set shifts output $edge $late
  }
  puts "axil_aclk arrival shifts $shifts"
}

# ==========================================================================
# Views
# ==========================================================================

write_timing_model -library_name ${level}_$corner -cell_name $level $handoff_dir/$level.$corner.lib
if {$forwarded ne ""} {
  forward_clock_arcs $handoff_dir/$level.$corner.lib axil_aclk clk $shifts
}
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
