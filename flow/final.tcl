# The final database, its DEF and its netlist, written before any parasitic
# extraction. Cells that repair and the ECO added join the supplies first.
read_db $::env(DATABASE)
global_connect
write_db $::env(OUTPUT)
write_def $::env(DEF)

# Fillers and taps hold no logic and stay out of the netlist.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
