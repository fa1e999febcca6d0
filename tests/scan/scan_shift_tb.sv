`timescale 1ns / 1ps

// Scan shift through every chain of the netlist
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 65536;
  localparam real PERIOD_NS = 40.0;
  localparam real INPUT_DELAY_NS = 16.0;
  localparam real STROBE_NS = 36.0;
  localparam int LENGTH_WINDOW = 16;

  // ports
  logic        scan_clock;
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

  // Both clocks come from the one scan clock source
  rxd_top dut (
    .clk_core    (scan_clock),
    .clk_mem     (scan_clock),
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

  // chain lengths and polarity from the netlist trace
  int chain_length [CHAINS];
  logic chain_inverted [CHAINS];
  int longest;
  int pattern_length;
  int shifts;

  // streams: one bit a shift, sent and seen
  logic stream_in [CHAINS][];
  logic stream_out [CHAINS][];

  // Pseudo-random bits from a 31-bit LFSR, seeded differently for each chain
  // so that swapped or crossed chains cannot match by accident.
  function automatic logic [30:0] lfsr_step(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  // Count of bits that disagree when the output lags the input by delay shifts
  function automatic int mismatches(int chain, int delay);
    int count;
    count = 0;
    for (int shift = delay; shift < shifts; shift++) begin
      if (stream_out[chain][shift] !== (stream_in[chain][shift - delay] ^ chain_inverted[chain])) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    int failed_chains;
    logic [30:0] state;
    string argument;

    // lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      argument = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(argument, chain_length[chain])) begin
        $error("SCAN FAIL: no +length%0d given", chain);
        $finish;
      end
      argument = $sformatf("inverted%0d=%%d", chain);
      if (!$value$plusargs(argument, chain_inverted[chain])) begin
        chain_inverted[chain] = 1'b0;
      end
      if (chain_length[chain] < 1 || chain_length[chain] > MAX_LENGTH) begin
        $error("SCAN FAIL: chain %0d has length %0d", chain, chain_length[chain]);
        $finish;
      end
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end
    pattern_length = longest + 32;
    shifts = longest + pattern_length;

    // patterns
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream_in[chain] = new[shifts];
      stream_out[chain] = new[shifts];
      state = 31'h1234567 * (chain + 1) + 31'h5a5;
      for (int shift = 0; shift < shifts; shift++) begin
        state = lfsr_step(state);
        stream_in[chain][shift] = state[0];
      end
    end

    // Shift mode from the first edge on; the resets stay released, and
    // test_mode takes the reset synchronizers out of the way.
    scan_clock = 1'b0;
    rst_core_n = 1'b1;
    rst_mem_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    pix_valid = 1'b0;
    pix_data = '0;
    score_ready = 1'b0;
    $display("shifting %0d bits through %0d chains, longest %0d", shifts, CHAINS, longest);

    // Bit k is taken at rising edge k and leaves after edge k + length - 1.
    // scan_in changes 16 ns after an edge, the input delay of the test
    // modes, and scan_out is strobed 4 ns before the next edge.
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = stream_in[chain][0];
    end
    #(PERIOD_NS / 2.0);
    for (int shift = 0; shift < shifts; shift++) begin
      scan_clock = 1'b1;
      #(INPUT_DELAY_NS);
      if (shift + 1 < shifts) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          scan_in[chain] = stream_in[chain][shift + 1];
        end
      end
      #(PERIOD_NS / 2.0 - INPUT_DELAY_NS);
      scan_clock = 1'b0;
      #(STROBE_NS - PERIOD_NS / 2.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        stream_out[chain][shift] = scan_out[chain];
      end
      #(PERIOD_NS - STROBE_NS);
    end

    // Every bit in order at exactly the traced length; otherwise look nearby
    // for the delay at which the stream does come out, to help the diagnosis
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int first_wrong;
      int seen_length;
      wrong = 0;
      first_wrong = -1;
      for (int shift = chain_length[chain] - 1; shift < shifts; shift++) begin
        if (stream_out[chain][shift] !== (stream_in[chain][shift - chain_length[chain] + 1] ^ chain_inverted[chain])) begin
          if (first_wrong < 0) begin
            first_wrong = shift;
          end
          wrong++;
        end
      end
      if (wrong == 0) begin
        $display("chain %0d length %0d PASS, %0d bits out in order", chain, chain_length[chain],
                 shifts - chain_length[chain] + 1);
      end else begin
        failed_chains++;
        seen_length = -1;
        for (int delay = chain_length[chain] - LENGTH_WINDOW; delay <= chain_length[chain] + LENGTH_WINDOW; delay++) begin
          if (delay >= 1 && delay <= shifts && mismatches(chain, delay - 1) == 0) begin
            seen_length = delay;
          end
        end
        if (seen_length > 0) begin
          $display("chain %0d length %0d FAIL, %0d bits wrong from shift %0d, the stream comes out after %0d shifts",
                   chain, chain_length[chain], wrong, first_wrong + 1, seen_length);
        end else begin
          $display("chain %0d length %0d FAIL, %0d bits wrong from shift %0d (got %b), no nearby length fits",
                   chain, chain_length[chain], wrong, first_wrong + 1, stream_out[chain][first_wrong]);
        end
      end
    end

    if (failed_chains == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL: %0d of %0d chains", failed_chains, CHAINS);
    end
    $finish;
  end

endmodule
