# ==========================================================================
# scan_swap.tcl -- replace every flop by its scan twin
# ==========================================================================

source $::env(FLOW_DIR)/common.tcl

read_db $build_dir/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# ==========================================================================
# Swap
# ==========================================================================

# scan_replace crashes on ASAP7, so each DFFHQN is rebuilt as the SDFH of
# the same drive and threshold. Until the chains are stitched, SI shares
# the D net, so the flop captures the same data in either mode.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    continue
  }

  set data  [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set out   [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm SI] connect $data
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm CLK] connect $clock
  if {$out ne "NULL"} {
    [$scan_flop findITerm QN] connect $out
  }
  incr swapped
}

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# ==========================================================================
# Checks
# ==========================================================================

# Every other register type would leave a flop out of the chains.
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} [$master getName]] && [$inst getName] ni $kept} {
    utl::warn FLW 30 "[$inst getName] ([$master getName]) has no scan twin"
    incr plain
  }
}
if {$plain > 0} {
  utl::error FLW 31 "$plain registers cannot join a scan chain"
}
# A renamed register would leave its pattern unmatched and slip back into
# the chains without notice.
foreach pattern $scan_exclude {
  if {[llength [lsearch -all -glob $kept $pattern]] == 0} {
    utl::error FLW 33 "no flop matches the scan exclusion $pattern"
  }
}
if {$swapped == 0} {
  utl::error FLW 32 "no flop was swapped"
}
puts "scan flops $swapped, kept out of the chains [llength $kept]"

check_supplies

write_db $build_dir/scan.odb
