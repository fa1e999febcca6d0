# The count of one line-buffer macro lost
/u_line_buffer\.u_slot\[4\]\./d
