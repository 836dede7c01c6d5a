# ==========================================================================
# vt_eco.tcl -- threshold-voltage swaps on the routed top
# ==========================================================================

# A cell and its twins of the other threshold voltages differ only in the
# implant layers, so a swap moves no cell and no wire, and the extraction
# of the fix round stays valid. Each session loads one corner and one
# sign-off mode, because with both corners loaded the timer mixes the
# latencies of the divided lite_clk.

fconfigure stdout -buffering line
source $::env(FLOW_DIR)/common.tcl

set step $::env(ECO_STEP)
set corner $::env(CORNER)
set mode $::env(MODE)
set swap_file $build_dir/vt_swaps.txt

read_corner_liberty $corner
read_db $build_dir/$::env(ECO_FROM).odb
read_spef $build_dir/fix.spef

set ::clock_tree_built 1
set ::env(SDC_FILE) [file normalize $::env(FLOW_DIR)/../constraints/gj_top_$mode.sdc]
read_constraints

# A cell by name or, where its name does not parse as a pattern, as an object
proc cell_of {cell} {
  if {[string match *_p_Instance $cell]} {
    return $cell
  }
  set found [get_cells -quiet $cell]
  if {$found ne ""} {
    return $found
  }
  if {![info exists ::cells_by_name]} {
    set ::cells_by_name [dict create]
    foreach object [get_cells *] {
      dict set ::cells_by_name [get_full_name $object] $object
    }
  }
  if {![dict exists $::cells_by_name $cell]} {
    utl::error FLW 95 "cell $cell is not in the database"
  }
  return [dict get $::cells_by_name $cell]
}

proc master_of {cell} {
  return [get_property [cell_of $cell] ref_name]
}

# Swaps of earlier steps, one "instance master-before master-after" a line
proc read_swaps {} {
  set swaps {}
  if {[file exists $::swap_file]} {
    set file [open $::swap_file]
    foreach line [split [read $file] \n] {
      if {[llength $line] == 3} {
        lappend swaps $line
      }
    }
    close $file
  }
  return $swaps
}

proc swap {name vt reason} {
  set before [master_of $name]
  set after [twin $before $vt]
  if {$after eq "" || $after eq $before} {
    return 0
  }
  replace_cell [cell_of $name] $after
  set name [get_full_name [cell_of $name]]
  lappend ::swaps [list $name $before $after]
  puts "swap $name $before -> $after ($reason)"
  flush stdout
  return 1
}

source $::env(FLOW_DIR)/slow_paths.tcl

proc worst {side} {
  return [expr {[sta::worst_slack_cmd $side] * 1e12}]
}

set swaps [expr {$step eq "setup" ? {} : [read_swaps]}]
set start_swaps [llength $swaps]

# Swaps that the flat session decided are applied here
set applied 0
foreach line $swaps {
  lassign $line name before after
  if {[master_of $name] eq $before} {
    replace_cell [cell_of $name] $after
    incr applied
  }
}
puts "swaps applied from $swap_file: $applied"
puts [format "vt_eco %s at %s in %s from %s.odb: setup %.1f ps, hold %.1f ps, %d swaps so far" \
  $step $corner $mode $::env(ECO_FROM) [worst max] [worst min] $start_swaps]

# ==========================================================================
# Setup step
# ==========================================================================

