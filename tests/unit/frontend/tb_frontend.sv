// Front end from the pixel port to the load bus. A driver offers the words of
// stimulus.txt with the idle gaps it gives, a stand-in for the solver and the
// FIFO returns each score's credit some cycles after its load, and flush_busy
// and fifo_free move at random. Every load of a scoring pixel is compared
// word for word with expected.txt, which the reference model wrote.
module tb_frontend;

  timeunit 1ns;
  timeprecision 1ps;

  import rxd_frontend_pkg::*;

  parameter int STEP = rxd_pkg::STEP;
  localparam int LANES = rxd_pkg::LANES;
  localparam int LANE_BITS = rxd_pkg::LANE_BITS;
  localparam int WORDS = 27;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic                 pix_valid = 1'b0;
  logic [63:0]          pix_data = '0;
  logic                 pix_ready;
  logic                 score_retired = 1'b0;
  logic [5:0]           fifo_free = 6'd32;
  logic                 flush_busy = 1'b1;
  logic                 step_start;
  logic [LANE_BITS-1:0] step_lane;
  logic [31:0]          threshold;
  logic                 window_seven;
  logic [7:0]           line_last;
  logic                 load_valid;
  logic [3:0]           load_index;
  logic [LANE_BITS-1:0] load_lane;
  logic [95:0]          load_data;
  logic                 load_score;
  logic                 load_last_row;
  logic                 load_first_strip;
  logic                 load_mark;

  rxd_frontend_top #(
    .STEP  (STEP),
    .LANES (LANES)
  ) u_frontend (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .pix_valid        (pix_valid),
    .pix_data         (pix_data),
    .pix_ready        (pix_ready),
    .score_retired    (score_retired),
    .fifo_free        (fifo_free),
    .flush_busy       (flush_busy),
    .step_start       (step_start),
    .step_lane        (step_lane),
    .threshold        (threshold),
    .window_seven     (window_seven),
    .line_last        (line_last),
    .load_valid       (load_valid),
    .load_index       (load_index),
    .load_lane        (load_lane),
    .load_data        (load_data),
    .load_score       (load_score),
    .load_last_row    (load_last_row),
    .load_first_strip (load_first_strip),
    .load_mark        (load_mark)
  );

  always #3.333 clk = ~clk;

  // expected loads
  typedef struct {
    bit          window_seven;
    logic [7:0]  line_last;
    logic [2:0]  flags;
    logic [31:0] words [WORDS];
  } record_t;

  record_t expected [$];
  int      passed = 0;
  int      failed = 0;
  int      reported = 0;
  string   case_folder;

  task automatic read_expected(string path);
    int      file;
    record_t record;
    int      window;
    int      flags;
    int      count;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while (!$feof(file)) begin
      count = $fscanf(file, "%d %h %d", window, record.line_last, flags);
      if (count != 3) begin
        break;
      end
      record.window_seven = window[0];
      record.flags = flags[2:0];
      for (int w = 0; w < WORDS; w++) begin
        count = $fscanf(file, " %h", record.words[w]);
      end
      expected.push_back(record);
    end
    $fclose(file);
  endtask

  // driver, on the falling edge so that pix_ready is settled
  task automatic drive(string path);
    int          file;
    int          gap;
    logic [63:0] word;
    int          count;
    bit          accepted;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    @(negedge clk);
    while (!$feof(file)) begin
      count = $fscanf(file, "%d %h", gap, word);
      if (count != 2) begin
        break;
      end
      repeat (gap) @(negedge clk);
      pix_valid = 1'b1;
      pix_data = word;
      do begin
        accepted = pix_ready;
        @(negedge clk);
      end while (!accepted);
      pix_valid = 1'b0;
      pix_data = {$urandom(), $urandom()};
    end
    $fclose(file);
  endtask

  // credit return: one retire pulse a cycle, each due some cycles after its load
  longint cycle = 0;
  longint retire_due [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    score_retired <= 1'b0;
    if (retire_due.size() > 0 && retire_due[0] <= cycle) begin
      void'(retire_due.pop_front());
      score_retired <= 1'b1;
    end
  end

  // flush and FIFO space move at random
  always @(posedge clk) begin
    if (rst_n && cycle > 40) begin
      if ($urandom_range(0, 999) == 0) begin
        flush_busy <= 1'b1;
      end else if (flush_busy && $urandom_range(0, 15) == 0) begin
        flush_busy <= 1'b0;
      end
      if ($urandom_range(0, 199) == 0) begin
        fifo_free <= 6'($urandom_range(0, 32));
      end else if ($urandom_range(0, 49) == 0) begin
        fifo_free <= 6'd32;
      end
    end
  end

  // load monitor
  logic [31:0]          words [WORDS];
  int                   next_index = 0;
  bit                   lane_known = 1'b0;
  logic [LANE_BITS-1:0] last_lane;
  bit                   pixel_scores;
  logic [2:0]           pixel_flags;

  function automatic void fail(string message);
    failed++;
    if (reported < 10) begin
      $display("FAIL at cycle %0d: %s", cycle, message);
      reported++;
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n && load_valid) begin
      if (load_index != 4'(next_index)) begin
        fail($sformatf("load index %0d, expected %0d", load_index, next_index));
      end
      if (load_index == 4'd0) begin
        if (lane_known && load_lane != ((last_lane == LANE_BITS'(LANES - 1)) ? '0 : last_lane + 1'b1)) begin
          fail($sformatf("load of lane %0d after lane %0d", load_lane, last_lane));
        end
        lane_known = 1'b1;
        last_lane = load_lane;
        pixel_scores = load_score;
        pixel_flags = {load_mark, load_first_strip, load_last_row};
      end
      for (int lane = 0; lane < 3; lane++) begin
        words[3 * load_index + lane] = load_data[32 * lane +: 32];
      end
      next_index = (load_index == 4'd8) ? 0 : load_index + 1;

      if (load_index == 4'd8 && pixel_scores) begin
        retire_due.push_back(cycle + longint'($urandom_range(120, 260)));
        if (expected.size() == 0) begin
          fail("a score that the model does not give");
        end else begin
          record_t record;
          bit      match;
          record = expected.pop_front();
          match = (pixel_flags == record.flags) && (window_seven == record.window_seven)
                && (line_last == record.line_last);
          for (int w = 0; w < WORDS; w++) begin
            match = match && (words[w] === record.words[w]);
          end
          if (match) begin
            passed++;
          end else begin
            fail($sformatf("pixel %0d: flags %b/%b, window %b/%b, line %0d/%0d",
                           passed + failed, pixel_flags, record.flags, window_seven,
                           record.window_seven, line_last, record.line_last));
            for (int w = 0; w < WORDS; w++) begin
              if (words[w] !== record.words[w] && reported <= 10) begin
                $display("  word %2d: %08h, model %08h", w, words[w], record.words[w]);
              end
            end
          end
        end
      end
    end else if (rst_n && next_index != 0) begin
      fail("load shorter than nine cycles");
      next_index = 0;
    end
  end

  // control outputs known from the first cycle after reset
  always @(posedge clk) begin
    if (rst_n && $isunknown({pix_ready, step_start, step_lane, threshold, window_seven, line_last,
                             load_valid, load_index, load_lane, load_score, load_last_row,
                             load_first_strip, load_mark})) begin
      fail($sformatf("a control output is unknown: ready %b start %b lane %b window %b line %h valid %b index %b lane %b score %b last %b first %b mark %b", pix_ready, step_start, step_lane, window_seven, line_last, load_valid, load_index, load_lane, load_score, load_last_row, load_first_strip, load_mark));
    end
  end

  // pix_ready only after flush_busy first falls
  bit flush_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n && !flush_busy) begin
      flush_seen = 1'b1;
    end
    if (rst_n && pix_ready && !flush_seen) begin
      fail("pix_ready before flush_busy fell");
    end
  end

  initial begin
    int remaining;
    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = ".";
    end
    read_expected({case_folder, "/expected.txt"});
    remaining = expected.size();
    $display("front end bench, step %0d cycles, %0d scoring pixels expected", STEP, remaining);

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (30) @(posedge clk);
    flush_busy <= 1'b0;

    drive({case_folder, "/stimulus.txt"});
    repeat (400) @(posedge clk);

    if (expected.size() != 0) begin
      failed += expected.size();
      $display("FAIL: %0d scoring pixels never loaded", expected.size());
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed != remaining) begin
      $error("front end bench failed");
    end
    $finish;
  end

endmodule
