// Covariance former. The horizontal outer sums follow the column changes that
// arrive in chunks from the column sums, and restart at column 0 of each row.
// The guard pixels' terms are summed into a guard column, and the last three
// guard columns are kept in a delay line. Their difference is the background
// (Sb, Qb), from which three word pipelines form A = N*Qb - Sb*Sb' and
// b = N*x - Sb, convert them to FP32 and load one lane over nine cycles.
module rxd_covariance (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          window_seven,

  // token
  input  logic                          token_start,
  input  logic                          token_valid,
  input  logic [7:0]                    token_column,
  input  logic                          token_score,
  input  logic                          token_last_row,
  input  logic                          token_first_strip,
  input  logic [rxd_pkg::LANE_BITS-1:0] token_lane,

  // from the row select and the column sums
  input  logic [60:0]                   row_pixel,
  input  logic [479:0]                  terms,
  input  logic [67:0]                   column_bus,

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

  import rxd_frontend_pkg::*;

  localparam int LANE_BITS = rxd_pkg::LANE_BITS;
  localparam int LOADS = rxd_pkg::LOAD_CYCLES;
  localparam int WORD_LANES = 3;
  localparam int FIRST_DESCRIPTOR = 13;
  localparam int SECOND_DESCRIPTOR = GUARD_SHIFT - 1;
  localparam int THIRD_DESCRIPTOR = BACKGROUND - 1;
  localparam int CENTRE_CAPTURE = ROW_GUARD + 2;
  localparam int CENTRE_FIRST = ROW_GUARD + 1;
  localparam int LAST = LOAD_LAST - 1;

  // Each descriptor and delay line register is written once a step, so at
  // the shortest step it must be read within MIN_STEP cycles of its write
  localparam bit WINDOWS_FIT = (FIRST_DESCRIPTOR - 1 <= MIN_STEP)
                             && (SECOND_DESCRIPTOR - 1 < FIRST_DESCRIPTOR + MIN_STEP)
                             && (SECOND_DESCRIPTOR <= GUARD_SHIFT - 1)
                             && (BACKGROUND - 2 < SECOND_DESCRIPTOR + MIN_STEP)
                             && (CHUNK + COLUMN_MACROS - 1 < SECOND_DESCRIPTOR + MIN_STEP)
                             && (LOAD_SELECT + LOADS - 1 < THIRD_DESCRIPTOR + MIN_STEP)
                             && (LOAD_FIRST - 1 < THIRD_DESCRIPTOR + MIN_STEP)
                             && (GUARD_SHIFT - 1 >= PRODUCT_GUARD + 2)
                             && (GUARD_SHIFT - 1 <= PRODUCT_GUARD + MIN_STEP)
                             && (GUARD_SHIFT - 1 < CENTRE_FIRST + MIN_STEP)
                             && (BACKGROUND - 1 < GUARD_SHIFT + MIN_STEP);

  if (!WINDOWS_FIT) begin : g_window_check
    $error("rxd_covariance: the schedule offsets do not fit a step of %0d cycles", MIN_STEP);
  end

  // The window setting changes only between strips, with the front end
  // empty, so a local copy one cycle late serves the whole former
  logic window_seven_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_seven_q <= 1'b0;
    end else begin
      window_seven_q <= window_seven;
    end
  end

  // token timing
  logic [LAST:TOKEN+1] at_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      at_q <= '0;
    end else begin
      at_q <= {at_q[LAST-1:TOKEN+1], token_start};
    end
  end

  // token descriptor, re-registered once a step apart
  typedef struct packed {
    logic                 valid;
    logic                 restart;
    logic                 score;
    logic                 last_row;
    logic                 first_strip;
    logic [LANE_BITS-1:0] lane;
  } descriptor_t;

  descriptor_t token_descriptor;
  descriptor_t first_q;
  descriptor_t second_q;
  descriptor_t third_q;

  assign token_descriptor = '{
    valid:       token_valid,
    restart:     (token_column == 8'd0),
    score:       token_score,
    last_row:    token_last_row,
    first_strip: token_first_strip,
    lane:        token_lane
  };

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q <= '0;
      second_q <= '0;
      third_q <= '0;
    end else begin
      if (at_q[FIRST_DESCRIPTOR-1]) begin
        first_q <= token_descriptor;
      end
      if (at_q[SECOND_DESCRIPTOR-1]) begin
        second_q <= first_q;
      end
      if (at_q[THIRD_DESCRIPTOR-1]) begin
        third_q <= second_q;
      end
    end
  end

  // column change chunks
  logic [67:0] chunk_q;
  logic [63:0] previous_q;

  always_ff @(posedge clk) begin
    chunk_q <= column_bus;
    previous_q <= chunk_q[63:0];
  end

  // horizontal outer sums, each field updated when its top chunk is in
  logic [COLUMN_MACROS-1:0] sum_clk;
  logic signed [SUM_LINEAR_BITS-1:0]  sum_linear [COMPONENTS];
  logic signed [SUM_PRODUCT_BITS-1:0] sum_product [PRODUCTS];

  for (genvar j = 0; j < COLUMN_MACROS; j++) begin : g_sum_gate
    rxd_clock_gate u_gate (
      .clk         (clk),
      .enable      (at_q[CHUNK+j] & second_q.valid),
      .test_enable (scan_en),
      .gated_clk   (sum_clk[j])
    );
  end

  for (genvar f = 0; f < FIELDS; f++) begin : g_sum
    localparam int TOP_CHUNK = bit_chunk(field_high(f));
    localparam int HIGH = 64 + field_high(f) - chunk_low(TOP_CHUNK);
    localparam int WIDTH = field_width(f);

    logic [127:0] window;

    assign window = {chunk_q[63:0], previous_q};

    if (f < COMPONENTS) begin : g_linear
      logic signed [LINEAR_SUM_BITS:0]    change;
      logic signed [SUM_LINEAR_BITS-1:0]  base;
      logic signed [SUM_LINEAR_BITS-1:0]  sum_q;

      assign change = {chunk_q[64 + linear_sign_index(f)], window[HIGH -: WIDTH]};
      assign base = second_q.restart ? '0 : sum_q;

      always_ff @(posedge sum_clk[TOP_CHUNK]) begin
        sum_q <= base + SUM_LINEAR_BITS'(change);
      end

      assign sum_linear[f] = sum_q;
    end else begin : g_product
      logic signed [PRODUCT_SUM_BITS-1:0] change;
      logic signed [SUM_PRODUCT_BITS-1:0] base;
      logic signed [SUM_PRODUCT_BITS-1:0] sum_q;

      assign change = window[HIGH -: WIDTH];
      assign base = second_q.restart ? '0 : sum_q;

      always_ff @(posedge sum_clk[TOP_CHUNK]) begin
        sum_q <= base + SUM_PRODUCT_BITS'(change);
      end

      assign sum_product[f-COMPONENTS] = sum_q;
    end
  end

  // guard column: three guard pixels' terms
  logic guard_clk;
  logic signed [GUARD_LINEAR_BITS-1:0]  guard_linear_q [COMPONENTS];
  logic signed [GUARD_PRODUCT_BITS-1:0] guard_product_q [PRODUCTS];

  rxd_clock_gate u_guard_gate (
    .clk         (clk),
    .enable      (at_q[PRODUCT_GUARD] | at_q[PRODUCT_GUARD+1] | at_q[PRODUCT_GUARD+2]),
    .test_enable (scan_en),
    .gated_clk   (guard_clk)
  );

  for (genvar i = 0; i < COMPONENTS; i++) begin : g_guard_linear
    logic signed [GUARD_LINEAR_BITS-1:0] term;

    assign term = GUARD_LINEAR_BITS'($signed(terms[SCORE_BITS*i +: SCORE_BITS]));

    always_ff @(posedge guard_clk) begin
      guard_linear_q[i] <= at_q[PRODUCT_GUARD] ? term : guard_linear_q[i] + term;
    end
  end

  for (genvar k = 0; k < PRODUCTS; k++) begin : g_guard_product
    logic signed [GUARD_PRODUCT_BITS-1:0] term;

    assign term = GUARD_PRODUCT_BITS'($signed(terms[COMPONENTS*SCORE_BITS + PRODUCT_BITS*k +: PRODUCT_BITS]));

    always_ff @(posedge guard_clk) begin
      guard_product_q[k] <= at_q[PRODUCT_GUARD] ? term : guard_product_q[k] + term;
    end
  end

  // guard column delay line, shifted by pixels only
  logic delay_clk;
  logic signed [GUARD_LINEAR_BITS-1:0]  delay_linear_q [3][COMPONENTS];
  logic signed [GUARD_PRODUCT_BITS-1:0] delay_product_q [3][PRODUCTS];

  rxd_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (at_q[GUARD_SHIFT-1] & second_q.valid),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    delay_linear_q[0] <= guard_linear_q;
    delay_linear_q[1] <= delay_linear_q[0];
    delay_linear_q[2] <= delay_linear_q[1];
    delay_product_q[0] <= guard_product_q;
    delay_product_q[1] <= delay_product_q[0];
    delay_product_q[2] <= delay_product_q[1];
  end

  // background: outer sums minus the three guard columns
  logic background_clk;
  logic signed [SUM_LINEAR_BITS-1:0]  background_linear_q [COMPONENTS];
  logic signed [SUM_PRODUCT_BITS-1:0] background_product_q [PRODUCTS];

  rxd_clock_gate u_background_gate (
    .clk         (clk),
    .enable      (at_q[BACKGROUND-1]),
    .test_enable (scan_en),
    .gated_clk   (background_clk)
  );

  always_ff @(posedge background_clk) begin
    for (int i = 0; i < COMPONENTS; i++) begin
      background_linear_q[i] <= sum_linear[i]
                              - SUM_LINEAR_BITS'(delay_linear_q[0][i])
                              - SUM_LINEAR_BITS'(delay_linear_q[1][i])
                              - SUM_LINEAR_BITS'(delay_linear_q[2][i]);
    end
    for (int k = 0; k < PRODUCTS; k++) begin
      background_product_q[k] <= sum_product[k]
                               - SUM_PRODUCT_BITS'(delay_product_q[0][k])
                               - SUM_PRODUCT_BITS'(delay_product_q[1][k])
                               - SUM_PRODUCT_BITS'(delay_product_q[2][k]);
    end
  end

  // Centre pixel: the centre guard pixel of the pixel before, carried to the
  // background through one register a step.
  logic        latest_clk;
  logic        first_clk;
  logic        second_clk;
  logic        centre_clk;
  logic [60:0] latest_q;
  logic [60:0] centre_first_q;
  logic [60:0] centre_second_q;
  logic [60:0] centre_q;

  rxd_clock_gate u_latest_gate (
    .clk         (clk),
    .enable      (at_q[CENTRE_CAPTURE-1] & first_q.valid),
    .test_enable (scan_en),
    .gated_clk   (latest_clk)
  );

  rxd_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (at_q[CENTRE_FIRST-1]),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  rxd_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (at_q[GUARD_SHIFT-1]),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  rxd_clock_gate u_centre_gate (
    .clk         (clk),
    .enable      (at_q[BACKGROUND-1]),
    .test_enable (scan_en),
    .gated_clk   (centre_clk)
  );

  always_ff @(posedge latest_clk) begin
    latest_q <= row_pixel;
  end

  always_ff @(posedge first_clk) begin
    centre_first_q <= latest_q;
  end

  always_ff @(posedge second_clk) begin
    centre_second_q <= centre_first_q;
  end

  always_ff @(posedge centre_clk) begin
    centre_q <= centre_second_q;
  end

  // word pipelines: lane L forms words 3k + L, k = load index
  logic [31:0]              word [WORD_LANES];

  // Word pipeline clocks. Stage s of all three word pipelines loads only in
  // the cycles in which its input can differ from what it holds: the select
  // stage over the nine select cycles of a pixel that gives a score and the
  // cycle after, which loads the zero that follows, and each later stage one
  // cycle after the stage before it. Outside these windows every stage holds
  // its response to a zero input, which is what it would load. The open
  // flags reset to all ones, so that after the reset each stage loads that
  // response once.
  localparam int OPEN_FIRST = LOAD_SELECT - 1;
  localparam int OPEN_LAST = LOAD_SELECT + LOADS - 1;

  if (OPEN_FIRST < TOKEN + 1 || OPEN_LAST > LAST) begin : g_open_check
    $error("rxd_covariance: the word pipeline window lies outside the token timing");
  end

  logic [WORD_STAGES-1:0] open_q;
  logic [WORD_STAGES-1:0] stage_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= '1;
    end else begin
      open_q <= {open_q[WORD_STAGES-2:0], (|at_q[OPEN_LAST:OPEN_FIRST]) & third_q.score};
    end
  end

  for (genvar s = 0; s < WORD_STAGES; s++) begin : g_stage_gate
    rxd_clock_gate u_gate (
      .clk         (clk),
      .enable      (open_q[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  for (genvar lane = 0; lane < WORD_LANES; lane++) begin : g_word
    logic signed [SUM_LINEAR_BITS-1:0]  first_choice [LOADS];
    logic signed [SUM_LINEAR_BITS-1:0]  second_choice [LOADS];
    logic signed [SUM_PRODUCT_BITS-1:0] value_choice [LOADS];
    logic signed [SUM_LINEAR_BITS-1:0]  first_next;
    logic signed [SUM_LINEAR_BITS-1:0]  second_next;
    logic signed [SUM_PRODUCT_BITS-1:0] value_next;

    // words 0 to 20 are A in lower-triangle row order, 21 to 26 are b
    for (genvar k = 0; k < LOADS; k++) begin : g_choice
      localparam int WORD = 3 * k + lane;

      if (WORD < PRODUCTS) begin : g_a
        assign first_choice[k] = background_linear_q[product_first(WORD)];
        assign second_choice[k] = background_linear_q[product_second(WORD)];
        assign value_choice[k] = background_product_q[WORD];
      end else begin : g_b
        assign first_choice[k] = background_linear_q[WORD - PRODUCTS];
        assign second_choice[k] = SUM_LINEAR_BITS'(1);
        assign value_choice[k] = SUM_PRODUCT_BITS'($signed(centre_q[SCORE_BITS*(WORD - PRODUCTS) +: SCORE_BITS]));
      end
    end

    // A pixel that gives no score loads zeros
    always_comb begin
      first_next = '0;
      second_next = '0;
      value_next = '0;
      for (int k = 0; k < LOADS; k++) begin
        if (at_q[LOAD_SELECT+k] & third_q.score) begin
          first_next = first_next | first_choice[k];
          second_next = second_next | second_choice[k];
          value_next = value_next | value_choice[k];
        end
      end
    end

    // select
    logic signed [SUM_LINEAR_BITS-1:0]  first_operand_q;
    logic signed [SUM_LINEAR_BITS-1:0]  second_operand_q;
    logic signed [SUM_PRODUCT_BITS-1:0] value_q;

    always_ff @(posedge stage_clk[0]) begin
      first_operand_q <= first_next;
      second_operand_q <= second_next;
      value_q <= value_next;
    end

    // partial products and N times the value (N = 72 or 40)
    logic signed [8:0]        second_low;
    logic signed [8:0]        second_high;
    logic signed [25:0]       partial_low_q;
    logic signed [25:0]       partial_high_q;
    logic signed [A_BITS-1:0] value_wide;
    logic signed [A_BITS-1:0] scaled_q;

    assign second_low = {1'b0, second_operand_q[7:0]};
    assign second_high = second_operand_q[16:8];
    assign value_wide = A_BITS'(value_q);

    always_ff @(posedge stage_clk[1]) begin
      partial_low_q <= first_operand_q * second_low;
      partial_high_q <= first_operand_q * second_high;
      scaled_q <= (window_seven_q ? (value_wide <<< 5) : (value_wide <<< 6)) + (value_wide <<< 3);
    end

    // A or b
    logic signed [A_BITS-1:0] entry_q;

    always_ff @(posedge stage_clk[2]) begin
      entry_q <= scaled_q - (A_BITS'(partial_high_q) <<< 8) - A_BITS'(partial_low_q);
    end

    rxd_int_to_fp32 #(
      .WIDTH (A_BITS)
    ) u_convert (
      .stage_clk (stage_clk[WORD_STAGES-1:3]),
      .rst_n  (rst_n),
      .value  (entry_q),
      .result (word[lane])
    );
  end

  assign load_data = {word[2], word[1], word[0]};

  // load control, with the flags at index 0. The mark is cleared for a
  // pixel that gives no score, whose centre may not have been written yet.
  logic                 load_valid_q;
  logic [3:0]           load_index_q;
  logic [LANE_BITS-1:0] load_lane_q;
  logic                 load_score_q;
  logic                 load_last_row_q;
  logic                 load_first_strip_q;
  logic                 mark_q;
  logic [3:0]           index_next;

  always_comb begin
    index_next = '0;
    for (int k = 0; k < LOADS; k++) begin
      if (at_q[LOAD_FIRST-1+k]) begin
        index_next = index_next | 4'(k);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid_q <= 1'b0;
      load_index_q <= '0;
      load_lane_q <= '0;
      load_score_q <= 1'b0;
      load_last_row_q <= 1'b0;
      load_first_strip_q <= 1'b0;
      mark_q <= 1'b0;
    end else begin
      load_valid_q <= |at_q[LOAD_LAST-1:LOAD_FIRST-1];
      load_index_q <= index_next;
      if (at_q[LOAD_FIRST-1]) begin
        load_lane_q <= third_q.lane;
        load_score_q <= third_q.score;
        load_last_row_q <= third_q.last_row;
        load_first_strip_q <= third_q.first_strip;
        mark_q <= third_q.score & centre_q[FLAG_BIT];
      end
    end
  end

  assign load_valid = load_valid_q;
  assign load_index = load_index_q;
  assign load_lane = load_lane_q;
  assign load_score = load_score_q;
  assign load_last_row = load_last_row_q;
  assign load_first_strip = load_first_strip_q;
  assign load_mark = mark_q;

endmodule
