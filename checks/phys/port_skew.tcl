# ==========================================================================
# port_skew.tcl -- clock arrival at port registers, one corner
# ==========================================================================

source $::env(FLOW_DIR)/common.tcl

set corner    $::env(CORNER)
set result    $::env(RESULT)
set spef      $::env(CHECK_SPEF)
set faults    0

# Port budgets count from the mean clock arrival at every register of a
# level, so a port register clocked early or late takes its offset out of
# the budget. The specification sets no window, so the sign-off tool's
# rule for port registers on this kit is taken: 5% of the clock's period
# (45.5 ps for clk, 90.9 ps for lite_clk). The forwarded clock axil_aclk
# is held to the same window around the mean arrival of lite_clk at the
# AXI4-Lite registers. Insertion delay is reported and not judged.
set window    0.05

file delete -force $result

proc fault {message} {
  global faults
  puts "FAIL  $message"
  incr faults
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# ==========================================================================
# Design, parasitics and constraints
# ==========================================================================

if {![file readable $::env(CHECK_DB)]} {
  utl::error FLW 80 "database $::env(CHECK_DB) not found"
}
read_db $::env(CHECK_DB)
read_corner_liberty $corner

# A database from the tree stage has no SPEF, so its wires are estimated
# from placement.
if {$spef eq "none"} {
  set_wire_parasitics
  estimate_parasitics -placement
  puts "note  parasitics estimated from placement"
} else {
  if {![file readable $spef]} {
    utl::error FLW 81 "SPEF $spef not found"
  }
  utl::teeStringBegin
  read_spef $spef
  set log [utl::teeStringEnd]
  set warnings [regexp -all -line {^\[WARNING STA-[0-9]+\].*$} $log]
  if {$warnings > 0} {
    fault "$warnings warnings while reading $spef, which does not match the database"
  }
}

# The top drives a partition's clk pin from a clock gate beside it, and
# its own arrival at the pin holds that gate's delay. The partition's
# insertion for the top is therefore measured in a second run from an
# ideal edge at clk, with the constraints read without their driving cells.
set ideal [expr {[info exists ::env(IDEAL_CLOCK)] && $::env(IDEAL_CLOCK)}]
if {$ideal} {
  rename set_driving_cell set_driving_cell_ignored
  proc set_driving_cell {args} {}
  puts "note  constraints read without driving cells"
}

set ::clock_tree_built 1
set ::env(SDC_FILE) $::env(SDC_DIR)/${level}_func.sdc
read_constraints
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

if {[llength [get_cells -quiet clkbuf_*]] == 0} {
  fault "no clock tree buffers (clkbuf_*) in [file tail $::env(CHECK_DB)]"
}

# ==========================================================================
# Arrivals
# ==========================================================================

# {clock {pin_name seconds}} at every register's clock pin, the midpoint
# of early and late arrival, with macros left out as in the port budgets
set arrivals [dict create]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    dict set arrivals $clock [get_full_name $pin] [lindex [dict values $corners] 0]
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Registers of one clock that take data from the sources or give data to
# the sinks (ports or pins)
proc facing_registers {clock sources sinks} {
  global arrivals
  set cells {}
  if {[llength $sources] > 0} {
    foreach cell [get_fanout -from $sources -flat -endpoints_only -only_cells] {
      lappend cells [get_full_name $cell]
    }
  }
  if {[llength $sinks] > 0} {
    foreach cell [get_fanin -to $sinks -flat -startpoints_only -only_cells] {
      lappend cells [get_full_name $cell]
    }
  }
  set cells [lsort -unique $cells]
  set found {}
  dict for {pin arrival} [dict get $arrivals $clock] {
    if {[file dirname $pin] in $cells} {
      dict set found $pin $arrival
    }
  }
  return $found
}

# Judge a group of registers against a reference arrival
proc judge {label clock group reference} {
  global window
  set period [expr {[get_property [get_clocks $clock] period] * 1e-12}]
  set limit [expr {$window * $period}]
  if {[dict size $group] == 0} {
    fault "$label: no registers found"
    return {}
  }
  set worst ""
  set worst_offset -1
  set over 0
  foreach {pin arrival} $group {
    set offset [expr {abs($arrival - $reference)}]
    if {$offset > $limit} {
      incr over
    }
    if {$offset > $worst_offset} {
      set worst_offset $offset
      set worst $pin
    }
  }
  set values [dict values $group]
  set line [format "%-28s %5d sinks, insertion mean %s max %s ps, reference %s ps, worst %s ps at %s (at most %s)" \
    $label [dict size $group] [ps [mean $values]] [ps [tcl::mathfunc::max {*}$values]] \
    [ps $reference] [ps $worst_offset] $worst [ps $limit]]
  if {$over > 0} {
    fault "$line, $over over"
  } else {
    puts "pass  $line"
  }
  return [list [mean $values] [tcl::mathfunc::max {*}$values] $worst_offset]
}

if {![dict exists $arrivals clk]} {
  fault "clk reaches no register"
  utl::error FLW 82 "port skew at $corner: $faults faults"
}
set core_mean [mean [dict values [dict get $arrivals clk]]]
puts [format "clk at %d registers, mean arrival %s ps" [dict size [dict get $arrivals clk]] [ps $core_mean]]

# ==========================================================================
# Partition
# ==========================================================================

set out [open $result.new w]
if {$level eq "gj_part"} {
  set patterns {in_* out_* ctl_* sts_*}
  set group [facing_registers clk [get_ports -filter "direction == input" $patterns] \
    [get_ports -filter "direction == output" $patterns]]
  lassign [judge "port registers" clk $group $core_mean] port_mean port_max port_offset
  if {$port_mean ne ""} {
    puts $out "corner $corner clock_mean_ps [ps $core_mean] port_mean_ps [ps $port_mean] port_max_ps [ps $port_max] port_offset_ps [ps $port_offset]"
  }
}

# ==========================================================================
# Top
# ==========================================================================

# A partition's port registers are clocked at the arrival at its clk pin
# plus its own insertion, from the partition's run of this script with an
# ideal clock edge.
if {$level eq "gj_top"} {
  set part_result $::env(PART_RESULT)
  set part_insertion ""
  if {[file readable $part_result]} {
    set channel [open $part_result]
    regexp "corner $corner clock_mean_ps \\S+ port_mean_ps (\\S+)" [read $channel] -> part_insertion
    close $channel
  }
  if {$part_insertion eq ""} {
    fault "no partition insertion at $corner in $part_result"
  }

  set patterns {u_part*/in_* u_part*/out_* u_part*/ctl_* u_part*/sts_*}
  set group [facing_registers clk [get_pins -filter "direction == output" $patterns] \
    [get_pins -filter "direction == input" $patterns]]
  judge "registers facing partitions" clk $group $core_mean

  if {$part_insertion ne ""} {
    set part_group {}
    foreach inst [get_cells -quiet u_part*] {
      set name [get_full_name $inst]
      set vertex [lindex [[get_pins $name/clk] vertices] 0]
      set pin_arrival [::clock_arrival::at_vertex $vertex rise 1]
      if {![dict exists $pin_arrival clk]} {
        fault "clk does not reach $name/clk"
        continue
      }
      set arrival [lindex [dict values [dict get $pin_arrival clk]] 0]
      dict set part_group "$name port registers" [expr {$arrival + $part_insertion * 1e-12}]
    }
    judge "partition port registers" clk $part_group $core_mean
  }

  set lite_group [facing_registers lite_clk [get_ports -filter "direction == input" s_axil_*] \
    [get_ports -filter "direction == output" s_axil_*]]
  set lite_result [judge "AXI4-Lite registers" lite_clk $lite_group \
    [mean [dict values [dict get $arrivals lite_clk]]]]
  if {$lite_result ne ""} {
    set lite_mean [mean [dict values $lite_group]]
    set port [sta::get_port_pin [get_ports axil_aclk]]
    # The port is the source of the generated clock axil_aclk, whose
    # arrival there is that of lite_clk.
    set forwarded [::clock_arrival::at_vertex [lindex [$port vertices] 0] rise 1]
    if {![dict exists $forwarded axil_aclk]} {
      fault "lite_clk does not reach axil_aclk"
    } else {
      set arrival [lindex [dict values [dict get $forwarded axil_aclk]] 0]
      judge "axil_aclk" lite_clk [list axil_aclk $arrival] $lite_mean
    }
  }
}
close $out

if {$faults > 0} {
  utl::error FLW 82 "port skew at $corner: $faults faults"
}
file rename -force $result.new $result
puts "port skew at $corner passed"
