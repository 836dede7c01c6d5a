# ==========================================================================
# floorplan.tcl -- outline, way SRAMs and pins of the partition
# ==========================================================================

source $::env(FLOW_DIR)/common.tcl

read_physical_views
read_corner_liberty SS
read_verilog $build_dir/synth.v
link_design gj_part

read_constraints
check_constraints

# ==========================================================================
# Outline
# ==========================================================================

# Flops are counted at the area of their scan twins, which replace them
# before placement, so that the placed partition meets the utilization.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The SRAMs stand in two columns, half the ways in each, under a band of
# logic rows that carries the ports. The height follows the columns and
# the width follows the area.
set srams [sram_instances]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set column_count [expr {([llength $srams] + 1) / 2}]

set height_step 2.16
set width_step 0.432
set height [expr {$height_step * ceil(($column_count * $sram_height + ($column_count - 1) * $sram_gap + $north_band + 1.08) / $height_step)}]

# Each row holds about four tap cells, at both ends and every 25 um.
set tap_area [expr {($height / 0.27) * 4 * 0.108 * 0.27}]
set width [expr {($cell_area + $sram_area + $tap_area) / ($utilization * ($height - 1.08)) + 0.432}]
set width [expr {$width_step * round($width / $width_step)}]
if {$width > $frozen_width} {
  utl::error FLW 76 [format "the netlist needs %.3f um at %.0f%% utilization, over the frozen width of %.3f um" \
    $width [expr {100 * $utilization}] $frozen_width]
}
set width $frozen_width
puts [format "outline %.3f x %.3f um, cells %.1f um2, SRAMs %.1f um2, utilization %.1f%%" $width $height \
  $cell_area $sram_area [expr {100 * ($cell_area + $sram_area + $tap_area) / (($width - 0.432) * ($height - 1.08))}]]

# Two rows are kept free at the south and north edges, so that the outer
# rails get their vias inside the die, and four sites at the west and east
# edges, so that no rail ends on the edge and becomes a supply pin.
set core_margin_y 0.54
set core_margin_x 0.216
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$width - $core_margin_x}] [expr {$height - $core_margin_y}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# ==========================================================================
# Way SRAMs
# ==========================================================================

# Even ways go to the west column, mirrored so that their pins face east,
# and odd ways to the east column, pins facing west. Both columns start at
# the south edge of the core, each SRAM on the M4 track grid (48 nm).
# SRAMs of a column stand sram_gap apart, because an SRAM's lowest M4 pin
# lies 48 nm above its edge and breaks the spacing to an abutting SRAM.
set sram_base 0.576
set index 0
foreach inst $srams {
  set row [expr {$index / 2}]
  set y [expr {$sram_base + $row * ($sram_height + $sram_gap)}]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $core_margin_x $y] -orientation MY
  } else {
    set x [expr {$width - $core_margin_x - $sram_width}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  }
  incr index
}
check_macros

# ==========================================================================
# Rows and taps
# ==========================================================================

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $sram_halo \
  -halo_width_y $sram_halo

# ==========================================================================
# Pins
# ==========================================================================

# Every port leaves on the north edge, toward the top's crossbar strip.
# Rows come in on the west half, rows leave on the east half, and clock,
# reset, control and scan sit between them.
set in_end  [expr {0.45 * $width}]
set out_beg [expr {0.55 * $width}]
set_io_pin_constraint -pin_names [get_ports in_*] -region top:[expr {0.05 * $width}]-$in_end
set_io_pin_constraint -pin_names [get_ports out_*] -region top:$out_beg-[expr {0.95 * $width}]
set_io_pin_constraint -pin_names [get_ports {clk rst ctl_* sts_* scan_* test_mode}] -region top:$in_end-$out_beg

place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 2 -min_distance_in_tracks

write_db $build_dir/floorplan.odb
