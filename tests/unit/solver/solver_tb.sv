module solver_tb;

  parameter int LANES = rxd_pkg::LANES;

  localparam int LANE_BITS = (LANES > 8) ? 4 : 3;
  localparam int STEP = (rxd_schedule_pkg::SLOTS + LANES - 1) / LANES;
  localparam int FRAME = LANES * STEP;
  localparam int LOAD_CYCLES = rxd_pkg::LOAD_CYCLES;
  localparam int FMA_LATENCY = rxd_pkg::FMA_LATENCY;
  localparam int COLUMNS = 5;
  localparam int CONDITION_LIMIT = 448;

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
    logic [14:0] expected_ratio_log;
    logic [9:0] expected_column_log;
    logic [COLUMNS-1:0] expected_columns;
    logic [14:0] expected_column_sum [COLUMNS];
    logic expected_lower_infinite;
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
      fields += $fscanf(file, "%h %h %h %h", load.expected_causes, load.expected_ratio_log,
                        load.expected_column_log, load.expected_columns);
      for (int j = 0; j < COLUMNS; j++) begin
        fields += $fscanf(file, "%h", load.expected_column_sum[j]);
      end
      fields += $fscanf(file, "%h\n", load.expected_lower_infinite);
      if (fields != 45) begin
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
    logic present;
    logic [13:0] sum;
    logic [12:0] score_log;
    logic [3:0] causes;
    logic [14:0] ratio_log;
    logic [9:0] column_log;
    logic [COLUMNS-1:0] columns;
    logic [14:0] column_sum [COLUMNS];
    logic lower_infinite;
  } expected_t;

  expected_t expected [$];

  // The error-bound sum, the score's log and the conditioning test's sums of
  // each finished pixel, read inside its lane at the score's write-back, one
  // cycle ahead of the result. Each column sum is taken as its column
  // finishes, with the column index carried from the last L's write-back.
  typedef struct {
    logic present;
    logic [13:0] sum;
    logic [12:0] score_log;
    logic [14:0] ratio_log;
    logic [9:0] column_log;
    logic [COLUMNS-1:0] finished;
    logic finished_twice;
    logic [COLUMNS-1:0] columns;
    logic [14:0] column_sum [COLUMNS];
    logic lower_infinite;
  } bound_t;

  bound_t observed [$];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_observe
    logic [2:0] writeback_index;
    logic [2:0] step_index;
    logic [2:0] done_index;
    logic [COLUMNS-1:0] finished [2];
    logic [1:0] finished_twice;
    logic [COLUMNS-1:0] columns [2];
    logic [14:0] column_sum [2][COLUMNS];
    logic [1:0] lower_infinite;

    always @(posedge clk) begin
      writeback_index <= u_solver.g_lane[lane].u_lane.diagonal_index_q[FMA_LATENCY-2];
      step_index <= writeback_index;
      done_index <= step_index;
    end

    always @(negedge clk) begin
      if (rst_n && u_solver.g_lane[lane].u_lane.result_valid === 1'b1) begin
        bound_t bound;
        logic context_select;
        context_select = u_solver.g_lane[lane].u_lane.writeback_context;
        bound.present = u_solver.g_lane[lane].u_lane.norm_present_q[context_select];
        bound.sum = u_solver.g_lane[lane].u_lane.norm_log;
        bound.score_log = u_solver.g_lane[lane].u_lane.score_log;
        bound.ratio_log = u_solver.g_lane[lane].u_lane.ratio_log_q[context_select];
        bound.column_log = u_solver.g_lane[lane].u_lane.column_log_q[context_select];
        bound.finished = finished[context_select];
        bound.finished_twice = finished_twice[context_select];
        bound.columns = columns[context_select];
        bound.column_sum = column_sum[context_select];
        bound.lower_infinite = lower_infinite[context_select];
        observed.push_back(bound);
      end

      for (int c = 0; c < 2; c++) begin
        if (u_solver.g_lane[lane].u_lane.load_first && u_solver.g_lane[lane].u_lane.load_target == 1'(c)) begin
          finished[c] = '0;
          finished_twice[c] = 1'b0;
          columns[c] = '0;
          lower_infinite[c] = 1'b0;
        end else begin
          if (u_solver.g_lane[lane].u_lane.column_done_q
              && u_solver.g_lane[lane].u_lane.column_done_context_q == 1'(c)) begin
            if (done_index >= COLUMNS || finished[c][done_index]) begin
              finished_twice[c] = 1'b1;
            end else begin
              finished[c][done_index] = 1'b1;
              columns[c][done_index] = u_solver.g_lane[lane].u_lane.column_done_present_q;
              column_sum[c][done_index] = u_solver.g_lane[lane].u_lane.column_done_sum_q;
            end
          end
          if (u_solver.g_lane[lane].u_lane.lower_infinite
              && u_solver.g_lane[lane].u_lane.writeback_context == 1'(c)) begin
            lower_infinite[c] = 1'b1;
          end
        end
      end
    end
  end

  longint cycle = 0;
  int errors = 0;
  int checked = 0;
  int pivot_marks = 0;
  int condition_marks = 0;
  int bound_marks = 0;
  int score_marks = 0;
  int condition_edges = 0;
  int infinite_lowers = 0;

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
            entry.present = load.expected_present;
            entry.sum = load.expected_sum;
            entry.score_log = load.expected_score_log;
            entry.causes = load.expected_causes;
            entry.ratio_log = load.expected_ratio_log;
            entry.column_log = load.expected_column_log;
            entry.columns = load.expected_columns;
            entry.column_sum = load.expected_column_sum;
            entry.lower_infinite = load.expected_lower_infinite;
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
             LANES, loads.size(), checked, checked - errors, errors);
    $display("solver_tb: marks checked: pivot %0d, conditioning %0d, error bound %0d, score %0d; %0d within two units of the conditioning limit, %0d with an infinite L",
             pivot_marks, condition_marks, bound_marks, score_marks, condition_edges, infinite_lowers);
    if (pivot_marks == 0 || condition_marks == 0 || bound_marks == 0 || score_marks == 0
        || condition_edges == 0 || infinite_lowers == 0) begin
      errors++;
      $display("solver_tb: a mark or an edge of the conditioning test was never checked");
    end
    if (errors != 0 || checked == 0) begin
      $fatal(1, "solver_tb: FAILED");
    end
    $finish;
  end

  // results, checked bit for bit at their fixed latency
  always @(negedge clk) begin
    if (rst_n && result_valid === 1'b1) begin
      if (expected.size() == 0) begin
        errors++;
        $display("solver_tb: cycle %0d: score %08h without a load", cycle, result_score);
      end else begin
        expected_t entry;
        bound_t bound;
        logic pivots_pass;
        logic sums_differ;
        logic lower_differs;
        int margin;
        entry = expected.pop_front();
        checked++;
        bound.present = 1'bx;
        bound.sum = 'x;
        bound.score_log = 'x;
        bound.finished = '0;
        bound.finished_twice = 1'b1;
        bound.lower_infinite = 1'bx;
        if (observed.size() != 0) begin
          bound = observed.pop_front();
        end

        // The model's conditioning sums are defined where every pivot passed
        pivots_pass = !entry.causes[0];
        sums_differ = bound.ratio_log !== entry.ratio_log || bound.column_log !== entry.column_log
                      || bound.finished !== '1 || bound.finished_twice !== 1'b0 || bound.columns !== entry.columns;
        for (int j = 0; j < COLUMNS; j++) begin
          sums_differ |= entry.columns[j] && bound.column_sum[j] !== entry.column_sum[j];
        end
        lower_differs = bound.lower_infinite !== entry.lower_infinite;

        margin = int'($signed(entry.ratio_log)) + int'(entry.column_log) - CONDITION_LIMIT;
        pivot_marks += int'(entry.causes[0]);
        condition_marks += int'(entry.causes[1]);
        bound_marks += int'(entry.causes[2]);
        score_marks += int'(entry.causes[3]);
        condition_edges += int'(pivots_pass && margin >= -2 && margin <= 2);
        infinite_lowers += int'(entry.lower_infinite);

        if (bound.present !== entry.present || (entry.present && bound.sum !== entry.sum)
            || bound.score_log !== entry.score_log) begin
          errors++;
          if (errors <= 20) begin
            $display("solver_tb: load %0d at cycle %0d: sum %0d present %0d score log %0d, expected %0d %0d %0d",
                     entry.number, cycle, bound.sum, bound.present, bound.score_log,
                     entry.sum, entry.present, entry.score_log);
          end
        end else if (pivots_pass && sums_differ) begin
          errors++;
          if (errors <= 20) begin
            $display("solver_tb: load %0d at cycle %0d: ratio log %0d column log %0d columns with a term %b (finished %b, twice %0d), expected %0d %0d %b",
                     entry.number, cycle, $signed(bound.ratio_log), bound.column_log, bound.columns,
                     bound.finished, bound.finished_twice, $signed(entry.ratio_log), entry.column_log, entry.columns);
            for (int j = 0; j < COLUMNS; j++) begin
              if (entry.columns[j] && bound.column_sum[j] !== entry.column_sum[j]) begin
                $display("solver_tb: load %0d: column %0d sum %0d, expected %0d",
                         entry.number, j, $signed(bound.column_sum[j]), $signed(entry.column_sum[j]));
              end
            end
          end
        end else if (lower_differs) begin
          errors++;
          if (errors <= 20) begin
            $display("solver_tb: load %0d at cycle %0d: infinite L %0d, expected %0d",
                     entry.number, cycle, bound.lower_infinite, entry.lower_infinite);
          end
        end else if (result_score !== entry.score || result_invalid !== entry.invalid
            || result_last_row !== entry.last_row || result_first_strip !== entry.first_strip
            || cycle != entry.due) begin
          errors++;
          if (errors <= 20) begin
            $display("solver_tb: load %0d at cycle %0d (due %0d): score %08h invalid %0d side %0d%0d, expected %08h %0d side %0d%0d",
                     entry.number, cycle, entry.due, result_score, result_invalid,
                     result_last_row, result_first_strip,
                     entry.score, entry.invalid, entry.last_row, entry.first_strip);
          end
        end
      end
    end else if (rst_n && result_valid !== 1'b0) begin
      errors++;
      $display("solver_tb: cycle %0d: result_valid is %b", cycle, result_valid);
    end
  end

endmodule
