// Bench model of the synchronizer in which a bit that changed shortly before
// a clock edge is captured as its old or its new value at random, as a
// metastable first stage may resolve either way. The bench compiles it in
// place of the design's synchronizer to spread the bits of one crossing over
// two cycles.
module rxd_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  timeunit 1ns;
  timeprecision 1ps;

  // Far wider than a real aperture, so that many crossings are affected
  localparam realtime WINDOW = 2.0;

  logic [WIDTH-1:0] first_q;
  logic [WIDTH-1:0] stage_q [STAGES];

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    realtime changed_at = -1000.0;
    logic    bit_q;

    always @(posedge d[i] or negedge d[i]) begin
      changed_at = $realtime;
    end

    always @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bit_q <= RESET_VALUE[i];
      end else if (($realtime - changed_at) < WINDOW && $urandom_range(1) == 1) begin
        bit_q <= ~d[i];
      end else begin
        bit_q <= d[i];
      end
    end

    assign first_q[i] = bit_q;
  end

  always_comb begin
    stage_q[0] = first_q;
  end

  for (genvar s = 1; s < STAGES; s++) begin : g_stage
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_q[s] <= RESET_VALUE;
      end else begin
        stage_q[s] <= stage_q[s-1];
      end
    end
  end

  assign q = stage_q[STAGES-1];

endmodule
