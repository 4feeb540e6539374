/"::so::activity(u_sched\.u_turn_gate\.u_cell\.ENA)"/d
