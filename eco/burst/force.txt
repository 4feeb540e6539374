# Endpoints whose whole logic cone the ECO copies, one CELL/PIN a line. The
# equivalence check of sign-off leaves these two digest registers undecided
# where their cones come from two different syntheses, and decides them once
# the cone is the patched synthesis's own.
u_framer.u_crc.stage_contribution[2]/D
u_framer.u_crc.stage_contribution[27]/D
