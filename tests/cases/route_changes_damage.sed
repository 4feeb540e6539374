# Release 2.0 net _000459_ with the first point of its route moved by
# 100 um or more in y (a digit 1 put in front of the coordinate): the route
# check must name the net as reshaped.
/^ *- _000459_ /,/;$/s/ROUTED M\([0-9]\) ( \([0-9]*\) \([0-9]*\) )/ROUTED M\1 ( \2 1\3 )/
