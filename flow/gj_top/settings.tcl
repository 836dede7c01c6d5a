# ==========================================================================
# settings.tcl -- physical settings of the groupjoin top
# ==========================================================================

set hard_blocks {gj_part}

# Floorplan
set channel       12.0
set keepout_fraction 0.25
set aspect        1.5
set sram_halo     2.0
set block_halo    1.0
set sram_column   20.0
set sram_facing   pairs
set pin_sides {
  s_tuple_*  west
  clk        west
  rst_n      west
  s_spill_*  south
  m_spill_*  south
  m_result_* east
  *          north
}

# Scan
# The divider, its reset history, the AXI4-Lite clear chains and the
# registers that they clear have no scan twin in the kit.
set scan_exclude    {*u_lite_div* *u_clkdiv/rst_history* *u_reset/core_clear_n* *u_reset/lite_clear_n*
                     *u_axil/awready_reg* *u_axil/wready_reg* *u_axil/bvalid_reg* *u_axil/bresp_reg*
                     *u_axil/arready_reg* *u_axil/rvalid_reg* *u_axil/rresp_reg*}
set scan_no_end     {*stage1$_DFF_P_}
set scan_chains     4
set scan_first_port 16
set scan_band       2.7

# Power grid
set rail_width    0.018
set rail_pitch    0.54
set supply_layer  M9
set grid_layers   {M1 M2 M5 M6 M7 M8 M9}

# Placement
set slvt_target  0.22
set slvt_swap_slack 60
# The strip is about a third full, and a target density of 0.6 packed its
# logic around the staging SRAMs into a first global-route overflow of
# 12,437, against 6,649 at 0.45.
set place_density 0.45
set signal_layers M2-M7
set clock_layers  M4-M7
set top_layer     M7
# Global route (flow/gj_top/guarded_stage.tcl)
set route_layer_adjustments {M6 0.10}
set route_iterations 15

# Repair
set hold_margin   8
set hold_cells    {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}
