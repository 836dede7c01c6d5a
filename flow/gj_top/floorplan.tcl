# ==========================================================================
# floorplan.tcl -- outline, partitions, staging SRAMs and pins of the top
# ==========================================================================

source $::env(FLOW_DIR)/common.tcl

read_physical_views
read_corner_liberty SS
read_verilog $build_dir/synth.v
link_design gj_top

read_constraints
check_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# ==========================================================================
# Outline
# ==========================================================================

# The partitions stand in one row across the south, one channel apart and
# one channel from the east edge. Their pitch is a whole number of 0.432 um
# steps (site and M5 pitch), rounded down so no channel exceeds its limit.
set partitions {}
foreach inst [macro_instances] {
  if {[[$inst getMaster] getName] eq "gj_part"} {
    dict set partitions [$inst getName] $inst
  }
}
set partition_names [lsort -dictionary [dict keys $partitions]]
set part_master [[dict get $partitions [lindex $partition_names 0]] getMaster]
set part_width [microns [$part_master getWidth]]
set part_height [microns [$part_master getHeight]]
set part_count [llength $partition_names]

set step 0.432
set core_margin_x 0.216
set core_margin_y 0.54
set part_x0 0.432
set part_y0 0.576
set part_pitch [expr {$step * floor(($part_width + $channel) / $step)}]
set width [expr {$step * floor(($part_x0 + ($part_count - 1) * $part_pitch + $part_width + $channel) / $step)}]
set height [expr {2.16 * round($width / $aspect / 2.16)}]
set keepout [expr {$keepout_fraction * $height}]
puts [format "outline %.3f x %.3f um, partition pitch %.3f um, keep-out %.3f um" \
  $width $height $part_pitch $keepout]

# The keep-out is rounded outward to the site and row grid. The core is an
# L that leaves it out, so it gets no rows, and its notch stands two rows
# and two sites clear, so the rails along it get their vias outside.
set core_right [expr {$width - $core_margin_x}]
set core_top [expr {$height - $core_margin_y}]
set keepout_left [expr {$step * floor(($width - $keepout) / $step)}]
set keepout_bottom [expr {2.16 * floor(($height - $keepout) / 2.16)}]
set notch_x [expr {$keepout_left - $core_margin_x}]
set notch_y [expr {$keepout_bottom - $core_margin_y}]
initialize_floorplan -die_area [list 0 0 $width 0 $width $height 0 $height] \
  -core_area [list $core_margin_x $core_margin_y $core_right $core_margin_y \
                   $core_right $notch_y $notch_x $notch_y \
                   $notch_x $core_top $core_margin_x $core_top] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# ==========================================================================
# Partitions
# ==========================================================================

set index 0
foreach name $partition_names {
  set x [expr {$part_x0 + $index * $part_pitch}]
  place_macro -macro_name $name -location [list $x $part_y0] -orientation R0
  incr index
}

# ==========================================================================
# Staging SRAMs
# ==========================================================================

# The strip runs along the north from the west edge to the keep-out, one
# channel above the partitions. An SRAM stands upright, since a FinFET
# SRAM may only be mirrored, never turned, so it must span the strip from
# the channel to the top of the core.
set part_top [expr {$part_y0 + $part_height}]
set part_channel [expr {$part_pitch - $part_width}]
set strip_bottom [expr {$part_top + $part_channel}]
set strip_top [expr {$height - $core_margin_y}]

set srams [sram_instances]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

if {$strip_top - $strip_bottom < $sram_height} {
  utl::error FLW 70 [format "strip %.2f um high above the partitions' channel, an upright staging SRAM needs %.2f um" \
    [expr {$strip_top - $strip_bottom}] $sram_height]
}

# Signals on M5 to M7 cross the strip over the SRAMs, so the SRAM may
# obstruct nothing above M4.
set m4_level [[[ord::get_db_tech] findLayer M4] getRoutingLevel]
foreach obstruction [$sram_master getObstructions] {
  set layer [$obstruction getTechLayer]
  if {$layer ne "NULL" && [$layer getRoutingLevel] > $m4_level} {
    utl::error FLW 71 "$sram obstructs [$layer getName], above M4"
  }
}

