module solver_tb;

  parameter int LANES = rxd_pkg::LANES;

  localparam int LANE_BITS = (LANES > 8) ? 4 : 3;
  localparam int STEP = (rxd_schedule_pkg::SLOTS + LANES - 1) / LANES;
  localparam int FRAME = LANES * STEP;
  localparam int LOAD_CYCLES = rxd_pkg::LOAD_CYCLES;
  localparam int ROWS = 5;
  localparam int ENTRIES = 15;
  localparam int FEATURES = 10;

  // A frame starts three cycles after the last load cycle, behind the
  // solver's load register and the lane's, and the score leaves the solver
  // one cycle after its write-back
  localparam int LATENCY = 3 + rxd_schedule_pkg::LAST_WRITE - rxd_schedule_pkg::SLOTS + FRAME + 1;

  logic clk;
  logic rst_n;

  initial clk = 1'b0;

  always #5 clk = !clk;

  logic load_valid;
  logic [3:0] load_index;
  logic [LANE_BITS-1:0] load_lane;
  logic [95:0] load_data;
  logic load_score;
  logic load_last_row;
  logic load_first_strip;
  logic load_mark;
  logic result_valid;
  logic [31:0] result_score;
  logic result_invalid;
  logic result_last_row;
  logic result_first_strip;

  rxd_solver #(
    .LANES (LANES)
  ) u_solver (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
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

  longint cycle = 0;
  int errors = 0;
  int checked = 0;
  int pivot_marks = 0;
  int condition_marks = 0;
  int bound_marks = 0;
  int score_marks = 0;
  int infinite_lowers = 0;
  int reached [FEATURES] = '{default: 0};
  int failed = 0;

  // loads
  typedef struct {
    logic score;
    logic last_row;
    logic first_strip;
    logic mark;
    logic [31:0] words [27];
    logic [31:0] expected_score;
    logic expected_invalid;
    logic expected_present;
    logic [13:0] expected_sum;
    logic [12:0] expected_score_log;
    logic [3:0] expected_causes;
    logic [FEATURES-1:0] expected_features;
    logic expected_lower_infinite;
    logic expected_overflow;
    logic [15:0] expected_trace_log;
    logic [15:0] expected_row_log [ROWS];
    logic [15:0] expected_pivot_log [ROWS];
    logic [13:0] expected_inverse [ENTRIES];
  } load_t;

  load_t loads [$];

  task automatic read_loads();
    string path;
    int file;
    int fields;
    logic [31:0] value;
    load_t load;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "solver_vectors.txt";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "solver_tb: cannot open %s", path);
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h", value);
      if (fields != 1) begin
        break;
      end
      load.score = value[0];
      fields = $fscanf(file, "%h %h %h", load.last_row, load.first_strip, load.mark);
      for (int w = 0; w < 27; w++) begin
        fields += $fscanf(file, "%h", load.words[w]);
      end
      fields += $fscanf(file, "%h %h %h %h %h", load.expected_score, load.expected_invalid,
                        load.expected_present, load.expected_sum, load.expected_score_log);
      fields += $fscanf(file, "%h %h %h %h %h", load.expected_causes, load.expected_features,
                        load.expected_lower_infinite, load.expected_overflow, load.expected_trace_log);
      for (int k = 0; k < ROWS; k++) begin
        fields += $fscanf(file, "%h", load.expected_row_log[k]);
      end
      for (int k = 0; k < ROWS; k++) begin
        fields += $fscanf(file, "%h", load.expected_pivot_log[k]);
      end
      for (int e = 0; e < ENTRIES; e++) begin
        fields += $fscanf(file, "%h", load.expected_inverse[e]);
      end
      if (fields != 65) begin
        $fatal(1, "solver_tb: bad line %0d in %s", loads.size() + 1, path);
      end
      loads.push_back(load);
    end
    $fclose(file);
  endtask

  // expected results in admission order
  typedef struct {
    int number;
    longint due;
    logic [31:0] score;
    logic invalid;
    logic last_row;
    logic first_strip;
    load_t load;
  } expected_t;

  expected_t expected [$];

  // The lane's state of each finished pixel at the score's write-back, one
  // cycle ahead of the result: the error-bound sum and the score's log, and
  // the conditioning test's trace sum and overflow. The two contexts share
  // most inverse registers, and the next pixel overwrites them long before
  // this pixel's score, so each entry of acc is read from the register that
  // the update stage wrote, in the cycle after each write; the last of its
  // k - i writes (acc[k][i]) gives its final value. Every operand that a
  // step reads must be such a final value of its own pixel, still in place.
  // Each row sum is taken as its row completes and again where it joins the
  // trace sum, with the pivot's log that it joins with. Rows are counted in
  // the order in which they complete, which is row order. A row joins in the
  // cycle after both its last term and its pivot are in (specification,
  // section Marks: the trace sum log-adds the row once both are in), so a
  // join in any later cycle counts as late.
  typedef struct {
    logic present;
    logic [13:0] sum;
    logic [12:0] score_log;
    logic [15:0] trace_log;
    logic overflow;
    logic [13:0] inverse [ENTRIES];
    int inverse_writes [ENTRIES];
    int stale_reads;
    int outside_steps;
    logic overlap;
    int rows;
    logic [15:0] row_log [ROWS];
    int joins;
    int late_joins;
    logic [15:0] joined_row_log [ROWS];
    logic [15:0] joined_pivot_log [ROWS];
    logic lower_infinite;
    logic queue_overflow;
  } state_t;

  state_t observed [$];

  // Position of acc[k][i] in row order, and the writes that it takes in a
  // pixel: set by the job of L[k][i], then one update for each L[k][j], i < j < k
  function automatic int entry_of(int row, int column);
    return row * (row - 1) / 2 + column;
  endfunction

  function automatic int writes_of(int entry);
    int row;
    row = 1;
    while (entry_of(row + 1, 0) <= entry) begin
      row++;
    end
    return row - (entry - entry_of(row, 0));
  endfunction

  // Scores whose L[5][4] job read acc[4][0] and updated acc[5][0] after the
  // next pixel, in the other context, had set its own acc[4][0] and acc[5][0]
  int shared_overlaps = 0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_observe
    logic [13:0] inverse [2][ENTRIES];
    int inverse_writes [2][ENTRIES];
    logic write_pending;
    logic write_context;
    int write_entry;
    logic [4:0] write_register;
    longint set_cycle [2][ENTRIES];
    logic overlap [2];
    int stale_reads [2];
    int outside_steps [2];
    int rows [2];
    logic [15:0] row_log [2][ROWS];
    int joins [2];
    int late_joins [2];
    longint row_in [2];
    longint pivot_in [2];
    logic [15:0] joined_row_log [2][ROWS];
    logic [15:0] joined_pivot_log [2][ROWS];
    logic [1:0] row_ready_before;
    logic [1:0] lower_infinite;
    logic [1:0] queue_overflow;
    logic [1:0] joining;

    assign joining[0] = u_solver.g_lane[lane].u_lane.g_trace[0].joining;
    assign joining[1] = u_solver.g_lane[lane].u_lane.g_trace[1].joining;

    always @(negedge clk) begin
      if (rst_n && u_solver.g_lane[lane].u_lane.result_valid === 1'b1) begin
        state_t state;
        logic context_select;
        context_select = u_solver.g_lane[lane].u_lane.writeback_context;
        state.present = u_solver.g_lane[lane].u_lane.norm_present_q[context_select];
        state.sum = u_solver.g_lane[lane].u_lane.norm_log;
        state.score_log = u_solver.g_lane[lane].u_lane.score_log;
        state.trace_log = u_solver.g_lane[lane].u_lane.trace_log_q[context_select];
        state.overflow = u_solver.g_lane[lane].u_lane.inverse_wide_q[context_select];
        state.inverse = inverse[context_select];
        state.inverse_writes = inverse_writes[context_select];
        state.overlap = overlap[context_select];
        state.stale_reads = stale_reads[context_select];
        state.outside_steps = outside_steps[context_select];
        state.rows = rows[context_select];
        state.row_log = row_log[context_select];
        state.joins = joins[context_select];
        state.late_joins = late_joins[context_select];
        state.joined_row_log = joined_row_log[context_select];
        state.joined_pivot_log = joined_pivot_log[context_select];
        state.lower_infinite = lower_infinite[context_select];
        state.queue_overflow = queue_overflow[context_select];
        observed.push_back(state);
      end

      // The register that the update stage wrote in the last cycle
      if (write_pending) begin
        inverse[write_context][write_entry] = u_solver.g_lane[lane].u_lane.inverse_q[write_register];
      end
      write_pending = 1'b0;
      if (rst_n && u_solver.g_lane[lane].u_lane.product_valid_q) begin
        int row;
        int index;
        row = u_solver.g_lane[lane].u_lane.product_row_q;
        index = u_solver.g_lane[lane].u_lane.product_index_q;
        write_pending = 1'b1;
        write_context = u_solver.g_lane[lane].u_lane.product_context_q;
        write_entry = entry_of(row, index);
        write_register = u_solver.g_lane[lane].u_lane.update_register;
        if (row >= 1 && row <= ROWS && index < row) begin
          inverse_writes[write_context][write_entry]++;
          if (u_solver.g_lane[lane].u_lane.product_set_q) begin
            set_cycle[write_context][write_entry] = cycle;
          end

          // acc[5][0] takes its last update from L[5][4], whose step 0 reads acc[4][0]
          if (write_entry == entry_of(5, 0) && inverse_writes[write_context][write_entry] == writes_of(write_entry)
              && set_cycle[!write_context][entry_of(4, 0)] > set_cycle[write_context][entry_of(5, 0)]
              && set_cycle[!write_context][entry_of(5, 0)] > set_cycle[write_context][entry_of(5, 0)]) begin
            overlap[write_context] = 1'b1;
          end
        end else begin
          write_pending = 1'b0;
          outside_steps[write_context]++;
        end
      end

      // The operand acc[j][i] of a step of an L of column j
      if (rst_n && u_solver.g_lane[lane].u_lane.job_valid && !u_solver.g_lane[lane].u_lane.job_pop) begin
        int column;
        int index;
        int read_entry;
        logic read_context;
        column = u_solver.g_lane[lane].u_lane.job_q[0].column;
        index = u_solver.g_lane[lane].u_lane.job_step_q;
        read_context = u_solver.g_lane[lane].u_lane.job_q[0].context_index;
        read_entry = entry_of(column, index);
        if (column >= 1 && column < ROWS && index < column) begin
          if (inverse_writes[read_context][read_entry] != writes_of(read_entry)
              || u_solver.g_lane[lane].u_lane.operand_inverse !== inverse[read_context][read_entry]) begin
            stale_reads[read_context]++;
          end
        end else begin
          outside_steps[read_context]++;
        end
      end

      for (int c = 0; c < 2; c++) begin
        if (u_solver.g_lane[lane].u_lane.load_first && u_solver.g_lane[lane].u_lane.load_target == 1'(c)) begin
          rows[c] = 0;
          joins[c] = 0;
          late_joins[c] = 0;
          row_in[c] = 0;
          pivot_in[c] = 0;
          lower_infinite[c] = 1'b0;
          queue_overflow[c] = 1'b0;
          overlap[c] = 1'b0;
          stale_reads[c] = 0;
          outside_steps[c] = 0;
          for (int e = 0; e < ENTRIES; e++) begin
            inverse[c][e] = 'x;
            inverse_writes[c][e] = 0;
          end
        end else begin
          if (u_solver.g_lane[lane].u_lane.row_ready_q[c] && !row_ready_before[c]) begin
            if (rows[c] < ROWS) begin
              row_log[c][rows[c]] = u_solver.g_lane[lane].u_lane.row_log_q[c];
            end
            rows[c]++;
          end
          if (joining[c]) begin
            if (cycle != (row_in[c] > pivot_in[c] ? row_in[c] : pivot_in[c]) + 1) begin
              late_joins[c]++;
            end
            if (joins[c] < ROWS) begin
              joined_row_log[c][joins[c]] = u_solver.g_lane[lane].u_lane.row_log_q[c];
              joined_pivot_log[c][joins[c]] = u_solver.g_lane[lane].u_lane.pivot_log_q[c];
            end
            joins[c]++;
          end
          if (u_solver.g_lane[lane].u_lane.lower_infinite
              && u_solver.g_lane[lane].u_lane.writeback_context == 1'(c)) begin
            lower_infinite[c] = 1'b1;
          end
          // The cycles in which a row's last term and a pivot are in
          if (u_solver.g_lane[lane].u_lane.log_valid_q && u_solver.g_lane[lane].u_lane.log_last_q
              && u_solver.g_lane[lane].u_lane.log_context_q == 1'(c)) begin
            row_in[c] = cycle;
          end
          if (u_solver.g_lane[lane].u_lane.writeback_capture
              && u_solver.g_lane[lane].u_lane.writeback_context == 1'(c)) begin
            pivot_in[c] = cycle;
          end
        end
        row_ready_before[c] = u_solver.g_lane[lane].u_lane.row_ready_q[c];
      end

      // The job queue has room for the job in progress and one more, so an
      // L written back while it holds two overflows it, even where the head
      // would leave in the same cycle
      if (rst_n && u_solver.g_lane[lane].u_lane.writeback_lower && u_solver.g_lane[lane].u_lane.job_count_q >= 2'd2) begin
        queue_overflow[u_solver.g_lane[lane].u_lane.writeback_context] = 1'b1;
      end
      if (rst_n && u_solver.g_lane[lane].u_lane.job_count_q > 2'd2) begin
        queue_overflow = 2'b11;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Every step loads one lane, the vectors first and bubbles between them
  initial begin
    int step;
    int next;
    int bubbles;
    int reset_load;
    read_loads();
    if (loads.size() == 0) begin
      $fatal(1, "solver_tb: no vectors");
    end
    if (!$value$plusargs("bubbles=%d", bubbles)) begin
      bubbles = 10;
    end
    if (!$value$plusargs("reset_load=%d", reset_load)) begin
      reset_load = -1;
    end
    rst_n = 1'b0;
    load_valid = 1'b0;
    load_index = '0;
    load_lane = '0;
    load_data = '0;
    load_score = 1'b0;
    load_last_row = 1'b0;
    load_first_strip = 1'b0;
    load_mark = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    step = 0;
    next = 0;
    while (next < loads.size()) begin
      load_t load;
      logic bubble;
      bubble = $urandom_range(99) < bubbles;
      if (bubble) begin
        load.score = 1'b0;
        load.last_row = 1'($urandom);
        load.first_strip = 1'($urandom);
        load.mark = 1'($urandom);
        for (int w = 0; w < 27; w++) begin
          load.words[w] = $urandom;
        end
      end else begin
        load = loads[next];
        next++;
      end
      // A reset in the middle of this load drops it and every score in flight
      if (next - 1 == reset_load && !bubble) begin
        for (int index = 0; index < LOAD_CYCLES / 2; index++) begin
          load_valid = 1'b1;
          load_index = 4'(index);
          load_lane = LANE_BITS'(step % LANES);
          load_data = {load.words[3 * index + 2], load.words[3 * index + 1], load.words[3 * index]};
          @(negedge clk);
        end
        rst_n = 1'b0;
        load_valid = 1'b0;
        expected.delete();
        repeat (3) @(negedge clk);
        observed.delete();
        rst_n = 1'b1;
        repeat (2) @(negedge clk);
        reset_load = -1;
        step = 0;
        next--;
        continue;
      end
      for (int index = 0; index < STEP; index++) begin
        if (index < LOAD_CYCLES) begin
          load_valid = 1'b1;
          load_index = 4'(index);
          load_lane = LANE_BITS'(step % LANES);
          load_data = {load.words[3 * index + 2], load.words[3 * index + 1], load.words[3 * index]};
          if (index == 0) begin
            load_score = load.score;
            load_last_row = load.last_row;
            load_first_strip = load.first_strip;
            load_mark = load.mark;
          end else begin
            load_score = 1'($urandom);
            load_last_row = 1'($urandom);
            load_first_strip = 1'($urandom);
            load_mark = 1'($urandom);
          end
          if (index == LOAD_CYCLES - 1 && load.score) begin
            expected_t entry;
            entry.number = next - 1;
            entry.due = cycle + LATENCY;
            entry.score = load.expected_score;
            entry.invalid = load.expected_invalid;
            entry.last_row = load.last_row;
            entry.first_strip = load.first_strip;
            entry.load = load;
            expected.push_back(entry);
          end
        end else begin
          load_valid = 1'b0;
          load_index = 4'($urandom);
          load_lane = LANE_BITS'($urandom);
          load_data = {$urandom, $urandom, $urandom};
        end
        @(negedge clk);
      end
      step++;
    end

    // bubbles until every score is out
    load_valid = 1'b0;
    repeat (2 * FRAME + 2 * STEP) begin
      @(negedge clk);
    end
    if (expected.size() != 0) begin
      errors++;
      $display("solver_tb: %0d scores missing, first of load %0d", expected.size(), expected[0].number);
    end
    $display("solver_tb: LANES %0d, %0d loads, %0d scores checked, %0d passed, %0d failed",
             LANES, loads.size(), checked, checked - failed, failed);
    $display("solver_tb: marks checked: pivot %0d, conditioning %0d, error bound %0d, score %0d, infinite L %0d",
             pivot_marks, condition_marks, bound_marks, score_marks, infinite_lowers);
    $display("solver_tb: conditioning edges checked: L' of 2^5 or more %0d, acc of 2^6 or more with L' in range %0d, acc update of 2^6 %0d, of 2^6 less one unit %0d, zero L %0d, L' in [2^4, 2^5) %0d, in [2^5, 2^6) %0d, trace within two units of the limit %0d, L' in [2^-14, 2^-13) %0d, nonzero L below 2^-14 %0d",
             reached[0], reached[1], reached[2], reached[3], reached[4], reached[5], reached[6], reached[7],
             reached[8], reached[9]);
    $display("solver_tb: scores whose L[5][4] job followed the next pixel's acc[4][0] and acc[5][0]: %0d",
             shared_overlaps);
    if (pivot_marks == 0 || condition_marks == 0 || bound_marks == 0 || score_marks == 0 || infinite_lowers == 0) begin
      errors++;
      $display("solver_tb: a mark was never checked");
    end
    foreach (reached[feature]) begin
      if (reached[feature] == 0) begin
        errors++;
        $display("solver_tb: an edge of the conditioning test was never checked");
        break;
      end
    end
    if (shared_overlaps == 0) begin
      errors++;
      $display("solver_tb: no L[5][4] job ran after the next pixel's column 0");
    end
    if (errors != 0 || checked == 0) begin
      $fatal(1, "solver_tb: FAILED");
    end
    $finish;
  end

  // One line for each quantity of a load that differs from the model
  function automatic void report(int number, string quantity, longint value, longint wanted);
    errors++;
    if (errors <= 40) begin
      $display("solver_tb: load %0d at cycle %0d: %s %0d, expected %0d", number, cycle, quantity, value, wanted);
    end
  endfunction

  function automatic longint signed16(logic [15:0] value);
    return longint'($signed(value));
  endfunction

  function automatic longint signed14(logic [13:0] value);
    return longint'($signed(value));
  endfunction

  // results, checked bit for bit at their fixed latency
  always @(negedge clk) begin
    if (rst_n && result_valid === 1'b1) begin
      if (expected.size() == 0) begin
        errors++;
        $display("solver_tb: cycle %0d: score %08h without a load", cycle, result_score);
      end else begin
        expected_t entry;
        load_t load;
        state_t state;
        int first_errors;
        entry = expected.pop_front();
        load = entry.load;
        checked++;
        first_errors = errors;
        if (observed.size() == 0) begin
          report(entry.number, "lane states observed", 0, 1);
        end else begin
          state = observed.pop_front();

          pivot_marks += int'(load.expected_causes[0]);
          condition_marks += int'(load.expected_causes[1]);
          bound_marks += int'(load.expected_causes[2]);
          score_marks += int'(load.expected_causes[3]);
          infinite_lowers += int'(load.expected_lower_infinite);
          shared_overlaps += int'(state.overlap);
          foreach (reached[feature]) begin
            reached[feature] += int'(load.expected_features[feature]);
          end

          // error-bound test
          if (state.present !== load.expected_present) begin
            report(entry.number, "error-bound sum present", state.present, load.expected_present);
          end
          if (load.expected_present && state.sum !== load.expected_sum) begin
            report(entry.number, "error-bound sum", state.sum, load.expected_sum);
          end
          if (state.score_log !== load.expected_score_log) begin
            report(entry.number, "score log", state.score_log, load.expected_score_log);
          end

          // conditioning test
          if (state.trace_log !== load.expected_trace_log) begin
            report(entry.number, "trace sum", signed16(state.trace_log), signed16(load.expected_trace_log));
          end
          if (state.overflow !== load.expected_overflow) begin
            report(entry.number, "L' or acc out of range", state.overflow, load.expected_overflow);
          end
          if (state.stale_reads != 0) begin
            report(entry.number, "operands of acc not final or overwritten", state.stale_reads, 0);
          end
          if (state.outside_steps != 0) begin
            report(entry.number, "steps that read or write outside acc", state.outside_steps, 0);
          end
          for (int e = 0; e < ENTRIES; e++) begin
            if (state.inverse_writes[e] != writes_of(e)) begin
              report(entry.number, $sformatf("writes of acc entry %0d", e), state.inverse_writes[e], writes_of(e));
            end
            if (state.inverse[e] !== load.expected_inverse[e]) begin
              report(entry.number, $sformatf("acc entry %0d", e), signed14(state.inverse[e]),
                     signed14(load.expected_inverse[e]));
            end
          end
          if (state.rows != ROWS) begin
            report(entry.number, "rows completed", state.rows, ROWS);
          end
          if (state.joins != ROWS) begin
            report(entry.number, "rows joined into the trace sum", state.joins, ROWS);
          end
          if (state.late_joins != 0) begin
            report(entry.number, "rows joined after the cycle that follows their row and pivot", state.late_joins, 0);
          end
          for (int k = 0; k < ROWS; k++) begin
            if (k < state.rows && state.row_log[k] !== load.expected_row_log[k]) begin
              report(entry.number, $sformatf("row %0d sum", k + 1), signed16(state.row_log[k]),
                     signed16(load.expected_row_log[k]));
            end
            if (k < state.joins && state.joined_row_log[k] !== load.expected_row_log[k]) begin
              report(entry.number, $sformatf("row %0d sum as it joins", k + 1), signed16(state.joined_row_log[k]),
                     signed16(load.expected_row_log[k]));
            end
            if (k < state.joins && state.joined_pivot_log[k] !== load.expected_pivot_log[k]) begin
              report(entry.number, $sformatf("row %0d pivot log as it joins", k + 1),
                     signed16(state.joined_pivot_log[k]), signed16(load.expected_pivot_log[k]));
            end
          end
          if (state.queue_overflow !== 1'b0) begin
            report(entry.number, "L written back onto a full job queue", 1, 0);
          end
          if (state.lower_infinite !== load.expected_lower_infinite) begin
            report(entry.number, "infinite L", state.lower_infinite, load.expected_lower_infinite);
          end
        end

        // the score port
        if (result_score !== entry.score || result_invalid !== entry.invalid
            || result_last_row !== entry.last_row || result_first_strip !== entry.first_strip
            || cycle != entry.due) begin
          errors++;
          if (errors <= 40) begin
            $display("solver_tb: load %0d at cycle %0d (due %0d): score %08h invalid %0d side %0d%0d, expected %08h %0d side %0d%0d",
                     entry.number, cycle, entry.due, result_score, result_invalid,
                     result_last_row, result_first_strip,
                     entry.score, entry.invalid, entry.last_row, entry.first_strip);
          end
        end
        failed += int'(errors != first_errors);
      end
    end else if (rst_n && result_valid !== 1'b0) begin
      errors++;
      $display("solver_tb: cycle %0d: result_valid is %b", cycle, result_valid);
    end
  end

endmodule
