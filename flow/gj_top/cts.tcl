# ==========================================================================
# cts.tcl -- clock trees, forwarded clock and repair of the top
# ==========================================================================

source $::env(FLOW_DIR)/backend.tcl

read_corners
read_db $build_dir/stitch.odb
read_constraints
set_wire_parasitics

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*}

set block [ord::get_db_block]
set db [ord::get_db]

# ==========================================================================
# SRAM clock pins
# ==========================================================================

# The tree builder would put the staging SRAMs on the partitions' macro
# tree. Their pins leave the clock net here and join the register tree of
# the same clock once it is built.
set sram_clock_pins {}
foreach inst [sram_instances] {
  set pin [$inst findITerm clk]
  lappend sram_clock_pins $pin [[$pin getNet] getName]
  $pin disconnect
}

# ==========================================================================
# Trees
# ==========================================================================

# The tree builder is kept from balancing by insertion delay. It took each
# clock gate's subtree for a macro and padded the free registers' tree with
# delay buffers (181 with a gate for every 32 flops), which put the gates
# 136 ps ahead of the free registers that launch their enables, and setup
# repair ended at -99.4 ps on a gate enable. Without it the gated registers
# arrive about 75 ps after the free ones and a gate about 90 ps before its
# flops. The partitions' insertion delay is allowed for by hand below.
#
# The tree gets no non-default rule. With the rule, two clock-gate root nets
# of the spill words crossed the staging SRAMs on 59 global-route edges at a
# usage of 400 on a capacity of 0, and the first global-route pass gave an
# overflow of 9,692; with the rule taken off all 853 clock nets it gave
# 7,251 and no such edge. The global router also drops the rule by itself
# once it fails to converge (GRT-0273).
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -no_insertion_delay \
  -apply_ndr none \
  -repair_clock_nets

# ==========================================================================
# Tree queries
# ==========================================================================

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The net at the top of the buffer chain that feeds an instance's input A.
# The chain holds the tree's own buffers and the delay buffers that the
# tree builder puts in front of a subtree to balance it.
proc tree_root {inst} {
  set net [[$inst findITerm A] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc input_driver {inst} {
  set driver [net_driver [[$inst findITerm A] getNet]]
  return [expr {$driver eq "" ? "" : [$driver getInst]}]
}

# The leaf buffer of the tree from root that lies nearest to pin
proc nearest_leaf_buffer {pin root} {
  global block
  lassign [$pin getAvgXY] ok x y
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]] || [tree_root $inst] ne $root} {
      continue
    }
    lassign [[$inst findITerm Y] getAvgXY] ok bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# ==========================================================================
# SRAM clock buffers
# ==========================================================================

