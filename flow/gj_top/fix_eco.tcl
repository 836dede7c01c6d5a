# ==========================================================================
# fix_eco.tcl -- slack, slew and clock fixes on the slew round's top
# ==========================================================================

# The slew round's database (drv.odb) leaves a few kinds of miss that its
# repair cannot see: port and partition-facing registers outside the clock
# window, clock leaves whose wires break the clock slew limit, buffers sized
# from Steiner estimates that drive long routed nets over the slew limit,
# long output wires, and hold at FF. Each edit below is chosen from the
# extracted parasitics of drv.odb, and every other cell stays where it is.

source $::env(FLOW_DIR)/backend.tcl

read_corners
read_db $build_dir/drv.odb
set_wire_parasitics
read_built_constraints

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*}
set report_dir $build_dir/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach corner $corners {
  read_spef -corner $corner $build_dir/drv.spef
}
record_stage fix_start 0

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# A cell by name, timer object or database instance. The names that the
# tree builder derives from nets hold brackets and slashes that do not
# parse as a pattern, so objects are passed where the caller has one.
proc instance_centre {cell} {
  if {[string match *_p_odb__dbInst $cell]} {
    set inst $cell
  } else {
    if {![string match *_p_Instance $cell]} {
      set cell [get_cells $cell]
    }
    set inst [sta::sta_to_db_inst $cell]
  }
  set box [$inst getBBox]
  return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $::dbu}] \
               [expr {double([$box yMin] + [$box yMax]) / 2 / $::dbu}]]
}

proc cell_name {name suffix} {
  return [string map {/ _ [ _ ] _ $ _ . _} $name]_$suffix
}

proc violators {check} {
  sta::redirect_string_begin
  report_check_types $check -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

# ==========================================================================
# Clock gate enables
# ==========================================================================

# A clock gate whose enable is short of gate_setup_target ps at SS takes
# its SLVT twin. The enables of the spill input's slot gates and the spill
# output's head gates come from s_spill_tvalid and m_spill_tready, whose
# pins are on the south edge 150 to 190 um from the gates, and the gates
# take the clock a tree level before the registers behind them, so those
# paths have the least time of any at the top. At SS the enable's setup
# time of ICGx1 is 57.2 ps in RVT and 33.6 ps in SLVT at the smallest
# slews. The SLVT gate also passes the clock 7 to 15 ps sooner, so the
# registers behind it launch earlier; the swap is made here, ahead of the
# clock window and the hold repair below, which see the new arrivals. Made
# in the threshold-voltage round instead, it left scan paths from the
# spill output's head registers 14 ps short of hold at SS.
set gate_setup_target 15
set gates {}
foreach path [find_timing_paths -path_delay max -scenes SS -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $gate_setup_target] {
  set end [$path pin]
  if {[$end is_top_level_port]} {
    continue
  }
  set gate [get_cells -of_objects $end]
  set master [get_property $gate ref_name]
  if {[string match ICG*_ASAP7_75t_\[LR\] $master] && [get_property $end lib_pin_name] eq "ENA"} {
    lappend gates [list [get_full_name $gate] $master [get_property $path slack]]
  }
}
set gates_swapped 0
foreach item [lsort -unique -index 0 $gates] {
  lassign $item gate master slack
  regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL twin
  if {[get_lib_cells -quiet */$twin] eq ""} {
    continue
  }
  replace_cell [get_cells $gate] $twin
  puts [format "clock gate %s: %s -> %s (enable setup %.1f ps)" $gate $master $twin $slack]
  incr gates_swapped
}
puts "clock gates swapped to SLVT: $gates_swapped"

# ==========================================================================
# Clock arrivals
# ==========================================================================

# Registers on port paths, the partitions' ports counted, must keep within
# 45.5 ps of their mean clock arrival. An early one gets BUFx2 stages on
# its own clock pin until it is at most clock_lead ps ahead of the mean of
# the registers on the top's own port paths, as port_clocks.tcl does at
# the tree stage. For a late one, the tree buffer that drives its leaf and
# the one above are made larger where that brings its clock earlier.
set clock_lead 25
set clock_lag 40

set mode_ports [get_ports scan_en]
set_case_analysis 0 $mode_ports
set port_registers [dict create]
foreach path [find_timing_paths -path_delay max -scenes SS -group_path_count 1000000 \
                -endpoint_path_count 1 -slack_max 1e6] {
  set end [$path pin]
  set start [get_property $path startpoint]
  if {[$end is_top_level_port] && ![$start is_top_level_port]} {
    dict set port_registers [get_full_name [get_cells -of_objects $start]] 1
  } elseif {[$start is_top_level_port] && ![$end is_top_level_port]} {
    dict set port_registers [get_full_name [get_cells -of_objects $end]] 1
  }
}
unset_case_analysis $mode_ports
# The partition pins are taken by direction, as check-skew-top takes
# them: in_ready is an output and out_ready an input. Taken by name
# (inputs in_* and ctl_*, outputs out_* and sts_*), the set missed the
# registers behind those two pins, among them u_power/powered_reg, which
# the check then found 79.2 ps early at SS on top run 8.
set partition_patterns {u_part*/in_* u_part*/out_* u_part*/ctl_* u_part*/sts_*}
foreach cell [get_fanin -to [get_pins -filter "direction == input" $partition_patterns] \
                -flat -startpoints_only -only_cells] {
  dict set port_registers [get_full_name $cell] 1
}
foreach cell [get_fanout -from [get_pins -filter "direction == output" $partition_patterns] \
                -flat -endpoints_only -only_cells] {
  dict set port_registers [get_full_name $cell] 1
}

set lite_pins {}
foreach pin [sta::all_registers -clock lite_clk -clock_pins] {
  lappend lite_pins [get_full_name $pin]
}
set arrivals {}
set port_pins {}
foreach register [dict keys $port_registers] {
  set pin [get_pins -quiet $register/CLK]
  if {$pin ne "" && [get_full_name $pin] ni $lite_pins &&
      ![string match ICG* [get_property [get_cells $register] ref_name]]} {
    lappend arrivals [get_property $pin arrival_max_rise]
    lappend port_pins $pin
  }
}
set port_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "registers on port paths: %d, mean arrival %.1f ps" [llength $arrivals] $port_mean]

