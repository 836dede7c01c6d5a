# ==========================================================================
# gj_top_capture.sdc -- at-speed capture mode of the groupjoin top
# ==========================================================================

set constraints [file dirname [info script]]

source [file join $constraints gj_top_clocks.sdc]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Capture mode: test mode on, so clamps, parking and the partition clock
# gates stand open
set_case_analysis 1 [get_ports test_mode]

# Capture mode: registers take their D inputs, the queue clock gates follow
# their enables, and the test mux passes the divider because scan_en is low
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints gj_derate.sdc]
source [file join $constraints gj_top_ports.sdc]
