# ==========================================================================
# handoff_readback.tcl -- read every timing and abstract view back
# ==========================================================================

source $::env(FLOW_DIR)/backend.tcl

set handoff_dir [file normalize $::env(HANDOFF_DIR)]
set modes $::env(MODES)
set view_corners {SS TT FF}

proc view {suffix} {
  global handoff_dir level
  return $handoff_dir/$level.$suffix
}

# A fault is counted and the read-back goes on. stop ends it where no
# later view can be read without this one.
set faults 0

proc fault {file message} {
  incr ::faults
  puts [format "readback  %-20s FAIL %s" [file tail $file] $message]
}

proc stop {file message} {
  utl::error FLW 100 "[file tail $file]: $message"
}

proc report_view {file message} {
  puts [format "readback  %-20s %s" [file tail $file] $message]
}

# Runs a read command and returns its warnings and errors, so that a name
# that matches nothing cannot pass as a warning only.
proc complaints_of {script} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $script} message]
  set log [utl::teeStringEnd]
  set complaints [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $log]
  if {$failed && [llength $complaints] == 0} {
    lappend complaints $message
  }
  return $complaints
}

# ==========================================================================
# Abstract
# ==========================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_tags {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$sram.lef
foreach lef [block_views lef] {
  read_lef $lef
}

set lef_file [view lef]
set complaints [complaints_of {read_lef $lef_file}]
if {[llength $complaints] > 0} {
  stop $lef_file "[lindex $complaints 0] (the first of [llength $complaints] warnings and errors)"
}
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  stop $lef_file "no macro $level"
}
if {![$master isBlock]} {
  stop $lef_file "macro $level is not of class BLOCK"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

set signal_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins [$mterm getName]
  } else {
    lappend signal_pins [$mterm getName]
  }
  if {[llength [$mterm getMPins]] == 0} {
    stop $lef_file "pin [$mterm getName] has no shape"
  }
}
if {[llength $signal_pins] == 0} {
  stop $lef_file "no signal pin"
}
set supply_pins [lsort $supply_pins]
report_view $lef_file [format "macro %s %.3f x %.3f um, %d signal pins, supply pins %s" \
  $level $width $height [llength $signal_pins] [join $supply_pins ", "]]

# ==========================================================================
# Power intent
# ==========================================================================

# No installed tool reads UPF 2.1 (read_upf stops at upf_version), so the
# supply ports are compared with the abstract's supply pins as text.
set upf_file [view upf]
set upf [open $upf_file]
set upf_ports {}
foreach {line port} [regexp -all -inline -line {^\s*create_supply_port\s+(\S+)} [read $upf]] {
  lappend upf_ports $port
}
close $upf
set upf_ports [lsort $upf_ports]
if {$upf_ports ne $supply_pins} {
  fault $upf_file "supply ports [join $upf_ports ", "] against the abstract's [join $supply_pins ", "]"
} else {
  report_view $upf_file "supply ports [join $upf_ports ", "], as the abstract (text only)"
}

# ==========================================================================
# Netlist
# ==========================================================================

source $platform/liberty_suppressions.tcl
foreach file [corner_liberty SS] {
  read_liberty $file
}
foreach file [block_views SS.lib] {
  read_liberty $file
}

set netlist_file [view v]
set complaints [complaints_of {
  read_verilog $netlist_file
  link_design $level
}]
if {[llength $complaints] > 0} {
  stop $netlist_file "[lindex $complaints 0] (the first of [llength $complaints] warnings and errors while linking)"
}
set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
if {$ports ne [lsort $signal_pins]} {
  stop $netlist_file "[llength $ports] ports against [llength $signal_pins] signal pins of the abstract"
}
set instances [llength [get_cells *]]
set blocks {}
foreach block $::hard_blocks {
  lappend blocks "[llength [get_cells -filter "ref_name == $block" *]] x $block"
}
report_view $netlist_file [string trimright "linked, $instances instances, ports as the abstract, [join $blocks ", "]" ", "]

# ==========================================================================
# Parasitics
# ==========================================================================

# Each corner's SPEF is read onto the netlist. A driver without parasitics
# is allowed only where nothing loads it (an unread input or SRAM output).
foreach corner $view_corners {
  set spef_file [view $corner.spef]
  set complaints [complaints_of {read_spef $spef_file}]
  if {[llength $complaints] > 0} {
    fault $spef_file "[lindex $complaints 0] (the first of [llength $complaints] warnings and errors)"
    continue
  }

  utl::teeStringBegin
  report_parasitic_annotation -report_unannotated
  set log [utl::teeStringEnd]
  set unannotated 0
  set loaded {}
  foreach line [split $log \n] {
    if {[regexp {^Found|^\s*$} $line]} {
      continue
    }
    incr unannotated
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net eq ""} {
      continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                 [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads] > 0} {
      lappend loaded $name
    }
  }
  if {[llength $loaded] > 0} {
    fault $spef_file "[llength $loaded] loaded drivers without parasitics, the first: [lindex $loaded 0]"
  } else {
    report_view $spef_file "annotated, $unannotated drivers without parasitics, none of them loaded"
  }
}

# ==========================================================================
# Constraints
# ==========================================================================

