# files: rxd_lane.sv
# An L' of 2^5 or more does not set the overflow
s/^        end else if ((writeback_lower && lower_wide && writeback_context == 1'(c))$/        end else if ((1'b0)/
