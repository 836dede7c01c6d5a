# ==========================================================================
# hold_vt.tcl -- hold by threshold-voltage swaps on a routed level
# ==========================================================================

# Each ECO round routes every net again, which moved hold by up to 1.5 ps
# after the repair. A cell and its twins of the other threshold voltages
# differ only in the implant layers, so swaps here move no cell and no
# wire, and the last round's extraction stays valid.

fconfigure stdout -buffering line
source $::env(FLOW_DIR)/backend.tcl

set vt_from $::env(VT_FROM)

read_corners
read_db $build_dir/$vt_from.odb
set_wire_parasitics
read_built_constraints

# After a swap the timer read a setup slack of -885 ps until the wires
# were annotated again, so every swap is followed by a fresh read.
proc annotate {} {
  foreach corner $::corners {
    read_spef -corner $corner $::build_dir/$::vt_from.spef
  }
}
annotate

source $::env(FLOW_DIR)/slow_paths.tcl

proc worst {side} {
  return [expr {[sta::worst_slack_cmd $side] * 1e12}]
}

# Names with brackets do not parse as patterns, so cells are found by
# their full names.
set cells_by_name [dict create]
foreach object [get_cells *] {
  dict set cells_by_name [get_full_name $object] $object
}

proc cell_of {name} {
  return [dict get $::cells_by_name $name]
}

# Worst slack of a cell's data pins on one side, clock pins left out
proc worst_pin_slack {name direction property} {
  set worst 1e6
  foreach pin [get_pins -of_objects [cell_of $name] -filter "direction == $direction"] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set slack [get_property $pin $property]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

set start_setup [worst max]
set start_hold [worst min]
puts [format "hold_vt from %s.odb: setup %.1f ps, hold %.1f ps" $vt_from $start_setup $start_hold]

# ==========================================================================
# Swaps
# ==========================================================================

# On each path short of the target, the slowest cell that has a slower
# twin takes it (RVT is the slowest), so long as the paths through the
# cell keep setup_floor ps of setup and a register's own hold checks do
# not fall below the target.
# The launching register counts as a cell, because most short paths are
# scan links from one register's output straight to the next one's SI.
# Paths from or to a port are left to the level above, so that the
# level's timing views stay as they are.
set hold_target 14
set setup_floor 10
set slower {SL L L R R R}
set swaps {}

for {set round 0} {$round < 8} {incr round} {
  set paths [slow_paths min $hold_target 500]
  if {[llength $paths] == 0} {
    break
  }
  set changed 0
  set tried [dict create]
  foreach path $paths {
    lassign $path slack cells start port
    if {$port} {
      continue
    }
    set best ""
    set best_delay -1
    foreach item $cells {
      lassign $item cell delay master
      if {[dict exists $tried $cell] || [regexp {^(ICG|TIE|fakeram)} $master] ||
          ![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt] || [dict get $slower $vt] eq $vt} {
        continue
      }
      if {![dict exists $cells_by_name $cell] || [worst_pin_slack $cell output slack_max] < $setup_floor} {
        continue
      }
      if {$delay > $best_delay} {
        set best $cell
        set best_delay $delay
      }
    }
    if {$best eq ""} {
      continue
    }
    dict set tried $best 1
    set before [get_property [cell_of $best] ref_name]
    regexp {_ASAP7_75t_(L|R|SL)$} $before -> vt
    set after [twin $before [dict get $slower $vt]]
    if {$after eq ""} {
      continue
    }
    set hold_before [worst_pin_slack $best input slack_min]
    replace_cell [cell_of $best] $after
    annotate
    set setup [expr {min([worst_pin_slack $best output slack_max], [worst_pin_slack $best input slack_max])}]
    set hold [worst_pin_slack $best input slack_min]
    if {$setup < $setup_floor || $hold < min($hold_before, $hold_target)} {
      replace_cell [cell_of $best] $before
      annotate
      puts [format "keep %s %s: setup %.1f ps, own hold %.1f ps with %s" $best $before $setup $hold $after]
      continue
    }
    lappend swaps [list $best $before $after]
    puts "swap $best $before -> $after (hold $slack ps)"
    incr changed
  }
  puts [format "hold round %d: %d paths under %d ps, %d swaps, hold now %.1f ps, setup %.1f ps" \
    $round [llength $paths] $hold_target $changed [worst min] [worst max]]
  if {$changed == 0} {
    break
  }
}

# ==========================================================================
# Results
# ==========================================================================

report_checks -path_delay min -scenes FF -group_path_count 5 -format end -digits 1
report_checks -path_delay max -scenes SS -group_path_count 3 -digits 1

set record [open $build_dir/reports/vt_swaps.txt w]
puts $record "# threshold-voltage swaps for hold: instance, master before, master after"
foreach swap $swaps {
  puts $record [join $swap \t]
}
close $record
puts [format "hold_vt: %d swaps, setup %.1f ps (was %.1f), hold %.1f ps (was %.1f)" \
  [llength $swaps] [worst max] $start_setup [worst min] $start_hold]

write_db $build_dir/vt.odb
file copy -force $build_dir/$vt_from.spef $build_dir/vt.spef
record_stage vt 0 0
