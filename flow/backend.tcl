# ==========================================================================
# backend.tcl -- corners and stage records after placement
# ==========================================================================

source $::env(FLOW_DIR)/common.tcl

set corners {SS FF}

# ==========================================================================
# Views
# ==========================================================================

# Each library is named by its issue, as the platform's configuration
# names it, since some corners hold two issues of a group.
set liberty_issues {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}

proc corner_liberty {corner} {
  global platform sram vt_tags liberty_issues
  set files {}
  foreach vt $vt_tags {
    set name [string map {L LVT R RVT SL SLVT} $vt]
    dict for {group issue} $liberty_issues {
      lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${name}_${corner}_nldm_$issue
    }
  }
  lappend files $platform/lib/NLDM/$sram.lib
  return $files
}

# Setup is repaired at SS and hold at both corners, in one session. The
# SRAM has a typical view only, which serves both corners under the
# constraints' derate.
proc read_corners {} {
  global platform corners
  define_corners {*}$corners
  source $platform/liberty_suppressions.tcl
  foreach corner $corners {
    foreach file [corner_liberty $corner] {
      read_liberty -corner $corner $file
    }
    foreach file [block_views $corner.lib] {
      read_liberty -corner $corner $file
    }
  }
}

# ==========================================================================
# Constraints
# ==========================================================================

# After the tree the port budgets count from the registers' mean clock
# arrival, which the SDC finds once the clock is propagated.
proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}

# ==========================================================================
# Parasitics
# ==========================================================================

# extract_parasitics annotates nothing by itself once corners are defined,
# so its SPEF is written and read back for every corner.
proc extract_routed {spef} {
  global platform corners
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# ==========================================================================
# Useful skew
# ==========================================================================

proc clock_arrivals {} {
  set arrivals {}
  foreach pin [sta::all_registers -clock_pins] {
    lappend arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

# A register that misses setup at SS while the paths it launches keep
# 100 ps of slack gets its clock through a buffer of its own. Only a
# register whose clock is less than limit ps behind the mean arrival is
# delayed, since the registers at ports must keep within 5% of the period
# of it. Returns the number of buffers added.
proc delay_failing_clocks {limit suffix} {
  set arrivals [clock_arrivals]
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / double([dict size $arrivals])}]

  # Endpoints are named before any other query, which would free the paths.
  set registers {}
  foreach path [find_timing_paths -path_delay max -scenes SS -slack_max 0 -group_path_count 50 -endpoint_path_count 1] {
    if {![[$path pin] is_top_level_port]} {
      lappend registers [get_full_name [[$path pin] instance]]
    }
  }

  set chosen {}
  foreach register [lsort -unique $registers] {
    set clock_pin [get_pins -quiet $register/CLK]
    if {$clock_pin eq ""} {
      continue
    }
    # A clock gate of the top ends a path at its enable, but is no register.
    if {![dict exists $arrivals [get_full_name $clock_pin]]} {
      continue
    }
    set late [expr {[dict get $arrivals [get_full_name $clock_pin]] - $mean}]
    set launch [get_property [get_pins $register/QN] slack_max]
    if {$late < $limit && $launch > 100} {
      lappend chosen $register $late
    }
  }

  foreach {register late} $chosen {
    set name [string map {/ _ [ _ ] _ $ _ . _} $register]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $register/CLK] \
      -buffer_name ${name}_skew_$suffix -net_name ${name}_clock_$suffix
    puts [format "clock of %s delayed, %.1f ps from the mean before" $register $late]
  }
  puts "registers given useful skew: [expr {[llength $chosen] / 2}]"
  return [expr {[llength $chosen] / 2}]
}

# ==========================================================================
# Stage record
# ==========================================================================

# One line for the run table: setup WNS and TNS at SS, the worst hold of
# both corners, all in ns, then overflow, router markers and cell area.
proc record_stage {stage {overflow ""} {markers ""}} {
  global build_dir
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set cells 0
  set slvt_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match FILLER* [$master getName]]} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      incr cells
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_cells
      }
    }
  }
  puts [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt_cells [expr {100.0 * $slvt_cells / $cells}]]
  set slow [sta::find_scene SS]
  set wns [expr {min(0.0, [sta::worst_slack_scene $slow max]) * 1e9}]
  set tns [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e9}]
  set hold 1.0
  foreach corner {SS FF} {
    set hold [expr {min($hold, [sta::worst_slack_scene [sta::find_scene $corner] min] * 1e9)}]
  }
  set line [format "%s,%.3f,%.3f,%.3f,%s,%s,%.1f" $stage $wns $tns $hold $overflow $markers $cell_area]
  set out [open $build_dir/$stage.metrics w]
  puts $out $line
  close $out
  puts "stage $line"
}
