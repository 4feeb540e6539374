# The first cell that feeds several units given a unit that does not exist.
0,/\tseveral$/s//\tu_nowhere/
