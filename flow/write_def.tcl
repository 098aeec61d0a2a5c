read_db $::env(RRB_ODB)
write_def $::env(RRB_DEF)
if {[info exists ::env(RRB_NETLIST)]} {
  write_verilog $::env(RRB_NETLIST)
}
