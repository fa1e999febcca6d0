// One solver lane: a multiply-add, a register file with two pixel contexts and
// the fixed issue schedule of rxd_schedule_pkg. Each frame runs frame 0 of the
// pixel loaded last and frame 1 of the pixel before it, one slot a cycle. The
// load is registered at the lane's inputs. It writes the context that the
// previous frame's pixel has just left, and its frame starts in the cycle
// after the registered load's last word.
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

  function automatic logic [31:0] source_word(input int source, input logic context_select,
                                             input logic [31:0] bypass,
                                             input logic [31:0] word_0, input logic [31:0] word_1);
    if (source == SOURCE_BYPASS) begin
      return bypass;
    end
    if (source == SOURCE_ONE) begin
      return ONE;
    end
    if (source == SOURCE_MINUS_ZERO) begin
      return MINUS_ZERO;
    end
    return context_select ? word_1 : word_0;
  endfunction

  for (genvar k = 0; k < 2**A_BITS; k++) begin : g_source_a
    if (k < A_SOURCES) begin : g_used
      localparam int SOURCE = A_SOURCE[k];
      localparam int WORD = SOURCE < REGISTERS ? SOURCE : 0;
      assign a_inputs[0][k] = source_word(SOURCE, 1'b0, fma_result, file_words[0][WORD], file_words[1][WORD]);
      assign a_inputs[1][k] = source_word(SOURCE, 1'b1, fma_result, file_words[0][WORD], file_words[1][WORD]);
    end else begin : g_unused
      assign a_inputs[0][k] = '0;
      assign a_inputs[1][k] = '0;
    end
  end

  for (genvar k = 0; k < 2**B_BITS; k++) begin : g_source_b
    if (k < B_SOURCES) begin : g_used
      localparam int SOURCE = B_SOURCE[k];
      localparam int WORD = SOURCE < REGISTERS ? SOURCE : 0;
      assign b_inputs[0][k] = source_word(SOURCE, 1'b0, fma_result, file_words[0][WORD], file_words[1][WORD]);
      assign b_inputs[1][k] = source_word(SOURCE, 1'b1, fma_result, file_words[0][WORD], file_words[1][WORD]);
    end else begin : g_unused
      assign b_inputs[0][k] = '0;
      assign b_inputs[1][k] = '0;
    end
  end

  for (genvar k = 0; k < 2**C_BITS; k++) begin : g_source_c
    if (k < C_SOURCES) begin : g_used
      localparam int SOURCE = C_SOURCE[k];
      localparam int WORD = SOURCE < REGISTERS ? SOURCE : 0;
      assign c_inputs[0][k] = source_word(SOURCE, 1'b0, fma_result, file_words[0][WORD], file_words[1][WORD]);
      assign c_inputs[1][k] = source_word(SOURCE, 1'b1, fma_result, file_words[0][WORD], file_words[1][WORD]);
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
    .seed      (issue_q.seed),
    .negate    (issue_q.negate),
    .operand_a (operand_a),
    .operand_b (operand_b),
    .operand_c (operand_c),
    .result    (fma_result)
  );

  // write-back controls, in step with the multiply-add

  logic [LATENCY-1:0] write_q;
  logic [LATENCY-1:0] emit_q;
  logic [LATENCY-1:0] check_q;
  logic [LATENCY-1:0] context_q;
  logic [LATENCY-1:0][REGISTER_BITS-1:0] destination_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= '0;
      emit_q <= '0;
      check_q <= '0;
    end else begin
      write_q <= {write_q[LATENCY-2:0], issue_q.valid && issue_q.write};
      emit_q <= {emit_q[LATENCY-2:0], issue_q.valid && issue_q.emit};
      check_q <= {check_q[LATENCY-2:0], issue_q.valid && issue_q.check};
    end
  end

  always_ff @(posedge clk) begin
    context_q <= {context_q[LATENCY-2:0], issue_context_q};
    destination_q <= {destination_q[LATENCY-2:0], issue_q.destination};
  end

  logic writeback_write;
  logic writeback_emit;
  logic writeback_check;
  logic writeback_context;
  logic [REGISTER_BITS-1:0] writeback_destination;

  assign writeback_write = write_q[LATENCY-1];
  assign writeback_emit = emit_q[LATENCY-1];
  assign writeback_check = check_q[LATENCY-1];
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

  // marks

  logic pivot_bad;
  logic ratio_bad;
  logic score_infinite;

  // A pivot must be above zero; a zero exponent field reads as zero
  assign pivot_bad = operand_a[31] || operand_a[30:23] == 8'd0
                     || (operand_a[30:23] == 8'hFF && operand_a[22:0] != 23'd0);

  // Each ratio A[j][j] / d[j] must be below 2**13 (biased exponent 140), NaN included
  assign ratio_bad = (!fma_result[31] && fma_result[30:23] >= 8'd140)
                     || (fma_result[30:23] == 8'hFF && fma_result[22:0] != 23'd0);

  assign score_infinite = fma_result[30:23] == 8'hFF;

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
          if (issue_q.valid && issue_q.seed && issue_context_q == 1'(c) && pivot_bad) begin
            invalid_q[c] <= 1'b1;
          end
          if (writeback_check && writeback_context == 1'(c) && ratio_bad) begin
            invalid_q[c] <= 1'b1;
          end
          if (writeback_emit && writeback_context == 1'(c)) begin
            score_q[c] <= 1'b0;
          end
        end
      end
    end
  end

  // result

  assign result_valid = writeback_emit && score_q[writeback_context];
  assign result_score = fma_result;
  assign result_invalid = invalid_q[writeback_context] || score_infinite;
  assign result_last_row = last_row_q[writeback_context];
  assign result_first_strip = first_strip_q[writeback_context];

endmodule