# Two pairs, each with its pins facing a column of staging logic between
# its SRAMs: the west SRAM mirrored (MY, pins east), the east one R0 (pins
# west). The pairs stand back to back, one halo each apart. Every burst
# reads one of the four SRAMs into the spill output, whose pins lie in the
# two east channels, so the group ends at the west edge of the first of
# those channels, above the third partition.
set pair_width [expr {2 * $sram_width + $sram_column}]
set group_width [expr {2 * $pair_width + 2 * $sram_halo}]
set group_right [expr {$part_x0 + 2 * $part_pitch + $part_width}]
set group_left [expr {$step * round(($group_right - $group_width) / $step)}]
if {$group_left < $core_margin_x} {
  utl::error FLW 72 [format "staging SRAMs need %.1f um west of %.1f um" $group_width $group_right]
}

# The SRAM stands as high as the core allows, on the M4 pitch so that its
# pins meet the tracks, and leaves the channel above the partitions clear
# for their pins.
set sram_y [expr {0.048 * floor(($strip_top - $sram_height) / 0.048)}]
set offsets [list 0 [expr {$sram_width + $sram_column}] \
                 [expr {$pair_width + 2 * $sram_halo}] \
                 [expr {$pair_width + 2 * $sram_halo + $sram_width + $sram_column}]]
set index 0
foreach inst $srams {
  set orient [expr {$index % 2 ? "R0" : "MY"}]
  set x [expr {$step * round(($group_left + [lindex $offsets $index]) / $step)}]
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orient
  set box [$inst getBBox]
  puts [format "%s %s at (%.3f, %.3f) (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  incr index
}
check_macros

# ==========================================================================
# Keep-out
# ==========================================================================

# No cell and no wire below M8 in the north-east square, which the chip
# leaves to its process and temperature monitor.
set keepout_box [list $keepout_left $keepout_bottom $width $height]
create_blockage -region $keepout_box
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  lassign $keepout_box x0 y0 x1 y1
  odb::dbObstruction_create $block $layer \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# ==========================================================================
# Channels
# ==========================================================================

# Logic placed low in a channel is wired across the partitions beside it,
# whose LEF leaves the top no horizontal track. Soft blockages keep the
# placer out of the channels and out of the band under the staging SRAMs,
# while buffers may still stand there.
set channel_blockages 0
set edges {}
foreach name $partition_names {
  set box [[dict get $partitions $name] getBBox]
  lappend edges [microns [$box xMin]] [microns [$box xMax]]
}
lappend edges $width
for {set index 1} {$index < [llength $edges] - 1} {incr index 2} {
  set x0 [lindex $edges $index]
  set x1 [lindex $edges [expr {$index + 1}]]
  create_blockage -region [list $x0 0 $x1 $part_top] -soft
  incr channel_blockages
}
create_blockage -region [list $group_left $part_top [expr {$group_left + $group_width}] $sram_y] -soft
puts "soft blockages: $channel_blockages channels and the band under the staging SRAMs"

# ==========================================================================
# Rows and taps
# ==========================================================================

# Macros get no halo above or below, because the staging SRAMs span the
# strip and a halo there would take rows from the channel above the
# partitions.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $sram_halo \
  -halo_width_y 0

# ==========================================================================
# Pins
# ==========================================================================

# Tuples, clock and reset enter the strip from the west, results leave east
# along the east channel below the keep-out, and AXI4-Lite, power handshake
# and scan sit on the north edge of the strip.
set strip_right $keepout_left
set_io_pin_constraint -pin_names [get_ports {s_tuple_* clk rst_n}] -region left:$strip_bottom-$strip_top
set_io_pin_constraint -pin_names [get_ports m_result_*] -region right:1-[expr {$height - $keepout - 1}]
set_io_pin_constraint -pin_names [get_ports {s_axil_* axil_* pm_* scan_* test_mode}] -region top:1-[expr {$strip_right - 1}]

# The spill streams leave south through the channels, where their wires can
# be buffered, rather than over the partitions. Each stream takes one
# channel, so that no logic low in a channel serves two of them: read-back
# the first channel, toward the ingress, and spilled rows the third, at the
# east end of the staging SRAMs. A channel holds about 400 pins on M5 and
# M7 at one track apart.
set channels {}
for {set index 1} {$index <= $part_count} {incr index} {
  set left [expr {$part_x0 + ($index - 1) * $part_pitch + $part_width}]
  set right [expr {$index < $part_count ? $part_x0 + $index * $part_pitch : $width}]
  lappend channels [format "bottom:%.3f-%.3f" [expr {$left + 0.5}] [expr {$right - 0.5}]]
}
set_io_pin_constraint -pin_names [get_ports s_spill_*] -region [lindex $channels 0]
set_io_pin_constraint -pin_names [get_ports m_spill_*] -region [lindex $channels 2]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks

write_db $build_dir/floorplan.odb
