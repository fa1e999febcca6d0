// One solver lane: a multiply-add, a register file with two pixel contexts and
// the fixed issue schedule of rxd_schedule_pkg. Each frame runs frame 0 of the
// pixel loaded last and frame 1 of the pixel before it, one slot a cycle. The
// load is registered at the lane's inputs. It writes the context that the
// previous frame's pixel has just left, and its frame starts in the cycle
// after the registered load's last word. Beside its words each context keeps
// a reciprocal seed, the diagonal of A, the error-bound sum and the sums of
// the conditioning test of its pixel.
module rxd_lane
  import rxd_schedule_pkg::*;
#(
  parameter int FRAME = rxd_pkg::FRAME
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // load, already registered and decoded for this lane
  input  logic        load_valid,
  input  logic [3:0]  load_index,
  input  logic [95:0] load_data,
  input  logic        load_score,
  input  logic        load_last_row,
  input  logic        load_first_strip,
  input  logic        load_mark,

  // score of the frame's finished pixel
  output logic        result_valid,
  output logic [31:0] result_score,
  output logic        result_invalid,
  output logic        result_last_row,
  output logic        result_first_strip
);

  localparam int LATENCY = rxd_pkg::FMA_LATENCY;
  localparam int LOAD_CYCLES = rxd_pkg::LOAD_CYCLES;
  localparam int LOAD_WORDS = 3 * LOAD_CYCLES;
  localparam logic [31:0] ONE = 32'h3F80_0000;
  localparam logic [31:0] MINUS_ZERO = 32'h8000_0000;

  // Load registers. The load bus comes from the covariance former across
  // the centre, so it gets a cycle of its own before the lane decodes it.
  logic        load_valid_q;
  logic        load_clk;
  logic [3:0]  load_index_q;
  logic [95:0] load_data_q;
  logic        load_score_q;
  logic        load_last_row_q;
  logic        load_first_strip_q;
  logic        load_mark_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid_q <= 1'b0;
    end else begin
      load_valid_q <= load_valid;
    end
  end

  // The gate opens only for this lane's own load. Between loads the
  // registers keep this lane's last word rather than the other lanes' words
  // on the bus, so every use of them is qualified by load_valid_q.
  rxd_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load_valid),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_index_q <= load_index;
    load_data_q <= load_data;
    load_score_q <= load_score;
    load_last_row_q <= load_last_row;
    load_first_strip_q <= load_first_strip;
    load_mark_q <= load_mark;
  end

  // frame timing

  logic running_q;
  logic [SLOT_BITS-1:0] slot_q;
  logic current_q;
  logic load_target_q;
  logic load_first;
  logic load_last;
  logic load_target;
  logic frame_end;
  logic next_running;
  logic [SLOT_BITS-1:0] next_slot;
  logic next_current;

  assign load_first = load_valid_q && load_index_q == 4'd0;
  assign load_last = load_valid_q && load_index_q == 4'(LOAD_CYCLES - 1);
  assign frame_end = slot_q == SLOT_BITS'(FRAME - 1);

  // A load fills the context that becomes current with the next frame
  assign load_target = load_first ? !current_q : load_target_q;

  always_comb begin
    next_running = running_q || load_last;
    if (load_last) begin
      next_slot = '0;
      next_current = load_target;
    end else if (frame_end) begin
      next_slot = '0;
      next_current = !current_q;
    end else begin
      next_slot = slot_q + SLOT_BITS'(1);
      next_current = current_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      slot_q <= '0;
      current_q <= 1'b0;
      load_target_q <= 1'b0;
    end else begin
      running_q <= next_running;
      slot_q <= next_slot;
      current_q <= next_current;
      load_target_q <= load_target;
    end
  end

  // Schedule lookup, one cycle ahead of issue. Each operand has its own copy
  // of the context, which picks between the two contexts' words after the
  // source select, so that no one register drives a select at every word of
  // the file.
  slot_t next_entry;
  slot_t issue_q;
  logic issue_context_q;
  logic [2:0] operand_context_q;
  logic next_context;

  assign next_entry = slot_entry(next_slot);
  assign next_context = next_current ^ next_entry.previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_q <= '0;
      issue_context_q <= 1'b0;
      operand_context_q <= '0;
    end else begin
      issue_q <= next_running ? next_entry : '0;
      issue_context_q <= next_context;
      operand_context_q <= {3{next_context}};
    end
  end

  // register file

  logic [31:0] file_words [2][REGISTERS];
  logic [31:0] fma_result;

  // operand sources

  logic [31:0] a_inputs [2][2**A_BITS];
  logic [31:0] b_inputs [2][2**B_BITS];
  logic [31:0] c_inputs [2][2**C_BITS];
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;

  // seed registers, one a context
  logic [1:0][14:0] seed_q;
  logic [31:0] seed_words [2];

  assign seed_words[0] = {1'b0, seed_q[0], 16'd0};
  assign seed_words[1] = {1'b0, seed_q[1], 16'd0};

  function automatic logic [31:0] source_word(input int source, input logic context_select,
                                             input logic [31:0] bypass,
                                             input logic [31:0] word_0, input logic [31:0] word_1,
                                             input logic [31:0] seed_0, input logic [31:0] seed_1);
    if (source == SOURCE_BYPASS) begin
      return bypass;
    end
    if (source == SOURCE_ONE) begin
      return ONE;
    end
    if (source == SOURCE_MINUS_ZERO) begin
      return MINUS_ZERO;
    end
    if (source == SOURCE_SEED) begin
      return context_select ? seed_1 : seed_0;
    end
    return context_select ? word_1 : word_0;
  endfunction

  for (genvar k = 0; k < 2**A_BITS; k++) begin : g_source_a
    if (k < A_SOURCES) begin : g_used
      localparam int SOURCE = A_SOURCE[k];
      localparam int WORD = SOURCE < REGISTERS ? SOURCE : 0;
      assign a_inputs[0][k] = source_word(SOURCE, 1'b0, fma_result, file_words[0][WORD], file_words[1][WORD],
                                          seed_words[0], seed_words[1]);
      assign a_inputs[1][k] = source_word(SOURCE, 1'b1, fma_result, file_words[0][WORD], file_words[1][WORD],
                                          seed_words[0], seed_words[1]);
    end else begin : g_unused
      assign a_inputs[0][k] = '0;
      assign a_inputs[1][k] = '0;
    end
  end

  for (genvar k = 0; k < 2**B_BITS; k++) begin : g_source_b
    if (k < B_SOURCES) begin : g_used
      localparam int SOURCE = B_SOURCE[k];
      localparam int WORD = SOURCE < REGISTERS ? SOURCE : 0;
      assign b_inputs[0][k] = source_word(SOURCE, 1'b0, fma_result, file_words[0][WORD], file_words[1][WORD],
                                          seed_words[0], seed_words[1]);
      assign b_inputs[1][k] = source_word(SOURCE, 1'b1, fma_result, file_words[0][WORD], file_words[1][WORD],
                                          seed_words[0], seed_words[1]);
    end else begin : g_unused
      assign b_inputs[0][k] = '0;
      assign b_inputs[1][k] = '0;
    end
  end

  for (genvar k = 0; k < 2**C_BITS; k++) begin : g_source_c
    if (k < C_SOURCES) begin : g_used
      localparam int SOURCE = C_SOURCE[k];
      localparam int WORD = SOURCE < REGISTERS ? SOURCE : 0;
      assign c_inputs[0][k] = source_word(SOURCE, 1'b0, fma_result, file_words[0][WORD], file_words[1][WORD],
                                          seed_words[0], seed_words[1]);
      assign c_inputs[1][k] = source_word(SOURCE, 1'b1, fma_result, file_words[0][WORD], file_words[1][WORD],
                                          seed_words[0], seed_words[1]);
    end else begin : g_unused
      assign c_inputs[0][k] = '0;
      assign c_inputs[1][k] = '0;
    end
  end

  assign operand_a = operand_context_q[0] ? a_inputs[1][issue_q.source_a] : a_inputs[0][issue_q.source_a];
  assign operand_b = operand_context_q[1] ? b_inputs[1][issue_q.source_b] : b_inputs[0][issue_q.source_b];
  assign operand_c = operand_context_q[2] ? c_inputs[1][issue_q.source_c] : c_inputs[0][issue_q.source_c];

  // multiply-add

  rxd_fma u_fma (
    .clk       (clk),
    .negate    (issue_q.negate),
    .operand_a (operand_a),
    .operand_b (operand_b),
    .operand_c (operand_c),
    .result    (fma_result)
  );

  // write-back controls, in step with the multiply-add

  logic [LATENCY-1:0] write_q;
  logic [LATENCY-1:0] emit_q;
  logic [LATENCY-1:0] capture_q;
  logic [LATENCY-1:0] norm_q;
  logic [LATENCY-1:0] lower_q;
  logic [LATENCY-1:0] column_last_q;
  logic [LATENCY-1:0] context_q;
  logic [LATENCY-1:0][REGISTER_BITS-1:0] destination_q;
  logic [LATENCY-2:0][2:0] diagonal_index_q;
  logic [LATENCY-2:0][2:0] row_index_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= '0;
      emit_q <= '0;
      capture_q <= '0;
      norm_q <= '0;
      lower_q <= '0;
    end else begin
      write_q <= {write_q[LATENCY-2:0], issue_q.valid && issue_q.write};
      emit_q <= {emit_q[LATENCY-2:0], issue_q.valid && issue_q.emit};
      capture_q <= {capture_q[LATENCY-2:0], issue_q.valid && issue_q.capture};
      norm_q <= {norm_q[LATENCY-2:0], issue_q.valid && issue_q.norm};
      lower_q <= {lower_q[LATENCY-2:0], issue_q.valid && issue_q.lower};
    end
  end

  always_ff @(posedge clk) begin
    context_q <= {context_q[LATENCY-2:0], issue_context_q};
    destination_q <= {destination_q[LATENCY-2:0], issue_q.destination};
    diagonal_index_q <= {diagonal_index_q[LATENCY-3:0], issue_q.diagonal_index};
    row_index_q <= {row_index_q[LATENCY-3:0], issue_q.row_index};
    column_last_q <= {column_last_q[LATENCY-2:0], issue_q.column_last};
  end

  logic writeback_write;
  logic writeback_emit;
  logic writeback_capture;
  logic writeback_norm;
  logic writeback_lower;
  logic writeback_column_last;
  logic writeback_context;
  logic [REGISTER_BITS-1:0] writeback_destination;

  assign writeback_write = write_q[LATENCY-1];
  assign writeback_emit = emit_q[LATENCY-1];
  assign writeback_capture = capture_q[LATENCY-1];
  assign writeback_norm = norm_q[LATENCY-1];
  assign writeback_lower = lower_q[LATENCY-1];
  assign writeback_column_last = column_last_q[LATENCY-1];
  assign writeback_context = context_q[LATENCY-1];
  assign writeback_destination = destination_q[LATENCY-1];

  // register file words, each behind its own clock gate

  for (genvar context_index = 0; context_index < 2; context_index++) begin : g_context
    logic loading;
    logic [31:0] load_words [3];

    assign loading = load_valid_q && load_target == context_index;
    assign load_words[0] = loading ? load_data_q[31:0] : fma_result;
    assign load_words[1] = loading ? load_data_q[63:32] : fma_result;
    assign load_words[2] = loading ? load_data_q[95:64] : fma_result;

    for (genvar word = 0; word < REGISTERS; word++) begin : g_word
      logic result_write;
      logic load_write;
      logic word_clock;
      logic [31:0] word_q;

      assign result_write = writeback_write && writeback_context == context_index
                            && writeback_destination == REGISTER_BITS'(word);

      if (word < LOAD_WORDS) begin : g_loaded
        assign load_write = loading && load_index_q == 4'(word / 3);
      end else begin : g_computed
        assign load_write = 1'b0;
      end

      rxd_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (result_write || load_write),
        .test_enable (scan_en),
        .gated_clk   (word_clock)
      );

      if (word < LOAD_WORDS) begin : g_loaded_data
        always_ff @(posedge word_clock) begin
          word_q <= load_words[word % 3];
        end
      end else begin : g_computed_data
        always_ff @(posedge word_clock) begin
          word_q <= fma_result;
        end
      end

      assign file_words[context_index][word] = word_q;
    end
  end

  // pivot test and seed of a word

  // A pivot must be above zero; a zero exponent field reads as zero
  function automatic logic pivot_fails(input logic [31:0] pivot);
    return pivot[31] || pivot[30:23] == 8'd0 || (pivot[30:23] == 8'hFF && pivot[22:0] != 23'd0);
  endfunction

  function automatic logic [14:0] seed_of(input logic [31:23] pivot, input logic [6:0] mantissa);
    if (pivot[31] || pivot[30:23] == 8'd0 || pivot[30:23] > 8'd252) begin
      return '0;
    end
    return {8'd253 - pivot[30:23], mantissa};
  endfunction

  // The seed of d0 comes from A[0][0] as it is loaded, the others from the
  // write-back of each pivot's last accumulation
  localparam int PIVOT_WORD = DIAGONAL_WORD[0];

  logic [31:0] load_pivot;
  logic load_pivot_valid;
  logic [6:0] load_seed_mantissa;
  logic [6:0] result_seed_mantissa;

  assign load_pivot = load_data_q[32 * (PIVOT_WORD % 3) +: 32];
  assign load_pivot_valid = load_valid_q && load_index_q == 4'(PIVOT_WORD / 3);

  rxd_seed_table u_load_seed_table (
    .index    (load_pivot[22:16]),
    .mantissa (load_seed_mantissa)
  );

  rxd_seed_table u_result_seed_table (
    .index    (fma_result[22:16]),
    .mantissa (result_seed_mantissa)
  );

  for (genvar c = 0; c < 2; c++) begin : g_seed
    always_ff @(posedge clk) begin
      if (load_pivot_valid && load_target == 1'(c)) begin
        seed_q[c] <= seed_of(load_pivot[31:23], load_seed_mantissa);
      end else if (writeback_capture && writeback_context == 1'(c)) begin
        seed_q[c] <= seed_of(fma_result[31:23], result_seed_mantissa);
      end
    end
  end

  // diagonal of A, exponent and top five mantissa bits

  logic [1:0][5:0][12:0] diagonal_q;

  for (genvar c = 0; c < 2; c++) begin : g_diagonal_context
    for (genvar i = 0; i < 6; i++) begin : g_diagonal
      localparam int WORD = DIAGONAL_WORD[i];
      always_ff @(posedge clk) begin
        if (load_valid_q && load_target == 1'(c) && load_index_q == 4'(WORD / 3)) begin
          diagonal_q[c][i] <= load_data_q[32 * (WORD % 3) + 18 +: 13];
        end
      end
    end
  end

  // error-bound tables, in 1/32 of a binary order

  localparam logic [5:0] LOG_UP [32] = '{
    2, 3, 5, 6, 7, 8, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19,
    20, 21, 22, 23, 24, 25, 26, 26, 27, 28, 29, 30, 30, 31, 32, 32
  };
  localparam logic [4:0] LOG_DOWN [32] = '{
    0, 1, 2, 4, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15, 16, 17,
    18, 19, 20, 21, 22, 23, 24, 25, 25, 26, 27, 28, 29, 29, 30, 31
  };
  localparam logic [5:0] LOG_ADD [64] = '{
    32, 31, 29, 27, 25, 24, 22, 21, 19, 18, 17, 16, 14, 13, 13, 12,
    11, 10, 9, 9, 8, 7, 7, 6, 6, 6, 5, 5, 4, 4, 4, 4,
    3, 3, 3, 3, 2, 2, 2, 2, 2, 2, 2, 2, 2, 1, 1, 1,
    1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1
  };
  localparam logic [14:0] NORM_LIMIT = 15'd8480;
  localparam logic signed [14:0] CONDITION_LIMIT = 15'sd448;
  localparam logic [9:0] COLUMN_LOG_LIMIT = 10'd1023;

  // diagonal entry of the write-back's term or pivot

  // The logs of A[i][i] (and of A[j][j] for an L[i][j]) and the half of the
  // first are formed in the cycle before the write-back, to keep the diagonal
  // selects off the log-add paths
  logic [12:0] diagonal;
  logic [12:0] row_diagonal;
  logic [13:0] diagonal_log;
  logic [13:0] diagonal_log_q;
  logic [12:0] diagonal_half_q;
  logic [13:0] row_log_q;
  logic [13:0] solution_log;
  logic [13:0] term;

  always_comb begin
    diagonal = '0;
    row_diagonal = '0;
    for (int i = 0; i < 6; i++) begin
      if (diagonal_index_q[LATENCY-2] == 3'(i)) begin
        diagonal = diagonal_q[context_q[LATENCY-2]][i];
      end
      if (row_index_q[LATENCY-2] == 3'(i)) begin
        row_diagonal = diagonal_q[context_q[LATENCY-2]][i];
      end
    end
  end

  assign diagonal_log = {1'b0, diagonal[12:5], 5'd0} + 14'(LOG_UP[diagonal[4:0]]);

  always_ff @(posedge clk) begin
    if (norm_q[LATENCY-2] || capture_q[LATENCY-2] || lower_q[LATENCY-2]) begin
      diagonal_log_q <= diagonal_log;
      diagonal_half_q <= 13'((diagonal_log + 14'd1) >> 1);
    end
    if (lower_q[LATENCY-2]) begin
      row_log_q <= {1'b0, row_diagonal[12:5], 5'd0} + 14'(LOG_DOWN[row_diagonal[4:0]]);
    end
  end

  assign solution_log = {1'b0, fma_result[30:23], 5'd0} + 14'(LOG_UP[fma_result[22:18]]);
  assign term = solution_log + 14'(diagonal_half_q);

  // log-add of the term into the context's sum

  logic [1:0][13:0] norm_log_q;
  logic [1:0] norm_present_q;
  logic [13:0] norm_log;
  logic norm_above;
  logic [13:0] norm_larger;
  logic [11:0] norm_gap;
  logic [5:0] norm_step;
  logic [13:0] norm_sum;
  logic [13:0] next_norm_log;
  logic norm_term;

  assign norm_log = norm_log_q[writeback_context];
  assign norm_above = norm_log >= term;
  assign norm_larger = norm_above ? norm_log : term;
  assign norm_gap = 12'((norm_above ? norm_log - term : term - norm_log) >> 2);
  assign norm_step = norm_gap[11:6] != 6'd0 ? 6'd63 : norm_gap[5:0];
  assign norm_sum = norm_larger + 14'(LOG_ADD[norm_step]);
  assign next_norm_log = norm_present_q[writeback_context] ? norm_sum : term;

  // A zero exponent field gives no term
  assign norm_term = writeback_norm && fma_result[30:23] != 8'd0;

  for (genvar c = 0; c < 2; c++) begin : g_norm
    always_ff @(posedge clk) begin
      if (norm_term && writeback_context == 1'(c)) begin
        norm_log_q[c] <= next_norm_log;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_present_q <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (load_first && load_target == 1'(c)) begin
          norm_present_q[c] <= 1'b0;
        end else if (norm_term && writeback_context == 1'(c)) begin
          norm_present_q[c] <= 1'b1;
        end
      end
    end
  end


  // conditioning test: the pivots' ratios and the factors' column sums

  // Upper bound of the log of the sum of two magnitudes given by their logs
  function automatic logic signed [14:0] log_add(input logic signed [14:0] total,
                                                 input logic signed [14:0] addend);
    logic above;
    logic [14:0] gap;
    logic [5:0] step;
    above = total >= addend;
    gap = (above ? total - addend : addend - total) >> 2;
    step = gap[14:6] != '0 ? 6'd63 : gap[5:0];
    return (above ? total : addend) + 15'(LOG_ADD[step]);
  endfunction

  // Each write-back's term is registered first and log-added into its sum
  // in the next cycle: the ratio A[j][j] / d[j] of a captured pivot into the
  // context's ratio sum (d[0] is A[0][0], whose ratio 1 is the sum's start),
  // and L[i][j]^2 * A[j][j] / A[i][i] of a written-back L into the column sum
  logic ratio_step_q;
  logic ratio_context_q;
  logic [14:0] pivot_ratio_q;
  logic [1:0][14:0] ratio_log_q;
  logic [14:0] next_ratio_log;

  logic lower_step_q;
  logic lower_add_q;
  logic lower_last_q;
  logic lower_context_q;
  logic [14:0] lower_units_q;
  logic lower_infinite;

  // A zero exponent field gives no term; an infinite or NaN L marks the score
  assign lower_infinite = writeback_lower && fma_result[30:23] == 8'hFF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ratio_step_q <= 1'b0;
      lower_step_q <= 1'b0;
    end else begin
      ratio_step_q <= writeback_capture;
      lower_step_q <= writeback_lower;
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_capture) begin
      ratio_context_q <= writeback_context;
      pivot_ratio_q <= 15'(diagonal_log_q) - 15'({fma_result[30:23], LOG_DOWN[fma_result[22:18]]});
    end
    if (writeback_lower) begin
      lower_add_q <= fma_result[30:23] != 8'd0 && fma_result[30:23] != 8'hFF;
      lower_last_q <= writeback_column_last;
      lower_context_q <= writeback_context;
      lower_units_q <= 15'({solution_log, 1'b0}) + 15'(diagonal_log_q) - 15'(row_log_q) - 15'd8128;
    end
  end

  assign next_ratio_log = log_add(ratio_log_q[ratio_context_q], pivot_ratio_q);

  // The column sum of the context: the first term of a column sets it and
  // each later one is log-added. A finished column with a term adds the log
  // of one plus its sum to the column log one cycle after its last term.
  logic [1:0][14:0] column_sum_q;
  logic [1:0] column_present_q;
  logic [14:0] column_next;
  logic column_done_q;
  logic column_done_context_q;
  logic column_done_present_q;
  logic [14:0] column_done_sum_q;
  logic [14:0] column_done_log;
  logic [10:0] column_log_total;
  logic [1:0][9:0] column_log_q;

  assign column_next = column_present_q[lower_context_q]
                       ? log_add(column_sum_q[lower_context_q], lower_units_q) : lower_units_q;
  assign column_done_log = log_add(15'sd0, column_done_sum_q);
  assign column_log_total = 11'(column_log_q[column_done_context_q]) + 11'(column_done_log[10:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_done_q <= 1'b0;
    end else begin
      column_done_q <= lower_step_q && lower_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (lower_step_q && lower_last_q) begin
      column_done_context_q <= lower_context_q;
      column_done_present_q <= column_present_q[lower_context_q] || lower_add_q;
      column_done_sum_q <= lower_add_q ? column_next : column_sum_q[lower_context_q];
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_condition
    always_ff @(posedge clk) begin
      if (load_first && load_target == 1'(c)) begin
        ratio_log_q[c] <= '0;
      end else if (ratio_step_q && ratio_context_q == 1'(c)) begin
        ratio_log_q[c] <= next_ratio_log;
      end
      if (lower_step_q && lower_add_q && lower_context_q == 1'(c)) begin
        column_sum_q[c] <= column_next;
      end
      if (load_first && load_target == 1'(c)) begin
        column_log_q[c] <= '0;
      end else if (column_done_q && column_done_present_q && column_done_context_q == 1'(c)) begin
        // The sum above the limit of 1023 fails the test in any case
        column_log_q[c] <= $signed(column_done_log) > $signed({5'd0, COLUMN_LOG_LIMIT})
                           || column_log_total > 11'(COLUMN_LOG_LIMIT) ? COLUMN_LOG_LIMIT : column_log_total[9:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_present_q <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (load_first && load_target == 1'(c)) begin
          column_present_q[c] <= 1'b0;
        end else if (lower_step_q && lower_context_q == 1'(c)) begin
          column_present_q[c] <= lower_last_q ? 1'b0 : column_present_q[c] || lower_add_q;
        end
      end
    end
  end

  // marks

  logic load_pivot_bad;
  logic result_pivot_bad;
  logic solution_infinite;
  logic score_infinite;
  logic [12:0] score_log;
  logic bound_bad;
  logic condition_bad;

  assign load_pivot_bad = load_pivot_valid && pivot_fails(load_pivot);
  assign result_pivot_bad = writeback_capture && pivot_fails(fma_result);
  assign solution_infinite = writeback_norm && fma_result[30:23] == 8'hFF;
  assign score_infinite = fma_result[30:23] == 8'hFF;

  // Both logs keep their exponent bias, 2 * 190.5 * 32 in twice the sum and
  // 127 * 32 in the score's, so the bound of 2^11 becomes NORM_LIMIT = 8480
  assign score_log = {fma_result[30:23], LOG_DOWN[fma_result[22:18]]};

  assign bound_bad = norm_present_q[writeback_context]
                     && {norm_log, 1'b0} > 15'(score_log) + NORM_LIMIT;

  // Conditioning test: the lower bound of the smallest eigenvalue of the
  // factors' correlation matrix may be below 2^-14
  assign condition_bad = $signed(ratio_log_q[writeback_context])
                         + $signed({5'd0, column_log_q[writeback_context]}) > CONDITION_LIMIT;

  // side bits of each context

  logic [1:0] score_q;
  logic [1:0] last_row_q;
  logic [1:0] first_strip_q;
  logic [1:0] invalid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_q <= '0;
      last_row_q <= '0;
      first_strip_q <= '0;
      invalid_q <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (load_first && load_target == 1'(c)) begin
          score_q[c] <= load_score_q;
          last_row_q[c] <= load_last_row_q;
          first_strip_q[c] <= load_first_strip_q;
          invalid_q[c] <= load_mark_q;
        end else begin
          if ((result_pivot_bad || solution_infinite || lower_infinite) && writeback_context == 1'(c)) begin
            invalid_q[c] <= 1'b1;
          end
          if (writeback_emit && writeback_context == 1'(c)) begin
            score_q[c] <= 1'b0;
          end
        end
        if (load_pivot_bad && load_target == 1'(c)) begin
          invalid_q[c] <= 1'b1;
        end
      end
    end
  end

  // result

  assign result_valid = writeback_emit && score_q[writeback_context];
  assign result_score = fma_result;
  assign result_invalid = invalid_q[writeback_context] || score_infinite || bound_bad || condition_bad;
  assign result_last_row = last_row_q[writeback_context];
  assign result_first_strip = first_strip_q[writeback_context];

endmodule
