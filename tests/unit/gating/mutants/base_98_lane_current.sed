# files: rxd_lane.sv rxd_solver.sv
# Base 98: current_q of lane 3 is never reset; it loads on every edge, reset or not
s/^  parameter int FRAME = rxd_pkg::FRAME$/  parameter int FRAME = rxd_pkg::FRAME,\
  parameter bit CURRENT_FREE = 1'b0/
s/^      current_q <= 1'b0;$/      current_reset_q <= 1'b0;/
s/^      current_q <= next_current;$/      current_reset_q <= next_current;/
/^  \/\/ Schedule lookup, one cycle ahead of issue\./i\
  logic current_reset_q;\
  logic current_free_q;\
\
  always_ff @(posedge clk) begin\
    current_free_q <= next_current;\
  end\
\
  assign current_q = CURRENT_FREE ? current_free_q : current_reset_q;\

s/^      \.FRAME (FRAME)$/      .FRAME        (FRAME),\
      .CURRENT_FREE (lane == 3)/