set clock_stages 0
foreach pin $port_pins {
  set register [get_full_name [get_cells -of_objects $pin]]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival >= $port_mean - $clock_lead} {
    continue
  }
  set stage 0
  while {$stage < 8 && $arrival < $port_mean - $clock_lead} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $register/CLK] \
      -location [instance_centre $register] \
      -buffer_name [cell_name $register clock_fix_$stage] -net_name [cell_name $register clock_net_$stage]
    incr stage
    incr clock_stages
    set arrival [get_property [get_pins $register/CLK] arrival_max_rise]
  }
  puts [format "clock of %s delayed by %d stages, now %+.1f ps from the mean" $register $stage \
    [expr {$arrival - $port_mean}]]
}
puts "clock delay stages added: $clock_stages"

set resized_tree 0
foreach pin $port_pins {
  if {[get_property $pin arrival_max_rise] <= $port_mean + $clock_lag} {
    continue
  }
  set leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  set leaf_input [get_pins -of_objects $leaf -filter "direction == input"]
  set parent [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $leaf_input] \
                -filter "direction == output"]]
  foreach buffer [list $leaf $parent] {
    set master [get_property $buffer ref_name]
    if {![string match BUF* $master] || $master eq "BUFx16f_ASAP7_75t_L"} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    replace_cell $buffer BUFx16f_ASAP7_75t_L
    if {[get_property $pin arrival_max_rise] > $arrival - 2} {
      replace_cell $buffer $master
    } else {
      puts "tree buffer [get_full_name $buffer]: $master -> BUFx16f_ASAP7_75t_L"
      incr resized_tree
    }
  }
  puts [format "late register %s: %+.1f ps from the mean" [get_full_name [get_cells -of_objects $pin]] \
    [expr {[get_property $pin arrival_max_rise] - $port_mean}]]
}
puts "tree buffers resized: $resized_tree"

# ==========================================================================
# Clock slew
# ==========================================================================

