`timescale 1ns / 1ps

// Control outputs of the netlist after reset, from unknown registers
module xprop_tb;

  localparam real CORE_PERIOD_NS = 6.667;
  localparam real MEM_PERIOD_NS = 8.0;
  localparam real RESET_START_NS = 20.0;
  localparam real SETTLE_NS = 0.01;
  localparam int RESET_CYCLES = 16;
  localparam real WATCHDOG_NS = 400000.0;
  localparam int MAX_WORDS = 4096;
  localparam int MAX_REPORTS = 10;

  // ports
  logic        clk_core;
  logic        clk_mem;
  logic        rst_core_n;
  logic        rst_mem_n;
  logic        pix_valid;
  logic [63:0] pix_data;
  logic        pix_ready;
  logic        score_valid;
  logic [35:0] score_data;
  logic        score_ready;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  rxd_top dut (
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
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // case data
  string       case_base;
  logic [63:0] stim_words [MAX_WORDS];
  logic [35:0] expect_words [MAX_WORDS];
  logic [31:0] length_words [2];
  int          stim_count;
  int          expect_count;

  // progress and findings
  logic checking_core;
  logic checking_mem;
  int   sent;
  int   received;
  int   unknown_count;
  int   mismatch_count;
  logic take_pixel;
  logic take_score;
  int   mem_edges;

  // clocks
  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_mem = 1'b0;
    #(MEM_PERIOD_NS / 4.0);
    forever #(MEM_PERIOD_NS / 2.0) clk_mem = ~clk_mem;
  end

  // Functional mode, registers unknown; both resets together, as at power-up
  initial begin
    if (!$value$plusargs("case=%s", case_base)) begin
      case_base = "tests/cases/reset_b";
    end
    $readmemh({case_base, ".len.hex"}, length_words);
    stim_count = length_words[0];
    expect_count = length_words[1];
    if (stim_count < 1 || stim_count > MAX_WORDS || expect_count < 1 || expect_count > MAX_WORDS) begin
      $error("XPROP FAIL: case %s gives %0d words and %0d scores", case_base, stim_count, expect_count);
      $finish;
    end
    $readmemh({case_base, ".stim.hex"}, stim_words, 0, stim_count - 1);
    $readmemh({case_base, ".expect.hex"}, expect_words, 0, expect_count - 1);

    checking_core = 1'b0;
    checking_mem = 1'b0;
    sent = 0;
    received = 0;
    unknown_count = 0;
    mismatch_count = 0;
    mem_edges = 0;
    rst_core_n = 1'b1;
    rst_mem_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    pix_valid = 1'b0;
    pix_data = '0;
    score_ready = 1'b0;

    // The check means little unless the registers start unknown
    #(RESET_START_NS);
    if (!$isunknown(pix_ready)) begin
      $error("XPROP FAIL: pix_ready is %b before the first reset, so the registers did not start unknown", pix_ready);
      $finish;
    end
    rst_core_n = 1'b0;
    rst_mem_n = 1'b0;
    checking_core = 1'b1;
    checking_mem = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk_mem);
    #(CORE_PERIOD_NS / 3.0);
    rst_core_n = 1'b1;
    rst_mem_n = 1'b1;
    $display("resets released at %0.3f ns, sending %0d words", $realtime, stim_count);

    wait (received == expect_count);
    repeat (20) @(posedge clk_mem);
    finish_run();
  end

  initial begin
    #(WATCHDOG_NS);
    $display("watchdog: %0d of %0d words sent, %0d of %0d scores received", sent, stim_count, received,
             expect_count);
    finish_run();
  end

  // Every settled value counts: a change is looked at once the cells behind
  // it have settled, which takes no time in a simulation without delays
  always @(pix_ready or checking_core) begin
    if (checking_core) begin
      #(SETTLE_NS);
      if ($isunknown(pix_ready)) begin
        report_unknown("pix_ready", $sformatf("%b", pix_ready));
      end
    end
  end

  always @(score_valid or score_data or checking_mem) begin
    if (checking_mem) begin
      #(SETTLE_NS);
      if ($isunknown(score_valid)) begin
        report_unknown("score_valid", $sformatf("%b", score_valid));
      end else if (score_valid && $isunknown(score_data)) begin
        report_unknown("score_data", $sformatf("%h", score_data));
      end
    end
  end

  // Handshakes are sampled at the falling edge, away from the rising edge at
  // which the outputs change
  always @(negedge clk_core) begin
    take_pixel <= checking_core && pix_valid && pix_ready === 1'b1;
  end

  always @(negedge clk_mem) begin
    take_score <= checking_mem && score_valid === 1'b1 && score_ready;
  end

  // Pixel words, a gap after every seventh; a word stays offered until taken
  always @(posedge clk_core) begin
    #(1.0);
    if (take_pixel) begin
      sent++;
    end
    if (!rst_core_n || sent >= stim_count || (take_pixel && sent % 7 == 0)) begin
      pix_valid = 1'b0;
      pix_data = '0;
    end else begin
      pix_valid = 1'b1;
      pix_data = stim_words[sent];
    end
  end

  // scores, score_ready low one cycle in four
  always @(posedge clk_mem) begin
    #(1.0);
    if (take_score) begin
      if (received < expect_count && score_data !== expect_words[received]) begin
        mismatch_count++;
        if (mismatch_count <= MAX_REPORTS) begin
          $display("score %0d is %h, expected %h", received, score_data, expect_words[received]);
        end
      end
      received++;
    end
    mem_edges++;
    score_ready = rst_mem_n && (mem_edges % 4 != 3);
  end

  task automatic report_unknown(string name, string value);
    unknown_count++;
    if (unknown_count <= MAX_REPORTS) begin
      $display("%0.3f ns: %s is %s", $realtime, name, value);
    end
  endtask

  task automatic finish_run();
    $display("%0d of %0d words sent, %0d of %0d scores received, %0d unknown samples, %0d wrong scores", sent,
             stim_count, received, expect_count, unknown_count, mismatch_count);
    if (unknown_count == 0 && mismatch_count == 0 && received == expect_count) begin
      $display("XPROP PASS");
    end else begin
      $error("XPROP FAIL");
    end
    $finish;
  endtask

endmodule
