# The flop behind pix_ready loses its reset: its reset pin is tied inactive
/^ *sg13g2_\w* \\u_input\.ready_q/,/\.RESET_B/s/\.RESET_B *([^)]*)/.RESET_B(1'b1)/