# Sinks whose clock slew at SS is over clock_slew ps get a leaf buffer of
# their own, placed among them. The slow leaves hang on long wires, and
# the limit is 60 ps at TT.
#
# A partition's clock pin is left alone. Its clock gate was tapped for the
# partition's insertion, so a buffer would make its registers late, and
# the centre of a partition is no place for one: placed there, the buffer
# was legalised beside the partition and its nets crossed the partition
# on M6 and M7, where the router left 114 markers against the partition's
# blockage and the supply vias (fix round on the rebuilt top). Its slew is
# printed, and sign-off's clock check judges it at TT.
set clock_slew 55
set slow_sinks [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $clock_slew} {
    set sink [get_cells -of_objects $pin]
    if {[get_property $sink ref_name] in $hard_blocks} {
      puts [format "clock pin %s of a partition: slew %.1f ps at SS, left alone" [get_full_name $pin] $slew]
      continue
    }
    dict lappend slow_sinks [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set leaf_buffers 0
dict for {net pins} $slow_sinks {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [instance_centre [get_cells -of_objects $pin]] pin_x pin_y
    set x [expr {$x + $pin_x / [llength $pins]}]
    set y [expr {$y + $pin_y / [llength $pins]}]
  }
  puts [format "leaf %s: %d slow sinks of %d, buffer at (%.1f, %.1f)" $net [llength $pins] \
    [llength [get_pins -of_objects [get_nets $net] -filter "direction == input"]] $x $y]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
    -buffer_name [cell_name $net leaf_fix] -net_name [cell_name $net leaf]
  incr leaf_buffers
}
puts "leaf buffers added: $leaf_buffers"

# ==========================================================================
# Repeaters
# ==========================================================================

# A repeater for one load goes halfway between its driver and the load. A
# halfway point inside a partition or an SRAM moves to the macro's nearest
# edge that lies inside the die.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                              [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
proc point_of {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    return [instance_centre [get_cells -of_objects $pin]]
  }
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $::dbu}] \
               [expr {double([$box yMin] + [$box yMax]) / 2 / $::dbu}]]
}
set die [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
proc clear_of_macros {x y} {
  global macro_boxes die_x0 die_y0 die_x1 die_y1
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] [expr {$x0 - 1}] $y] [list [expr {$x1 - $x}] [expr {$x1 + 1}] $y] \
                      [list [expr {$y - $y0}] $x [expr {$y0 - 1}]] [list [expr {$y1 - $y}] $x [expr {$y1 + 1}]]]
      foreach move [lsort -real -index 0 $moves] {
        lassign $move distance new_x new_y
        if {$new_x > $die_x0 && $new_x < $die_x1 && $new_y > $die_y0 && $new_y < $die_y1} {
          set x $new_x
          set y $new_y
          break
        }
      }
    }
  }
  return [list $x $y]
}
proc halfway_repeater {driver load suffix} {
  lassign [point_of $driver] driver_x driver_y
  lassign [point_of $load] load_x load_y
  lassign [clear_of_macros [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]] x y
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [get_pins $load] -location [list $x $y] \
    -buffer_name [cell_name $load ${suffix}_fix] -net_name [cell_name $load $suffix]
  return [list $x $y]
}

proc distance {from to} {
  lassign [point_of $from] x0 y0
  lassign [point_of $to] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# ==========================================================================
# Data slew
# ==========================================================================

# A buffer that drives a cell pin over the slew limit less a 20 ps margin
# is made a BUFx12f of its own threshold voltage. Resizing keeps the net
# and its extracted parasitics. A load farther than slew_reach um from its
# driver, or one whose driver is no small buffer, gets a repeater halfway
# as well: on the rebuilt top, resizing left place10664/A 184 um from its
# BUFx12f driver at 355 ps, place11295/A 148 um from its driver at 308 ps
# (100.7 ps of wire on the worst setup path after the threshold-voltage
# round) and u_spill/_7638_/B at 429 ps behind an AND2x2 whose 53 um net
# was routed to 39.9 fF. Ports are left to the output repeaters.
set_max_transition 300 [current_design]
set slew_reach 80
set resized 0
set slew_repeaters 0
foreach pin_name [violators -max_slew] {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    continue
  }
  if {[get_property $pin direction] eq "output"} {
    set driver_pin $pin
    set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
  } else {
    set driver_pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set loads [list $pin]
  }
  if {$driver_pin eq ""} {
    continue
  }
  set driver [get_cells -of_objects $driver_pin]
  set master [get_property $driver ref_name]
  set small_buffer [expr {[regexp {^BUFx([0-9]+)f?_ASAP7_75t_(\w+)$} $master -> drive vt] && $drive < 12}]
  if {$small_buffer} {
    puts "slew at $pin_name: [get_full_name $driver] $master -> BUFx12f_ASAP7_75t_$vt"
    replace_cell $driver BUFx12f_ASAP7_75t_$vt
    incr resized
  }
  foreach load $loads {
    set load_name [get_full_name $load]
    if {[get_property $load slew_max] <= 280} {
      continue
    }
    # A partition's or an SRAM's pin is not at its instance's centre.
    set load_master [get_property [get_cells -of_objects $load] ref_name]
    if {$load_master in $hard_blocks || [string match fakeram* $load_master]} {
      continue
    }
    set reach [distance [get_full_name $driver_pin] $load_name]
    if {$reach > $slew_reach || !$small_buffer} {
      lassign [halfway_repeater [get_full_name $driver_pin] $load_name slew] x y
      puts [format "slew at %s: %.1f um from %s, repeater at (%.1f, %.1f)" $load_name $reach \
        [get_full_name $driver_pin] $x $y]
      incr slew_repeaters
    }
  }
}
puts "drivers resized for slew: $resized, repeaters added for slew: $slew_repeaters"
report_check_types -max_slew -max_capacitance -violators

