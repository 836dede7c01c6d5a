# ==========================================================================
# clock_taps.tcl -- partition clock gates and divider on early taps
# ==========================================================================

# Two kinds of sink need the core clock earlier than a leaf gives it. A
# partition's registers see its clock pin's arrival plus the insertion
# delay of its view, and the lite_clk registers see the divider's clock
# plus the divider, its gate, the test mux and their own tree. Each is
# moved to the net of the core clock's tree whose arrival brings it to the
# mean arrival at the top's core clock registers. The sourcing script
# defines block, db, net_driver and tree_root.

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Nets driven by a buffer of the tree from the clk port, with the arrival
# at the buffer's output and its place. The SRAMs' own buffers are left
# out.
proc core_tree_nets {} {
  global block
  set nets {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [tree_root $inst] ne "clk" ||
        [string match sram_clock_buffer_* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    lassign [$output getAvgXY] ok x y
    lappend nets [list [$output getNet] \
      [get_property [get_pins [$inst getName]/Y] arrival_max_rise] $x $y]
  }
  return $nets
}

# Moves a clock input to the tree net that brings measure (a command that
# returns the arrival it is judged by) nearest to target. Nets are tried
# in the order of their driver's arrival against the arrival the pin needs,
# which is its present one less the excess, with 0.3 ps for each um of
# distance, and the best eight are tried.
proc retap {iterm target measure} {
  global dbu
  estimate_parasitics -placement
  set now [{*}$measure]
  set pin_now [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
  set wanted [expr {$pin_now - ($now - $target)}]
  lassign [$iterm getAvgXY] ok px py
  set ranked {}
  foreach entry [core_tree_nets] {
    lassign $entry net arrival x y
    set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
    lappend ranked [list [expr {abs($arrival - $wanted) + 0.3 * $distance}] $net]
  }
  set best [$iterm getNet]
  set best_error [expr {abs($now - $target)}]
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 7] {
    set net [lindex $entry 1]
    $iterm disconnect
    $iterm connect $net
    estimate_parasitics -placement
    set error [expr {abs([{*}$measure] - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  $iterm disconnect
  $iterm connect $best
  estimate_parasitics -placement
  return [{*}$measure]
}

# Core clock registers, each with true when a clock gate lies on its
# clock path
proc core_registers {} {
  set registers {}
  foreach pin [sta::all_registers -clock clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set net [$iterm getNet]
    set gated 0
    while {1} {
      set driver [net_driver $net]
      if {$driver eq ""} {
        break
      }
      set master [[[$driver getInst] getMaster] getName]
      if {[string match ICG* $master]} {
        set gated 1
        break
      }
      if {![string match BUF* $master]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    lappend registers $pin $gated
  }
  return $registers
}

proc group_means {} {
  set gated {}
  set free {}
  foreach {pin behind_gate} [core_registers] {
    if {$behind_gate} {
      lappend gated $pin
    } else {
      lappend free $pin
    }
  }
  return [list [mean_arrival $gated] [mean_arrival $free]]
}

set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# Registers behind a clock gate arrive a gate and a subtree (about 90 ps)
# after those on the free tree. Moving the gates to earlier taps took that
# time from their enable paths (-168 ps at the spill output queue's head
# gate, with a gate for a whole entry), and moving 98 gates in one pass to
# upper tree nets made the free registers 138 ps later through the added
# wire. The gates stay, and the free registers that miss setup get useful
# skew below.
lassign [group_means] gated_mean free_mean
puts [format "registers behind clock gates %.1f ps on average, free %.1f ps" $gated_mean $free_mean]

set core_pins {}
foreach {pin behind_gate} [core_registers] {
  lappend core_pins $pin
}
set core_mean [mean_arrival $core_pins]
puts [format "core clock registers %.1f ps on average" $core_mean]

# ==========================================================================
# Partitions
# ==========================================================================

# The partition's port registers must meet the top's mean arrival, so the
# insertion delay is their mean clock arrival inside the partition at SS
# with wires, which the partition's hand-off writes next to its views. The
# middle of the view's shortest and longest tree paths, used before, put
# them 40 ps or more late.
set view [lindex [block_views SS.lib] 0]
set liberty [open $view]
set text [read $liberty]
close $liberty
if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> shortest] ||
    ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> longest]} {
  utl::error FLW 75 "no clock tree paths in $view"
}
set insertion_file [lindex [block_views clock_insertion] 0]
set insertion ""
set source [open $insertion_file]
foreach line [split [read $source] \n] {
  if {[regexp {^port_registers\s+mean\s+([0-9.]+)} $line -> insertion]} {
    break
  }
}
close $source
if {$insertion eq ""} {
  utl::error FLW 79 "no port register mean in $insertion_file"
}
puts [format "partition insertion delay %.1f ps at its port registers, tree paths %.1f to %.1f ps" \
  $insertion $shortest $longest]

# Each partition's clock gate becomes a strong one, stands next to the
# partition's clock pin and takes its clock from an early tap.
proc partition_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# A gate moved onto an upper net of the tree loads it with the wire to the
# partition, which makes the whole tree later (35 ps in a trial), so the
# mean is taken again and the gates are tapped once more.
foreach part [get_cells u_part*] {
  set name [get_full_name $part]
  set clock_pin [[$block findInst $name] findITerm clk]
  set gate [[net_driver [$clock_pin getNet]] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    utl::error FLW 76 "$name/clk is driven by [$gate getName], not by its clock gate"
  }
  $gate swapMaster [$db findMaster ICGx4_ASAP7_75t_R]
  lassign [$clock_pin getAvgXY] ok x y
  $gate setLocation [expr {$x - 2000}] [expr {$y + 1000}]
  $gate setPlacementStatus PLACED
}

for {set round 0} {$round < 2} {incr round} {
  set core_pins {}
  foreach {pin behind_gate} [core_registers] {
    lappend core_pins $pin
  }
  set core_mean [mean_arrival $core_pins]
  set target [expr {$core_mean - $insertion}]
  foreach part [get_cells u_part*] {
    set name [get_full_name $part]
    set gate [[net_driver [[[$block findInst $name] findITerm clk] getNet]] getInst]
    set before [partition_arrival $name/clk]
    set after [retap [$gate findITerm CLK] $target [list partition_arrival $name/clk]]
    puts [format "round %d: %s/clk %.1f ps, was %.1f ps, target %.1f ps from a mean of %.1f ps" \
      $round $name $after $before $target $core_mean]
  }
}
set core_pins {}
foreach {pin behind_gate} [core_registers] {
  lappend core_pins $pin
}
set core_mean [mean_arrival $core_pins]
puts [format "core clock registers %.1f ps on average after the partition taps" $core_mean]

# ==========================================================================
# Divider
# ==========================================================================

proc lite_mean {} {
  return [mean_arrival [sta::all_registers -clock lite_clk -clock_pins]]
}

set divider ""
foreach inst [$block getInsts] {
  if {[string match *u_lite_div [$inst getName]]} {
    set divider $inst
  }
}
if {$divider eq ""} {
  utl::error FLW 77 "no divider register"
}
set before [lite_mean]
set after [retap [$divider findITerm CLK] $core_mean lite_mean]
puts [format "lite_clk registers %.1f ps on average, was %.1f ps" $after $before]

# ==========================================================================
# Shift
# ==========================================================================

# In shift the test mux passes the core clock from its A1 pin to the
# lite_clk tree, which put the lite_clk registers about 130 ps after the
# core clock registers that share their chains (93 hold misses in shift).
# A1 gets its own tap, chosen with the shift mode's case analysis.
proc lite_shift_mean {} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
  set mean [lite_mean]
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  return $mean
}

set test_mux ""
foreach inst [$block getInsts] {
  if {[string match *u_lite_mux [$inst getName]]} {
    set test_mux $inst
  }
}
if {$test_mux eq ""} {
  utl::error FLW 78 "no lite_clk test mux"
}
set before [lite_shift_mean]
set after [retap [$test_mux findITerm A1] $core_mean lite_shift_mean]
puts [format "lite_clk registers in shift %.1f ps on average, was %.1f ps" $after $before]

detailed_placement
estimate_parasitics -placement
