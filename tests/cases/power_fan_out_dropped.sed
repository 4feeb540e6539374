# The fan-out column cut from every line, as in a table from before it.
s/\t[^\t]*$//