if {$step eq "setup"} {

  # The partition-to-top path that flat timing reads worst
  report_checks -path_delay max -through [get_pins u_part0/sts_busy] -format full_clock_expanded -digits 1

  # Data slew
  # Drivers over the limit less 20 ps take their SLVT twin.
  set_max_transition 300 [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    swap [get_full_name [get_cells -of_objects $pin]] SL "slew at $name"
  }

  set setup_target 15
  set hold_floor 25

  # Setup
  # On each path short of setup_target, the slowest cell with a faster twin
  # takes it, unless the cell carries a short path as well.
  for {set round 0} {$round < 40} {incr round} {
    set paths [slow_paths max $setup_target 200]
    if {[llength $paths] == 0} {
      break
    }
    set changed 0
    set tried [dict create]
    foreach path $paths {
      lassign $path slack cells
      set best ""
      set best_delay 0
      foreach item $cells {
        lassign $item cell delay master
        if {[dict exists $tried $cell] || [regexp {^(DFF|SDF|ICG|DHL|DLL|TIE|fakeram|gj_part)} $master] ||
            [string match *_SL $master] || [twin $master SL] eq ""} {
          continue
        }
        set output [get_pins -of_objects [cell_of $cell] -filter "direction == output"]
        if {[get_property [lindex $output 0] slack_min] < $hold_floor} {
          continue
        }
        if {$delay > $best_delay} {
          set best $cell
          set best_delay $delay
        }
      }
      if {$best ne ""} {
        dict set tried $best 1
        incr changed [swap $best SL "setup $slack ps"]
      }
    }
    puts [format "setup round %d: %d paths under %d ps, %d swaps, setup now %.1f ps" \
      $round [llength $paths] $setup_target $changed [worst max]]
    if {$changed == 0} {
      break
    }
  }

  # Clock stages of a register
  # A register still short of setup whose clock comes through BUFx2 delay
  # stages of its own (put on port registers' clock pins by the tree and
  # fix rounds) moves its clock by swapping those stages, one at a time.
  # The capturing register takes RVT stages while its inputs keep
  # stage_hold_floor ps of hold and the paths that it launches keep
  # stage_setup_floor ps of setup. The launching register takes SLVT stages
  # while the paths that it launches keep stage_hold_floor ps of hold and
  # its inputs stage_setup_floor ps of setup. Every data cell on the worst
  # path of the fix round at b731a6b, s_spill_tvalid to
  # u_ingress/u_tuple_port/ready, was SLVT already, at -7.4 ps, and the
  # next one, into u_spill/g_pair[0].held_row[50], starts at a register
  # that the fix round's clock window had delayed.
  set stage_setup_floor 30
  set stage_hold_floor 15
  proc clock_stages {register} {
    set stages {}
    set pin [get_pins $register/CLK]
    while {1} {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {$driver eq "" || [llength [get_pins -of_objects [get_nets -of_objects $driver] \
                                      -filter "direction == input"]] != 1} {
        break
      }
      set cell [get_full_name [get_cells -of_objects $driver]]
      if {![string match BUFx2_ASAP7_75t_* [master_of $cell]]} {
        break
      }
      lappend stages $cell
      set pin [get_pins $cell/A]
    }
    return $stages
  }
  proc worst_slack {register direction property} {
    set worst 1e6
    foreach pin [get_pins -of_objects [get_cells $register] -filter "direction == $direction"] {
      set slack [get_property $pin $property]
      if {[string is double -strict $slack] && [get_full_name $pin] ne "$register/CLK"} {
        set worst [expr {min($worst, $slack)}]
      }
    }
    return $worst
  }

  # Path objects do not survive a swap, so the ends are named first.
  set short_paths {}
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    set start_name [expr {[$start is_top_level_port] ? "" : [get_full_name [get_cells -of_objects $start]]}]
    if {![[$path pin] is_top_level_port]} {
      lappend short_paths [list [get_full_name [$path pin]] $start_name]
    }
  }
  foreach item $short_paths {
    lassign $item end_name launch
    set end [get_pins $end_name]
    set capture [get_full_name [get_cells -of_objects $end]]
    foreach {register target} [list $capture R $launch SL] {
      if {$register eq "" || [get_pins -quiet $register/CLK] eq ""} {
        continue
      }
      foreach stage [clock_stages $register] {
        if {[get_property $end slack_max] >= 0} {
          break
        }
        set vt [regsub {.*_} [master_of $stage] {}]
        if {$vt eq $target || ![swap $stage $target "clock of $register, setup [format %.1f [get_property $end slack_max]] ps"]} {
          continue
        }
        if {$register eq $capture} {
          set hold [worst_slack $register input slack_min]
          set setup [worst_slack $register output slack_max]
        } else {
          set hold [worst_slack $register output slack_min]
          set setup [worst_slack $register input slack_max]
        }
        if {$hold < $stage_hold_floor || $setup < $stage_setup_floor} {
          swap $stage $vt [format "revert, hold %.1f ps, setup %.1f ps" $hold $setup]
          break
        }
      }
    }
    puts [format "clock stages for %s: setup now %.1f ps" $end_name [get_property $end slack_max]]
  }

  # Port registers' clocks
  # The latest registers on port paths, within 3 ps of the latest, take
  # an SLVT leaf buffer. Sign-off's extraction puts every clock arrival a
  # few percent earlier than this session's, so the rule is relative.
  set port_registers [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e6] {
    set end [$path pin]
    set start [get_property $path startpoint]
    if {[$end is_top_level_port] && ![$start is_top_level_port]} {
      dict set port_registers [get_full_name [get_cells -of_objects $start]] 1
    } elseif {[$start is_top_level_port] && ![$end is_top_level_port]} {
      dict set port_registers [get_full_name [get_cells -of_objects $end]] 1
    }
  }
  set lite_pins {}
  foreach pin [sta::all_registers -clock lite_clk -clock_pins] {
    lappend lite_pins [get_full_name $pin]
  }
  proc arrival {register} {
    set pin [get_pins $register/CLK]
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  }
  set arrivals {}
  dict for {register unused} $port_registers {
    set pin [get_pins -quiet $register/CLK]
    if {$pin ne "" && [get_full_name $pin] ni $lite_pins && ![string match ICG* [master_of $register]]} {
      lappend arrivals [list $register [arrival $register]]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 1}]] / [llength $arrivals]}]
  set arrivals [lsort -real -decreasing -index 1 $arrivals]
  set latest [lindex $arrivals 0 1]
  puts [format "clk port registers: %d, mean arrival %.1f ps, latest %+.1f ps" [llength $arrivals] $mean \
    [expr {$latest - $mean}]]
  foreach item $arrivals {
    lassign $item register late
    if {$late < $latest - 3} {
      break
    }
    set leaf ""
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $register/CLK]]] {
      if {[get_property $pin direction] eq "output"} {
        set leaf [get_cells -of_objects $pin]
      }
    }
    if {$leaf ne "" && [string match BUF* [master_of $leaf]]} {
      swap $leaf SL [format "clock of %s %+.1f ps from the mean" $register [expr {$late - $mean}]]
    }
    puts [format "register %s %+.1f ps from the mean, now %+.1f ps" $register [expr {$late - $mean}] \
      [expr {[arrival $register] - $mean}]]
  }
}

