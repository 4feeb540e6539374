read_db $::env(DATABASE)
if {[info exists ::env(EDIT)]} {
  source $::env(EDIT)
}
write_verilog $::env(NETLIST)
