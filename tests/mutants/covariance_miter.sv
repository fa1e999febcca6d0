// The ECO revision's covariance former beside a mutant of one of its load
// flags, on the same inputs. The flags are compared in the cycle of the load's
// first word (load_valid with load_index 0), because the solver registers them
// twice on their way to a lane and the lane reads them only at that word, in
// load_first. load_data is left out: the structural check of mutant_proofs.mk
// shows that the mutated register reaches no output but its own flag.
module covariance_miter (
  input logic                          clk,
  input logic                          rst_n,
  input logic                          window_seven,
  input logic                          token_start,
  input logic                          token_valid,
  input logic [7:0]                    token_column,
  input logic                          token_score,
  input logic                          token_last_row,
  input logic                          token_first_strip,
  input logic [rxd_pkg::LANE_BITS-1:0] token_lane,
  input logic [60:0]                   row_pixel,
  input logic [479:0]                  terms,
  input logic [67:0]                   column_bus,
  input logic [4:0]                    flag_change
);

  localparam int LANE_BITS = rxd_pkg::LANE_BITS;

  logic                 clean_valid;
  logic [3:0]           clean_index;
  logic [LANE_BITS-1:0] clean_lane;
  logic [95:0]          clean_data;
  logic [3:0]           clean_flags;
  logic                 mutant_valid;
  logic [3:0]           mutant_index;
  logic [LANE_BITS-1:0] mutant_lane;
  logic [95:0]          mutant_data;
  logic [3:0]           mutant_flags;

  // function mode: scan_en low
  rxd_covariance u_clean (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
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
    .flag_change       (flag_change),
    .load_valid        (clean_valid),
    .load_index        (clean_index),
    .load_lane         (clean_lane),
    .load_data         (clean_data),
    .load_score        (clean_flags[0]),
    .load_last_row     (clean_flags[1]),
    .load_first_strip  (clean_flags[2]),
    .load_mark         (clean_flags[3])
  );

  rxd_covariance_mutant u_mutant (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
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
    .flag_change       (flag_change),
    .load_valid        (mutant_valid),
    .load_index        (mutant_index),
    .load_lane         (mutant_lane),
    .load_data         (mutant_data),
    .load_score        (mutant_flags[0]),
    .load_last_row     (mutant_flags[1]),
    .load_first_strip  (mutant_flags[2]),
    .load_mark         (mutant_flags[3])
  );

  // The flags that the mutant leaves alone match in every cycle, and the
  // mutated one at the load's first word
`ifdef MUTATED_LAST_ROW
  localparam logic [3:0] MUTATED = 4'b0010;
`elsif MUTATED_FIRST_STRIP
  localparam logic [3:0] MUTATED = 4'b0100;
`else
  localparam logic [3:0] MUTATED = 4'b1000;
`endif

  always_comb begin
    assert (((clean_flags ^ mutant_flags) & ~MUTATED) == '0);
    assert (!(clean_valid && clean_index == 4'd0) || clean_flags == mutant_flags);
  end

  // Registers that feed the flags match in every cycle as well. They are
  // proved with the flags and make the induction close within a few cycles.
  always_comb begin
    assert (clean_valid == mutant_valid);
    assert (clean_index == mutant_index);
    assert (clean_lane == mutant_lane);
    assert (u_clean.at_q == u_mutant.at_q);
    assert (u_clean.window_seven_q == u_mutant.window_seven_q);
    assert (u_clean.first_q == u_mutant.first_q);
    assert (u_clean.second_q == u_mutant.second_q);
    assert (u_clean.third_q == u_mutant.third_q);
    assert (u_clean.latest_q == u_mutant.latest_q);
    assert (u_clean.centre_first_q == u_mutant.centre_first_q);
    assert (u_clean.centre_second_q == u_mutant.centre_second_q);
    assert (u_clean.centre_q == u_mutant.centre_q);
    assert (u_clean.u_flag_window.box_q == u_mutant.u_flag_window.box_q);
    assert (u_clean.u_flag_window.window_flag_q == u_mutant.u_flag_window.window_flag_q);
  end

endmodule
