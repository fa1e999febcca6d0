// Bench harness: the four front-end units wired as the detector top wires them
module rxd_frontend_top #(
  parameter int STEP = rxd_pkg::STEP,
  parameter int LANES = rxd_pkg::LANES
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // pixel port
  input  logic                          pix_valid,
  input  logic [63:0]                   pix_data,
  output logic                          pix_ready,

  // credit
  input  logic                          score_retired,
  input  logic [5:0]                    fifo_free,
  input  logic                          flush_busy,

  // step
  output logic                          step_start,
  output logic [rxd_pkg::LANE_BITS-1:0] step_lane,

  // configuration
  output logic [31:0]                   threshold,
  output logic                          window_seven,
  output logic [7:0]                    line_last,

  // load bus
  output logic                          load_valid,
  output logic [3:0]                    load_index,
  output logic [rxd_pkg::LANE_BITS-1:0] load_lane,
  output logic [95:0]                   load_data,
  output logic                          load_score,
  output logic                          load_last_row,
  output logic                          load_first_strip,
  output logic                          load_mark
);

  logic                          token_start;
  logic                          token_valid;
  logic [60:0]                   token_pixel;
  logic [3:0]                    token_row;
  logic [3:0]                    token_slot;
  logic [7:0]                    token_column;
  logic                          token_score;
  logic                          token_last_row;
  logic                          token_first_strip;
  logic [rxd_pkg::LANE_BITS-1:0] token_lane;
  logic [60:0]                   row_pixel;
  logic [479:0]                  terms;
  logic [67:0]                   column_bus;

  rxd_input #(
    .STEP  (STEP),
    .LANES (LANES)
  ) u_input (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .pix_valid         (pix_valid),
    .pix_data          (pix_data),
    .pix_ready         (pix_ready),
    .score_retired     (score_retired),
    .fifo_free         (fifo_free),
    .flush_busy        (flush_busy),
    .step_start        (step_start),
    .step_lane         (step_lane),
    .threshold         (threshold),
    .window_seven      (window_seven),
    .line_last         (line_last),
    .token_start       (token_start),
    .token_valid       (token_valid),
    .token_pixel       (token_pixel),
    .token_row         (token_row),
    .token_slot        (token_slot),
    .token_column      (token_column),
    .token_score       (token_score),
    .token_last_row    (token_last_row),
    .token_first_strip (token_first_strip),
    .token_lane        (token_lane)
  );

  rxd_line_buffer u_line_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .window_seven (window_seven),
    .token_start  (token_start),
    .token_valid  (token_valid),
    .token_pixel  (token_pixel),
    .token_row    (token_row),
    .token_slot   (token_slot),
    .token_column (token_column),
    .row_pixel    (row_pixel)
  );

  rxd_column_sum u_column_sum (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .window_seven (window_seven),
    .token_start  (token_start),
    .token_valid  (token_valid),
    .token_row    (token_row),
    .token_column (token_column),
    .row_pixel    (row_pixel),
    .terms        (terms),
    .column_bus   (column_bus)
  );

  rxd_covariance u_covariance (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .window_seven      (window_seven),
    .token_start       (token_start),
    .token_valid       (token_valid),
    .token_column      (token_column),
    .token_score       (token_score),
    .token_last_row    (token_last_row),
    .token_first_strip (token_first_strip),
    .token_lane        (token_lane),
    .row_pixel         (row_pixel),
    .terms             (terms),
    .column_bus        (column_bus),
    .load_valid        (load_valid),
    .load_index        (load_index),
    .load_lane         (load_lane),
    .load_data         (load_data),
    .load_score        (load_score),
    .load_last_row     (load_last_row),
    .load_first_strip  (load_first_strip),
    .load_mark         (load_mark)
  );

endmodule
