# Drops the first name of the generated exceptions.
0,/^  "/{/^  "/d}
