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
# then VDD, VSS and VDDGJ straps in turn on M7, M8 and M9, one of each in
# every 10.8 um. The mesh is uniform, so every bump site finds straps of
# its own net under its 16 um pad.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}

add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 3.0 -pitch 10.8 -offset 1.0 -nets {VDD VSS VDDGJ}
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 2.0 -nets {VDD VSS VDDGJ}
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 2.0 -nets {VDD VSS VDDGJ}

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
# Checks
# ==========================================================================

check_supplies
check_power_grid -net VDD
check_power_grid -net VDDGJ
check_power_grid -net VSS

write_db $build_dir/pdn.odb