# ==========================================================================
# Long output wires
# ==========================================================================

# Every output port whose driving cell sits more than port_reach um from
# its pin gets a BUFx12f repeater halfway along the wire, moved out of any
# macro, and a small driving buffer is made a BUFx12f of its own threshold
# voltage for the first half. The spill output's pins are on the south
# edge and its port buffers stay beside the spill unit at the north: on
# the rebuilt top 121 outputs were 100 to 277 um from their buffers, and
# m_spill_tdata[129] read 268.3 ps of wire and 813 ps of slew at its pin
# behind a BUFx3 at SS. Chosen only by slack (25 ps), as before, it had no
# repeater, and flat timing, whose mean clock arrival counts the
# partitions' registers, read its setup at -8.8 ps. Slack does not choose
# here, because the slew at the pin is the chip's to take.
set setup_target 25
set port_reach 100
set repeaters 0
set port_drivers_resized 0
set output_names {}
foreach port [all_outputs] {
  lappend output_names [get_full_name $port]
}
foreach port [lsort $output_names] {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set port_x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set port_y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [instance_centre $driver] driver_x driver_y
  set length [expr {abs($port_x - $driver_x) + abs($port_y - $driver_y)}]
  if {$length <= $port_reach} {
    continue
  }
  set master [[$driver getMaster] getName]
  set resized ""
  if {[regexp {^BUFx([0-9]+)f?_ASAP7_75t_(\w+)$} $master -> drive vt] && $drive < 12} {
    replace_cell [sta::find_instance [$driver getName]] BUFx12f_ASAP7_75t_$vt
    set resized ", [$driver getName] $master -> BUFx12f_ASAP7_75t_$vt"
    incr port_drivers_resized
  }
  lassign [clear_of_macros [expr {($port_x + $driver_x) / 2}] [expr {($port_y + $driver_y) / 2}]] x y
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [$net getName] -location [list $x $y] \
    -buffer_name [cell_name $port repeater] -net_name [cell_name $port far]
  puts [format "output %s: %.1f um from its buffer, repeater at (%.1f, %.1f)%s" $port $length $x $y $resized]
  incr repeaters
}
puts "output repeaters added: $repeaters, port drivers resized: $port_drivers_resized"

# ==========================================================================
# Long wires on slow paths
# ==========================================================================

# A wire on a path short of setup_target whose delay at SS is over
# long_wire ps gets a repeater for the load on the path, halfway between
# its driver and that load. The spill inputs climb the channels between
# partitions from the south edge, and on the rebuilt top the slew round
# left 145 um of one such wire undriven (150.2 ps from u_ingress/wire21867
# to u_ingress/place11293 on s_spill_tvalid, setup -60 ps). A halfway
# point inside a partition or an SRAM moves to the macro's nearest edge
# that lies inside the die.
set long_wire 60
sta::redirect_string_begin
report_checks -path_delay max -scenes SS -slack_max $setup_target -group_path_count 200 \
  -endpoint_path_count 1 -fields {input_pins} -format full -digits 1
