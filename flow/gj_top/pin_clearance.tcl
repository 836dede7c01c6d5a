# ==========================================================================
# pin_clearance.tcl -- moves top pins off the ends of power straps
# ==========================================================================

# The top's pins are placed with the floorplan, before the power grid.
# Where a pin lands in line with a strap of its own layer that ends short
# of the die edge, the gap between them (147 nm at the west and east ends
# of the M6 straps) takes neither a wire nor a via, and the detailed
# router leaves shorts and spacing markers there that no iteration clears
# (runs/top_route.rst, section 7). Before routing, each such pin moves
# along its edge to the nearest free track of its layer, clear of every
# strap of that layer.

# Clearance in nm kept between a pin and a strap beside it, and the
# largest gap in nm, at the strap's end, in which a pin counts as blocked.
set pin_strap_spacing 100
set pin_strap_reach 300

# Only straps that end within a micron of the die edge can block a pin.
proc supply_boxes {block} {
  set die [$block getDieArea]
  set near [$block getDbUnitsPerMicron] ;# one micron
  set boxes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] &&
            ([$box xMin] - [$die xMin] < $near || [$die xMax] - [$box xMax] < $near ||
             [$box yMin] - [$die yMin] < $near || [$die yMax] - [$box yMax] < $near)} {
          lappend boxes [list [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $boxes
}

# Whether a pin box on a layer is blocked by a strap: the strap runs along
# the pin's direction, overlaps it across that direction (with spacing),
# and ends within reach of it.
proc pin_blocked {layer x0 y0 x1 y1 straps} {
  set space $::pin_strap_spacing
  set reach $::pin_strap_reach
  foreach strap $straps {
    lassign $strap strap_layer sx0 sy0 sx1 sy1
    if {$strap_layer ne $layer} {
      continue
    }
    if {$x0 - $reach >= $sx1 || $x1 + $reach <= $sx0 ||
        $y0 - $reach >= $sy1 || $y1 + $reach <= $sy0} {
      continue
    }
    if {$sx1 - $sx0 > $sy1 - $sy0} {
      if {$y0 - $space < $sy1 && $y1 + $space > $sy0} {
        return 1
      }
    } elseif {$x0 - $space < $sx1 && $x1 + $space > $sx0} {
      return 1
    }
  }
  return 0
}

proc clear_pins_of_straps {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set straps [supply_boxes $block]

  # Pin boxes by layer, to keep a moved pin a track away from the others.
  set taken [dict create]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        dict lappend taken $layer $rect
        lappend pins [list $bterm $bpin $layer {*}$rect]
      }
    }
  }

  set moved 0
  foreach pin $pins {
    lassign $pin bterm bpin layer x0 y0 x1 y1
    if {![pin_blocked $layer $x0 $y0 $x1 $y1 $straps]} {
      continue
    }
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    # A pin on the west or east edge moves in y, on the south or north
    # edge in x, along its layer's tracks (origin, count and pitch of the
    # track grid's first pattern).
    set horizontal [expr {$x0 == [$die xMin] || $x1 == [$die xMax]}]
    if {$horizontal} {
      lassign [$grid getGridPatternY 0] origin count step
      set centre [expr {($y0 + $y1) / 2}]
      set half [expr {($y1 - $y0) / 2}]
    } else {
      lassign [$grid getGridPatternX 0] origin count step
      set centre [expr {($x0 + $x1) / 2}]
      set half [expr {($x1 - $x0) / 2}]
    }
    set found 0
    for {set distance 1} {$distance < 200 && !$found} {incr distance} {
      foreach sign {1 -1} {
        set track [expr {$centre + $sign * $distance * $step}]
        set track [expr {$origin + round(double($track - $origin) / $step) * $step}]
        if {$horizontal} {
          set rect [list $x0 [expr {$track - $half}] $x1 [expr {$track + $half}]]
        } else {
          set rect [list [expr {$track - $half}] $y0 [expr {$track + $half}] $y1]
        }
        if {[pin_blocked $layer {*}$rect $straps]} {
          continue
        }
        set clash 0
        lassign $rect nx0 ny0 nx1 ny1
        foreach other [dict get $taken $layer] {
          lassign $other ox0 oy0 ox1 oy1
          if {$nx0 - $step < $ox1 && $nx1 + $step > $ox0 &&
              $ny0 - $step < $oy1 && $ny1 + $step > $oy0} {
            set clash 1
            break
          }
        }
        if {$clash} {
          continue
        }
        foreach box [$bpin getBoxes] {
          odb::dbBox_destroy $box
        }
        odb::dbBox_create $bpin $tech_layer {*}$rect
        $bpin setPlacementStatus PLACED
        dict lappend taken $layer $rect
        puts [format "pin %s on %s moved from (%.3f %.3f) to (%.3f %.3f) um, clear of the straps" \
          [$bterm getName] $layer [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
          [expr {double($nx0) / $dbu}] [expr {double($ny0) / $dbu}]]
        incr moved
        set found 1
        break
      }
    }
    if {!$found} {
      utl::error FLW 90 "no free track near pin [$bterm getName] on $layer"
    }
  }
  puts "pins moved off the power straps: $moved"
}
