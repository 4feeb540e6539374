# Cuts the setup figure off the second endpoint line of the stage's table.
3s/\t[-0-9.]*$//
