/^set_clock_latency/d
