/^  PIN ack_valid$/,/^  END ack_valid$/d
