s/ tx_data \[255:0\] \$end$/ tx_data [255:1] $end/
