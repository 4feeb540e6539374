s/^\(u_sched\.disable_write\$_SDFF_PP0_\t\)SDFH[^\t]*\t/\1DFFHQNV2Xx1_ASAP7_75t_R\t/
