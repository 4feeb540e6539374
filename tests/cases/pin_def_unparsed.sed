/^ *- ack_valid + NET ack_valid /,/;$/s/+ PLACED (/+ PLACED AT (/
