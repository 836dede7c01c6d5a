# ==========================================================================
# mode_timing.tcl -- placed timing of the top in one sign-off mode
# ==========================================================================

# Run with MODE (func, func_off, shift or capture) and STAGE (a database
# of the build folder), for example from make top-mode-timing.

source $::env(FLOW_DIR)/common.tcl

set mode $::env(MODE)
set stage $::env(STAGE)
set report_dir $build_dir/reports
file mkdir $report_dir

read_db $build_dir/$stage.odb
read_corner_liberty SS
set ::env(SDC_FILE) [file normalize $::env(FLOW_DIR)/../constraints/gj_top_$mode.sdc]
read_constraints
set_wire_parasitics
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 \
  -format end > $report_dir/${stage}_$mode.end.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $report_dir/${stage}_$mode.paths.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
puts [format "mode %s at %s: WNS %.1f ps, TNS %.1f ps, failing endpoints %d" $mode $stage \
  [expr {min(0, [sta::worst_slack_cmd max]) * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [sta::endpoint_violation_count max]]
