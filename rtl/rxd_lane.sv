// One solver lane: a multiply-add, a register file with two pixel contexts and
// the fixed issue schedule of rxd_schedule_pkg. Each frame runs frame 0 of the
// pixel loaded last and frame 1 of the pixel before it, one slot a cycle. The
// load is registered at the lane's inputs. It writes the context that the
// previous frame's pixel has just left, and its frame starts in the cycle
// after the registered load's last word. Beside its words each context keeps
// a reciprocal seed, the diagonal of A, the error-bound sum, and the
// fixed-point inverse of the scaled factor and the trace sums of the
// conditioning test of its pixel.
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
  end

  logic writeback_write;
  logic writeback_emit;
  logic writeback_capture;
  logic writeback_norm;
  logic writeback_lower;
  logic writeback_context;
  logic [REGISTER_BITS-1:0] writeback_destination;

  assign writeback_write = write_q[LATENCY-1];
  assign writeback_emit = emit_q[LATENCY-1];
  assign writeback_capture = capture_q[LATENCY-1];
  assign writeback_norm = norm_q[LATENCY-1];
  assign writeback_lower = lower_q[LATENCY-1];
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
  localparam logic signed [15:0] CONDITION_LIMIT = 16'sd425;

  // diagonal entries of the write-back's term, pivot or L

  // The log of A[i][i] and its half for the error-bound term, and the half
  // exponents that scale a pivot d[k] (of A[k][k]) or an L[k][j] (of A[j][j]
  // and A[k][k]), are formed in the cycle before the write-back, to keep the
  // diagonal selects off the write-back's paths
  logic [12:0] diagonal;
  logic [12:0] row_diagonal;
  logic [13:0] diagonal_log;
  logic [13:0] diagonal_log_q;
  logic [12:0] diagonal_half_q;
  logic signed [7:0] pivot_half_q;
  logic signed [8:0] lower_shift_q;
  logic [13:0] solution_log;
  logic [13:0] term;

  // e = floor((E - 127) / 2) of a diagonal word with exponent field E
  function automatic logic signed [7:0] half_exponent(input logic [7:0] exponent);
    logic signed [8:0] unbiased;
    unbiased = $signed({1'b0, exponent}) - 9'sd127;
    return 8'(unbiased >>> 1);
  endfunction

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
    if (norm_q[LATENCY-2]) begin
      diagonal_log_q <= diagonal_log;
      diagonal_half_q <= 13'((diagonal_log + 14'd1) >> 1);
    end
    if (capture_q[LATENCY-2]) begin
      pivot_half_q <= half_exponent(diagonal[12:5]);
    end
    if (lower_q[LATENCY-2]) begin
      lower_shift_q <= 9'(half_exponent(diagonal[12:5])) - 9'(half_exponent(row_diagonal[12:5]));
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


  // conditioning test: the trace of the inverse of the factors' scaled
  // correlation matrix, from a fixed-point inverse of the scaled unit lower
  // factor

  // Upper bound of the log of the sum of two magnitudes given by their logs
  function automatic logic signed [15:0] log_add(input logic signed [15:0] total,
                                                 input logic signed [15:0] addend);
    logic above;
    logic [15:0] gap;
    logic [5:0] step;
    above = total >= addend;
    gap = (above ? total - addend : addend - total) >> 2;
    step = gap[15:6] != '0 ? 6'd63 : gap[5:0];
    return (above ? total : addend) + 16'(LOG_ADD[step]);
  endfunction

  // 32 * log2 of w = A[i][i] * 2^(-2 e[i]), which lies in [1, 4), rounded up
  // from the diagonal entry's exponent field and top five mantissa bits
  function automatic logic signed [15:0] weight_log(input logic [12:0] entry);
    return 16'({~entry[5], 5'd0}) + 16'(LOG_UP[entry[4:0]]);
  endfunction

  // Position of inverse entry (k, i), k = 1 to 5 and i < k, in row order
  function automatic logic [3:0] inverse_entry(input logic [2:0] row, input logic [2:0] column);
    return 4'((6'(row) * (6'(row) - 6'd1)) >> 1) + 4'(column);
  endfunction

  // Register of entry e of a context. The two contexts share every entry
  // but acc[4][0] (entry 6) and acc[5][0] (entry 10), whose second copies
  // are registers 15 and 16: the next pixel's L of column 0 set those while
  // this pixel's L[5][4] still reads and updates them, and its first L of
  // column 1 come after this pixel's last update.
  function automatic logic [4:0] inverse_register(input logic context_index, input logic [3:0] entry);
    if (context_index && entry == 4'd6) begin
      return 5'd15;
    end
    if (context_index && entry == 4'd10) begin
      return 5'd16;
    end
    return 5'(entry);
  endfunction

  // The diagonal entry i of a context, for i = 0 to 5
  function automatic logic [12:0] diagonal_entry(input logic [1:0][5:0][12:0] entries,
                                                input logic context_index, input logic [2:0] index);
    logic [12:0] entry;
    entry = '0;
    for (int i = 0; i < 6; i++) begin
      if (index == 3'(i)) begin
        entry = entries[context_index][i];
      end
    end
    return entry;
  endfunction

  // An infinite or NaN L marks the score
  logic lower_infinite;
  assign lower_infinite = writeback_lower && fma_result[30:23] == 8'hFF;

  // Each written-back L[k][j] is scaled by 2^(e[j] - e[k]) into L' with 14
  // fraction bits, its magnitude truncated. A zero exponent field reads as
  // zero; at 2^5 or more the value is zero and the context's overflow is set.
  logic [2:0] lower_row_q;
  logic [2:0] lower_column_q;
  logic signed [10:0] lower_power;
  logic [10:0] lower_right;
  logic lower_wide;
  logic [18:0] lower_magnitude;
  logic signed [19:0] lower_value;

  always_ff @(posedge clk) begin
    if (lower_q[LATENCY-2]) begin
      lower_row_q <= row_index_q[LATENCY-2];
      lower_column_q <= diagonal_index_q[LATENCY-2];
    end
  end

  assign lower_power = $signed({3'd0, fma_result[30:23]}) - 11'sd127 + 11'(lower_shift_q);
  assign lower_wide = fma_result[30:23] != 8'd0 && lower_power >= 11'sd5;
  assign lower_right = 11'(11'sd9 - lower_power);
  assign lower_magnitude = fma_result[30:23] == 8'd0 || lower_wide || lower_right >= 11'd24 ? '0
                           : 19'({1'b1, fma_result[22:0]} >> lower_right[4:0]);
  assign lower_value = fma_result[31] ? -$signed({1'b0, lower_magnitude}) : $signed({1'b0, lower_magnitude});

  // Jobs, one an L, in write-back order. For L[k][j], steps i = 0 to j - 1
  // take floor(L'[k][j] * acc[j][i]) from acc[k][i], and step j sets
  // acc[k][j] to L'[k][j] with 7 fraction bits (magnitude truncated). acc
  // is minus the inverse of the scaled unit lower factor, with 7 fraction
  // bits, and any value of 2^6 or more in magnitude sets the overflow. The
  // schedule writes back every L of a column before the next column, so the
  // rows that a job reads are complete. Two jobs can wait: the head and one.
  typedef struct packed {
    logic context_index;
    logic [2:0] row;
    logic [2:0] column;
    logic signed [19:0] value;
  } job_t;

  job_t [1:0] job_q;
  logic [1:0] job_count_q;
  logic [2:0] job_step_q;
  logic job_valid;
  logic job_pop;

  assign job_valid = job_count_q != 2'd0;
  assign job_pop = job_valid && job_step_q == job_q[0].column;

  always_ff @(posedge clk) begin
    if (job_pop) begin
      job_q[0] <= job_q[1];
    end
    if (writeback_lower) begin
      job_q[job_count_q - 2'(job_pop)] <= '{writeback_context, lower_row_q, lower_column_q, lower_value};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_count_q <= '0;
      job_step_q <= '0;
    end else begin
      job_count_q <= job_count_q + 2'(writeback_lower) - 2'(job_pop);
      job_step_q <= job_pop ? 3'd0 : job_step_q + 3'(job_valid);
    end
  end

  // inverse registers, each behind its own clock gate
  localparam int INVERSE_REGISTERS = 17;
  logic signed [13:0] inverse_q [INVERSE_REGISTERS];
  logic [4:0] operand_register;
  logic signed [13:0] operand_inverse;

  // The operand acc[j][i] of step i < j; the setting step reads none
  assign operand_register = inverse_register(job_q[0].context_index, inverse_entry(job_q[0].column, job_step_q));

  always_comb begin
    operand_inverse = '0;
    for (int r = 0; r < INVERSE_REGISTERS; r++) begin
      if (operand_register == 5'(r)) begin
        operand_inverse = inverse_q[r];
      end
    end
  end

  // step stage: the step's acc[j][i] and the job's L'
  logic step_valid_q;
  logic step_context_q;
  logic [2:0] step_row_q;
  logic [2:0] step_index_q;
  logic step_set_q;
  logic step_last_q;
  logic signed [19:0] step_lower_q;
  logic signed [13:0] step_inverse_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid_q <= 1'b0;
    end else begin
      step_valid_q <= job_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid) begin
      step_context_q <= job_q[0].context_index;
      step_row_q <= job_q[0].row;
      step_index_q <= job_step_q;
      step_set_q <= job_pop;
      step_last_q <= job_q[0].row == job_q[0].column + 3'd1;
      step_lower_q <= job_q[0].value;
      step_inverse_q <= operand_inverse;
    end
  end

  // product stage: the product floored to 7 fraction bits, or the value set
  logic signed [33:0] product;
  logic [11:0] set_magnitude;
  logic signed [19:0] set_value;
  logic product_valid_q;
  logic product_context_q;
  logic [2:0] product_row_q;
  logic [2:0] product_index_q;
  logic product_set_q;
  logic product_last_q;
  logic signed [19:0] product_q;

  assign product = step_lower_q * step_inverse_q;
  assign set_magnitude = 12'((step_lower_q[19] ? -step_lower_q : step_lower_q) >> 7);
  assign set_value = step_lower_q[19] ? -20'($signed({1'b0, set_magnitude})) : 20'($signed({1'b0, set_magnitude}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
    end else begin
      product_valid_q <= step_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid_q) begin
      product_context_q <= step_context_q;
      product_row_q <= step_row_q;
      product_index_q <= step_index_q;
      product_set_q <= step_set_q;
      product_last_q <= step_last_q;
      product_q <= step_set_q ? set_value : 20'(product >>> 14);
    end
  end

  // update stage: acc[k][i] less the product, or the value set
  logic signed [13:0] update_target;
  logic signed [21:0] update;
  logic update_wide;
  logic [4:0] update_register;

  assign update_register = inverse_register(product_context_q, inverse_entry(product_row_q, product_index_q));

  always_comb begin
    update_target = '0;
    for (int r = 0; r < INVERSE_REGISTERS; r++) begin
      if (update_register == 5'(r)) begin
        update_target = inverse_q[r];
      end
    end
  end

  assign update = product_set_q ? 22'(product_q) : 22'(update_target) - 22'(product_q);
  assign update_wide = update >= 22'sh002000 || update <= -22'sh002000;

  for (genvar r = 0; r < INVERSE_REGISTERS; r++) begin : g_inverse
    logic inverse_clock;
    logic signed [13:0] entry_q;

    rxd_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (product_valid_q && update_register == 5'(r)),
      .test_enable (scan_en),
      .gated_clk   (inverse_clock)
    );

    always_ff @(posedge inverse_clock) begin
      entry_q <= update[13:0];
    end

    assign inverse_q[r] = entry_q;
  end

  // The entries of row k are final as the job of L[k][k-1] takes them; each
  // then gives a term X[k][i]^2 * w[i] of the row sum
  logic term_valid_q;
  logic term_context_q;
  logic [2:0] term_row_q;
  logic [2:0] term_index_q;
  logic term_last_q;
  logic signed [13:0] term_inverse_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid_q <= 1'b0;
    end else begin
      term_valid_q <= product_valid_q && product_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid_q && product_last_q) begin
      term_context_q <= product_context_q;
      term_row_q <= product_row_q;
      term_index_q <= product_index_q;
      term_last_q <= product_set_q;
      term_inverse_q <= update[13:0];
    end
  end

  // 32 * log2 of the entry's magnitude (2^-7 units), rounded up from the
  // five bits below its leading one: the leading one and those bits in one
  // stage, the term in the next
  logic [13:0] term_magnitude;
  logic [3:0] term_top;
  logic [18:0] term_shifted;

  assign term_magnitude = 14'(term_inverse_q[13] ? -term_inverse_q : term_inverse_q);

  always_comb begin
    term_top = '0;
    for (int b = 0; b < 14; b++) begin
      if (term_magnitude[b]) begin
        term_top = 4'(b);
      end
    end
  end

  assign term_shifted = {term_magnitude, 5'd0} >> term_top;

  logic log_valid_q;
  logic log_context_q;
  logic [2:0] log_row_q;
  logic [2:0] log_index_q;
  logic log_last_q;
  logic log_present_q;
  logic [3:0] log_top_q;
  logic [4:0] log_below_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_valid_q <= 1'b0;
    end else begin
      log_valid_q <= term_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (term_valid_q) begin
      log_context_q <= term_context_q;
      log_row_q <= term_row_q;
      log_index_q <= term_index_q;
      log_last_q <= term_last_q;
      log_present_q <= term_magnitude != '0;
      log_top_q <= term_top;
      log_below_q <= term_shifted[4:0];
    end
  end

  // The term X[k][i]^2 * w[i] in logs, log-added into the row sum in the
  // same cycle
  logic signed [15:0] term_log;
  logic signed [15:0] term_units;

  assign term_log = (($signed({12'd0, log_top_q}) - 16'sd7) <<< 5) + 16'(LOG_UP[log_below_q]);
  assign term_units = 16'(term_log <<< 1) + weight_log(diagonal_entry(diagonal_q, log_context_q, log_index_q));

  // Row sum of the context: it starts at w[k] with the row's first entry and
  // log-adds each nonzero entry's term in order of i. The trace sum starts
  // at 0 (t[0] = 1) and log-adds each row sum over the row's scaled pivot
  // d[k] * 2^(-2 e[k]) once both the row and the pivot are in.
  logic signed [15:0] row_base;
  logic signed [15:0] row_next;
  logic signed [15:0] captured_log;
  logic [1:0] row_ready_q;
  logic [1:0] pivot_ready_q;
  logic [1:0] inverse_wide_q;
  logic [1:0][15:0] row_log_q;
  logic [1:0][15:0] pivot_log_q;
  logic [1:0][15:0] trace_log_q;

  assign row_base = log_index_q == 3'd0 ? weight_log(diagonal_entry(diagonal_q, log_context_q, log_row_q))
                    : row_log_q[log_context_q];
  assign row_next = log_present_q ? log_add(row_base, term_units) : row_base;
  assign captured_log = 16'($signed({8'd0, fma_result[30:23], LOG_DOWN[fma_result[22:18]]})) - 16'sd4064
                        - 16'(64 * 16'(pivot_half_q));

  for (genvar c = 0; c < 2; c++) begin : g_trace
    logic starting;
    logic joining;

    assign starting = load_first && load_target == 1'(c);
    assign joining = row_ready_q[c] && pivot_ready_q[c];

    always_ff @(posedge clk) begin
      if (log_valid_q && log_context_q == 1'(c)) begin
        row_log_q[c] <= row_next;
      end
      if (writeback_capture && writeback_context == 1'(c)) begin
        pivot_log_q[c] <= captured_log;
      end
      if (starting) begin
        trace_log_q[c] <= '0;
      end else if (joining) begin
        trace_log_q[c] <= log_add(trace_log_q[c], row_log_q[c] - pivot_log_q[c]);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        row_ready_q[c] <= 1'b0;
        pivot_ready_q[c] <= 1'b0;
        inverse_wide_q[c] <= 1'b0;
      end else begin
        if (starting || joining) begin
          row_ready_q[c] <= 1'b0;
          pivot_ready_q[c] <= 1'b0;
        end else begin
          if (log_valid_q && log_last_q && log_context_q == 1'(c)) begin
            row_ready_q[c] <= 1'b1;
          end
          if (writeback_capture && writeback_context == 1'(c)) begin
            pivot_ready_q[c] <= 1'b1;
          end
        end
        if (starting) begin
          inverse_wide_q[c] <= 1'b0;
        end else if ((writeback_lower && lower_wide && writeback_context == 1'(c))
                     || (product_valid_q && update_wide && product_context_q == 1'(c))) begin
          inverse_wide_q[c] <= 1'b1;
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
  assign condition_bad = inverse_wide_q[writeback_context]
                         || $signed(trace_log_q[writeback_context]) > CONDITION_LIMIT;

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
