# The clock pin of one scheduler register left unconnected.
set inst [[ord::get_db_block] findInst {u_sched.disable_write$_SDFF_PP0_}]
[$inst findITerm CLK] disconnect
puts "Disconnected CLK of [$inst getName]"
