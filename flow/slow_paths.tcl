# ==========================================================================
# slow_paths.tcl -- paths under a slack and threshold-voltage twins
# ==========================================================================

# Read from the text report, which shows each driver pin with its stage
# delay. Walking the path objects after a cell swap crashed OpenROAD.

# {{slack {{cell delay master} ...} startpoint port} ...}, where port is 1
# for a path from or to a port
proc slow_paths {side limit count} {
  sta::redirect_string_begin
  report_checks -path_delay $side -slack_max $limit -group_path_count $count -endpoint_path_count 1 \
    -format full -digits 1
  set text [sta::redirect_string_end]
  set paths {}
  set cells {}
  set data 0
  foreach line [split $text \n] {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
      set cells {}
      set data 0
      set port [regexp {\(input port} $line]
    } elseif {[regexp {^(Endpoint: |\s+\()} $line]} {
      set port [expr {$port || [regexp {\((input|output) port} $line]}]
    } elseif {[regexp {clock network delay|input external delay} $line]} {
      set data 1
    } elseif {[regexp {data arrival time} $line]} {
      set data 0
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
      lappend paths [list $slack $cells $start $port]
    } elseif {$data && [regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$} $line -> delay pin master]} {
      if {[string first / $pin] > 0 && $master ni {in out}} {
        lappend cells [list [string range $pin 0 [expr {[string last / $pin] - 1}]] $delay $master]
      }
    }
  }
  return $paths
}

# The twin of a cell master at another threshold voltage (L, R or SL), or
# an empty string where the libraries have none
proc twin {master vt} {
  if {![regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$vt" name]} {
    return ""
  }
  if {[get_lib_cells -quiet */$name] eq ""} {
    return ""
  }
  return $name
}