set text [sta::redirect_string_end]
set long_loads [dict create]
set data 0
set driver ""
foreach line [split $text \n] {
  if {[regexp {^Startpoint:} $line]} {
    set data 0
    set driver ""
  } elseif {[regexp {input external delay|clock network delay} $line]} {
    set data 1
  } elseif {[regexp {data arrival time} $line]} {
    set data 0
  } elseif {$data && [regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$} $line -> delay name master]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      # a port
      set driver $name
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      set driver $name
    } elseif {$delay > $long_wire && $driver ne "" && ![dict exists $long_loads $name]} {
      dict set long_loads $name [list $driver $delay]
    }
  }
}
set wire_repeaters 0
dict for {load item} $long_loads {
  lassign $item driver delay
  lassign [halfway_repeater $driver $load wire] x y
  puts [format "long wire %s to %s: %.1f ps, repeater at (%.1f, %.1f)" $driver $load $delay $x $y]
  incr wire_repeaters
}
puts "wire repeaters added: $wire_repeaters"

# ==========================================================================
# Hold
# ==========================================================================

# Each register input short of hold_target ps at FF or SS, with setup to
# spare, gets delay cells beside it. SS counts too: on the rebuilt top a
# scan path from a spill output head register into a slot register whose
# leaf the clock slew step made later read -13.9 ps of hold at SS, with
# 111 ps between the two clocks. The AXI4-Lite registers are left out,
# because a session with both corners gives lite_clk the slow latency up
# to its divider at FF too and shows hold misses there that sign-off, one
# corner at a time, does not. Partition pins are left out too: a delay
# cell placed for one was routed across the partition on M6 and shorted
# with its blockage, and sign-off's own view passes them.
#
# The new clock leaf buffers and repeaters have no extracted wires in this
# pass, so a register behind a new leaf buffer reads its clock too early.
# The same repair therefore runs again on the first route's extracted
# wires (see Routing below): in the fix round at
# dbdc81b the slot leaf's buffer of the clock slew step put the capture
# clock of g_slot[2].g_gate[2].part_data[13] 67 ps after its launch
# register at FF once routed, and the scan path read -16.9 ps of hold that
# the first pass had not seen.
set hold_target 3
proc repair_hold {pass} {
  global hold_target hold_cells hard_blocks lite_pins
  set added 0
  set tag [expr {$pass eq "extracted" ? "" : "${pass}_"}]
  unset_dont_use [get_lib_cells $hold_cells]
  set hold_pins {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_target \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set pin [$path pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set register [get_full_name [get_cells -of_objects $pin]]
    if {[get_property [get_cells $register] ref_name] in $hard_blocks || "$register/CLK" in $lite_pins} {
      continue
    }
    lappend hold_pins [get_full_name $pin]
  }
  foreach pin_name $hold_pins {
    set register [get_full_name [get_cells -of_objects [get_pins $pin_name]]]
    for {set stage 0} {$stage < 3} {incr stage} {
      set pin [get_pins $pin_name]
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if {$hold >= $hold_target || $setup < 100} {
        break
      }
      insert_buffer -buffer_cell HB2xp67_ASAP7_75t_R -load_pins $pin -location [instance_centre $register] \
        -buffer_name [cell_name $pin_name hold_fix_$tag$stage] -net_name [cell_name $pin_name hold_net_$tag$stage]
      incr added
    }
    puts [format "hold (%s) at %s: %.1f ps after %d cells, setup %.1f ps" $pass $pin_name \
      [get_property [get_pins $pin_name] slack_min] $stage [get_property [get_pins $pin_name] slack_max]]
  }
  set_dont_use [get_lib_cells $hold_cells]
  puts "hold cells added ($pass): $added"
  return $added
}
set hold_cells_added [repair_hold extracted]

report_checks -path_delay max -scenes SS -group_path_count 5 -digits 1
report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1
record_stage fix_edits 0

# ==========================================================================
# Placement of the changes
# ==========================================================================

# Only new and resized cells move. The others are locked around the
# legalisation and placed again after it.
#
# The rows above each partition, up to the first M5 strap, are blocked at
# the grid stage and lose their taps across the partition's width
# (flow/gj_top/pdn.tcl). Their short segments in the channels have no tap
# either, and the repair of the earlier stages had legalised cells there:
# sign-off's placement check found output924 105.5 um from a tap on the
# rebuilt top. For this legalisation each blocked band runs across the
# whole core, and the cells in it are freed to move out.
proc masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc legalise {before} {
  global hard_blocks dbu
  set block [ord::get_db_block]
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

  set core [$block getCoreArea]
  set partition_tops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $hard_blocks} {
      lappend partition_tops [[$inst getBBox] yMax]
    }
  }
  set bands {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box yMin] in $partition_tops} {
      lappend bands [list [$box yMin] [$box yMax]]
    }
  }
  set bands [lsort -unique $bands]
  if {[llength $bands] == 0} {
    utl::error FLW 96 "no margin row blockage above a partition"
  }
  set band_blockages {}
  foreach band $bands {
    lassign $band y0 y1
    lappend band_blockages [odb::dbBlockage_create $block [$core xMin] $y0 [$core xMax] $y1]
  }
  set freed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master] || [string match FILLER* $master]} {
      continue
    }
    set box [$inst getBBox]
    foreach band $bands {
      lassign $band y0 y1
      if {[$box yMin] < $y1 && [$box yMax] > $y0} {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
          $inst setPlacementStatus PLACED
        }
        puts "cell [$inst getName] ($master) in the margin rows at ([expr {[$box xMin] / double($dbu)}],\
          [expr {[$box yMin] / double($dbu)}]) um moves out"
        incr freed
        break
      }
    }
  }
  puts "cells freed from the margin rows: $freed"

  detailed_placement
  foreach blockage $band_blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master] || [string match FILLER* $master]} {
      continue
    }
    set box [$inst getBBox]
    foreach band $bands {
      lassign $band y0 y1
      if {[$box yMin] < $y1 && [$box yMax] > $y0} {
        utl::error FLW 97 "[$inst getName] is still in the margin rows after legalisation"
      }
    }
  }
  check_placement -verbose
}