# Each SRAM clock pin gets a buffer of its own next to the pin, in the
# logic column, fed from the net two levels above its nearest leaf of the
# core clock tree. The SRAM is then clocked about one buffer ahead of the
# flops, which its write pins need for hold.
set index 0
foreach {pin root} $sram_clock_pins {
  set leaf [nearest_leaf_buffer $pin $root]
  set parent [expr {$leaf eq "" ? "" : [input_driver $leaf]}]
  if {$parent eq ""} {
    utl::error FLW 70 "no branch of the $root tree for [[$pin getInst] getName]"
  }
  set branch [[$parent findITerm A] getNet]

  set buffer [odb::dbInst_create $block [$db findMaster BUFx6f_ASAP7_75t_L] sram_clock_buffer_$index]
  lassign [$pin getAvgXY] ok x y
  set inward [expr {[[$pin getInst] getOrient] eq "MY" ? 3000 : -3000}]
  $buffer setLocation [expr {$x + $inward}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $branch
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts "[[$pin getInst] getName]/clk through [$buffer getName] on [$branch getName], above [$parent getName]"
  incr index
}

# Tree buffers keep four sites clear on both sides, as in the partition,
# because neighbouring tree buffers made the worst spots of static drop.
set_placement_padding -global -left 0 -right 0
set_placement_padding -instances [get_cells {clkbuf_* sram_clock_buffer_*}] -left 4 -right 4
detailed_placement
estimate_parasitics -placement

# ==========================================================================
# Constraints on the built tree
# ==========================================================================

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# ==========================================================================
# Early taps and forwarded clock
# ==========================================================================

source $flow_dir/gj_top/clock_taps.tcl
source $flow_dir/gj_top/forward_clock.tcl

# ==========================================================================
# Port registers
# ==========================================================================

source $flow_dir/gj_top/port_clocks.tcl

# ==========================================================================
# Useful skew
# ==========================================================================

# A register that misses setup while its launch paths keep 100 ps gets its
# clock through a buffer of its own, in two rounds at most. Those on the
# free tree, about 100 ps ahead of the gated registers, are the ones that
# gain.
for {set round 0} {$round < 2} {incr round} {
  if {[delay_failing_clocks 0 cts$round] == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# ==========================================================================
# Repair
# ==========================================================================

# Slew and load are kept a fifth under Liberty's limits. Hold is repaired
# to the top's margin with the delay cells allowed, as in the routed
# stages (guarded_stage.tcl). A hold repair that reaches the buffer limit
# leaves the rest to the routed stages, and the stage goes on.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100 -verbose

# Hold endpoints under the margin at FF, by launch and capture clock and by
# the pin they end on
proc hold_groups {title} {
  global hold_margin
  set groups [dict create]
  foreach path [find_timing_paths -path_delay min -scenes FF -slack_max [expr {$hold_margin * 1e-3}] \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    set launch [expr {$launch eq "" ? "port" : [get_name $launch]}]
    set capture [expr {$capture eq "" ? "port" : [get_name $capture]}]
    set pin [get_property [$path pin] lib_pin_name]
    set kind [expr {$pin eq "SI" ? "scan input" : ($pin eq "D" ? "data input" : "other")}]
    dict incr groups "$launch to $capture, $kind"
  }
  puts "hold endpoints under $hold_margin ps at FF, $title"
  dict for {group count} $groups {
    puts [format "  %-42s %6d" $group $count]
  }
}

proc hold_cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match HB* [[$inst getMaster] getName]] || [string match hold* [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# With both corners loaded, the FF scene takes lite_clk's latency up to its
# divider from SS, which puts the lite_clk registers late at FF and makes
# hold from clk to lite_clk look harder than it is one corner at a time,
# as sign-off times it. Those misses are false and must not drive repair,
# so the exception holds in this session only. The routed stages time hold
# one corner a session.
hold_groups "before repair"
set_false_path -hold -from [get_clocks clk] -to [get_clocks lite_clk]
hold_groups "that drive repair"

set hold_cells_before [hold_cell_count]
unset_dont_use [get_lib_cells $hold_cells]
if {[catch {repair_timing -hold -hold_margin $hold_margin -verbose} message]} {
  puts "hold repair stopped: $message"
}
set_dont_use [get_lib_cells $hold_cells]
puts "hold buffers of the tree stage: [expr {[hold_cell_count] - $hold_cells_before}]"
hold_groups "after repair"

# ==========================================================================
# SLVT share
# ==========================================================================

# The cap counts cells without taps and fill, where placement counted taps
# too. SLVT cells with the most slack go back to LVT, which has the same
# footprint, until the share is under the target.
set cells 0
set slvt {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {![regexp {^(.*)_ASAP7_75t_SL$} [$master getName] -> base]} {
    continue
  }
  set slack 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin_slack [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      if {[string is double -strict $pin_slack]} {
        set slack [expr {min($slack, $pin_slack)}]
      }
    }
  }
  lappend slvt [list $slack $inst $base]
}
set slvt_count [llength $slvt]
set swapped 0
foreach entry [lsort -real -decreasing -index 0 $slvt] {
  lassign $entry slack inst base
  if {$slvt_count <= $slvt_target * $cells || $slack < $slvt_swap_slack} {
    break
  }
  set lvt [$db findMaster ${base}_ASAP7_75t_L]
  if {$lvt ne "NULL"} {
    $inst swapMaster $lvt
    incr slvt_count -1
    incr swapped
  }
}
puts [format "SLVT cells back to LVT: %d, SLVT %d of %d cells without taps (%.1f%%)" \
  $swapped $slvt_count $cells [expr {100.0 * $slvt_count / $cells}]]

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ==========================================================================
# Report
# ==========================================================================

estimate_parasitics -placement
check_constraints
check_supplies
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes FF -group_path_count 3 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
record_stage cts

write_db $build_dir/cts.odb
