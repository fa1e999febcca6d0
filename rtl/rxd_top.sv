// Detector top: the core pipeline on clk_core from the pixel port to the
// output FIFO, whose read side alone runs on clk_mem. Each reset is released
// through its own synchronizer and reaches the other domain only through the
// FIFO's flush handshake.
module rxd_top
  import rxd_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_mem,
  input  logic        rst_core_n,
  input  logic        rst_mem_n,

  // pixel stream, clk_core
  input  logic        pix_valid,
  input  logic [63:0] pix_data,
  output logic        pix_ready,

  // score stream, clk_mem
  output logic        score_valid,
  output logic [35:0] score_data,
  input  logic        score_ready,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  // The scan chains are stitched after placement, so scan_in is unused here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  logic                   core_rst_n;
  logic                   mem_rst_n;

  logic                   step_start;
  logic [LANE_BITS-1:0]   step_lane;
  logic [31:0]            threshold;
  logic                   window_seven;
  logic [7:0]             line_last;

  logic                   token_start;
  logic                   token_valid;
  logic [60:0]            token_pixel;
  logic [3:0]             token_row;
  logic [3:0]             token_slot;
  logic [7:0]             token_column;
  logic                   token_score;
  logic                   token_last_row;
  logic                   token_first_strip;
  logic [LANE_BITS-1:0]   token_lane;

  logic [60:0]            row_pixel;
  logic [479:0]           terms;
  logic [67:0]            column_bus;

  logic                   load_valid;
  logic [3:0]             load_index;
  logic [LANE_BITS-1:0]   load_lane;
  logic [95:0]            load_data;
  logic                   load_score;
  logic                   load_last_row;
  logic                   load_first_strip;
  logic                   load_mark;

  logic                   result_valid;
  logic [31:0]            result_score;
  logic                   result_invalid;
  logic                   result_last_row;
  logic                   result_first_strip;

  logic                   fifo_write;
  logic [SCORE_WIDTH-1:0] fifo_data;
  logic                   score_retired;
  logic [5:0]             fifo_free;
  logic                   flush_busy;

  // reset release, one synchronizer per domain
  rxd_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  rxd_reset_sync u_mem_reset_sync (
    .clk       (clk_mem),
    .rst_in_n  (rst_mem_n),
    .test_mode (test_mode),
    .rst_out_n (mem_rst_n)
  );

  // pixel port, configuration, credit and step
  rxd_input u_input (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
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

  // front end
  rxd_line_buffer u_line_buffer (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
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
    .clk          (clk_core),
    .rst_n        (core_rst_n),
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
    .clk               (clk_core),
    .rst_n             (core_rst_n),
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

  // solver
  rxd_solver u_solver (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .load_valid         (load_valid),
    .load_index         (load_index),
    .load_lane          (load_lane),
    .load_data          (load_data),
    .load_score         (load_score),
    .load_last_row      (load_last_row),
    .load_first_strip   (load_first_strip),
    .load_mark          (load_mark),
    .result_valid       (result_valid),
    .result_score       (result_score),
    .result_invalid     (result_invalid),
    .result_last_row    (result_last_row),
    .result_first_strip (result_first_strip)
  );

  // output
  rxd_output u_output (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .result_valid       (result_valid),
    .result_score       (result_score),
    .result_invalid     (result_invalid),
    .result_last_row    (result_last_row),
    .result_first_strip (result_first_strip),
    .threshold          (threshold),
    .fifo_write         (fifo_write),
    .fifo_data          (fifo_data),
    .score_retired      (score_retired)
  );

  rxd_async_fifo u_fifo (
    .clk_core    (clk_core),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .fifo_write  (fifo_write),
    .fifo_data   (fifo_data),
    .fifo_free   (fifo_free),
    .flush_busy  (flush_busy),
    .clk_mem     (clk_mem),
    .mem_rst_n   (mem_rst_n),
    .score_valid (score_valid),
    .score_data  (score_data),
    .score_ready (score_ready)
  );

  assign scan_out = '0;

endmodule
