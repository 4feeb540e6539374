s/^clock_root\t\([^\t]*\)\t.*/clock_root\t\1\t0.001\t0.0\t0.0\t0.001/
