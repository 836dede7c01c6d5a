# ==========================================================================
# check_floorplan.tcl -- placed design against floorplan and scan targets
# ==========================================================================

source $::env(FLOW_DIR)/common.tcl

read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults 0

proc verdict {ok message} {
  global faults
  if {$ok} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr faults
  }
}

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# ==========================================================================
# Utilization
# ==========================================================================

# Cells, taps and macros over the core, as the specification counts it.
# Placement repair may add up to the allowance above the target. Fill cells
# of a routed database are left out.
if {[info exists utilization]} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set utilization_pct [expr {100.0 * $used / $core_area}]
  set low [expr {100.0 * $utilization}]
  set high [expr {$low + $utilization_allowance}]
  if {[info exists frozen_width]} {
    # A frozen outline sets the width, so a netlist of less area lies under
    # the target. The outline and the upper bound are judged, and the
    # shortfall is reported.
    set width [expr {double([$die dx]) / $dbu}]
    verdict [expr {abs($width - $frozen_width) < 0.001 && $utilization_pct <= $high}] \
      [format "utilization %.1f%% at the frozen width %.3f um (target %.0f%%, at most %.1f%%)" \
        $utilization_pct $width $low $high]
    if {$utilization_pct < $low - 0.5} {
      puts [format "note  utilization %.1f%% under the %.0f%% target, set by the frozen outline" $utilization_pct $low]
    }
  } else {
    verdict [expr {$utilization_pct >= $low - 0.5 && $utilization_pct <= $high}] \
      [format "utilization %.1f%% (target %.0f%%, at most %.1f%%)" $utilization_pct $low $high]
  }
}

# SLVT share of the cells at this level, taps and fill left out. The
# specification's limit is 25%. It is judged once the level is routed,
# because placement returns SLVT cells to LVT only after global placement.
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
set slvt_pct [expr {$cells > 0 ? 100.0 * $slvt_cells / $cells : 100.0}]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set slvt_text [format "SLVT %d of %d cells, %.1f%% (at most 25%%)" $slvt_cells $cells $slvt_pct]
if {$routed} {
  verdict [expr {$cells > 0 && $slvt_pct <= 25.0}] $slvt_text
} else {
  puts "note  $slvt_text, judged once routed"
}

# Channels between hardened blocks, and from the last one to the east edge
set blocks {}
foreach inst [macro_instances] {
  if {[[$inst getMaster] getName] in $hard_blocks} {
    lappend blocks [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
if {[llength $blocks] > 0} {
  set blocks [lsort -integer -index 0 $blocks]
  set widths {}
  set previous_end ""
  foreach span $blocks {
    if {$previous_end ne ""} {
      lappend widths [um [expr {[lindex $span 0] - $previous_end}]]
    }
    set previous_end [lindex $span 1]
  }
  lappend widths [um [expr {[$die xMax] - $previous_end}]]
  set widest [lindex [lsort -real $widths] end]
  verdict [expr {$widest <= $channel}] "channels $widths um (at most $channel)"
}

# ==========================================================================
# Pins
# ==========================================================================

proc pin_edge {box} {
  global die
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set expected ""
  foreach {pattern edge} $pin_sides {
    if {[string match $pattern $name]} {
      set expected $edge
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edge [pin_edge $box]
      if {$edge ne $expected} {
        lappend misplaced "$name ($edge, expected $expected)"
      }
    }
  }
}
verdict [expr {[llength $misplaced] == 0}] \
  "pin sides of $signal_pins signal ports, [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# ==========================================================================
# Macros
# ==========================================================================

# The side of a macro that carries its signal pins, in die coordinates
proc macro_pin_side {inst} {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      set rect [lindex $geometry 1]
      lappend xs [$rect xMin] [$rect xMax]
      lappend ys [$rect yMin] [$rect yMax]
    }
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  if {[lindex $xs end] - [lindex $xs 0] < [lindex $ys end] - [lindex $ys 0]} {
    if {[lindex $xs 0] == [$box xMin]} { return west }
    return east
  }
  if {[lindex $ys 0] == [$box yMin]} { return south }
  return north
}

# Each SRAM's pins face the logic it serves: a partition's columns face the
# central logic column, the top's staging SRAMs in rows face the strip's
# middle, and those in pairs face the logic column between the two of a
# pair, taken from west to east.
set west_to_east {}
foreach inst [sram_instances] {
  lappend west_to_east [list [[$inst getBBox] xMin] [$inst getName]]
}
set west_to_east [lsort -integer -index 0 $west_to_east]

foreach inst [sram_instances] {
  set box [$inst getBBox]
  set side [macro_pin_side $inst]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch $sram_facing {
    column {
      set target [expr {([$die xMin] + [$die xMax]) / 2}]
      set expected [expr {$center_x < $target ? "east" : "west"}]
    }
    strip {
      set strip_bottom 0
      foreach block_inst [macro_instances] {
        if {[[$block_inst getMaster] getName] in $hard_blocks} {
          set strip_bottom [expr {max($strip_bottom, [[$block_inst getBBox] yMax] + round($channel * $dbu))}]
        }
      }
      set target [expr {($strip_bottom + [$die yMax]) / 2}]
      set expected [expr {$center_y < $target ? "north" : "south"}]
    }
    pairs {
      set rank [lsearch -index 1 -exact $west_to_east [$inst getName]]
      set expected [expr {$rank % 2 == 0 ? "east" : "west"}]
    }
    default {
      set expected "a known sram_facing (column, strip or pairs), not $sram_facing"
    }
  }
  verdict [expr {$side eq $expected}] \
    "[$inst getName] [$inst getOrient] at ([um [$box xMin]], [um [$box yMin]]), pins $side, expected $expected"
}

# Macros keep their rows horizontal. A FinFET SRAM turned by 90 degrees
# cannot be built, and its M4 pins and straps would run across the layer.
foreach inst [macro_instances] {
  verdict [expr {[$inst getOrient] in {R0 R180 MX MY}}] \
    "[$inst getName] orientation [$inst getOrient] (R0, R180, MX or MY)"
}

set grid [$tech getManufacturingGrid]
foreach inst [macro_instances] {
  lassign [$inst getOrigin] x y
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED} && $x % $grid == 0 && $y % $grid == 0}] \
    "[$inst getName] fixed on the manufacturing grid"
}