legalise $before
global_connect

# ==========================================================================
# Routing
# ==========================================================================

# Every signal wire is taken off and the nets are routed again along the
# new guides, as in drv_eco.tcl. Routing only the nets of the changed cells
# stopped the detailed router with DRT-1231 (a scan enable pin without an
# access point) on a net that no edit had touched.
set_global_routing_layer_adjustment M2-$top_layer 0.25

proc route_again {name} {
  global report_dir
  set block [ord::get_db_block]
  pin_access
  global_route -congestion_iterations 100 -congestion_report_file $report_dir/congestion_$name.rpt
  set rewired 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rewired
    }
  }
  puts "nets routed again ($name): $rewired"
  file delete -force $report_dir/${name}_drc.rpt
  detailed_route -output_drc $report_dir/${name}_drc.rpt -drc_report_iter_step 10 -verbose 1
  set markers 0
  if {[file exists $report_dir/${name}_drc.rpt]} {
    set report [open $report_dir/${name}_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
  }
  return $markers
}

set markers [route_again fix_first]

# Hold again on the extracted wires, which the new clock leaf buffers,
# clock delay stages and repeaters have now (see Hold above). Estimated
# from the guides instead, the clock arrivals came out 100 to 250 ps early
# at SS and gave 279 false repairs. Cells added here are legalised like
# the others, and everything is routed once more.
extract_routed $build_dir/fix_first.spef
report_checks -path_delay min -scenes SS -group_path_count 3 -digits 1
report_checks -path_delay min -scenes FF -group_path_count 3 -digits 1
record_stage fix_first_route 0 $markers
set routed_holds [repair_hold routed]
incr hold_cells_added $routed_holds
if {$routed_holds > 0} {
  set placed [dict create]
  dict for {name master} [masters] {
    if {![string match *hold_fix_routed_* $name]} {
      dict set placed $name $master
    }
  }
  legalise $placed
  global_connect
  set markers [route_again fix]
} elseif {[file exists $report_dir/fix_first_drc.rpt]} {
  file copy -force $report_dir/fix_first_drc.rpt $report_dir/fix_drc.rpt
}
puts "hold cells added in the round: $hold_cells_added"

set antenna_nets [check_antennas -report_file $report_dir/antenna_fix.rpt]
puts "router markers $markers, antenna nets $antenna_nets"

check_supplies
write_db $build_dir/fix.odb

extract_routed $build_dir/fix.spef
report_check_types -max_slew -max_capacitance -violators -format end
report_checks -path_delay max -scenes SS -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes FF -group_path_count 3 -digits 1
record_stage fix 0 $markers

if {![design_is_routed]} {
  utl::error FLW 91 "unrouted nets remain after the fix round"
}
if {$markers > 0 || $antenna_nets > 0} {
  utl::warn FLW 92 "$markers router markers and $antenna_nets antenna nets remain, see $report_dir"
}
