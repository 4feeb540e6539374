# Layout leaves scan_en free, so that the shift paths into SI get hold repair
# at both corners. The functional mode holds it at 0 only at sign-off.
unset_case_analysis [get_ports scan_en]
