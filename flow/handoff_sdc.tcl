# ==========================================================================
# handoff_sdc.tcl -- flat constraints of one sign-off mode
# ==========================================================================

source $::env(FLOW_DIR)/backend.tcl

set mode $::env(MODE)
set handoff_dir $build_dir/handoff

read_corners
read_db $build_dir/final.odb
foreach corner $corners {
  read_spef -corner $corner $handoff_dir/$level.spef
}

# The port budgets count from the register nearest the mean clock arrival
# at both corners. The mode's SDC is read on the routed level with its
# parasitics, so the written file names that register as a reference pin
# and needs no Tcl of its own.
read_built_constraints
write_sdc -no_timestamp -digits 4 $handoff_dir/$level.$mode.sdc
