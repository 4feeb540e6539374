# The netlist's first INVx1 from synthesis becomes a buffer of the same threshold.
0,/ INVx1_ASAP7_75t_\([A-Z]*\) _/s// BUFx2_ASAP7_75t_\1 _/
