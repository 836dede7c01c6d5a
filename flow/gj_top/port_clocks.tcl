# ==========================================================================
# port_clocks.tcl -- port registers brought to the mean clock arrival
# ==========================================================================

# Registers on port paths must arrive within 5% of the period of the mean
# arrival, and the port budgets count from that mean. Most core registers
# sit behind clock gates, whose subtrees put them 60 to 120 ps after the
# registers on the free tree, so a free register at a port is early. Each
# such register gets delay buffers on its own clock pin, one a round, until
# it is at most port_clock_lead ps ahead of the mean. The sourcing script
# defines block and mean_arrival.

# The registers on port paths are found in the functional mode, since in
# the flow's constraints scan_en reaches every register. The flow's
# constraints already hold test_mode low, and unsetting it would leave the
# clock gates' test enables unconstrained.
proc port_registers {} {
  set mode_ports [get_ports scan_en]
  set_case_analysis 0 $mode_ports
  set registers [dict create]
  foreach path [find_timing_paths -path_delay max -scenes SS -from [all_inputs] \
                  -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e6] {
    set pin [$path pin]
    if {![$pin is_top_level_port]} {
      dict set registers [get_full_name [$pin instance]] 1
    }
  }
  # A path's pins begin with its clock network, gates included, so the
  # launching register is the one whose clock pin leads to its own output.
  foreach path [find_timing_paths -path_delay max -scenes SS -to [all_outputs] \
                  -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e6] {
    set pins [[$path path] pins]
    for {set index 0} {$index < [llength $pins] - 1} {incr index} {
      set pin [lindex $pins $index]
      set next [lindex $pins [expr {$index + 1}]]
      if {[$pin is_top_level_port] || [$next is_top_level_port]} {
        continue
      }
      if {[$pin instance] eq [$next instance] && [get_name [$next port]] in {Q QN}} {
        dict set registers [get_full_name [$pin instance]] 1
        break
      }
    }
  }
  unset_case_analysis $mode_ports
  return [dict keys $registers]
}

set port_clock_lead 30
set port_clock_rounds 5

# Core clock pins, without the AXI4-Lite registers, which have a mean of
# their own
set lite_pins {}
foreach pin [sta::all_registers -clock lite_clk -clock_pins] {
  lappend lite_pins [get_full_name $pin]
}
set core_pins {}
foreach pin [sta::all_registers -clock clk -clock_pins] {
  if {[get_full_name $pin] ni $lite_pins} {
    lappend core_pins $pin
  }
}

# A clock gate ends a path at its enable, but is no register.
set port_clock_pins {}
foreach register [port_registers] {
  set pin [get_pins -quiet $register/CLK]
  if {$pin ne "" && [get_full_name $pin] ni $lite_pins &&
      ![string match ICG* [get_name [get_property [get_cells $register] liberty_cell]]]} {
    lappend port_clock_pins $pin
  }
}
puts "core registers on port paths: [llength $port_clock_pins]"

# Registers that face the partitions take the same window, since the
# partitions' port registers are brought to the mean arrival.
set facing_cells {}
foreach cell [get_fanin -to [get_pins -filter "direction == input" {u_part*/in_* u_part*/ctl_*}] \
                -flat -startpoints_only -only_cells] {
  lappend facing_cells $cell
}
foreach cell [get_fanout -from [get_pins -filter "direction == output" {u_part*/out_* u_part*/sts_*}] \
                -flat -endpoints_only -only_cells] {
  lappend facing_cells $cell
}
set facing_pins {}
foreach cell $facing_cells {
  set pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {$pin ne "" && [get_full_name $pin] ni $lite_pins &&
      ![string match ICG* [get_name [get_property $cell liberty_cell]]]} {
    lappend facing_pins $pin
  }
}
set facing_pins [lsort -unique $facing_pins]
puts "core registers facing the partitions: [llength $facing_pins]"
foreach pin $facing_pins {
  if {$pin ni $port_clock_pins} {
    lappend port_clock_pins $pin
  }
}

# A facing register behind a clock gate can be late by the gate and its
# subtree. Its gate moves to the tap that brings the gate's facing
# registers to the mean.
set port_clock_lag 35
set core_mean [mean_arrival $core_pins]
set late_gates [dict create]
foreach pin $facing_pins {
  if {[get_property $pin arrival_max_rise] <= $core_mean + $port_clock_lag} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      dict lappend late_gates [[$driver getInst] getName] $pin
      break
    }
    if {![string match BUF* $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
dict for {gate pins} $late_gates {
  set gate_clock [[$block findInst $gate] findITerm CLK]
  set before [mean_arrival $pins]
  set after [retap $gate_clock $core_mean [list mean_arrival $pins]]
  puts [format "clock gate %s: %d facing registers %.1f ps on average, was %.1f ps, mean %.1f ps" \
    $gate [llength $pins] $after $before $core_mean]
}

set port_clock_buffers 0
for {set round 0} {$round < $port_clock_rounds} {incr round} {
  set core_mean [mean_arrival $core_pins]
  set early {}
  foreach pin $port_clock_pins {
    if {[get_property $pin arrival_max_rise] < $core_mean - $port_clock_lead} {
      lappend early $pin
    }
  }
  puts [format "port clock round %d: mean %.1f ps, %d registers more than %d ps ahead" \
    $round $core_mean [llength $early] $port_clock_lead]
  if {[llength $early] == 0} {
    break
  }
  foreach pin $early {
    set register [get_full_name [$pin instance]]
    set name [string map {/ _ [ _ ] _ $ _ . _} $register]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
      -buffer_name ${name}_port_$round -net_name ${name}_port_clock_$round
    incr port_clock_buffers
  }
  detailed_placement
  estimate_parasitics -placement
}

set spread {}
set core_mean [mean_arrival $core_pins]
foreach pin $port_clock_pins {
  lappend spread [expr {[get_property $pin arrival_max_rise] - $core_mean}]
}
puts [format "port clock buffers %d; port registers %.1f to %.1f ps from the mean %.1f ps" \
  $port_clock_buffers [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] $core_mean]
