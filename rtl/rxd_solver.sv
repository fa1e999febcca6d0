// The solver: LANES lanes that each take a pixel every LANES steps and return
// its score two lane frames later. The load bus is registered once here and
// decoded per lane, and a lane's frame starts three cycles after the last
// cycle of its load at these ports. Lanes finish in the order in which they
// were loaded, at most one a cycle, so the results leave in admission order.
module rxd_solver #(
  parameter int LANES = rxd_pkg::LANES,
  parameter int LANE_BITS = (LANES > 8) ? 4 : 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // load bus
  input  logic                 load_valid,
  input  logic [3:0]           load_index,
  input  logic [LANE_BITS-1:0] load_lane,
  input  logic [95:0]          load_data,
  input  logic                 load_score,
  input  logic                 load_last_row,
  input  logic                 load_first_strip,
  input  logic                 load_mark,

  // results
  output logic                 result_valid,
  output logic [31:0]          result_score,
  output logic                 result_invalid,
  output logic                 result_last_row,
  output logic                 result_first_strip
);

  localparam int STEP = (rxd_schedule_pkg::SLOTS + LANES - 1) / LANES;
  localparam int FRAME = LANES * STEP;

  // load bus registers

  logic load_valid_q;
  logic load_clk;
  logic [3:0] load_index_q;
  logic [LANE_BITS-1:0] load_lane_q;
  logic [95:0] load_data_q;
  logic load_score_q;
  logic load_last_row_q;
  logic load_first_strip_q;
  logic load_mark_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid_q <= 1'b0;
    end else begin
      load_valid_q <= load_valid;
    end
  end

  // The gate stays open for the cycle after a load, so that the registers
  // also take the bus's idle value. They are read only under load_valid_q.
  rxd_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load_valid || load_valid_q),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_index_q <= load_index;
    load_lane_q <= load_lane;
    load_data_q <= load_data;
    load_score_q <= load_score;
    load_last_row_q <= load_last_row;
    load_first_strip_q <= load_first_strip;
    load_mark_q <= load_mark;
  end

  // lanes

  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0][31:0] lane_score;
  logic [LANES-1:0] lane_invalid;
  logic [LANES-1:0] lane_last_row;
  logic [LANES-1:0] lane_first_strip;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rxd_lane #(
      .FRAME (FRAME)
    ) u_lane (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .load_valid         (load_valid_q && load_lane_q == LANE_BITS'(lane)),
      .load_index         (load_index_q),
      .load_data          (load_data_q),
      .load_score         (load_score_q),
      .load_last_row      (load_last_row_q),
      .load_first_strip   (load_first_strip_q),
      .load_mark          (load_mark_q),
      .result_valid       (lane_valid[lane]),
      .result_score       (lane_score[lane]),
      .result_invalid     (lane_invalid[lane]),
      .result_last_row    (lane_last_row[lane]),
      .result_first_strip (lane_first_strip[lane])
    );
  end

  // result select, at most one lane a cycle

  logic [31:0] selected_score;
  logic selected_invalid;
  logic selected_last_row;
  logic selected_first_strip;

  always_comb begin
    selected_score = '0;
    selected_invalid = 1'b0;
    selected_last_row = 1'b0;
    selected_first_strip = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_valid[lane]) begin
        selected_score = selected_score | lane_score[lane];
        selected_invalid = selected_invalid | lane_invalid[lane];
        selected_last_row = selected_last_row | lane_last_row[lane];
        selected_first_strip = selected_first_strip | lane_first_strip[lane];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_invalid <= 1'b0;
      result_last_row <= 1'b0;
      result_first_strip <= 1'b0;
    end else begin
      result_valid <= |lane_valid;
      result_invalid <= selected_invalid;
      result_last_row <= selected_last_row;
      result_first_strip <= selected_first_strip;
    end
  end

  // The score's gate stays open for the cycle after a result, so that it
  // also takes the zero of the select when no lane finishes. It is read
  // only under result_valid.
  logic result_clk;

  rxd_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (|lane_valid || result_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_score <= selected_score;
  end

endmodule
