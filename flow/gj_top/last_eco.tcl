# ==========================================================================
# last_eco.tcl -- named threshold-voltage swaps for sign-off's last misses
# ==========================================================================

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
set swaps {
  g_part[3].u_part_cg/u_icg  ICGx4_ASAP7_75t_R     ICGx4_ASAP7_75t_SL
  u_clkdiv/u_lite_mux        AO31x2_ASAP7_75t_R    AO31x2_ASAP7_75t_SL
  clkbuf_0_net566            BUFx12f_ASAP7_75t_L   BUFx12f_ASAP7_75t_SL
  clkbuf_3_6_0_net566        BUFx12f_ASAP7_75t_L   BUFx12f_ASAP7_75t_SL
  clkbuf_4_12__f_net566      BUFx12f_ASAP7_75t_L   BUFx12f_ASAP7_75t_SL
  clkbuf_4_14__f_net566      BUFx12f_ASAP7_75t_L   BUFx12f_ASAP7_75t_SL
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
report_checks -path_delay max -to $watched -format full_clock_expanded -digits 1

write_db $build_dir/last.odb
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/last.v