# ==========================================================================
# Keep-out
# ==========================================================================

# A square at the north-east corner, its side a fraction of the height
if {$keepout_fraction > 0} {
  set side [expr {round($keepout_fraction * [$die dy])}]
  set kx0 [expr {[$die xMax] - $side}]
  set ky0 [expr {[$die yMax] - $side}]
  set kx1 [$die xMax]
  set ky1 [$die yMax]
  proc in_keepout {x0 y0 x1 y1} {
    upvar kx0 kx0 ky0 ky0 kx1 kx1 ky1 ky1
    return [expr {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1}]
  }

  set intruders 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      incr intruders
    }
  }
  verdict [expr {$intruders == 0}] "no instance in the keep-out ($intruders found)"

  set low_wires 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [$via getBottomLayer]
        }
        if {[$layer getRoutingLevel] < 8 &&
            [in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          incr low_wires
        }
      }
    }
  }
  verdict [expr {$low_wires == 0}] "no supply wire below M8 in the keep-out ($low_wires found)"

  # Routed signal wires and vias, each widened by half its layer's width.
  # A via counts by its bottom layer.
  set decoder [odb::dbWireDecoder]
  set low_nets {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    set previous {}
    set intrudes 0
    while {!$intrudes} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                    $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set layer [$decoder getLayer]
        set previous {}
      } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        lassign [$decoder getPoint] x y
        if {$previous eq ""} {
          set previous [list $x $y]
        }
        lassign $previous px py
        set half [expr {[$layer getWidth] / 2}]
        if {[$layer getRoutingLevel] < 8 &&
            [in_keepout [expr {min($x, $px) - $half}] [expr {min($y, $py) - $half}] \
                        [expr {max($x, $px) + $half}] [expr {max($y, $py) + $half}]]} {
          set intrudes 1
        }
        set previous [list $x $y]
      } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA] && $previous ne ""} {
        set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $previous px py
        if {[[$via getBottomLayer] getRoutingLevel] < 8 && [in_keepout $px $py [expr {$px + 1}] [expr {$py + 1}]]} {
          set intrudes 1
        }
        set layer [$decoder getLayer]
      } elseif {$op == $odb::dbWireDecoder_RECT && $previous ne ""} {
        lassign $previous px py
        if {[$layer getRoutingLevel] < 8 && [in_keepout $px $py [expr {$px + 1}] [expr {$py + 1}]]} {
          set intrudes 1
        }
      }
    }
    if {$intrudes} {
      lappend low_nets [$net getName]
    }
  }
  verdict [expr {[llength $low_nets] == 0}] \
    "no signal wire or via below M8 in the keep-out ([llength $low_nets] nets [lrange $low_nets 0 4])"

  set placement_blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
      set placement_blocked 1
    }
  }
  verdict $placement_blocked "placement blockage covers the keep-out"

  set blocked_layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
      lappend blocked_layers [[$box getTechLayer] getName]
    }
  }
  set open_layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 1 &&
        [$layer getRoutingLevel] < 8 && [$layer getName] ni $blocked_layers} {
      lappend open_layers [$layer getName]
    }
  }
  verdict [expr {[llength $open_layers] == 0}] "routing blocked on M1 to M7 in the keep-out (open: $open_layers)"
}

