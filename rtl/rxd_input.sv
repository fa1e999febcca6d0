// Input unit. The pixel port is captured straight into flops and queued in a
// two-entry skid buffer, and pix_ready is predicted one cycle ahead so that it
// too comes from a flop. At each step start the head word either starts a
// token down the front end, or, once the old strip has drained, applies a
// configuration word and opens a new strip.
module rxd_input #(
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

  // token
  output logic                          token_start,
  output logic                          token_valid,
  output logic [60:0]                   token_pixel,
  output logic [3:0]                    token_row,
  output logic [3:0]                    token_slot,
  output logic [7:0]                    token_column,
  output logic                          token_score,
  output logic                          token_last_row,
  output logic                          token_first_strip,
  output logic [rxd_pkg::LANE_BITS-1:0] token_lane
);

  import rxd_frontend_pkg::*;

  if (STEP < MIN_STEP) begin : g_step_check
    $error("rxd_input: a step of %0d cycles is below the front end's %0d", STEP, MIN_STEP);
  end

  localparam int LANE_BITS = rxd_pkg::LANE_BITS;
  localparam int COUNT_BITS = $clog2(STEP);
  localparam logic [31:0] INFINITY = 32'h7F80_0000;

  // port capture
  logic        port_valid_q;
  logic [63:0] port_data_q;
  logic        ready_q;
  logic        ready_last_q;
  logic        enabled_q;
  logic        push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
      ready_last_q <= 1'b0;
    end else begin
      port_valid_q <= pix_valid;
      ready_last_q <= ready_q;
    end
  end

  // The word is captured only while ready is high. A push later writes it
  // into the skid buffer only when ready was high, so no other word is read.
  logic port_clk;

  rxd_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data_q <= pix_data;
  end

  assign push = port_valid_q & ready_last_q;

  // skid buffer
  logic [1:0]  skid_count_q;
  logic [63:0] skid_data_q [2];
  logic        pop;
  logic [1:0]  kept_count;
  logic [1:0]  next_count;

  assign kept_count = skid_count_q - {1'b0, pop};
  assign next_count = kept_count + {1'b0, push};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count_q <= '0;
    end else begin
      skid_count_q <= next_count;
    end
  end

  // A word accepted now reaches the skid buffer two edges later, so ready
  // counts the word that may be in the capture flops and the one that may
  // arrive while ready is high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      enabled_q <= enabled_q | ~flush_busy;
      ready_q <= enabled_q & ({1'b0, next_count} + {2'b00, ready_q} <= 3'd1);
    end
  end

  assign pix_ready = ready_q;

  // step counter
  logic [COUNT_BITS-1:0] step_count_q;
  logic                  step_start_q;
  logic [LANE_BITS-1:0]  step_lane_q;
  logic                  step_end;

  assign step_end = (step_count_q == COUNT_BITS'(STEP - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_count_q <= '0;
      step_start_q <= 1'b0;
      step_lane_q <= LANE_BITS'(LANES - 1);
    end else begin
      step_count_q <= step_end ? '0 : step_count_q + 1'b1;
      step_start_q <= step_end;
      if (step_end) begin
        step_lane_q <= (step_lane_q == LANE_BITS'(LANES - 1)) ? '0 : step_lane_q + 1'b1;
      end
    end
  end

  assign step_start = step_start_q;
  assign step_lane = step_lane_q;

  // configuration and strip position
  logic [31:0] threshold_q;
  logic        window_seven_q;
  logic [7:0]  line_last_q;
  logic        strip_open_q;
  logic [7:0]  column_q;
  logic [3:0]  row_q;
  logic [3:0]  slot_q;
  logic [5:0]  in_flight_q;
  logic [5:0]  drain_q;

  logic [63:0] head;
  logic        head_valid;
  logic        head_config;
  logic [3:0]  window_last;
  logic        pixel_score;
  logic        pixel_last_row;
  logic        pixel_first_strip;
  logic        drained;
  logic        discard;
  logic        apply;
  logic        admit;

  assign head = skid_data_q[0];
  assign head_valid = (skid_count_q != 2'd0);
  assign head_config = head[63];
  assign window_last = window_seven_q ? 4'd6 : 4'd8;

  assign pixel_score = (row_q >= window_last) & (column_q >= {4'd0, window_last});
  assign pixel_last_row = (column_q == line_last_q);
  assign pixel_first_strip = (row_q == window_last) & (column_q == {4'd0, window_last});
  assign drained = (drain_q == '0);

  // Pixel words before the first configuration word are dropped at once
  assign discard = head_valid & ~head_config & ~strip_open_q;
  assign apply = head_valid & head_config & step_start_q & (in_flight_q == '0) & drained;
  assign admit = head_valid & ~head_config & strip_open_q & step_start_q & ~flush_busy
               & (fifo_free > in_flight_q);
  assign pop = discard | apply | admit;

  // Admission waits on the credit from the FIFO across the die, too late for
  // a clock gate. So the gates open on the early part of each condition, and
  // the registers behind them keep their exact load conditions. The step
  // gate is also open until the port is enabled after a reset, so that its
  // registers with a reset see clock edges in reset. A simulation that
  // starts in reset, with no reset edge, then resets them as well.
  logic skid_clk;
  logic step_clk;

  rxd_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (push | (head_valid & (step_start_q | ~strip_open_q))),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  rxd_clock_gate u_step_gate (
    .clk         (clk),
    .enable      ((head_valid & step_start_q) | ~enabled_q),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // skid buffer words
  always_ff @(posedge skid_clk) begin
    if (pop) begin
      skid_data_q[0] <= skid_data_q[1];
    end
    if (push) begin
      skid_data_q[kept_count[0]] <= port_data_q;
    end
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_q <= INFINITY;
      window_seven_q <= 1'b0;
      line_last_q <= 8'd255;
      strip_open_q <= 1'b0;
      column_q <= '0;
      row_q <= '0;
      slot_q <= '0;
    end else if (apply) begin
      threshold_q <= head[31:0];
      window_seven_q <= head[40];
      line_last_q <= head[39:32];
      strip_open_q <= 1'b1;
      column_q <= '0;
      row_q <= '0;
      slot_q <= '0;
    end else if (admit) begin
      if (pixel_last_row) begin
        column_q <= '0;
        row_q <= (row_q == 4'd9) ? row_q : row_q + 1'b1;
        slot_q <= (slot_q == 4'd8) ? '0 : slot_q + 1'b1;
      end else begin
        column_q <= column_q + 1'b1;
      end
    end
  end

  assign window_seven = window_seven_q;
  assign line_last = line_last_q;

  // Credit and drain. The retire pulse comes from the output unit across
  // the die and is registered here first. The count then stays one higher
  // for a cycle, which only delays an admission.
  logic retired_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retired_q <= 1'b0;
      in_flight_q <= '0;
      drain_q <= '0;
    end else begin
      retired_q <= score_retired;
      in_flight_q <= in_flight_q + {5'd0, admit & pixel_score} - {5'd0, retired_q};
      if (admit) begin
        drain_q <= 6'(LOAD_LAST);
      end else if (!drained) begin
        drain_q <= drain_q - 1'b1;
      end
    end
  end

  // token
  logic                 token_start_q;
  logic                 token_valid_q;
  logic                 token_score_q;
  logic                 token_last_row_q;
  logic                 token_first_strip_q;
  logic [60:0]          token_pixel_q;
  logic [3:0]           token_row_q;
  logic [3:0]           token_slot_q;
  logic [7:0]           token_column_q;
  logic [LANE_BITS-1:0] token_lane_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_start_q <= 1'b0;
      token_valid_q <= 1'b0;
      token_score_q <= 1'b0;
      token_last_row_q <= 1'b0;
      token_first_strip_q <= 1'b0;
      token_lane_q <= '0;
    end else begin
      token_start_q <= step_start_q;
      if (step_start_q) begin
        token_valid_q <= admit;
        token_score_q <= admit & pixel_score;
        token_last_row_q <= admit & pixel_last_row;
        token_first_strip_q <= admit & pixel_first_strip;
        token_lane_q <= step_lane_q;
      end
    end
  end

  always_ff @(posedge step_clk) begin
    if (admit) begin
      token_pixel_q <= head[60:0];
      token_row_q <= row_q;
      token_slot_q <= slot_q;
      token_column_q <= column_q;
    end
  end

  assign token_start = token_start_q;
  assign token_valid = token_valid_q;
  assign token_pixel = token_pixel_q;
  assign token_row = token_row_q;
  assign token_slot = token_slot_q;
  assign token_column = token_column_q;
  assign token_score = token_score_q;
  assign token_last_row = token_last_row_q;
  assign token_first_strip = token_first_strip_q;
  assign token_lane = token_lane_q;

  // The output unit, across the die, reads a copy placed beside it. A new
  // threshold takes effect only once the old strip's scores have left, so
  // the copy's cycle of delay is never seen. The copy loads at each token
  // start, the cycle after every step start and so after every change of
  // threshold_q, and in every cycle from a reset until the port is enabled.
  // It has no reset of its own and takes +infinity in reset, long before
  // any score. A reset to +infinity needs set flops, which synthesis builds
  // with an inverter that would stay in the input unit, across the die. The
  // gate's name keeps it in the placement region of the copy.
  logic [31:0] threshold_output_q;
  logic        threshold_output_clk;

  rxd_clock_gate threshold_output_q_gate (
    .clk         (clk),
    .enable      (token_start_q | ~enabled_q),
    .test_enable (scan_en),
    .gated_clk   (threshold_output_clk)
  );

  always_ff @(posedge threshold_output_clk) begin
    threshold_output_q <= threshold_q;
  end

  assign threshold = threshold_output_q;

endmodule