foreach mode $modes {
  set sdc_file [view $mode.sdc]
  set complaints [complaints_of {read_sdc -mode $mode $sdc_file}]
  if {[llength $complaints] > 0} {
    fault $sdc_file "[lindex $complaints 0] (the first of [llength $complaints] warnings and errors)"
    continue
  }
  set sdc [open $sdc_file]
  set clocks {}
  foreach {line clock} [regexp -all -inline -line {^create_(?:generated_)?clock\s+-name\s+(\S+)} [read $sdc]] {
    lappend clocks $clock
  }
  close $sdc
  if {[llength $clocks] == 0} {
    fault $sdc_file "no clock"
    continue
  }
  report_view $sdc_file "read onto the netlist with no warning, clocks [join $clocks ", "]"
}

# ==========================================================================
# Timing models
# ==========================================================================

# An output that a tie cell drives is constant and has no arc. The timer
# propagates the constant, so the output's fanin holds no startpoint but
# the port itself.
proc constant_output {name} {
  set port [get_ports $name]
  set starts [get_fanin -to $port -startpoints_only -flat]
  return [expr {[llength $starts] == 1 && [get_full_name [lindex $starts 0]] eq $name}]
}

# Every bit pin of the model must be a signal pin of the abstract, every
# output that is not constant must end an arc, and every arc must start at
# an input or at a forwarded clock.
foreach corner $view_corners {
  set lib_file [view $corner.lib]

  # OpenSTA warns of every arc from an output and still times it. Such arcs
  # are checked below, where only a forwarded clock may start them.
  set complaints [lsearch -all -inline -not -regexp [complaints_of {read_liberty $lib_file}] \
                    {STA-1212\].*timing group from output port}]
  if {[llength $complaints] > 0} {
    fault $lib_file "[lindex $complaints 0] (the first of [llength $complaints] warnings and errors)"
    continue
  }
  set cell [get_lib_cells -quiet ${level}_$corner/$level]
  if {$cell eq ""} {
    fault $lib_file "no cell $level in library ${level}_$corner"
    continue
  }

  set bits {}
  set outputs {}
  foreach port [get_lib_pins ${level}_$corner/$level/*] {
    set name [get_name $port]
    if {[$port is_bus] || $name in $supply_pins} {
      continue
    }
    lappend bits $name
    if {[get_property $port direction] eq "output"} {
      lappend outputs $name
    }
  }
  if {[lsort $bits] ne [lsort $signal_pins]} {
    fault $lib_file "[llength $bits] pins against [llength $signal_pins] signal pins of the abstract"
    continue
  }

  # An output may start arcs only as a forwarded clock, which a clock input
  # drives through a clock-to-output arc, and never an arc to itself.
  set arc_sets [$cell timing_arc_sets]
  set ends {}
  set clocked {}
  set starts {}
  set self_arcs 0
  foreach arc_set $arc_sets {
    set from [$arc_set from]
    set to [$arc_set to]
    lappend ends [get_name $to]
    if {$from eq "NULL"} {
      continue
    }
    if {[get_property $from direction] eq "output"} {
      lappend starts [get_name $from]
      if {[get_name $from] eq [get_name $to]} {
        incr self_arcs
      }
    } elseif {[get_property $from is_clock] && [$arc_set role] eq "Reg Clk to Q"} {
      lappend clocked [get_name $to]
    }
  }
  set forwarded {}
  set unclocked {}
  foreach output [lsort -unique $starts] {
    if {$output in $clocked} {
      lappend forwarded $output
    } else {
      lappend unclocked $output
    }
  }
  set constants 0
  set untimed {}
  foreach output $outputs {
    if {$output in $ends} {
      continue
    }
    if {[constant_output $output]} {
      incr constants
    } else {
      lappend untimed $output
    }
  }

  # OpenSTA reads an infinite table value without a word, so the text is
  # searched for one.
  set lib [open $lib_file]
  set infinite [regexp -all -nocase {values\([^)]*\m-?(?:inf|nan)\M} [read $lib]]
  close $lib

  set problems {}
  if {[llength $untimed] > 0} {
    lappend problems "outputs without an arc: [llength $untimed] ([lindex $untimed 0] first)"
  }
  if {[llength $unclocked] > 0} {
    lappend problems "arcs from an output that no clock drives: [llength $unclocked] ([lindex $unclocked 0] first)"
  }
  if {$self_arcs > 0} {
    lappend problems "arc sets from an output to itself: $self_arcs"
  }
  if {$infinite > 0} {
    lappend problems "tables with an infinite value: $infinite"
  }
  if {[llength $problems] > 0} {
    fault $lib_file [join $problems ", "]
    continue
  }
  set constant_note [expr {$constants > 0 ? ", $constants constant outputs without one" : ""}]
  set forward_note [expr {[llength $forwarded] > 0 ? ", arcs also from the forwarded clock [join $forwarded ", "]" : ""}]
  report_view $lib_file "cell $level, pins as the abstract, [llength $arc_sets] arc sets from inputs$forward_note,\
    an arc to every output$constant_note"
}

if {$faults > 0} {
  utl::error FLW 101 "read-back of $level: $faults faults"
}
puts "readback  $level views read back"