# ==========================================================================
# Layers
# ==========================================================================

# The flow's settings and every pin against the specification's limits
set limits [open $flow_dir/../signoff/$level.limits.toml]
set limits_text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(\w+)"} $limits_text -> limit_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits_text -> limit_supply_layer
set limit_level [[$tech findLayer $limit_layer] getRoutingLevel]

verdict [expr {$top_layer eq $limit_layer}] "top signal layer $top_layer (limit $limit_layer)"
verdict [expr {[lindex [split $signal_layers -] 1] eq $limit_layer && [lindex [split $clock_layers -] 1] eq $limit_layer}] \
  "signal layers $signal_layers, clock layers $clock_layers"

set high_pins 0
set supply_pin_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ni $supply_pin_layers} {
          lappend supply_pin_layers [$layer getName]
        }
      } elseif {[$layer getRoutingLevel] > $limit_level} {
        incr high_pins
      }
    }
  }
}
verdict [expr {$high_pins == 0}] "signal pins on $limit_layer or below ($high_pins above)"

# No signal pin may touch a supply wire of its layer.
set supply_boxes [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict lappend supply_boxes [[$box getTechLayer] getName] \
          [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set shorted {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {![dict exists $supply_boxes $layer]} {
        continue
      }
      foreach wire [dict get $supply_boxes $layer] {
        lassign $wire x0 y0 x1 y1
        if {[$box xMin] <= $x1 && $x0 <= [$box xMax] && [$box yMin] <= $y1 && $y0 <= [$box yMax]} {
          lappend shorted [$bterm getName]
          break
        }
      }
    }
  }
}
verdict [expr {[llength $shorted] == 0}] "signal pins clear of supply wires ([llength $shorted] touching [lrange $shorted 0 4])"
verdict [expr {$supply_pin_layers eq [list $supply_layer] && $supply_layer eq $limit_supply_layer}] \
  "supply pins on $supply_pin_layers (limit $limit_supply_layer)"

set wire_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      # Min-area patches inside via stacks (DRCFILL) are part of the vias.
      if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} {
        continue
      }
      if {[[$box getTechLayer] getName] ni $wire_layers} {
        lappend wire_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set stray_layers {}
foreach layer $wire_layers {
  if {$layer ni $grid_layers} {
    lappend stray_layers $layer
  }
}
verdict [expr {[llength $stray_layers] == 0 && [llength $wire_layers] > 0}] \
  "grid on [lsort $wire_layers] (allowed $grid_layers)"

# ==========================================================================
# Scan
# ==========================================================================

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
    set excluded 0
    foreach pattern $scan_exclude {
      if {[string match $pattern [$inst getName]]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      lappend plain_flops [$inst getName]
    }
  }
}
verdict [expr {[llength $scan_flops] > 0 && [llength $plain_flops] == 0}] \
  "[llength $scan_flops] scan flops, [llength $plain_flops] registers outside the chains [lrange $plain_flops 0 4]"

# Walk from a net back through buffers and inverters to its source
proc net_source {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        return [list port [$bterm getName]]
      }
      return [list none ""]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [list $inst [[$driver getMTerm] getName]]
  }
}

set enable_faults 0
set stitched 0
foreach inst $scan_flops {
  if {[net_source [[$inst findITerm SE] getNet]] ne {port scan_en}} {
    incr enable_faults
  }
  if {[[$inst findITerm SI] getNet] ne [[$inst findITerm D] getNet]} {
    incr stitched
  }
}
verdict [expr {$enable_faults == 0}] "scan enables driven from scan_en ($enable_faults not)"

if {$stitched == 0} {
  puts "note  chains not stitched yet"
} else {
  set visited [dict create]
  set chain_lengths {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [expr {$scan_first_port + $chain}]
    set length 0
    set source [net_source [[$block findBTerm "scan_out\[$port\]"] getNet]]
    while {[lindex $source 0] ni {port none} && [lindex $source 1] eq "QN"} {
      set inst [lindex $source 0]
      if {[dict exists $visited $inst]} {
        break
      }
      dict set visited $inst $chain
      incr length
      set source [net_source [[$inst findITerm SI] getNet]]
    }
    lappend chain_lengths $length
    verdict [expr {$source eq [list port "scan_in\[$port\]"]}] \
      "chain from scan_in\[$port\] to scan_out\[$port\], $length flops"
  }
  verdict [expr {[dict size $visited] == [llength $scan_flops]}] \
    "every scan flop in one chain ([dict size $visited] of [llength $scan_flops], lengths $chain_lengths)"
}

# ==========================================================================
# Verdict
# ==========================================================================

if {$faults > 0} {
  utl::error FLW 50 "$level floorplan check: $faults faults"
}
puts "$level floorplan check passed"
