# Write a database as DEF, and as a Verilog netlist if asked, for the open tools and sign-off
read_db $::env(EXPORT_ODB)
write_def $::env(EXPORT_DEF)
if {[info exists ::env(EXPORT_VERILOG)]} {
    write_verilog $::env(EXPORT_VERILOG)
}
