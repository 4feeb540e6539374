/^u_sched\.u_ram_a\.u_macro\t/d
