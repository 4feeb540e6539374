# Endpoints whose whole logic cone the ECO copies, one CELL/PIN a line.
