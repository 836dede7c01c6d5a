# ==========================================================================
# flat_timing.tcl -- timing across the hierarchy, one corner a session
# ==========================================================================

# Several corners in one session mix a generated clock's latencies, so each
# session reads one corner and one mode.

set corner   $::env(CORNER)
set mode     $::env(MODE)
set result   $::env(RESULT)
set started  [clock milliseconds]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set copies   {u_part0 u_part1 u_part2 u_part3}

file delete -force $result

proc need {path what} {
  if {$path eq "" || ![file readable $path]} {
    error "$what not found: '$path'"
  }
}

# ==========================================================================
# Liberty
# ==========================================================================

# SS and FF are the platform's WC and BC lists. The SRAM has a typical view
# only, which the constraints derate. The platform's own suppression file
# uses an OpenROAD command, so its message is suppressed here by number.
suppress_msg 1212

set stamps {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
foreach vt {LVT RVT SLVT} {
  foreach {group stamp} $stamps {
    set lib $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib.gz
    need $lib "Liberty"
    read_liberty $lib
  }
  set lib $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  need $lib "Liberty"

  # OpenSTA passes no rising edge through an ICG whose SE is held at 1,
  # which leaves the partitions untimed in shift and capture. A run-time
  # copy drops the condition of the falling-only arc that disables the
  # default arc.
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$mended == 0} {
    error "no ICG arc condition to mend in $lib"
  }
  set copy [file rootname $result].liberty/[file tail $lib]
  file mkdir [file dirname $copy]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  read_liberty $copy
}
need $lib_dir/fakeram_256x128.lib "Liberty"
read_liberty $lib_dir/fakeram_256x128.lib

# ==========================================================================
# Netlists and parasitics
# ==========================================================================

need $::env(PART_NETLIST) "partition netlist"
need $::env(TOP_NETLIST) "top netlist"
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design gj_top

foreach copy $copies {
  if {[get_cells -quiet $copy] eq ""} {
    error "partition copy $copy not in the top netlist"
  }
}

need $::env(PART_SPEF) "partition SPEF"
foreach copy $copies {
  read_spef -path $copy $::env(PART_SPEF)
}

# Without the top's SPEF the top's nets have no load but pins, and the
# summary fails the run.
set top_spef $::env(TOP_SPEF)
if {$top_spef eq "none"} {
  puts "note  top parasitics not read"
} else {
  need $top_spef "top SPEF"
  read_spef $top_spef
}

# ==========================================================================
# Constraints
# ==========================================================================

# The routed tree is timed, so at_mean_arrival in the constraints gives a
# reference pin and every clock is propagated.
set ::clock_tree_built 1
set sdc $::env(SDC_DIR)/gj_top_$mode.sdc
need $sdc "constraints"
read_sdc $sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# A flow script that only needs the loaded design stops here.
if {[info exists ::flat_load_only]} {
  return
}

# ==========================================================================
# Slack
# ==========================================================================

set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns  [sta::worst_slack_cmd min]
set hold_tns  [sta::total_negative_slack_cmd min]

# The port budgets count from the mean arrival of every register in this
# session, the partitions' included, where the top's own run counts the
# top's registers alone. Both means are printed.
set latencies [::clock_arrival::latencies]
foreach clock [all_clocks] {
  set top_arrivals {}
  set all_arrivals {}
  set name [sta::get_name $clock]
  if {![dict exists $latencies $name]} {
    continue
  }
  dict for {pin corners} [dict get $latencies $name] {
    set arrival [lindex [dict values $corners] 0]
    lappend all_arrivals $arrival
    if {![string match u_part* [get_full_name $pin]]} {
      lappend top_arrivals $arrival
    }
  }
  if {[llength $top_arrivals] > 0} {
    puts [format "mean arrival of %s: %.1f ps at %d registers, %.1f ps at the top's %d" $name \
      [expr {1e12 * [tcl::mathop::+ {*}$all_arrivals] / [llength $all_arrivals]}] [llength $all_arrivals] \
      [expr {1e12 * [tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}] [llength $top_arrivals]]
  }
}

# Endpoints inside the partitions, whose hold reads worse here than in
# the partition's own run. Path slack is in the session's unit (ps).
set part_endpoints {}
foreach pin [all_registers -data_pins] {
  if {[string match u_part* [get_full_name $pin]]} {
    lappend part_endpoints $pin
  }
}
if {[llength $part_endpoints] == 0} {
  error "no register inside the partition copies"
}
foreach side {max min} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -to $part_endpoints -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }

  # With VDDGJ off the partition clocks are gated and nothing inside is
  # timed. In every other mode an untimed partition is a fault.
  if {$worst eq ""} {
    if {$mode ne "func_off"} {
      error "no timed path ends inside the partitions in $mode"
    }
    set worst off
  } else {
    set worst [format %.1f $worst]
    report_checks -path_delay $side -to $part_endpoints -format full_clock_expanded -digits 1
  }
  set part_$side $worst
}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1

# Drivers of loaded nets that no SPEF reached, inside the partitions, or
# anywhere once the top's SPEF is read. Unused SRAM outputs drive nothing.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[string match "Found * partially unannotated drivers." $name]} {
    break
  }
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  if {$top_spef eq "none" && ![string match u_part* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend unannotated $name
  }
}
puts "unannotated drivers of loaded nets: [llength $unannotated] [lrange $unannotated 0 4]"

set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set out [open $result w]
puts $out [format "corner %s mode %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f part_setup_ps %s part_hold_ps %s unannotated %d seconds %.0f top_spef %s" \
  $corner $mode [expr {$setup_wns * 1e12}] [expr {$setup_tns * 1e12}] [expr {$hold_wns * 1e12}] [expr {$hold_tns * 1e12}] \
  $part_max $part_min [llength $unannotated] $seconds [expr {$top_spef eq "none" ? "no" : "yes"}]]
close $out
puts "flat timing $corner $mode done in $seconds s"
