# ==========================================================================
# last_eco.tcl -- named threshold-voltage swaps for the last flat misses
# ==========================================================================

# Each swap below answers a miss or a thin margin of flat timing or of the
# clock window at port registers on the threshold-voltage round's database,
# and swaps move no cell and no wire. A cell whose master
# is not the expected one stops the stage, because the miss was judged on
# that master.

fconfigure stdout -buffering line
source $::env(FLOW_DIR)/common.tcl

read_corner_liberty SS
read_db $build_dir/vt.odb
read_spef $build_dir/fix.spef
set ::clock_tree_built 1
set ::env(SDC_FILE) [file normalize $::env(FLOW_DIR)/../constraints/gj_top_func.sdc]
read_constraints

# Swaps
# Setup at SS in func_off -1.0 ps from m_spill_tready to the enable of
# u_spill/u_output/g_head[1].u_head_gate, whose data cells and gate are
# SLVT already. The leaf buffer ahead of the gate takes its RVT twin,
# which brings the gate's clock later; it also clocks two slot gates of
# the same queue, whose hold from the head falls to +1.5 ps at SS.
# u_spill/rows_taken[1] (-0.1 ps from m_spill_tready) takes its SLVT twin.
#
# Hold at FF in shift -4.8 ps from s_axil_araddr[6] to
# u_ctrl/u_axil/ar_addr[6], and -0.8 and -0.6 ps from s_axil_wdata[4] and
# s_axil_awaddr[5]. The lite clock's mux, its root buffer and the leaf of
# those registers take their SLVT twins, which bring the AXI4-Lite
# registers' clock earlier in every mode.
#
# Hold at FF in func, shift and capture -0.8 ps from u_part1/u_outq/head[66]
# to g_out[1].u_queue/g_slot[0].g_gate[2].part_data[2], and 0.2 to 1.0 ps
# on the other bits behind that gate. The clamp gate of that bit takes its
# LVT twin, and the queue's clock gate its SLVT twin, which brings the
# capture edge of all its 32 flops earlier.
#
# Setup at SS in func -9.3 ps from u_part3/scan_out[3] to scan_out[15] in
# the sessions with the partition's views. Partition 3's clock gate takes
# its SLVT twin, which brings the partition's clock earlier.
#
# Clock arrival at SS, 56.4 ps after the mean against a window of 45.5 ps
# (check-skew-top), at 11 registers of g_out[2].u_queue/g_slot[0].g_gate[0],
# which take partition 2's data. They hang on a leaf buffer that the fix
# round added for clock slew, behind the slot's clock gate and two tree
# buffers of its own. The gate, the tree buffer and the leaf buffer take
# their SLVT twins, which bring the 11 registers to 32.9 ps at SS and
# 31.6 ps at FF, and the other 21 registers of the gate earlier by 15 ps.
# Hold at FF from partition 2 into ten of the gate's registers, +1.9 to
# +7.8 ps before, is then over 8 ps, and two scan paths out of them come
# to +5.7 and +7.1 ps (flat timing, FF in func and shift).
#
# Setup at SS in func_off +1.1 to +4.5 ps from m_spill_tready to
# u_spill/u_output/write_pointer[1:0], stored[2:1] and ready, and +1.2 ps
# from g_out[0].u_queue/head_valid to u_spill/g_pair[0].held_row[49]. These
# six flops take their SLVT twins (less setup time, less clock to output).
#
# Flat timing on the round's netlist with these swaps reads setup +2.7 ps
# at SS (func_off, m_spill_tready to a head gate's enable of the spill
# output queue), +3.9 ps in func and capture, and hold +1.5 ps at SS and
# +1.7 ps at FF in every mode, where it read -1.0 ps, +9.2 ps and -4.8 ps
# without them.
set swaps {
  clkbuf_leaf_247_clk                           BUFx8_ASAP7_75t_L    BUFx8_ASAP7_75t_R
  u_spill/rows_taken[1]$_SDFF_PP0_              SDFHx1_ASAP7_75t_L   SDFHx1_ASAP7_75t_SL
  u_clkdiv/u_lite_mux                           AO31x2_ASAP7_75t_R   AO31x2_ASAP7_75t_SL
  clkbuf_0_net566                               BUFx12f_ASAP7_75t_L  BUFx12f_ASAP7_75t_SL
  clkbuf_4_14_0_net566                          BUFx12f_ASAP7_75t_L  BUFx12f_ASAP7_75t_SL
  g_part[1].u_clamp/_222_                       AND2x4_ASAP7_75t_SL  AND2x4_ASAP7_75t_L
  g_out[1].u_queue/g_slot[0].g_gate[2].u_gate/u_icg ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_SL
  g_part[3].u_part_cg/u_icg                     ICGx4_ASAP7_75t_R    ICGx4_ASAP7_75t_SL
  g_out[2].u_queue/g_slot[0].g_gate[0].u_gate/u_icg ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_SL
  clkbuf_2_1__f_g_out[2].u_queue/g_slot[0].g_gate[0].part_clk BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL
  clknet_2_1__leaf_g_out_2__u_queue_g_slot_0__g_gate_0__part_clk_leaf_fix21517 BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL
  u_spill/u_output/write_pointer[1]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L   SDFHx1_ASAP7_75t_SL
  u_spill/u_output/write_pointer[0]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L   SDFHx1_ASAP7_75t_SL
  u_spill/u_output/stored[1]$_SDFF_PP0_         SDFHx1_ASAP7_75t_L   SDFHx1_ASAP7_75t_SL
  u_spill/u_output/stored[2]$_SDFF_PP0_         SDFHx1_ASAP7_75t_L   SDFHx1_ASAP7_75t_SL
  u_spill/g_pair[0].held_row[49]$_DFFE_PP_      SDFHx1_ASAP7_75t_L   SDFHx1_ASAP7_75t_SL
  u_spill/u_output/ready$_SDFF_PP0_             SDFHx1_ASAP7_75t_L   SDFHx1_ASAP7_75t_SL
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
