# Scan netlist for the shift simulation

# Run as: openroad -exit -no_splash tests/scan/write_netlist.tcl, with ODB and NETLIST set.
set odb_file [expr {[info exists env(ODB)] ? $env(ODB) : "build/scan/scanned.odb"}]
set netlist [expr {[info exists env(NETLIST)] ? $env(NETLIST) : "build/scan/scanned.v"}]
read_db $odb_file
write_verilog $netlist
puts "write_netlist: $odb_file written to $netlist"
