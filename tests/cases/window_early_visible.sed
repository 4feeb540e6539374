s/assign intake_valid = window_write;/assign intake_valid = lookup_stage \& accept;/
