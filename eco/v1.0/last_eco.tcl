# ==========================================================================
# last_eco.tcl -- named threshold-voltage swaps for sign-off's last misses
# ==========================================================================

# Release 1.0's last ECO. It runs as the stage top-last of a checkout of
# commit ddb620e, on that build's threshold-voltage round, and names cells
# of that layout only. The present build has no such stage.
#
# Each swap below answers one miss of a whole sign-off run on the
# threshold-voltage round's database, and swaps move no cell and no wire.
# A cell whose master is not the expected one stops the stage, because the
# miss was judged on that master.

fconfigure stdout -buffering line
source $::env(FLOW_DIR)/common.tcl

read_corner_liberty SS
read_db $build_dir/vt.odb
read_spef $build_dir/fix.spef
set ::clock_tree_built 1
set ::env(SDC_FILE) [file normalize $::env(FLOW_DIR)/../constraints/gj_top_func.sdc]
read_constraints

# Swaps
# Top run 9 (583fb8c): output setup -1.5 ps at SS from u_part3/scan_out[3]
# to scan_out[15] through the clamp, whose cells are all SLVT. Partition
# 3's clock gate takes its SLVT twin, which brings the partition's clock
# earlier; its port registers were the latest at 30.6 ps after the mean.
#
# Top run 9: hold -3.3 ps at FF in shift from s_axil_wstrb[3] to
# u_ctrl/u_axil/w_strobe[3] and from s_axil_awvalid to aw_addr[7], on
# paths that are RVT already. The lite clock's mux in the divider, its
# root buffer and the branch and leaves of those registers take their SLVT
# twins, which bring the AXI4-Lite registers' clock earlier in every mode.
# Flat timing at FF in shift read -7.6 ps before, -0.6 ps with the mux
# and leaves alone, and +2.9 ps with the root and branch as well.
#
# Top run 12 (cb19d14): setup at SS in func -0.9 ps from s_spill_tvalid to
# u_ingress/u_tuple_port/ready, and +1.8 to +6.0 ps from m_spill_tready to
# u_spill/rows_taken[1], u_spill/u_output/stored[2] and
# u_spill/credits_used[1] and [2]. Both inputs come from the south edge,
# and every data cell on those paths is SLVT already. The five registers
# take their SLVT twins, which set up sooner. The clock pins of ready and
# rows_taken[1] each sit behind a chain of BUFx2 delay stages, and the
# first LVT stage of each chain takes its RVT twin, which brings the
# capture edge 2 to 5 ps later. A session
# with the partition's views at SS in func, which read -0.9 ps on ready as
# sign-off did, reads +7.9 ps after these seven swaps (+4.5 ps with the
# four on ready and rows_taken[1] alone). Flat timing reads setup +8.3 ps
# at SS in func_off, where it read -0.6 ps, and hold at FF in func, shift
# and capture stays at +3.0 ps; the worst hold from and into the swapped
# registers at FF is +15.5 ps.
set swaps {
  g_part[3].u_part_cg/u_icg  ICGx4_ASAP7_75t_R     ICGx4_ASAP7_75t_SL
  u_clkdiv/u_lite_mux        AO31x2_ASAP7_75t_R    AO31x2_ASAP7_75t_SL
  clkbuf_0_net566            BUFx12f_ASAP7_75t_L   BUFx12f_ASAP7_75t_SL
  clkbuf_3_6_0_net566        BUFx12f_ASAP7_75t_L   BUFx12f_ASAP7_75t_SL
  clkbuf_4_12__f_net566      BUFx12f_ASAP7_75t_L   BUFx12f_ASAP7_75t_SL
  clkbuf_4_14__f_net566      BUFx12f_ASAP7_75t_L   BUFx12f_ASAP7_75t_SL
  u_ingress/u_tuple_port/ready$_SDFF_PP0_             SDFHx1_ASAP7_75t_L  SDFHx1_ASAP7_75t_SL
  u_ingress_u_tuple_port_ready__SDFF_PP0__port_011736 BUFx2_ASAP7_75t_L   BUFx2_ASAP7_75t_R
  u_spill/rows_taken[1]$_SDFF_PP0_                    SDFHx1_ASAP7_75t_L  SDFHx1_ASAP7_75t_SL
  u_spill_rows_taken_1___SDFF_PP0__port_111826        BUFx2_ASAP7_75t_L   BUFx2_ASAP7_75t_R
  u_spill/u_output/stored[2]$_SDFF_PP0_               SDFHx1_ASAP7_75t_L  SDFHx1_ASAP7_75t_SL
  u_spill/credits_used[1]$_SDFFE_PP0P_                SDFHx1_ASAP7_75t_L  SDFHx1_ASAP7_75t_SL
  u_spill/credits_used[2]$_SDFFE_PP0P_                SDFHx1_ASAP7_75t_L  SDFHx1_ASAP7_75t_SL
}

set watched [get_ports {scan_out[15]}]
puts [format "scan_out\[15\] setup at SS before: %.1f ps" [get_property $watched slack_max]]

set block [ord::get_db_block]
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
foreach {name before after} $swaps {
  if {![dict exists $by_name $name]} {
    utl::error FLW 98 "$name is not in the database"
  }
  set inst [dict get $by_name $name]
  set master [[$inst getMaster] getName]
  if {$master ne $before} {
    utl::error FLW 99 "$name is $master, not $before"
  }
  replace_cell [get_cells [string map {[ \\[ ] \\]} $name]] $after
  puts "swap $name $before -> $after"
}

puts [format "scan_out\[15\] setup at SS after: %.1f ps" [get_property $watched slack_max]]
report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -to $watched -format full_clock_expanded -digits 1

write_db $build_dir/last.odb
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/last.v
