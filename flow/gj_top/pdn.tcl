# ==========================================================================
# pdn.tcl -- power grid of the top, VDD, VDDGJ and VSS
# ==========================================================================

source $::env(FLOW_DIR)/common.tcl

read_db $build_dir/floorplan.odb

# ==========================================================================
# Supply nets
# ==========================================================================

# The partitions' own VDD pins go to the switched rail VDDGJ. Every other
# cell and the staging SRAMs stay on VDD. VSS is shared.
add_global_connection -net VDDGJ -inst_pattern {u_part[0-9]+} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDGJ

# ==========================================================================
# Core grid
# ==========================================================================

# Rails on M1 and M2, VDD straps on M5 and M6 for the strip and channels,
# then VDD, VSS and VDDGJ straps in turn on M7, M8 and M9. The partitions
# draw their current at their centres, so their VDDGJ and VSS straps are
# set as dense as the upper layers allow: one of each net every 5.4 um on
# M7, which signals use for under 3% of its tracks, and every 9.0 um on M8
# and M9 at 1.8 um, under the 2.0 um width limit and with the 1.0 um that
# wide metal must keep apart. Against one of each every 10.8 um at 0.544
# and 1.6 um, the drop at the partitions' centres fell from 2.16% to
# 1.46% (VDDGJ) and from 2.23% to 1.36% (VSS). The mesh is uniform, so
# every bump site finds straps of its own net under its 16 um pad.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}

add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.2 -pitch 5.4 -offset 1.0 -nets {VDD VSS VDDGJ}
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.2 -pitch 9.0 -offset 2.0 -nets {VDD VSS VDDGJ}
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.2 -pitch 9.0 -offset 2.0 -nets {VDD VSS VDDGJ}

# Vias between M6 and M7, and between M8 and M9, stand 34 nm apart by
# default, under the spacing that the cut rules ask for.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ==========================================================================
# Partitions and staging SRAMs
# ==========================================================================

# Each partition offers VDD and VSS pins on M6, which the M7 straps above
# meet.
define_pdn_grid -name partition -macro -cells gj_part -voltage_domains CORE \
  -halo [list $block_halo $block_halo $block_halo $block_halo]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# Upright, the staging SRAMs carry their M4 supply bars across the strip.
# Each gets M5 straps of its own, which meet the bars below and the core
# grid's M6 straps above. A strap that straddles an SRAM edge gets no via
# there (PDN-0110), which is harmless because those over the body carry
# the current.
suppress_message PDN 110
define_pdn_grid -name sram -macro -cells $sram -voltage_domains CORE \
  -halo [list $sram_halo 0 $sram_halo 0]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.9 -nets {VDD VSS}
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# VDDGJ reaches no cell of the strip, so its straps there would look like
# stubs and be trimmed, and with them the mesh above the partitions.
pdngen -skip_trim

# ==========================================================================
# Partition margin rows
# ==========================================================================

# The core's M5 straps stop at each partition's halo, so the rails of the
# rows between a partition's north edge and the first strap meet the grid
# only in the channels. Cells there made the worst static drop of the top
# (17.6 mV along 48 um of rail). Those rows get a hard placement blockage,
# up to the first row edge that an M5 strap reaches.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]
set row_edges {}
foreach row [$block getRows] {
  lappend row_edges [[$row getBBox] yMin]
}
set row_edges [lsort -integer -unique $row_edges]

set margin_blockages 0
foreach inst [macro_instances] {
  if {[[$inst getMaster] getName] ni $hard_blocks} {
    continue
  }
  set box [$inst getBBox]
  set strap_bottom ""
  foreach swire [[$block findNet VDD] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m5} {
        continue
      }
      if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] && [$wire yMin] >= [$box yMax]} {
        if {$strap_bottom eq "" || [$wire yMin] < $strap_bottom} {
          set strap_bottom [$wire yMin]
        }
      }
    }
  }
  if {$strap_bottom eq ""} {
    utl::error FLW 73 "no M5 strap north of [$inst getName]"
  }
  set blocked_top ""
  foreach edge $row_edges {
    if {$edge >= $strap_bottom} {
      set blocked_top $edge
      break
    }
  }
  if {$blocked_top eq ""} {
    utl::error FLW 74 "no row edge above the M5 straps north of [$inst getName]"
  }
  set halo [expr {round($block_halo * $dbu)}]
  set core [$block getCoreArea]
  set left [expr {max([$box xMin] - $halo, [$core xMin])}]
  set right [expr {min([$box xMax] + $halo, [$core xMax])}]
  set region [list [expr {$left / double($dbu)}] [expr {[$box yMax] / double($dbu)}] \
                   [expr {$right / double($dbu)}] [expr {$blocked_top / double($dbu)}]]
  create_blockage -region $region

  # Taps and end caps in those rows would fail the placement check, and
  # rows without cells need none.
  set removed 0
  foreach cell [$block getInsts] {
    if {![string match TAPCELL* [[$cell getMaster] getName]]} {
      continue
    }
    set cell_box [$cell getBBox]
    if {[$cell_box yMin] < $blocked_top && [$cell_box yMax] > [$box yMax] &&
        [$cell_box xMax] > $left && [$cell_box xMin] < $right} {
      odb::dbInst_destroy $cell
      incr removed
    }
  }
  puts "[$inst getName] margin rows: $removed taps and end caps removed"
  puts [format "%s margin rows blocked from y = %.3f to %.3f um, M5 straps from %.3f um" \
    [$inst getName] [lindex $region 1] [lindex $region 3] [expr {$strap_bottom / double($dbu)}]]
  incr margin_blockages
}
if {$margin_blockages == 0} {
  utl::error FLW 75 "no partition found for the margin rows"
}

# ==========================================================================
# Checks
# ==========================================================================

check_supplies
check_power_grid -net VDD
check_power_grid -net VDDGJ
check_power_grid -net VSS

write_db $build_dir/pdn.odb
