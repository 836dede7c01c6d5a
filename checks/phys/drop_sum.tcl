# ==========================================================================
# drop_sum.tcl -- static drop of both levels against the rail limit
# ==========================================================================

package require json

lassign $argv part_report top_report

# The drops of the two levels add on the partition's rails. The limit is
# 3% of the supply at 1.25 times the power of the full-rate window of the
# workload run, and the sign-off runs give the drop at that power.
set scale 1.25
set limit 3.0
set rails {
  VDDGJ {VDD VDDGJ}
  VSS   {VSS VSS}
  VDD   {{}  VDD}
}

set faults 0
proc fault {message} {
  global faults
  puts "FAIL  $message"
  incr faults
}

# ==========================================================================
# Sign-off results
# ==========================================================================

# {net {percent feed}} from the ir check of one sign-off report
proc read_drops {path} {
  if {![file readable $path]} {
    fault "no sign-off report $path"
    return {}
  }
  set channel [open $path]
  set report [::json::json2dict [read $channel]]
  close $channel
  if {![dict exists $report checks ir items]} {
    fault "$path holds no ir check"
    return {}
  }
  # A result of an older layout does not count.
  if {![dict exists $report inputs]} {
    fault "$path lists no inputs"
  } else {
    dict for {input digest} [dict get $report inputs] {
      if {[file extension $input] ne ".odb"} {
        continue
      }
      if {![file readable $input]} {
        fault "$path: its database $input is not there to compare"
      } elseif {[lindex [exec sha256sum $input] 0] ne $digest} {
        fault "$path: $input has changed since that run"
      }
    }
  }

  set notes [expr {[dict exists $report checks ir notes] ? [join [dict get $report checks ir notes] "; "] : ""}]
  set drops {}
  foreach item [dict get $report checks ir items] {
    if {![regexp {^drop/(\S+)$} [dict get $item name] -> net]} {
      continue
    }
    if {![regexp {^([0-9.eE+-]+) %} [dict get $item text] -> percent]} {
      fault "$path: drop/$net not understood: [dict get $item text]"
      continue
    }
    set feed ""
    regexp "(?:^|; |: )($net (?:over|at) \[^;\]+)" $notes -> feed
    dict set drops $net [list $percent $feed]
  }
  return $drops
}

set part_drops [read_drops $part_report]
set top_drops [read_drops $top_report]

# ==========================================================================
# Feeds
# ==========================================================================

# The partition is fed over its own supply pins, where the top's grid
# meets it. The top must be fed at the bump sites, given to sign-off as
# source points, because a grid fed over every top strap understates it.
dict for {net entry} $part_drops {
  set feed [lindex $entry 1]
  if {![regexp {over its [0-9]+ pin shapes} $feed]} {
    fault "partition $net is not fed over its pins ('$feed')"
  }
}
dict for {net entry} $top_drops {
  set feed [lindex $entry 1]
  if {![regexp {at the [0-9]+ points of power.sources} $feed]} {
    fault "top $net is not fed at the bump sites ('$feed')"
  }
}

# ==========================================================================
# Sums
# ==========================================================================

puts [format "%-6s %-20s %-20s %8s %8s %7s" rail partition top sum scaled limit]
dict for {rail nets} $rails {
  lassign $nets part_net top_net
  set sum 0.0
  set columns {}
  foreach level {part top} net [list $part_net $top_net] {
    if {$net eq ""} {
      lappend columns "-"
      continue
    }
    set drops [set ${level}_drops]
    if {![dict exists $drops $net]} {
      fault "no drop of $net in the [expr {$level eq "part" ? "partition" : "top"}] report"
      lappend columns "$net missing"
      set sum ""
      continue
    }
    set percent [lindex [dict get $drops $net] 0]
    lappend columns [format "%s %.3f%%" $net $percent]
    if {$sum ne ""} {
      set sum [expr {$sum + $percent}]
    }
  }
  if {$sum eq ""} {
    puts [format "%-6s %-20s %-20s %8s %8s %6.1f%%" $rail {*}$columns - - $limit]
    continue
  }
  set scaled [expr {$scale * $sum}]
  puts [format "%-6s %-20s %-20s %7.3f%% %7.3f%% %6.1f%%" $rail {*}$columns $sum $scaled $limit]
  if {$scaled >= $limit} {
    fault [format "%s: %.3f%% x %.2f = %.3f%%, not under %.1f%%" $rail $sum $scale $scaled $limit]
  }
}

if {$faults > 0} {
  puts "drop sum: $faults faults"
  exit 1
}
puts "drop sum passed on every rail"
