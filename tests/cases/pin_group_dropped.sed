/^pin_group left .*{rtx_valid rtx_data\* rtx_ready}$/d
