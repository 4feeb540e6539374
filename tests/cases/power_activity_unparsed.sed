s/^\(set "::so::activity(u_staging\.u_ram0\.u_macro\.ce_in)" {[^ ]*\) /\1, /
