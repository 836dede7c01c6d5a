# ==========================================================================
# settings.tcl -- physical settings of the groupjoin partition
# ==========================================================================

set hard_blocks {}

# Floorplan
set utilization   0.54
# The outline froze with the RTL at 92.448 x 181.44 um. The top's 1.5 to 1
# outline needs a partition at least that wide to hold the upright staging
# SRAMs above the partitions with channels of at most 12 um, so a netlist
# of less area keeps the frozen width at a lower utilization.
set frozen_width  92.448
set utilization_allowance 3.0
set keepout_fraction 0
set sram_facing   column
set pin_sides     {* north}
set north_band    12.0
set sram_halo     2.0
set sram_gap      0.288
set pin_layer     M5

# Scan
set scan_exclude {}
set scan_no_end  {}
set scan_chains  4
set scan_first_port 0
set scan_band    2.7

# Power grid
set rail_width    0.018
set rail_pitch    0.54
set m5_width      0.12
set m5_pitch      3.24
set m6_width      0.288
set m6_pitch      5.4
set supply_layer  M6
set grid_layers   {M1 M2 M5 M6}

# Placement
set slvt_target  0.22
set slvt_swap_slack 60
set place_density 0.62
set signal_layers M2-M5
set clock_layers  M4-M5
set top_layer     M5