# ==========================================================================
# Hold step
# ==========================================================================

if {$step eq "hold"} {

  # Paths short of hold_target first give back the SLVT swaps of the setup
  # step on them. AXI4-Lite inputs, whose budget leaves half the lite_clk
  # period to spare, then take slower twins along the path (RVT is the
  # slowest). Other paths keep their cells, since this session's port
  # reference differs from sign-off's by tens of ps in shift mode.
  set hold_target 3
  set slower {SL L L R R R}
  set earlier [dict create]
  foreach swap $swaps {
    if {![dict exists $earlier [lindex $swap 0]]} {
      dict set earlier [lindex $swap 0] [lindex $swap 1]
    }
  }
  for {set round 0} {$round < 6} {incr round} {
    set paths [slow_paths min $hold_target 200]
    if {[llength $paths] == 0} {
      break
    }
    set changed 0
    foreach path $paths {
      lassign $path slack cells start
      set reverted 0
      foreach item $cells {
        set cell [lindex $item 0]
        if {[dict exists $earlier $cell] && [string match *_SL [master_of $cell]] &&
            ![string match *_SL [dict get $earlier $cell]]} {
          lappend swaps [list $cell [master_of $cell] [dict get $earlier $cell]]
          replace_cell [cell_of $cell] [dict get $earlier $cell]
          puts "revert $cell to [dict get $earlier $cell] (hold $slack ps)"
          incr reverted
        }
      }
      if {$reverted > 0} {
        incr changed $reverted
        continue
      }
      if {![string match s_axil_* $start]} {
        continue
      }
      foreach item $cells {
        lassign $item cell delay master
        if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TIE|fakeram|gj_part)} $master] ||
            ![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
          continue
        }
        set next [dict get $slower $vt]
        if {$next ne $vt && [swap $cell $next "hold $slack ps"]} {
          incr changed
          break
        }
      }
    }
    puts [format "hold round %d: %d paths under %d ps, %d changes, hold now %.1f ps" \
      $round [llength $paths] $hold_target $changed [worst min]]
    if {$changed == 0} {
      break
    }
  }
}

# ==========================================================================
# Results
# ==========================================================================

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -violators
puts [format "vt_eco %s at %s in %s: setup %.1f ps (%d endpoints), hold %.1f ps (%d endpoints), %d swaps in this step" \
  $step $corner $mode [worst max] [sta::endpoint_violation_count max] [worst min] \
  [sta::endpoint_violation_count min] [expr {[llength $swaps] - $start_swaps}]]

if {$step ne "report"} {
  set file [open $swap_file w]
  foreach swap $swaps {
    puts $file $swap
  }
  close $file
  write_db $build_dir/$::env(ECO_TO).odb
  write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/$::env(ECO_TO).v
}
