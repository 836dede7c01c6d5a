# ==========================================================================
# handoff.tcl -- abstract, timing model and parasitics of one corner
# ==========================================================================

source $::env(FLOW_DIR)/backend.tcl

set corner $::env(CORNER)
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

# One corner a session, since with several loaded every model takes the
# slow clock-to-output.
source $platform/liberty_suppressions.tcl
foreach file [corner_liberty $corner] {
  read_liberty $file
}
foreach file [block_views $corner.lib] {
  read_liberty $file
}
read_db $build_dir/final.odb

# ==========================================================================
# Parasitics
# ==========================================================================

# The kit has one set of extraction rules, so the SS session extracts and
# the other corners read its SPEF.
if {$corner eq "SS"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $handoff_dir/$level.spef
}

# extract_parasitics leaves the timer without wires here too, so every
# corner reads the SPEF back. The SS models were written without it until
# this was found, with the partition's clock-to-output arcs 141 ps short
# (sts_busy 368 ps against 509 ps) and its tree 40 ps short.
read_spef $handoff_dir/$level.spef

# ==========================================================================
# Constraints
# ==========================================================================

# write_timing_model counts the clock port's driving cell into every arc,
# which hides hold at the top, so the models are timed without it.
set sdc_in [open $::env(SDC_FILE)]
set sdc_out [open $handoff_dir/$level.$corner.sdc w]
foreach line [split [read $sdc_in] \n] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
set ::env(SDC_FILE) $handoff_dir/$level.$corner.sdc
read_built_constraints

# ==========================================================================
# Views
# ==========================================================================

write_timing_model -library_name ${level}_$corner -cell_name $level $handoff_dir/$level.$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$level.lef
  write_verilog -remove_cells {FILLER* TAPCELL*} $handoff_dir/$level.v
}

# The top lands its straps on both rails of the abstract.
if {$corner eq "SS"} {
  set lef [open $handoff_dir/$level.lef]
  set text [read $lef]
  close $lef
  foreach {rail use} {VDD POWER VSS GROUND} {
    if {![regexp "PIN $rail\\s+DIRECTION INOUT ;\\s+USE $use ;" $text]} {
      utl::error FLW 90 "the abstract has no $use pin $rail"
    }
  }
}
