// Bound into every rxd_clock_gate. While the bench holds scan_en high, the
// gated clock must pass every edge of its clock.
module gate_monitor (
  input logic clk,
  input logic gated_clk
);

  timeunit 1ns;
  timeprecision 1ps;

  import gating_pkg::*;

  initial begin
    gate_count++;
  end

  // The gated clock is sampled within the high phase, after the edge
  always @(posedge clk) begin
    if (scan_check) begin
      #0.5;
      scan_edges++;
      if (!gated_clk) begin
        scan_misses++;
        fail($sformatf("at %0d ns: scan_en is high but %m did not pass the clock edge", $time));
      end
    end
  end

endmodule

bind rxd_clock_gate gate_monitor u_gate_monitor (
  .clk       (clk),
  .gated_clk (gated_clk)
);
