# files: rxd_lane.sv
# One inverse register short, so context 1's acc[5][0] has none
s/^  localparam int INVERSE_REGISTERS = 17;$/  localparam int INVERSE_REGISTERS = 16;/
