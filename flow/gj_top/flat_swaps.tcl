# ==========================================================================
# flat_swaps.tcl -- SLVT swaps on setup paths timed across the hierarchy
# ==========================================================================

# The partition's timing view gives each output pin the worst of the
# partition's paths to it, so the top's session reads a path out of a
# partition differently from flat timing, which sees the real one. This
# session loads both netlists as the flat timing check does and gives the
# top's cells on flat paths short of setup_target their SLVT twins. The
# swaps go to the swap file, and vt_eco.tcl applies them.

set ::flat_load_only 1
source $::env(CHECKS_DIR)/flat_timing.tcl

source $::env(FLOW_DIR)/slow_paths.tcl

set swap_file $::env(SWAP_FILE)
set setup_target 15
set hold_floor 25

proc master_of {cell} {
  return [get_property $cell ref_name]
}

proc twin {master vt} {
  if {![regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$vt" name]} {
    return ""
  }
  return [lindex [get_lib_cells -quiet */$name] 0]
}

proc worst {side} {
  return [expr {[sta::worst_slack_cmd $side] * 1e12}]
}

set swaps {}
puts [format "flat %s at %s: setup %.1f ps, hold %.1f ps" $mode $corner [worst max] [worst min]]

for {set round 0} {$round < 40} {incr round} {
  set paths [slow_paths max $setup_target 300]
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
      lassign $item name delay master
      if {[string match u_part* $name] || [dict exists $tried $name] ||
          [regexp {^(DFF|SDF|ICG|DHL|DLL|TIE|fakeram)} $master] || [string match *_SL $master] ||
          [twin $master SL] eq ""} {
        continue
      }
      set cell [get_cells -quiet $name]
      if {$cell eq ""} {
        continue
      }
      set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
      set hold [get_property $output slack_min]
      if {$hold eq "INF" || $hold < $hold_floor} {
        continue
      }
      if {$delay > $best_delay} {
        set best $name
        set best_delay $delay
      }
    }
    if {$best ne ""} {
      set before [master_of [get_cells $best]]
      set after [twin $before SL]
      dict set tried $best 1
      replace_cell [get_cells $best] $after
      lappend swaps [list $best $before [get_name $after]]
      puts "swap $best $before -> [get_name $after] (flat setup $slack ps)"
      incr changed
    }
  }
  puts [format "flat round %d: %d paths under %d ps, %d swaps, setup now %.1f ps" \
    $round [llength $paths] $setup_target $changed [worst max]]
  if {$changed == 0} {
    break
  }
}

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
puts [format "flat %s at %s: setup %.1f ps, hold %.1f ps, %d swaps" $mode $corner [worst max] [worst min] [llength $swaps]]

set file [open $swap_file a]
foreach swap $swaps {
  puts $file $swap
}
close $file
