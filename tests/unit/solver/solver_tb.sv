module solver_tb;

  parameter int LANES = rxd_pkg::LANES;

  localparam int LANE_BITS = (LANES > 8) ? 4 : 3;
  localparam int STEP = (rxd_schedule_pkg::SLOTS + LANES - 1) / LANES;
  localparam int FRAME = LANES * STEP;
  localparam int LOAD_CYCLES = rxd_pkg::LOAD_CYCLES;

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
      fields += $fscanf(file, "%h %h %h %h %h\n", load.expected_score, load.expected_invalid,
                        load.expected_present, load.expected_sum, load.expected_score_log);
      if (fields != 35) begin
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
  } expected_t;

  expected_t expected [$];

  // The error-bound sum and the score's log of each finished pixel, read
  // inside its lane at the score's write-back, one cycle ahead of the result
  typedef struct {
    logic present;
    logic [13:0] sum;
    logic [12:0] score_log;
  } bound_t;

  bound_t observed [$];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_observe
    always @(negedge clk) begin
      if (rst_n && u_solver.g_lane[lane].u_lane.result_valid === 1'b1) begin
        bound_t bound;
        logic context_select;
        context_select = u_solver.g_lane[lane].u_lane.writeback_context;
        bound.present = u_solver.g_lane[lane].u_lane.norm_present_q[context_select];
        bound.sum = u_solver.g_lane[lane].u_lane.norm_log;
        bound.score_log = u_solver.g_lane[lane].u_lane.score_log;
        observed.push_back(bound);
      end
    end
  end
  longint cycle = 0;
  int errors = 0;
  int checked = 0;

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
        entry = expected.pop_front();
        checked++;
        bound.present = 1'bx;
        bound.sum = 'x;
        bound.score_log = 'x;
        if (observed.size() != 0) begin
          bound = observed.pop_front();
        end
        if (bound.present !== entry.present || (entry.present && bound.sum !== entry.sum)
            || bound.score_log !== entry.score_log) begin
          errors++;
          if (errors <= 20) begin
            $display("solver_tb: load %0d at cycle %0d: sum %0d present %0d score log %0d, expected %0d %0d %0d",
                     entry.number, cycle, bound.sum, bound.present, bound.score_log,
                     entry.sum, entry.present, entry.score_log);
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
