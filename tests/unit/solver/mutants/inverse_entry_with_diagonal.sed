# files: rxd_lane.sv
# Entry position counted with the diagonal, k * (k + 1) / 2 + i
s/^    return 4'((6'(row) \* (6'(row) - 6'd1)) >> 1) + 4'(column);$/    return 4'((6'(row) * (6'(row) + 6'd1)) >> 1) + 4'(column);/
