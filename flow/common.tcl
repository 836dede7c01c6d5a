# ==========================================================================
# common.tcl -- platform views and stage checks for every level
# ==========================================================================

set level      $::env(LEVEL)
set build_dir  $::env(BUILD_DIR)
set flow_dir   [file dirname [file normalize [info script]]]
set platform   $::env(FLOW_HOME)/platforms/asap7
set sram       fakeram_256x128
set vt_tags    {L R SL}
set num_cores  [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

set_thread_count $num_cores
source $flow_dir/$level/settings.tcl

# ==========================================================================
# Views
# ==========================================================================

proc read_physical_views {} {
  global platform sram vt_tags
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/$sram.lef
  foreach lef [block_views lef] {
    read_lef $lef
  }
}

# Liberty of one corner (SS, TT or FF). The SRAM has a typical view only,
# which the constraints derate.
proc read_corner_liberty {corner} {
  global platform sram vt_tags
  source $platform/liberty_suppressions.tcl
  set lib_dir $platform/lib/NLDM
  foreach vt $vt_tags {
    set name [string map {L LVT R RVT SL SLVT} $vt]
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${name}_${corner}_nldm_*.lib.gz] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
  }
  read_liberty $lib_dir/$sram.lib
  foreach lib [block_views $corner.lib] {
    read_liberty $lib
  }
}

# Hardened blocks of this level, from the placed partition's views, or
# from the folder that the make file names in BLOCK_VIEWS_DIR
proc block_views {suffix} {
  global build_dir
  set views {}
  foreach block $::hard_blocks {
    set view_dir $build_dir/../$block/views
    if {[info exists ::env(BLOCK_VIEWS_DIR)]} {
      set view_dir $::env(BLOCK_VIEWS_DIR)
    }
    set view [file normalize $view_dir/$block.$suffix]
    if {![file exists $view]} {
      utl::error FLW 4 "view $view of $block not found"
    }
    lappend views $view
  }
  return $views
}

proc set_wire_parasitics {} {
  global platform
  source $platform/setRC.tcl

  # The platform's clock wire (51 ohm/um) is far above M5, where the tree runs.
  set_wire_rc -clock -layer M5
}

# ==========================================================================
# Constraints
# ==========================================================================

# Read the SDC and stop on any warning, since a name that matches nothing
# only warns in OpenSTA.
proc read_constraints {} {
  set sdc $::env(SDC_FILE)
  if {![file exists $sdc]} {
    utl::error FLW 1 "constraints $sdc not found"
  }
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  set warnings [regexp -all -line {^\[WARNING STA-[0-9]+\].*$} $log]
  if {$warnings > 0} {
    utl::error FLW 2 "$warnings warnings while reading $sdc"
  }
}

proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set log [string trim [utl::teeStringEnd]]
  if {$log ne ""} {
    utl::error FLW 3 "check_setup found unconstrained or unclocked logic"
  }
}

# ==========================================================================
# Physical checks
# ==========================================================================

# SRAM instances of this level, in the order of their names
proc sram_instances {} {
  global sram
  set by_name [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $sram} {
      dict set by_name [$inst getName] $inst
    }
  }
  set found {}
  foreach name [lsort -dictionary [dict keys $by_name]] {
    lappend found [dict get $by_name $name]
  }
  return $found
}

proc macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Every macro must be fixed inside the core, on the manufacturing grid, and
# clear of every other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros [macro_instances]
  set faults 0
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      utl::warn FLW 10 "macro $name is not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::warn FLW 11 "macro $name lies outside the core"
      incr faults
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      utl::warn FLW 12 "macro $name is off the manufacturing grid"
      incr faults
    }
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
          [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        utl::warn FLW 13 "macro $name overlaps [$other getName]"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    utl::error FLW 14 "$faults macro faults"
  }
}

# Every supply pin of every instance must sit on a net of its own kind.
proc check_supplies {} {
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr faults
        if {$faults <= 10} {
          utl::warn FLW 20 "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
  if {$faults > 0} {
    utl::error FLW 21 "$faults supply pins unconnected"
  }
}

# ==========================================================================
# Stage report
# ==========================================================================

# One line per stage for the run table: WNS, TNS and hold slack in ps at
# SS, the global placement overflow where known, and the cell area.
proc report_stage {stage {overflow ""}} {
  global build_dir
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set cells 0
  set slvt_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      incr cells
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_cells
      }
    }
  }
  puts [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt_cells [expr {100.0 * $slvt_cells / $cells}]]
  set wns [expr {min(0.0, [sta::worst_slack_cmd max]) * 1e12}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  set line [format "%s,%.1f,%.1f,%.1f,%s,,%.1f" $stage $wns $tns $hold $overflow $cell_area]
  set out [open $build_dir/$stage.metrics w]
  puts $out $line
  close $out
  puts "stage $line"
}
