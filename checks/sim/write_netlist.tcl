# ==========================================================================
# write_netlist.tcl -- Verilog netlist of a level from its database
# ==========================================================================

set odb $::env(TOP_ODB)
set netlist $::env(TOP_VERILOG)

if {![file exists $odb]} {
  puts "write_netlist: $odb not found"
  exit 1
}

read_db $odb
write_verilog $netlist
puts "write_netlist: $netlist from $odb"
