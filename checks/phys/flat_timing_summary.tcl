# ==========================================================================
# flat_timing_summary.tcl -- verdict over every corner and mode
# ==========================================================================

lassign $argv run_dir corners modes
set faults 0
set rows {}

proc fault {message} {
  global faults
  puts "FAIL  $message"
  incr faults
}

# Physical-only cells have no Liberty and become black boxes on linking.
set allowed {
  {module (TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+ not found\. Creating black box}
}

# ==========================================================================
# Sessions
# ==========================================================================

foreach corner $corners {
  foreach mode $modes {
    set stem $run_dir/${corner}_$mode
    set name "$corner $mode"

    if {![file readable $stem.rc]} {
      fault "$name: no exit status, the session did not run"
      continue
    }
    set status [string trim [read [set channel [open $stem.rc]]]]
    close $channel
    if {$status ne "0"} {
      fault "$name: session exited with status $status (124 is the time limit), see $stem.log"
    }

    if {[file readable $stem.log]} {
      set channel [open $stem.log]
      set log [read $channel]
      close $channel
      foreach line [split $log \n] {
        if {![regexp {^(Warning|Error)} $line]} {
          continue
        }
        set known 0
        foreach pattern $allowed {
          if {[regexp $pattern $line]} {
            set known 1
          }
        }
        if {!$known} {
          fault "$name: $line"
        }
      }
    } else {
      fault "$name: no log"
    }

    if {![file readable $stem.result]} {
      fault "$name: no result"
      continue
    }
    set channel [open $stem.result]
    set line [string trim [read $channel]]
    close $channel
    set number {(-?[0-9]+\.[0-9]+|-?[0-9]+)}
    set partition {(-?[0-9]+\.[0-9]+|off)}
    if {![regexp "^corner $corner mode $mode setup_wns_ps $number setup_tns_ps $number hold_wns_ps $number hold_tns_ps $number part_setup_ps $partition part_hold_ps $partition unannotated (\[0-9\]+) seconds $number top_spef (yes|no)\$" \
            $line -> setup_wns setup_tns hold_wns hold_tns part_setup part_hold unannotated seconds top_spef]} {
      fault "$name: result line not understood: '$line'"
      continue
    }
    lappend rows [list $corner $mode $setup_wns $setup_tns $hold_wns $hold_tns $part_setup $part_hold $seconds $top_spef]
    if {$setup_wns < 0} {
      fault "$name: setup WNS $setup_wns ps, TNS $setup_tns ps"
    }
    if {$hold_wns < 0} {
      fault "$name: hold WNS $hold_wns ps, TNS $hold_tns ps"
    }
    if {$unannotated > 0} {
      fault "$name: $unannotated drivers of loaded nets without parasitics, see $stem.log"
    }
    if {$top_spef ne "yes"} {
      fault "$name: the top's SPEF was not read"
    }
  }
}

# ==========================================================================
# Table
# ==========================================================================

puts ""
# Slack in ps. The partition columns give the worst endpoint inside the
# four copies.
puts [format "%-6s %-9s %10s %13s %10s %13s %10s %10s %8s %9s" \
  corner mode "setup WNS" "setup TNS" "hold WNS" "hold TNS" "part setup" "part hold" seconds "top SPEF"]
foreach row $rows {
  puts [format "%-6s %-9s %10.1f %13.1f %10.1f %13.1f %10s %10s %8.0f %9s" {*}$row]
}
if {[file readable $run_dir/started]} {
  set channel [open $run_dir/started]
  set started [string trim [read $channel]]
  close $channel
  puts [format "wall time %d s" [expr {[clock seconds] - $started}]]
}
puts ""

if {$faults > 0 || [llength $rows] == 0} {
  puts "flat timing: $faults faults"
  exit 1
}
puts "flat timing passed at [join $corners {, }] in [join $modes {, }]"
