// Clock gates of the detector against the column step, on cases of the
// bench's stimulus: each gate that the specification gives a window for,
// every gate under scan_en, and the macros while a reset cuts a step. The
// scores are compared as well, so that the workload is seen to run.
module tb_gating;

  timeunit 1ns;
  timeprecision 1ps;

  import gating_pkg::*;

  // build parameter and the column step P = ceil(120 / LANES)
  localparam int LANES = rxd_pkg::LANES;
  localparam int LANE_BITS = rxd_pkg::LANE_BITS;
  localparam int STEP = (120 + LANES - 1) / LANES;

  // clock periods (interface specification, section Ports)
  localparam real CORE_PERIOD_NS = 6.667;
  localparam real MEM_PERIOD_NS = 8.0;

  // Front-end schedule (specification, section Front-end schedule), in cycles
  // after the step start that admits the pixel. A register or macro "at
  // cycle t" takes its new value at the edge that ends cycle t - 1, so its
  // clock gate or its macro pins are open in cycle t - 1.
  localparam int TOKEN_START = 1;
  localparam int LINE_READ = 3;
  localparam int LINE_WRITE = 4;
  localparam int ROW_ARRIVING = 4;
  localparam int ROW_LEAVING = 5;
  localparam int ROW_GUARD = 13;
  localparam int ADDEND_BUS = 9;
  localparam int COLUMN_READ = 18;
  localparam int COLUMN_WRITE = 22;
  localparam int COLUMN_REREAD = 23;
  localparam int LOAD_SELECT = 38;
  localparam int LOAD_CYCLES = 9;
  localparam int WORD_STAGES = 7;

  // the last cycle of the line buffer's token chain, its last row select load
  localparam int LINE_CHAIN_LAST = ROW_GUARD + 2;

  // macros and the output FIFO (specification, sections Units and Output and FIFO)
  localparam int LINE_MACROS = 9;
  localparam int COLUMN_MACROS = 10;
  localparam int NARROW_MACRO = 9;
  localparam int FIFO_DEPTH = 32;
  localparam int LINE_READS = 4;

  // a reset is released through two synchronizer stages (specification, section Clocks, resets and modes)
  localparam int RESET_SYNC_STAGES = 2;
  localparam int RESET_CYCLES = 4;

  // Cycles after a reset's release in which the gates' windows are not
  // checked: the load windows and the word stages' open flags are set in
  // reset, and the flags take seven edges to shift out
  localparam int RESET_GRACE = RESET_SYNC_STAGES + WORD_STAGES + 3;

  // ring of per-cycle samples, and the step starts that are still in flight
  localparam int RING = 64;
  localparam int HISTORY = 8;

  // clocks and ports
  logic        clk_core = 1'b0;
  logic        clk_mem = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_mem_n = 1'b0;
  logic        pix_valid = 1'b0;
  logic [63:0] pix_data = '0;
  logic        pix_ready;
  logic        score_valid;
  logic [35:0] score_data;
  logic        score_ready = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_out;

  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
  always #(MEM_PERIOD_NS / 2.0) clk_mem = ~clk_mem;

  rxd_top u_dut (
    .clk_core    (clk_core),
    .clk_mem     (clk_mem),
    .rst_core_n  (rst_core_n),
    .rst_mem_n   (rst_mem_n),
    .pix_valid   (pix_valid),
    .pix_data    (pix_data),
    .pix_ready   (pix_ready),
    .score_valid (score_valid),
    .score_data  (score_data),
    .score_ready (score_ready),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // gated clocks of the checked gates
  logic [LINE_MACROS-1:0]     line_command_clk;
  logic [LINE_MACROS-1:0]     line_capture_clk;
  logic [LINE_MACROS-1:0]     line_enable;
  logic [LINE_MACROS-1:0]     line_write;
  logic [COLUMN_MACROS-2:0]   column_capture_clk;
  logic [COLUMN_MACROS-1:0]   column_address_clk;
  logic [COLUMN_MACROS-1:0]   column_enable;
  logic [COLUMN_MACROS-1:0]   column_write;
  logic [WORD_STAGES-1:0]     stage_clk;
  logic [LANES-1:0]           lane_load_clk;
  logic [FIFO_DEPTH-1:0]      entry_clk;
  logic                       at_clk;
  logic                       role_clk;
  logic                       row_clk;
  logic                       pixel_clk;
  logic                       terms_clk;
  logic                       addend_bus_clk;
  logic                       descriptor_clk;
  logic                       port_clk;
  logic                       word_clk;
  logic                       staged_clk;
  logic                       solver_load_clk;
  logic                       result_clk;

  for (genvar s = 0; s < LINE_MACROS; s++) begin : g_line
    assign line_command_clk[s] = u_dut.u_line_buffer.u_slot[s].u_slice.u_command_gate.gated_clk;
    assign line_capture_clk[s] = u_dut.u_line_buffer.u_slot[s].u_slice.u_capture_gate.gated_clk;
    assign line_enable[s] = u_dut.u_line_buffer.u_slot[s].sram_enable;
    assign line_write[s] = u_dut.u_line_buffer.u_slot[s].sram_write;
  end

  for (genvar m = 0; m < COLUMN_MACROS; m++) begin : g_column
    if (m != NARROW_MACRO) begin : g_captured
      assign column_capture_clk[m] = u_dut.u_column_sum.u_cs[m].u_slice.g_capture_gate.u_capture_gate.gated_clk;
    end
    assign column_address_clk[m] = u_dut.u_column_sum.u_cs[m].u_slice.u_address_gate.gated_clk;
    assign column_enable[m] = u_dut.u_column_sum.u_cs[m].sram_enable;
    assign column_write[m] = u_dut.u_column_sum.u_cs[m].sram_write;
  end

  for (genvar s = 0; s < WORD_STAGES; s++) begin : g_stage
    assign stage_clk[s] = u_dut.u_covariance.g_stage_gate[s].u_gate.gated_clk;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_load_clk[lane] = u_dut.u_solver.g_lane[lane].u_lane.u_load_gate.gated_clk;
  end

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_entry
    assign entry_clk[entry] = u_dut.u_fifo.g_entry[entry].u_gate.gated_clk;
  end

  assign at_clk = u_dut.u_line_buffer.u_at_gate.gated_clk;
  assign role_clk = u_dut.u_line_buffer.u_role_gate.gated_clk;
  assign row_clk = u_dut.u_line_buffer.u_row_gate.gated_clk;
  assign pixel_clk = u_dut.u_column_sum.u_outer_product.u_pixel_gate.gated_clk;
  assign terms_clk = u_dut.u_column_sum.u_outer_product.u_terms_gate.gated_clk;
  assign addend_bus_clk = u_dut.u_column_sum.u_addend_bus_gate.gated_clk;
  assign descriptor_clk = u_dut.u_column_sum.u_descriptor_gate.gated_clk;
  assign port_clk = u_dut.u_input.u_port_gate.gated_clk;
  assign word_clk = u_dut.u_output.u_word_gate.gated_clk;
  assign staged_clk = u_dut.u_fifo.u_staged_gate.gated_clk;
  assign solver_load_clk = u_dut.u_solver.u_load_gate.gated_clk;
  assign result_clk = u_dut.u_solver.u_result_gate.gated_clk;

  // Cycle count. Cycle n starts at the n-th rising edge of clk_core. Every
  // register output is sampled on the falling edge, inside its cycle, and
  // every gated clock half a nanosecond after the rising edge that ends the
  // cycle, while it is high only if the gate passed that edge.
  int cycle = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // per-cycle samples
  bit                   reset_at [RING];
  bit                   pix_ready_at [RING];
  bit                   load_valid_at [RING];
  logic [LANE_BITS-1:0] load_lane_at [RING];
  bit                   result_valid_at [RING];
  bit                   fifo_write_at [RING];
  logic [LINE_MACROS-1:0]   line_enable_at [RING];
  logic [LINE_MACROS-1:0]   line_write_at [RING];
  logic [COLUMN_MACROS-1:0] column_enable_at [RING];
  logic [COLUMN_MACROS-1:0] column_write_at [RING];

  // step starts in flight, newest first, with what the bench knows of their pixel
  int history_count = 0;
  int step_cycle [HISTORY];
  bit step_known [HISTORY];
  bit step_valid [HISTORY];
  bit step_scores [HISTORY];
  bit step_first_row [HISTORY];
  bit step_reread_zero [HISTORY];
  int step_pixel [HISTORY];

  // the words taken at the pixel port, in order, and the strip position of the next pixel
  logic [63:0] taken [$];
  int strip_length = 0;
  int strip_window = 9;
  int strip_row = 0;
  int strip_column = 0;
  int strip_pixels = 0;
  bit strip_open = 1'b0;

  // cycle of the last release of rst_core_n, and a transfer at the pixel port
  int release_cycle = -1000;
  bit transfer = 1'b0;

  // figures
  int resets_checked = 0;
  int reset_macro_cycles = 0;
  int reset_open_checks = 0;
  int window_checks = 0;
  int macro_accesses = 0;
  int flag_holds = 0;
  int descriptor_offset = -1;
  int opened [string];

  // The expected position of the next pixel comes from the words taken, as
  // the interface specification's strips define it
  function automatic void next_pixel(output int row, output int column, output bit scores);
    logic [63:0] word;
    row = -1;
    column = -1;
    scores = 1'b0;
    while (taken.size() > 0) begin
      word = taken.pop_front();
      if (word[63]) begin
        strip_length = int'(word[39:32]) + 1;
        strip_window = word[40] ? 7 : 9;
        strip_row = 0;
        strip_column = 0;
        strip_pixels = 0;
        strip_open = 1'b1;
      end else if (strip_open) begin
        row = strip_row;
        column = strip_column;
        scores = (row >= strip_window - 1) && (column >= strip_window - 1);
        strip_pixels++;
        if (strip_column == strip_length - 1) begin
          strip_column = 0;
          strip_row++;
        end else begin
          strip_column++;
        end
        return;
      end
    end
    fail($sformatf("cycle %0d: a pixel was admitted that the bench did not send", cycle));
  endfunction

  // falling edge: samples of the current cycle
  always @(negedge clk_core) begin
    int slot;
    slot = cycle % RING;

    reset_at[slot] = !rst_core_n;
    pix_ready_at[slot] = pix_ready;
    load_valid_at[slot] = u_dut.load_valid;
    load_lane_at[slot] = u_dut.load_lane;
    result_valid_at[slot] = u_dut.result_valid;
    fifo_write_at[slot] = u_dut.fifo_write;
    line_enable_at[slot] = line_enable;
    line_write_at[slot] = line_write;
    column_enable_at[slot] = column_enable;
    column_write_at[slot] = column_write;

    transfer = pix_valid && pix_ready;
    if (transfer) begin
      taken.push_back(pix_data);
    end

    if (!rst_core_n) begin
      history_count = 0;
      taken.delete();
      strip_open = 1'b0;
    end else if (reset_at[(cycle + RING - 1) % RING]) begin
      release_cycle = cycle;
    end

    if (u_dut.step_start && rst_core_n) begin
      for (int h = HISTORY - 1; h > 0; h--) begin
        step_cycle[h] = step_cycle[h-1];
        step_known[h] = step_known[h-1];
        step_valid[h] = step_valid[h-1];
        step_scores[h] = step_scores[h-1];
        step_first_row[h] = step_first_row[h-1];
        step_reread_zero[h] = step_reread_zero[h-1];
        step_pixel[h] = step_pixel[h-1];
      end
      step_cycle[0] = cycle;
      step_known[0] = 1'b0;
      step_valid[0] = 1'b0;
      step_scores[0] = 1'b0;
      step_first_row[0] = 1'b0;
      step_reread_zero[0] = 1'b0;
      step_pixel[0] = -1;
      if (history_count < HISTORY) begin
        history_count++;
      end
    end

    // the token of the newest step, one cycle after its start
    if (u_dut.token_start && rst_core_n) begin
      if (history_count == 0 || step_cycle[0] != cycle - TOKEN_START) begin
        fail($sformatf("cycle %0d: token_start is not %0d cycle after a step start", cycle, TOKEN_START));
      end else begin
        step_known[0] = 1'b1;
        step_valid[0] = u_dut.token_valid;
        if (u_dut.token_valid) begin
          int row;
          int column;
          bit scores;
          next_pixel(row, column, scores);
          step_scores[0] = scores;
          step_first_row[0] = (row == 0);
          step_reread_zero[0] = (column < strip_window);
          step_pixel[0] = strip_pixels - 1;
        end
      end
    end
  end

  // Whether cycle c is in the window [first, last] of a step in flight,
  // counted from the step start; a window may ask for a pixel or a score
  function automatic bit in_window(int c, int first, int last, bit need_pixel, bit need_score);
    for (int h = 0; h < history_count; h++) begin
      int offset;
      offset = c - step_cycle[h];
      if (offset >= first && offset <= last) begin
        if ((!need_pixel || (step_known[h] && step_valid[h])) && (!need_score || (step_known[h] && step_scores[h]))) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // the step start that cycle c lies in, for messages
  function automatic string place(int c);
    for (int h = 0; h < history_count; h++) begin
      if (c >= step_cycle[h]) begin
        return $sformatf("cycle %0d, offset %0d after the step start at cycle %0d", c, c - step_cycle[h], step_cycle[h]);
      end
    end
    return $sformatf("cycle %0d, no step start in flight", c);
  endfunction

  // One gate in one cycle: an opening outside its window fails, and so does a
  // missing one where the window requires the gate to open
  function automatic void check_gate(string name, bit passed, bit allowed, bit required, int c);
    window_checks++;
    if (passed) begin
      opened[name] = opened.exists(name) ? opened[name] + 1 : 1;
    end
    if (passed && !allowed) begin
      fail($sformatf("%s opened in %s, outside its window", name, place(c)));
    end else if (!passed && required) begin
      fail($sformatf("%s did not open in %s", name, place(c)));
    end
  endfunction

  // rising edge: the gates that passed it, checked for the cycle it ends
  int previous_result = 0;
  bit previous_result_pass = 1'b0;
  bit previous_staged_pass = 1'b0;
  bit scan_window = 1'b0;
  int scan_quiet = 0;

  always @(posedge clk_core) begin
    int c;
    int slot;
    int last_slot;
    int after_release;
    bit in_reset;
    bit reset_sync;
    bit check;
    #0.5;
    c = cycle - 1;
    slot = c % RING;
    last_slot = (c + RING - 1) % RING;
    after_release = c - release_cycle;
    in_reset = reset_at[slot];
    reset_sync = in_reset || (after_release >= 0 && after_release < RESET_SYNC_STAGES);

    if (scan_en) begin
      scan_window = 1'b1;
      scan_quiet = 2;
    end else if (scan_quiet > 0) begin
      scan_quiet--;
    end else begin
      scan_window = 1'b0;
    end
    check = !in_reset && after_release >= RESET_GRACE && !scan_window && c > RING;

    // macros while clk_core is in reset: no access, and pix_ready low
    if (reset_sync && c > 0 && !scan_window) begin
      reset_macro_cycles++;
      if (line_enable_at[slot] != '0 || column_enable_at[slot] != '0) begin
        fail($sformatf("cycle %0d: clk_core is in reset but macro enables are high (line buffer %b, column sums %b)",
                       c, line_enable_at[slot], column_enable_at[slot]));
      end
      if (pix_ready_at[slot]) begin
        fail($sformatf("cycle %0d: clk_core is in reset but pix_ready is high", c));
      end
    end

    // load windows that are set in reset keep their gates open there
    if (in_reset && reset_at[last_slot] && c > 1) begin
      reset_open_checks++;
      for (int s = 0; s < LINE_MACROS; s++) begin
        if (!line_capture_clk[s]) fail($sformatf("cycle %0d: line buffer slot %0d capture gate closed in reset", c, s));
      end
      for (int m = 0; m < COLUMN_MACROS; m++) begin
        if (m != NARROW_MACRO && !column_capture_clk[m]) fail($sformatf("cycle %0d: cs%0d capture gate closed in reset", c, m));
        if (!column_address_clk[m]) fail($sformatf("cycle %0d: cs%0d address gate closed in reset", c, m));
      end
      for (int s = 0; s < WORD_STAGES; s++) begin
        if (!stage_clk[s]) fail($sformatf("cycle %0d: word stage %0d gate closed in reset", c, s));
      end
      if (!row_clk) fail($sformatf("cycle %0d: row select gate closed in reset", c));
      if (!pixel_clk) fail($sformatf("cycle %0d: outer products pixel_q gate closed in reset", c));
      if (!terms_clk) fail($sformatf("cycle %0d: outer products terms_q gate closed in reset", c));
      if (!addend_bus_clk) fail($sformatf("cycle %0d: addend bus gate closed in reset", c));
    end

    if (check) begin
      bit read_step;
      bit write_step;
      bit reread_step;
      bit first_row;
      bit reread_zero;
      int reads;
      int writes;
      int entries;

      // line buffer: the read of four macros and then the write of one
      reads = 0;
      writes = 0;
      for (int s = 0; s < LINE_MACROS; s++) begin
        if (line_enable_at[slot][s]) begin
          macro_accesses++;
          if (line_write_at[slot][s]) begin
            writes++;
            if (!in_window(c, LINE_WRITE - 1, LINE_WRITE - 1, 1'b1, 1'b0)) begin
              fail($sformatf("line buffer slot %0d written in %s, not a pixel's write cycle", s, place(c)));
            end
          end else begin
            reads++;
            if (!in_window(c, LINE_READ - 1, LINE_READ - 1, 1'b1, 1'b0)) begin
              fail($sformatf("line buffer slot %0d read in %s, not a pixel's read cycle", s, place(c)));
            end
          end
        end
      end
      if (reads > LINE_READS) begin
        fail($sformatf("%0d line-buffer macros read in %s", reads, place(c)));
      end
      if (in_window(c, LINE_WRITE - 1, LINE_WRITE - 1, 1'b1, 1'b0) && writes != 1) begin
        fail($sformatf("%0d line-buffer macros written in %s, where a pixel writes one", writes, place(c)));
      end

      // column sums: read, write-back and re-read of a pixel's step; cs0 to
      // cs8 skip the reads that give zero, and cs9 keeps them
      read_step = 1'b0;
      write_step = in_window(c, COLUMN_WRITE - 1, COLUMN_WRITE - 1, 1'b1, 1'b0);
      reread_step = 1'b0;
      first_row = 1'b0;
      reread_zero = 1'b0;
      for (int h = 0; h < history_count; h++) begin
        if (step_known[h] && step_valid[h] && c - step_cycle[h] == COLUMN_READ - 1) begin
          read_step = 1'b1;
          first_row = step_first_row[h];
        end
        if (step_known[h] && step_valid[h] && c - step_cycle[h] == COLUMN_REREAD - 1) begin
          reread_step = 1'b1;
          reread_zero = step_reread_zero[h];
        end
      end
      for (int m = 0; m < COLUMN_MACROS; m++) begin
        bit read_expected;
        bit write_expected;
        bit enabled;
        read_expected = (read_step && (m == NARROW_MACRO || !first_row))
                      || (reread_step && (m == NARROW_MACRO || !reread_zero));
        write_expected = write_step;
        enabled = column_enable_at[slot][m];
        if (enabled) begin
          macro_accesses++;
        end
        if (enabled && column_write_at[slot][m] && !write_expected) begin
          fail($sformatf("cs%0d written in %s, not a pixel's write-back", m, place(c)));
        end else if (enabled && !column_write_at[slot][m] && !read_expected) begin
          fail($sformatf("cs%0d read in %s, not a read or re-read that the step makes", m, place(c)));
        end else if (write_expected && !(enabled && column_write_at[slot][m])) begin
          fail($sformatf("cs%0d not written in %s, a pixel's write-back", m, place(c)));
        end else if (read_expected && !(enabled && !column_write_at[slot][m])) begin
          fail($sformatf("cs%0d not read in %s, a read that the step makes", m, place(c)));
        end
      end

      // line buffer and column-sum gates (specification, RTL freeze)
      for (int s = 0; s < LINE_MACROS; s++) begin
        check_gate($sformatf("line buffer slot %0d data_q and address_q gate", s), line_command_clk[s],
                   in_window(c, TOKEN_START, TOKEN_START, 1'b0, 1'b0), 1'b0, c);
        check_gate($sformatf("line buffer slot %0d capture_q gate", s), line_capture_clk[s],
                   line_enable_at[last_slot][s] && !line_write_at[last_slot][s],
                   line_enable_at[last_slot][s] && !line_write_at[last_slot][s], c);
      end
      check_gate("row select row_q gate", row_clk,
                 in_window(c, ROW_ARRIVING - 1, ROW_LEAVING, 1'b0, 1'b0) || in_window(c, ROW_GUARD - 1, ROW_GUARD + 2, 1'b0, 1'b0),
                 1'b0, c);
      check_gate("line buffer role registers gate", role_clk, in_window(c, LINE_READ - 1, LINE_READ - 1, 1'b0, 1'b0), 1'b0, c);
      check_gate("line buffer at_q gate", at_clk, in_window(c, TOKEN_START, LINE_CHAIN_LAST, 1'b0, 1'b0), 1'b0, c);
      check_gate("outer products pixel_q gate", pixel_clk,
                 in_window(c, ROW_ARRIVING, ROW_LEAVING + 1, 1'b0, 1'b0) || in_window(c, ROW_GUARD, ROW_GUARD + 3, 1'b0, 1'b0),
                 1'b0, c);
      check_gate("outer products terms_q gate", terms_clk,
                 in_window(c, ROW_ARRIVING + 1, ROW_LEAVING + 2, 1'b0, 1'b0) || in_window(c, ROW_GUARD + 1, ROW_GUARD + 4, 1'b0, 1'b0),
                 1'b0, c);
      check_gate("addend bus gate", addend_bus_clk, in_window(c, ADDEND_BUS - 1, ADDEND_BUS + 9, 1'b0, 1'b0), 1'b0, c);
      for (int m = 0; m < COLUMN_MACROS; m++) begin
        if (m != NARROW_MACRO) begin
          check_gate($sformatf("cs%0d capture_q gate", m), column_capture_clk[m],
                     column_enable_at[last_slot][m] && !column_write_at[last_slot][m],
                     column_enable_at[last_slot][m] && !column_write_at[last_slot][m], c);
        end
      end

      // The descriptor's cycle is not given a number: it must be the same in
      // every step, and early enough that the address is in place before the read
      if (descriptor_clk) begin
        int offset;
        offset = (history_count > 0) ? c - step_cycle[0] : -1;
        if (descriptor_offset < 0 && offset >= TOKEN_START && offset < COLUMN_READ - 3) begin
          descriptor_offset = offset;
        end
      end
      check_gate("column-sum descriptor gate", descriptor_clk,
                 descriptor_offset >= 0 && in_window(c, descriptor_offset, descriptor_offset, 1'b0, 1'b0), 1'b0, c);
      for (int m = 0; m < COLUMN_MACROS; m++) begin
        check_gate($sformatf("cs%0d address_q gate", m), column_address_clk[m],
                   (descriptor_offset >= 0 && in_window(c, descriptor_offset + 1, descriptor_offset + 1, 1'b0, 1'b0))
                   || in_window(c, COLUMN_REREAD - 2, COLUMN_REREAD - 1, 1'b0, 1'b0),
                   1'b0, c);
      end

      // covariance former's word stages: the select stage over the nine
      // select cycles of a scoring pixel, from the one in which the first
      // word is selected, and the cycle after, each later stage one cycle
      // after the stage before it
      for (int s = 0; s < WORD_STAGES; s++) begin
        check_gate($sformatf("word stage %0d gate", s), stage_clk[s],
                   in_window(c, LOAD_SELECT + s, LOAD_SELECT + LOAD_CYCLES + s, 1'b0, 1'b1), 1'b0, c);
      end

      // input, solver and output gates
      check_gate("input port_data_q gate", port_clk, pix_ready_at[slot], pix_ready_at[slot], c);
      check_gate("solver load_data_q gate", solver_load_clk, load_valid_at[slot] || load_valid_at[last_slot],
                 load_valid_at[slot] || load_valid_at[last_slot], c);
      for (int lane = 0; lane < LANES; lane++) begin
        bit own;
        own = load_valid_at[last_slot] && load_lane_at[last_slot] == LANE_BITS'(lane);
        check_gate($sformatf("lane %0d load gate", lane), lane_load_clk[lane], own, own, c);
      end
      check_gate("output word_q gate", word_clk, result_valid_at[slot], result_valid_at[slot], c);
      if (previous_result == c - 1) begin
        check_gate("solver result_score gate", previous_result_pass,
                   result_valid_at[last_slot] || result_valid_at[slot], 1'b0, c - 1);
      end
      // FIFO: a word is staged in a fifo_write cycle and written into its
      // entry in the cycle after
      check_gate("FIFO staged word gate", staged_clk, fifo_write_at[slot], 1'b0, c);
      entries = 0;
      for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
        if (entry_clk[entry]) begin
          entries++;
        end
        check_gate($sformatf("FIFO entry %0d gate", entry), entry_clk[entry],
                   previous_result == c - 1 && previous_staged_pass && fifo_write_at[last_slot], 1'b0, c);
      end
      if (entries > 1) begin
        fail($sformatf("%0d FIFO entry gates opened in %s", entries, place(c)));
      end
    end

    previous_result = c;
    previous_result_pass = result_clk;
    previous_staged_pass = staged_clk;
  end

  // The load flags are valid with index 0 and held until the next load
  // (specification, section Covariance former to solver)
  logic [3:0] held_flags;
  bit         held_valid = 1'b0;

  always @(negedge clk_core) begin
    logic [3:0] flags;
    flags = {u_dut.load_score, u_dut.load_last_row, u_dut.load_first_strip, u_dut.load_mark};
    if (!rst_core_n || scan_window) begin
      held_valid = 1'b0;
    end else if (u_dut.load_valid && u_dut.load_index == 4'd0) begin
      held_flags = flags;
      held_valid = 1'b1;
    end else if (held_valid) begin
      flag_holds++;
      if (flags != held_flags) begin
        fail($sformatf("cycle %0d: load flags (score, last row, first strip, mark) went from %b to %b between loads, index %0d",
                       cycle, held_flags, flags, u_dut.load_index));
        held_flags = flags;
      end
    end
  end

  // pixel port driver, one word of the queue at a time
  logic [63:0] send_queue [$];

  always @(posedge clk_core) begin
    #1;
    if (transfer && send_queue.size() > 0) begin
      void'(send_queue.pop_front());
    end
    transfer = 1'b0;
    if (rst_core_n && send_queue.size() > 0) begin
      pix_valid = 1'b1;
      pix_data = send_queue[0];
    end else begin
      pix_valid = 1'b0;
      pix_data = '0;
    end
  end

  // score port, always ready
  logic [35:0] received [$];

  always @(negedge clk_mem) begin
    if (score_valid && score_ready && rst_mem_n) begin
      received.push_back(score_data);
    end
  end

  // cases
  string cases_dir;
  bit eco = 1'b0;
  logic [63:0] stim_words [8192];
  logic [35:0] expect_words [8192];
  logic [31:0] length_words [2];

  task automatic load_case(input string name, output logic [63:0] words [$], output logic [35:0] scores [$]);
    string base;
    string expect_file;
    base = {cases_dir, "/", name};
    expect_file = eco ? {base, ".eco.expect.hex"} : {base, ".expect.hex"};

    // An all-ones word is neither a pixel, a configuration nor a score word,
    // so one left in place marks a file that was not read to its end
    length_words[0] = '1;
    length_words[1] = '1;
    $readmemh({base, ".len.hex"}, length_words);
    if (length_words[0] == '1 || length_words[1] == '1 || length_words[0] > 8192 || length_words[1] > 8192
        || length_words[0] == 0) begin
      fail({"cannot read ", base, ".len.hex"});
      $finish;
    end
    stim_words[length_words[0] - 1] = '1;
    $readmemh({base, ".stim.hex"}, stim_words, 0, length_words[0] - 1);
    if (length_words[1] > 0) begin
      expect_words[length_words[1] - 1] = '1;
      $readmemh(expect_file, expect_words, 0, length_words[1] - 1);
    end
    if (stim_words[length_words[0] - 1] == '1 || (length_words[1] > 0 && expect_words[length_words[1] - 1] == '1)) begin
      fail({"cannot read all of ", base});
      $finish;
    end
    words = {};
    scores = {};
    for (int i = 0; i < length_words[0]; i++) begin
      words.push_back(stim_words[i]);
    end
    for (int i = 0; i < length_words[1]; i++) begin
      scores.push_back(expect_words[i]);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // from 2 ns into the cycle after the rising edge, as reset or a mode pin changes
  task automatic wait_until_cycle(input int target);
    do begin
      @(posedge clk_core);
      #0.1;
    end while (cycle < target);
  endtask

  // Send cases and compare every score; the stream must end within a bound
  task automatic run_cases(input string names [$]);
    logic [63:0] words [$];
    logic [35:0] scores [$];
    logic [35:0] expected [$];
    int limit;
    received = {};
    expected = {};
    limit = 0;
    foreach (names[i]) begin
      load_case(names[i], words, scores);
      foreach (words[j]) send_queue.push_back(words[j]);
      foreach (scores[j]) expected.push_back(scores[j]);
      limit += words.size() * STEP * 2 + 2000;
      $display("case %s: %0d words, %0d scores", names[i], words.size(), scores.size());
    end
    for (int waited = 0; received.size() < expected.size() && waited < limit; waited++) begin
      @(posedge clk_core);
    end
    wait_cycles(400);
    if (received.size() != expected.size()) begin
      fail($sformatf("%0d scores received where %0d were expected", received.size(), expected.size()));
    end
    foreach (expected[i]) begin
      if (i < received.size() && received[i] !== expected[i]) begin
        fail($sformatf("score %0d is %h, expected %h", i, received[i], expected[i]));
        break;
      end
    end
    $display("scores: %0d received, %0d expected", received.size(), expected.size());
  endtask

  // Cut a case by rst_core_n, asserted 2 ns into the cycle at the given
  // offset after the step start of its pixel number `pixel`
  task automatic cut_by_reset(input string name, input int pixel, input int offset);
    logic [63:0] words [$];
    logic [35:0] scores [$];
    int start;
    load_case(name, words, scores);
    foreach (words[j]) send_queue.push_back(words[j]);
    start = -1;
    while (start < 0) begin
      @(negedge clk_core);
      #0.1;
      if (history_count > 0 && step_known[0] && step_valid[0] && step_pixel[0] == pixel) begin
        start = step_cycle[0];
      end
    end
    wait_until_cycle(start + offset);
    #1.9;
    rst_core_n = 1'b0;
    send_queue = {};
    resets_checked++;
    $display("rst_core_n asserted 2 ns into cycle %0d, offset %0d after the step start of pixel %0d of %s",
             cycle, offset, pixel, name);
    wait_cycles(RESET_CYCLES);
    #1;
    rst_core_n = 1'b1;
    wait_cycles(4 * STEP);
  endtask

  // scan_en high in mid-operation, as in shift mode, for two steps
  task automatic scan_pass();
    int edges;
    @(posedge clk_core);
    #1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    @(negedge clk_core);
    #0.1;
    scan_check = 1'b1;
    edges = scan_edges;
    wait_cycles(2 * STEP);
    @(negedge clk_core);
    #0.1;
    scan_check = 1'b0;
    @(posedge clk_core);
    #1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    $display("scan: %0d gates, %0d gated edges checked, %0d missed", gate_count, scan_edges - edges, scan_misses);
    if (gate_count == 0 || scan_edges - edges != gate_count * 2 * STEP) begin
      fail($sformatf("scan: %0d edges checked, expected %0d gates times %0d edges", scan_edges - edges, gate_count, 2 * STEP));
    end
  endtask

  initial begin
    string names [$];
    string revision;
    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "tests/cases";
    end
    eco = $test$plusargs("revision=eco");
    revision = eco ? "ECO" : "base";
    $display("gating bench: %0d lanes, step %0d cycles, %s revision", LANES, STEP, revision);

    // power-up: both resets, then a 9x9 strip with bubbles and a 7x7 strip
    wait_cycles(10);
    #1;
    rst_core_n = 1'b1;
    rst_mem_n = 1'b1;
    names = {"bubbles", "reset_b"};
    run_cases(names);

    // every gate open under scan_en, then both resets
    scan_pass();
    rst_core_n = 1'b0;
    rst_mem_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    #1;
    rst_core_n = 1'b1;
    rst_mem_n = 1'b1;
    wait_cycles(4 * STEP);

    // rst_core_n in the cycles of the column sums' read, write and re-read,
    // and of the line buffer's read and write, of a pixel in row 2 or 5
    cut_by_reset("reset_a", 42, COLUMN_READ - 1);
    cut_by_reset("reset_a", 42, COLUMN_WRITE - 1);
    cut_by_reset("reset_a", 42, COLUMN_REREAD - 1);
    cut_by_reset("reset_a", 90, LINE_READ - 1);
    cut_by_reset("reset_a", 90, LINE_WRITE - 1);

    // a whole strip after the resets
    names = {"reset_c"};
    run_cases(names);

    // Every gate with a window must have opened in function mode: two in
    // each line slice, six more in the line buffer and outer products, the
    // column slices' captures and addresses, the descriptor, the word
    // stages, the port, solver load, output and result gates, the lanes, the
    // FIFO's staged word and its entries
    if (opened.size() != 2 * LINE_MACROS + 6 + (COLUMN_MACROS - 1) + COLUMN_MACROS + 1 + WORD_STAGES + 4 + LANES
        + 1 + FIFO_DEPTH) begin
      fail($sformatf("only %0d of the checked gates ever opened", opened.size()));
    end
    if (descriptor_offset < 0) begin
      fail("the column-sum descriptor gate never opened");
    end
    if (resets_checked != 5 || reset_macro_cycles == 0 || reset_open_checks == 0 || flag_holds == 0 || macro_accesses == 0) begin
      fail("a check saw nothing to check");
    end

    $display("FIGURE gates %0d", gate_count);
    $display("FIGURE gate_windows_checked %0d", window_checks);
    $display("FIGURE gates_opened %0d", opened.size());
    $display("FIGURE descriptor_offset %0d", descriptor_offset);
    $display("FIGURE macro_accesses %0d", macro_accesses);
    $display("FIGURE reset_cycles_checked %0d", reset_macro_cycles);
    $display("FIGURE load_flag_holds %0d", flag_holds);
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0) begin
      $display("GATING PASS");
    end else begin
      $display("GATING FAIL, %0d failures", failures);
    end
    $finish;
  end

endmodule
