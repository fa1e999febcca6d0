`timescale 1ns / 1ps

module rxd_tb;

  // sizes
  localparam int STEP_CYCLES = rxd_pkg::STEP;
  localparam int LANES = rxd_pkg::LANES;
  localparam int MAX_STIM = 16384;
  localparam int MAX_EXPECT = 8192;
  localparam int MAX_STRIPS = 64;
  localparam int MAX_CASES = 4;
  localparam int MAX_RECORDS = 1024;
  localparam int MAX_ERRORS = 20;

  // clk_core cycles from taking the last flagged pixel of a strip to rst_core_n, so that its flag
  // is caught in the line buffer, the flagged count, the box count, the mark and the solver
  localparam int FLAG_RESET_DELAYS [4] = '{2, 24, 40, 240};

  // the strips of the singular case with q just inside and just outside its limit
  localparam int LANE_SWEEP_FIRST = 2;
  localparam int LANE_SWEEP_STRIPS = 2;

  // clk_mem period (interface specification, section Ports)
  localparam real MEM_PERIOD_NS = 8.0;

  // FIFO and skid buffer (interface specification, section Throughput)
  localparam int FIFO_DEPTH = 32;
  localparam int SKID_ENTRIES = 2;
  localparam int CONFIGURATION_WAIT_CYCLES = 300;

  // Reset figures of the interface specification, section Resets
  localparam int RESET_SYNC_STAGES = 2;

  // minimum lengths
  localparam int CORE_RESET_MIN_CYCLES = 2;
  localparam int MEM_RESET_MIN_CYCLES = 2;

  // core side of the flush closed, in clk_core cycles
  localparam int CORE_RESET_CORE_CLOSE_CYCLES = 16;
  localparam int MEM_RESET_CORE_CLOSE_CYCLES = 12;
  localparam int BOTH_RESETS_CORE_CLOSE_CYCLES = 22;

  // pixel port restart
  localparam int READY_AFTER_CLOSE_CYCLES = 2;
  localparam int CORE_RESET_FIRST_PIXEL_CYCLES = 18;
  localparam int WAITING_SCORE_CLOSE_CYCLES = 14;
  localparam int ADMIT_STOP_CYCLES = 4;
  localparam int BOTH_RESETS_FIRST_PIXEL_CYCLES = 24;

  // score port restart after rst_core_n
  localparam int OFFER_STOP_EDGES = 3;

  // Fewest cycles of each step of the flush after rst_core_n (specification, section Reset
  // lengths and restart times)
  localparam int REQUEST_FALL_CYCLES = 1;
  localparam int PEER_ANSWER_EDGES = 3;
  localparam int ACKNOWLEDGE_SYNC_STAGES = 2;
  localparam int RELEASE_CLEAR_CYCLES = 1;

  // Each port flop stays in reset while its domain's synchronizer holds it, and a sample at the
  // next edge still shows the value launched then
  localparam int RESET_QUIET_EDGES = RESET_SYNC_STAGES + 1;

  // With score_ready low, the FIFO, the 33rd score in the score port's flop (specification,
  // section Output and FIFO) and the skid buffer
  localparam int STALL_SCORING_LIMIT = FIFO_DEPTH + 1 + SKID_ENTRIES;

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

  // run settings
  string       test_name;
  string       case_folder;
  string       revision;
  int          seed;
  real         core_period_ns;
  real         mem_period_ns;
  real         watchdog_ns;
  logic [31:0] random_state;
  int          error_count;

  // case data, several cases one after another
  logic [63:0] stim_words [MAX_STIM];
  logic [35:0] expect_words [MAX_EXPECT];
  logic [31:0] length_words [2];
  int stim_count;
  int expect_count;
  int case_count;
  int case_lead_first [MAX_CASES];
  int case_lead_count [MAX_CASES];
  int case_strip_first [MAX_CASES];
  int case_strip_count [MAX_CASES];
  int strip_count;
  int strip_start [MAX_STRIPS];
  int strip_length [MAX_STRIPS];
  int strip_expect_first [MAX_STRIPS];
  int strip_expect_count [MAX_STRIPS];
  int strip_first_scoring [MAX_STRIPS];

  // send queue
  logic [63:0] queue_word [$];
  int          queue_strip [$];
  int          queue_gap [$];  // least cycles from the word before
  int          queue_cut [$];
  bit          sender_hold;
  bit          offering;
  int          gap_left;
  bit          traffic_on;
  int          rotation_strip [$];
  int          rotation_cut [$];
  int          rotation_next;

  // strips in the order in which their configuration words were taken
  int  record_count;
  int  record_strip [MAX_RECORDS];
  int  record_first [MAX_RECORDS];
  int  record_size [MAX_RECORDS];
  bit  record_live [MAX_RECORDS];
  real record_scoring_time [MAX_RECORDS];
  bit  strip_open;
  int  open_record;
  int  strip_pixel;

  // pixel side
  longint core_cycle;
  int     accepted_pixels;
  longint pixel_cycle [MAX_STIM];
  int     pix_ready_low_cycles;
  int     pix_ready_high_cycles;
  bit     pix_waiting;
  logic [63:0] pix_waiting_data;
  real    core_edge_time;
  bit     core_reset_at_edge;
  real    core_reset_time;
  event   word_taken;

  // score side
  longint      mem_cycle;
  int          received;
  int          current_record;
  int          current_position;
  longint      offer_edge;
  bit          hold_pending;
  logic [35:0] held_data;
  real         mem_edge_time;
  bit          mem_reset_at_edge;
  real         mem_reset_time;

  // consumer
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_mode_t;
  ready_mode_t ready_mode;
  int          ready_percent;

  // reset bookkeeping
  int     core_quiet_edges;
  bit     checks_on;
  bit     break_allowed;
  bit     mem_reset_pending;
  bit     core_reset_pending;
  longint core_window_edge;
  real    flush_bound_time;
  bit     mem_reset_since_edge;
  int     core_edges_since_release;
  int     mem_edges_since_release;
  bit     resets_overlap;
  bit     core_reset_seen;
  bit     core_restart;
  longint mem_reset_cycle;
  longint release_cycle;
  longint release_limit;
  bit     release_pending;
  longint transfer_cycle;
  longint last_pixel_cycle;
  longint configuration_anchor;
  int     pixels_since_configuration;
  bit     count_words;
  int     counted_words;
  bit     watch_ready;
  int     release_worst;
  int     release_last_bound;
  int     release_last;
  int     reset_events;
  int     restarts;
  int     first_cycle_offers;
  int     window_scores;
  int     first_cycle_ready;

  // stall bookkeeping
  int scoring_since_pop;
  int scoring_since_pop_worst;

  task automatic fail(input string message);
    error_count++;
    $display("BENCH FAIL: %s (at %0.3f ns)", message, $realtime);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, stopping", error_count);
      $finish;
    end
  endtask

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  // xorshift, so that every simulator draws the same sequence
  function automatic logic [31:0] next_random();
    logic [31:0] value;
    value = random_state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state = value;
    return value;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  // strip geometry
  function automatic bit pixel_scores(input logic [63:0] configuration, input int index);
    int length;
    int window;
    length = int'(configuration[39:32]) + 1;
    window = configuration[40] ? 7 : 9;
    return (index / length) >= window - 1 && (index % length) >= window - 1;
  endfunction

  // case files
  task automatic load_case(input string name);
    string base;
    string expect_file;
    int words;
    int scores;
    int position;
    int strip;
    int total;

    base = {case_folder, "/", name};
    length_words[0] = '1;
    length_words[1] = '1;
    $readmemh({base, ".len.hex"}, length_words);
    words = int'(length_words[0]);
    scores = int'(length_words[1]);
    if (length_words[0] == '1 || length_words[1] == '1 || words < 1) begin
      fail({"cannot read ", base, ".len.hex"});
      return;
    end
    if (case_count >= MAX_CASES || stim_count + words > MAX_STIM || expect_count + scores > MAX_EXPECT) begin
      fail($sformatf("case %s (%0d words, %0d scores) does not fit the bench's tables", name, words, scores));
      return;
    end

    // all ones is neither a legal word nor a legal score, so it shows a short file
    stim_words[stim_count + words - 1] = '1;
    $readmemh({base, ".stim.hex"}, stim_words, stim_count, stim_count + words - 1);
    if (stim_words[stim_count + words - 1] == '1) begin
      fail({"cannot read all of ", base, ".stim.hex"});
      return;
    end
    // each revision's expected scores of the same stimulus
    if (scores > 0) begin
      expect_file = revision == "base" ? {base, ".expect.hex"} : {base, ".", revision, ".expect.hex"};
      expect_words[expect_count + scores - 1] = '1;
      $readmemh(expect_file, expect_words, expect_count, expect_count + scores - 1);
      if (expect_words[expect_count + scores - 1] == '1) begin
        fail({"cannot read all of ", expect_file});
        return;
      end
    end

    // split into strips
    case_lead_first[case_count] = stim_count;
    case_lead_count[case_count] = 0;
    case_strip_first[case_count] = strip_count;
    case_strip_count[case_count] = 0;
    for (position = stim_count; position < stim_count + words; position++) begin
      if ($isunknown(stim_words[position])) begin
        fail($sformatf("case %s word %0d is unknown", name, position - stim_count));
        return;
      end
      if (stim_words[position][63]) begin
        if (strip_count >= MAX_STRIPS) begin
          fail($sformatf("case %s has more strips than the bench's table", name));
          return;
        end
        strip_start[strip_count] = position;
        strip_length[strip_count] = 1;
        strip_first_scoring[strip_count] = -1;
        strip_count++;
        case_strip_count[case_count]++;
      end else if (case_strip_count[case_count] == 0) begin
        case_lead_count[case_count]++;
      end else begin
        strip_length[strip_count - 1]++;
      end
    end

    // scores of each strip from its geometry
    total = expect_count;
    for (strip = case_strip_first[case_count]; strip < strip_count; strip++) begin
      strip_expect_first[strip] = total;
      strip_expect_count[strip] = 0;
      for (position = 0; position < strip_length[strip] - 1; position++) begin
        if (pixel_scores(stim_words[strip_start[strip]], position)) begin
          if (strip_first_scoring[strip] < 0) begin
            strip_first_scoring[strip] = position;
          end
          strip_expect_count[strip]++;
        end
      end
      total += strip_expect_count[strip];
    end
    if (total - expect_count != scores) begin
      fail($sformatf("case %s: its strips give %0d scores, its expect file has %0d", name, total - expect_count, scores));
      return;
    end
    for (strip = case_strip_first[case_count]; strip < strip_count; strip++) begin
      for (position = 0; position < strip_expect_count[strip]; position++) begin
        if ($isunknown(expect_words[strip_expect_first[strip] + position])) begin
          fail($sformatf("case %s strip %0d score %0d is unknown", name, strip, position));
          return;
        end
        if (expect_words[strip_expect_first[strip] + position][35] != (position == 0)) begin
          fail($sformatf("case %s strip %0d score %0d has the wrong first-of-strip bit", name, strip, position));
          return;
        end
      end
    end

    $display("case %s: %0d words, %0d strips, %0d scores", name, words, case_strip_count[case_count], scores);
    stim_count += words;
    expect_count += scores;
    case_count++;
  endtask

  // send queue
  task automatic queue_push(input logic [63:0] word, input int strip, input int gap, input int cut);
    queue_word.push_back(word);
    queue_strip.push_back(strip);
    queue_gap.push_back(gap);
    queue_cut.push_back(cut);
  endtask

  task automatic queue_strip_words(input int strip);
    queue_strip_cut(strip, strip_length[strip] - 1);
  endtask

  // the first pixels of a strip; the next configuration word ends it
  task automatic queue_strip_cut(input int strip, input int pixels);
    int position;
    for (position = 0; position <= pixels; position++) begin
      queue_push(stim_words[strip_start[strip] + position], strip, 0, pixels);
    end
  endtask

  // a whole strip, with its first scoring pixel offered a least number of cycles after the word before
  task automatic queue_strip_gap(input int strip, input int gap);
    int position;
    for (position = 0; position < strip_length[strip]; position++) begin
      queue_push(stim_words[strip_start[strip] + position], strip,
                 position == strip_first_scoring[strip] + 1 ? gap : 0, strip_length[strip] - 1);
    end
  endtask

  function automatic int scores_within(input int strip, input int pixels);
    int position;
    int scores;
    scores = 0;
    for (position = 0; position < pixels; position++) begin
      scores += pixel_scores(stim_words[strip_start[strip]], position);
    end
    return scores;
  endfunction

  task automatic queue_lead_words(input int index);
    int position;
    for (position = 0; position < case_lead_count[index]; position++) begin
      queue_push(stim_words[case_lead_first[index] + position], -1, 0, 0);
    end
  endtask

  task automatic queue_case(input int index);
    int strip;
    queue_lead_words(index);
    for (strip = case_strip_first[index]; strip < case_strip_first[index] + case_strip_count[index]; strip++) begin
      queue_strip_words(strip);
    end
  endtask

  // the pixel words of the strip on offer, up to a count, and nothing behind them
  task automatic queue_keep_pixels(input int count, output int kept);
    kept = offering ? 1 : 0;
    while (kept < queue_word.size() && kept <= count && !queue_word[kept][63]) begin
      kept++;
    end
    while (queue_word.size() > kept) begin
      void'(queue_word.pop_back());
      void'(queue_strip.pop_back());
      void'(queue_gap.pop_back());
      void'(queue_cut.pop_back());
    end
  endtask

  // everything behind the word on offer
  task automatic queue_drop_waiting();
    while (queue_word.size() > (offering ? 1 : 0)) begin
      void'(queue_word.pop_back());
      void'(queue_strip.pop_back());
      void'(queue_gap.pop_back());
      void'(queue_cut.pop_back());
    end
  endtask

  // a word taken by the block
  task automatic note_taken(input logic [63:0] word, input int strip, input int cut);
    if (word[63]) begin
      if (record_count >= MAX_RECORDS) begin
        fail("more strips than the bench's record table");
        finish_run();
      end
      record_strip[record_count] = strip;
      record_first[record_count] = strip_expect_first[strip];
      record_size[record_count] = scores_within(strip, cut);
      record_live[record_count] = 1'b1;
      record_scoring_time[record_count] = -1.0;
      open_record = record_count;
      record_count++;
      strip_open = 1'b1;
      strip_pixel = 0;
      configuration_anchor = last_pixel_cycle;
      pixels_since_configuration = 0;
    end else begin
      pixel_cycle[accepted_pixels % MAX_STIM] = core_cycle;
      accepted_pixels++;
      last_pixel_cycle = core_cycle;
      pixels_since_configuration++;
      if (strip_open) begin
        if (strip_pixel == strip_first_scoring[record_strip[open_record]]) begin
          record_scoring_time[open_record] = $realtime;
        end
        if (pixel_scores(stim_words[strip_start[record_strip[open_record]]], strip_pixel)) begin
          scoring_since_pop++;
          if (scoring_since_pop > scoring_since_pop_worst) begin
            scoring_since_pop_worst = scoring_since_pop;
          end
        end
        strip_pixel++;
      end
    end
    if (count_words) begin
      counted_words++;
    end
    -> word_taken;
  endtask

  // first strip that a restart may not skip
  function automatic int restart_limit();
    int index;
    for (index = 0; index < record_count; index++) begin
      if (record_live[index] && record_size[index] > 0 && record_scoring_time[index] > flush_bound_time) begin
        return index;
      end
    end
    return record_count;
  endfunction

  task automatic note_restart();
    break_allowed = 1'b0;
    mem_reset_pending = 1'b0;
    core_reset_pending = 1'b0;
    restarts++;
  endtask

  // a score taken from the block
  task automatic check_score(input logic [35:0] word, input longint first_edge);
    int next_record;
    int next_position;
    int index;
    int limit;
    bit taken;
    bit continuation_ok;
    logic [35:0] wanted;

    received++;
    scoring_since_pop = 0;
    if (word[33] && (word[32] || word[31:0] != 32'd0)) begin
      fail($sformatf("invalid score %h is not +0.0 with anomaly clear", word));
    end

    // next score in order
    next_record = -1;
    next_position = 0;
    if (current_record >= 0 && current_position < record_size[current_record]) begin
      next_record = current_record;
      next_position = current_position;
    end else begin
      for (index = current_record + 1; index < record_count; index++) begin
        if (record_size[index] > 0) begin
          next_record = index;
          break;
        end
      end
    end
    wanted = next_record >= 0 ? expect_words[record_first[next_record] + next_position] : '0;

    continuation_ok = !(mem_reset_pending && next_position != 0);
    if (core_reset_pending && first_edge > core_window_edge) begin
      continuation_ok = 1'b0;
    end

    taken = 1'b0;
    limit = restart_limit();
    if (next_record >= 0 && word == wanted) begin
      if (break_allowed && next_position == 0 && record_live[next_record] && next_record <= limit) begin
        taken = 1'b1;
        note_restart();
      end else if (continuation_ok) begin
        taken = 1'b1;
        if (core_reset_pending && first_edge > core_window_edge - longint'(OFFER_STOP_EDGES)) begin
          window_scores++;
        end
      end
      if (taken) begin
        current_record = next_record;
        current_position = next_position + 1;
      end
    end

    // restart at a later strip after a reset
    if (!taken && break_allowed) begin
      for (index = current_record + 1; index < record_count && index <= limit; index++) begin
        if (record_live[index] && record_size[index] > 0 && word == expect_words[record_first[index]]) begin
          taken = 1'b1;
          current_record = index;
          current_position = 1;
          note_restart();
          break;
        end
      end
    end

    if (!taken) begin
      if (next_record < 0) begin
        fail($sformatf("score %0d (%h) was not expected", received, word));
      end else if (word == wanted) begin
        fail($sformatf("score %0d (%h) continued a strip across a reset", received, word));
      end else begin
        fail($sformatf("score %0d is %h, expected %h (case score %0d)", received, word, wanted,
                       record_first[next_record] + next_position));
      end
    end
  endtask

  function automatic bit stream_done();
    int index;
    int last;
    last = -1;
    for (index = 0; index < record_count; index++) begin
      if (record_size[index] > 0) begin
        last = index;
      end
    end
    if (last < 0) begin
      return 1'b1;
    end
    return current_record == last && current_position == record_size[last];
  endfunction

  // clocks; a reset may be asserted together with an edge
  initial begin : core_clock
    real period_ns;
    real high_ns;
    clk_core = 1'b0;
    period_ns = 6.667;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      if (core_reset_at_edge) begin
        core_reset_time = $realtime;
        rst_core_n = 1'b0;
        core_reset_at_edge = 1'b0;
      end
      clk_core = 1'b1;
      #(high_ns);
      clk_core = 1'b0;
    end
  end

  // the odd phase keeps the two clocks from sharing edges
  initial begin : mem_clock
    clk_mem = 1'b0;
    mem_period_ns = MEM_PERIOD_NS;
    #(1.913);
    forever begin
      if (mem_reset_at_edge) begin
        mem_reset_time = $realtime;
        rst_mem_n = 1'b0;
        mem_reset_at_edge = 1'b0;
      end
      clk_mem = 1'b1;
      #(mem_period_ns / 2.0);
      clk_mem = 1'b0;
      #(mem_period_ns / 2.0);
    end
  end

  // pixel port
  always @(posedge clk_core) begin
    core_edge_time = $realtime;
    core_cycle++;
    core_edges_since_release++;

    if (checks_on) begin
      if ($isunknown(pix_ready)) begin
        fail("pix_ready is unknown");
      end
      if (rst_core_n !== 1'b1 && core_reset_time < $realtime && pix_ready !== 1'b0) begin
        fail("pix_ready is high while rst_core_n is low");
      end
      if (rst_core_n === 1'b1 && core_edges_since_release <= core_quiet_edges && pix_ready !== 1'b0) begin
        fail($sformatf("pix_ready is high %0d edges after rst_core_n rose, before the flush can close",
                       core_edges_since_release));
      end
      if (watch_ready && pix_ready !== 1'b1) begin
        fail("pix_ready fell for rst_mem_n with an idle pixel port");
      end
      pix_ready_low_cycles = pix_ready === 1'b0 ? pix_ready_low_cycles + 1 : 0;
      pix_ready_high_cycles = pix_ready === 1'b1 ? pix_ready_high_cycles + 1 : 0;
      if (core_edges_since_release == 1 && pix_valid === 1'b1) begin
        first_cycle_offers++;
      end
      if (pix_waiting && (pix_valid !== 1'b1 || pix_data !== pix_waiting_data)) begin
        fail("the bench dropped or changed its own pixel offer");
      end
    end
    pix_waiting = pix_valid === 1'b1 && !(pix_ready === 1'b1 && rst_core_n === 1'b1);
    pix_waiting_data = pix_data;

    // transfer
    if (pix_valid === 1'b1 && pix_ready === 1'b1 && rst_core_n === 1'b1) begin
      if (!offering || queue_word.size() == 0) begin
        fail("a word was taken that the bench did not offer");
      end else begin
        note_taken(queue_word[0], queue_strip[0], queue_cut[0]);
        void'(queue_word.pop_front());
        void'(queue_strip.pop_front());
        void'(queue_gap.pop_front());
        void'(queue_cut.pop_front());
      end
      offering = 1'b0;
      if (core_restart && hold_pending) begin
        fail("a pixel word was taken while the flush waited for a score on the score port");
      end
      if (release_pending) begin
        check_first_word();
      end
      core_restart = 1'b0;
    end

    // steady traffic from a rotation of strips
    if (traffic_on && queue_word.size() < 2) begin
      queue_strip_cut(rotation_strip[rotation_next % rotation_strip.size()],
                      rotation_cut[rotation_next % rotation_strip.size()]);
      rotation_next++;
    end

    // next offer, held until taken
    if (!offering) begin
      if (queue_word.size() > 0 && !sender_hold && gap_left < 0) begin
        gap_left = queue_gap[0];
      end
      if (gap_left > 0) begin
        gap_left--;
      end
      if (queue_word.size() > 0 && !sender_hold && gap_left == 0) begin
        gap_left = -1;
        offering = 1'b1;
        pix_valid <= 1'b1;
        pix_data <= queue_word[0];
      end else begin
        pix_valid <= 1'b0;
        pix_data <= {next_random(), next_random()};
      end
    end
  end

  // score port
  always @(posedge clk_mem) begin
    bit held;
    mem_edge_time = $realtime;
    mem_cycle++;
    mem_edges_since_release++;
    held = hold_pending && !mem_reset_since_edge && rst_mem_n === 1'b1;

    if (checks_on) begin
      if ($isunknown(score_valid)) begin
        fail("score_valid is unknown");
      end else if (score_valid === 1'b1 && $isunknown(score_data)) begin
        fail("score_data is unknown while score_valid is high");
      end
      if (rst_mem_n !== 1'b1 && mem_reset_time < $realtime && score_valid !== 1'b0) begin
        fail("score_valid is high while rst_mem_n is low");
      end
      if (rst_mem_n === 1'b1 && mem_edges_since_release <= RESET_QUIET_EDGES && score_valid !== 1'b0) begin
        fail($sformatf("score_valid is high %0d edges after rst_mem_n rose", mem_edges_since_release));
      end
      if (held && score_valid !== 1'b1) begin
        fail("score_valid fell without a transfer");
      end else if (held && score_data !== held_data) begin
        fail($sformatf("score_data changed from %h to %h while waiting for score_ready", held_data, score_data));
      end
    end

    if (checks_on && mem_edges_since_release == 1 && score_ready === 1'b1) begin
      first_cycle_ready++;
    end
    if (score_valid === 1'b1 && !held) begin
      offer_edge = mem_cycle;
    end
    if (score_valid === 1'b1 && score_ready === 1'b1 && rst_mem_n === 1'b1) begin
      check_score(score_data, offer_edge);
      if (core_restart) begin
        transfer_cycle = core_cycle;
      end
    end
    hold_pending = score_valid === 1'b1 && score_ready !== 1'b1;
    held_data = score_data;
    mem_reset_since_edge = 1'b0;

    case (ready_mode)
      READY_HIGH: score_ready <= 1'b1;
      READY_LOW: score_ready <= 1'b0;
      default: score_ready <= random_below(100) < ready_percent;
    endcase
  end

  // outputs change only at an edge of their own clock or at their own reset
  always @(pix_ready) begin
    if (checks_on && rst_core_n === 1'b1 && $realtime != core_edge_time) begin
      fail("pix_ready changed between clk_core edges");
    end
  end

  always @(score_valid or score_data) begin
    if (checks_on && rst_mem_n === 1'b1 && $realtime != mem_edge_time) begin
      fail("the score port changed between clk_mem edges");
    end
  end

  // reset events
  always @(negedge rst_core_n) begin
    int index;
    resets_overlap = resets_overlap | (rst_mem_n !== 1'b1);
    core_reset_seen = 1'b1;
    core_restart = 1'b1;
    transfer_cycle = -1;
    release_pending = 1'b0;
    if (checks_on) begin
      for (index = 0; index < record_count; index++) begin
        record_live[index] = 1'b0;
      end
      strip_open = 1'b0;
      break_allowed = 1'b1;
      core_reset_pending = 1'b1;
      core_window_edge = mem_cycle + longint'(OFFER_STOP_EDGES);
      #(0.001);
      if (pix_ready !== 1'b0) begin
        fail("pix_ready did not fall as rst_core_n was asserted");
      end
    end
  end

  always @(posedge rst_core_n) begin
    core_edges_since_release = 0;
    if (rst_mem_n === 1'b1) begin
      set_restart_bound();
    end
  end

  always @(negedge rst_mem_n) begin
    resets_overlap = resets_overlap | (rst_core_n !== 1'b1);
    mem_reset_cycle = core_cycle;
    mem_reset_since_edge = 1'b1;
    if (checks_on) begin
      break_allowed = 1'b1;
      mem_reset_pending = 1'b1;
      #(0.001);
      if (score_valid !== 1'b0) begin
        fail("score_valid did not fall as rst_mem_n was asserted");
      end
    end
  end

  always @(posedge rst_mem_n) begin
    mem_edges_since_release = 0;
    count_words = 1'b0;
    if (rst_core_n === 1'b1) begin
      set_restart_bound();
    end
  end

  // Bound on the first word taken after the later release. After rst_mem_n alone the core side
  // admits again at the first step start after it closes, and the freed skid entry raises
  // pix_ready as the close does after rst_core_n.
  task automatic set_restart_bound();
    int close_cycles;
    longint anchor;
    release_cycle = core_cycle;
    if (resets_overlap) begin
      close_cycles = BOTH_RESETS_CORE_CLOSE_CYCLES;
      release_limit = core_cycle + BOTH_RESETS_FIRST_PIXEL_CYCLES;
    end else if (core_reset_seen) begin
      close_cycles = CORE_RESET_CORE_CLOSE_CYCLES;
      release_limit = core_cycle + CORE_RESET_FIRST_PIXEL_CYCLES;
    end else begin
      close_cycles = MEM_RESET_CORE_CLOSE_CYCLES;
      release_limit = core_cycle + MEM_RESET_CORE_CLOSE_CYCLES + STEP_CYCLES + READY_AFTER_CLOSE_CYCLES;

      // A configuration word still waiting for the old strip holds the skid buffer. The old
      // strip's last pixel is admitted at the first step start after it was taken, or after
      // the close if the reset stopped admission first. The wait runs from that admission, and
      // the word is applied at the next step start.
      anchor = configuration_anchor + STEP_CYCLES;
      if (anchor >= mem_reset_cycle + ADMIT_STOP_CYCLES &&
          anchor < core_cycle + MEM_RESET_CORE_CLOSE_CYCLES + STEP_CYCLES) begin
        anchor = core_cycle + MEM_RESET_CORE_CLOSE_CYCLES + STEP_CYCLES;
      end
      anchor += CONFIGURATION_WAIT_CYCLES + STEP_CYCLES + READY_AFTER_CLOSE_CYCLES;
      if (strip_open && pixels_since_configuration < SKID_ENTRIES && anchor > release_limit) begin
        release_limit = anchor;
      end
    end
    if ($realtime + close_cycles * core_period_ns > flush_bound_time) begin
      flush_bound_time = $realtime + close_cycles * core_period_ns;
    end
    release_pending = checks_on;
    resets_overlap = 1'b0;
    core_reset_seen = 1'b0;
  endtask

  // The first word taken after a release. A score that waited on the score port through
  // rst_core_n holds the flush until its transfer, which then starts the bound.
  task automatic check_first_word();
    longint limit;
    limit = release_limit;
    if (core_restart && transfer_cycle >= 0 &&
        transfer_cycle + WAITING_SCORE_CLOSE_CYCLES + READY_AFTER_CLOSE_CYCLES > limit) begin
      limit = transfer_cycle + WAITING_SCORE_CLOSE_CYCLES + READY_AFTER_CLOSE_CYCLES;
    end
    release_pending = 1'b0;
    release_last = int'(core_cycle - release_cycle);
    release_last_bound = int'(limit - release_cycle);
    if (release_last > release_worst) begin
      release_worst = release_last;
    end
    if (core_cycle > limit) begin
      fail($sformatf("first word taken %0d clk_core cycles after the release, the bound is %0d",
                     core_cycle - release_cycle, limit - release_cycle));
    end
  endtask

  // waits
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_mem(input int cycles);
    repeat (cycles) @(posedge clk_mem);
  endtask

  task automatic wait_stream_done(input int limit_cycles);
    int waited;
    waited = 0;
    while ((queue_word.size() > 0 || !stream_done()) && waited < limit_cycles) begin
      @(posedge clk_core);
      waited++;
    end
    if (queue_word.size() > 0) begin
      fail($sformatf("%0d words were never taken", queue_word.size()));
    end else if (!stream_done()) begin
      fail($sformatf("the score stream stopped after %0d scores", received));
    end

    // nothing more may arrive
    wait_core(30 * STEP_CYCLES);
  endtask

  // scores flowing in the middle of a strip
  task automatic wait_mid_traffic();
    int start;
    int waited;
    start = received;
    waited = 0;
    while (received < start + 2 && waited < 600 * STEP_CYCLES) begin
      @(posedge clk_core);
      waited++;
    end
    if (received < start + 2) begin
      fail("no scores flowed before the reset");
    end
  endtask

  // the stream restarted at a strip and goes on with it
  task automatic wait_recovered(input string what);
    int waited;
    waited = 0;
    while ((break_allowed || current_position < 2) && waited < 600 * STEP_CYCLES) begin
      @(posedge clk_core);
      waited++;
    end
    if (break_allowed) begin
      fail({what, ": the score stream did not restart"});
    end
    if (release_last >= 0) begin
      $display("%s: restarted at score %0d, first word %0d cycles after the release, bound %0d",
               what, received, release_last, release_last_bound);
    end else begin
      $display("%s: restarted at score %0d", what, received);
    end
    release_last = -1;
  endtask

  // reset changes stay clear of both clocks' edges, where the order of events is free
  function automatic bit near_edge(input real last_edge, input real period);
    real phase;
    if (last_edge < 0.0) begin
      return 1'b0;
    end
    phase = $realtime - last_edge;
    phase = phase - period * $floor(phase / period);
    return phase < 0.02 || phase > period - 0.02;
  endfunction

  task automatic clear_of_edges();
    while (near_edge(core_edge_time, core_period_ns) || near_edge(mem_edge_time, mem_period_ns)) begin
      #(0.05);
    end
  endtask

  task automatic drive_core_reset(input logic value);
    clear_of_edges();
    if (!value) begin
      core_reset_time = $realtime;
    end
    rst_core_n = value;
  endtask

  task automatic drive_mem_reset(input logic value);
    clear_of_edges();
    if (!value) begin
      mem_reset_time = $realtime;
    end
    rst_mem_n = value;
  endtask

  // at a clock edge, or a fraction of a period after the last edge that the caller saw
  task automatic assert_core_reset(input bit at_edge, input real fraction);
    if (at_edge) begin
      core_reset_at_edge = 1'b1;
      wait (rst_core_n === 1'b0);
    end else begin
      #(core_period_ns * fraction);
      drive_core_reset(1'b0);
    end
    reset_events++;
  endtask

  task automatic assert_mem_reset(input bit at_edge, input real fraction);
    if (at_edge) begin
      mem_reset_at_edge = 1'b1;
      wait (rst_mem_n === 1'b0);
    end else begin
      #(mem_period_ns * fraction);
      drive_mem_reset(1'b0);
    end
    reset_events++;
  endtask

  task automatic assert_both_resets();
    clear_of_edges();
    core_reset_time = $realtime;
    mem_reset_time = $realtime;
    rst_core_n = 1'b0;
    rst_mem_n = 1'b0;
    reset_events++;
  endtask

  // the minimum length, then released between edges
  task automatic release_core_reset(input int cycles);
    wait_core(cycles);
    #(core_period_ns * (0.2 + 0.6 * real'(random_below(1000)) / 1000.0));
    drive_core_reset(1'b1);
  endtask

  task automatic release_mem_reset(input int cycles);
    wait_mem(cycles);
    #(mem_period_ns * (0.2 + 0.6 * real'(random_below(1000)) / 1000.0));
    drive_mem_reset(1'b1);
  endtask

  task automatic release_both_resets(input int skew_ns);
    fork
      wait_core(CORE_RESET_MIN_CYCLES);
      wait_mem(MEM_RESET_MIN_CYCLES);
    join
    #(0.3);
    if (skew_ns >= 0) begin
      drive_core_reset(1'b1);
      #(skew_ns);
      drive_mem_reset(1'b1);
    end else begin
      drive_mem_reset(1'b1);
      #(-skew_ns);
      drive_core_reset(1'b1);
    end
  endtask

  // power-up from any state: both resets together, with the queued words offered from then on
  task automatic start_up();
    wait_core(1);
    #(core_period_ns * 0.21);
    assert_both_resets();
    reset_events = 0;
    #(0.1);
    checks_on = 1'b1;
    sender_hold = 1'b0;
    release_both_resets(11);
  endtask

  // tests
  task automatic run_workload();
    int first;
    int last;
    real cycles_per_pixel;
    load_case("workload");
    if (error_count > 0) begin
      return;
    end
    ready_mode = READY_HIGH;
    watchdog_ns = (stim_count * STEP_CYCLES * 2 + 4000) * core_period_ns;
    queue_case(0);
    start_up();
    wait_stream_done(stim_count * STEP_CYCLES * 2);

    // rate between two pixels well after the start
    first = accepted_pixels / 4;
    last = accepted_pixels - 1;
    if (last - first < 100 || accepted_pixels > MAX_STIM) begin
      fail($sformatf("%0d pixels cannot give the rate", accepted_pixels));
    end else begin
      cycles_per_pixel = real'(pixel_cycle[last] - pixel_cycle[first]) / real'(last - first);
      $display("FIGURE cycles_per_pixel %0.3f", cycles_per_pixel);
      if (cycles_per_pixel > real'(STEP_CYCLES) + 0.001) begin
        fail($sformatf("%0.3f cycles a pixel against a step of %0d", cycles_per_pixel, STEP_CYCLES));
      end
    end
  endtask

  task automatic run_compare(input string name);
    load_case(name);
    if (error_count > 0) begin
      return;
    end
    ready_mode = READY_HIGH;
    watchdog_ns = (stim_count * STEP_CYCLES * 2 + 4000) * core_period_ns;
    queue_case(0);
    start_up();
    wait_stream_done(stim_count * STEP_CYCLES * 2);
  endtask

  // Stray pixel words before the first configuration word, then the directed strips. The two
  // windows with q just inside and just outside the lanes' limit then come again in units that
  // follow each other a fixed number of steps apart. A unit's first scoring pixel is offered
  // alone, at a fixed phase of the step and one step later in each further set, so that in one
  // set the distance is prime to LANES and that set's LANES units meet every lane.
  task automatic run_singular();
    int sets;
    int set;
    int unit;
    int index;
    load_case("stray");
    load_case("singular");
    if (error_count > 0) begin
      return;
    end
    ready_mode = READY_HIGH;
    queue_case(0);
    queue_case(1);
    sets = (LANES & (LANES - 1)) == 0 ? 2 : LANES;
    for (set = 0; set < sets; set++) begin
      for (unit = 0; unit < LANES; unit++) begin
        for (index = 0; index < LANE_SWEEP_STRIPS; index++) begin
          queue_strip_gap(case_strip_first[1] + LANE_SWEEP_FIRST + index,
                          index == 0 ? (SKID_ENTRIES + 2 + set) * STEP_CYCLES + STEP_CYCLES / 2 : 0);
        end
      end
    end
    watchdog_ns = (queue_word.size() * STEP_CYCLES * 2 + 4000) * core_period_ns;
    start_up();
    wait_stream_done(queue_word.size() * STEP_CYCLES * 2);
  endtask

  // Bubble runs of 1 to LANES steps that start in every step of the lane frame, one pixel between
  // them. Taking the step toward residue 0 last at every other residue makes the walk an Euler
  // circuit over all LANES * LANES pairs.
  task automatic plan_bubbles(output int gap_steps [LANES * LANES]);
    bit used [LANES][LANES + 1];
    int residue;
    int index;
    int length;
    int chosen;
    for (residue = 0; residue < LANES; residue++) begin
      for (length = 1; length <= LANES; length++) begin
        used[residue][length] = 1'b0;
      end
    end
    residue = 0;
    for (index = 0; index < LANES * LANES; index++) begin
      chosen = 0;
      for (length = 1; length <= LANES && chosen == 0; length++) begin
        if (!used[residue][length] && (residue == 0 || (residue + length + 1) % LANES != 0)) begin
          chosen = length;
        end
      end
      for (length = 1; length <= LANES && chosen == 0; length++) begin
        if (!used[residue][length]) begin
          chosen = length;
        end
      end
      used[residue][chosen] = 1'b1;
      gap_steps[index] = chosen;
      residue = (residue + chosen + 1) % LANES;
    end
  endtask

  // The strip runs at full rate up to its first scoring pixel, which sets the step phase. Each
  // planned pixel is then offered in the middle of the step before its own, when the skid buffer
  // is empty, so that it is admitted in exactly the planned step.
  task automatic run_bubbles();
    int gap_steps [LANES * LANES];
    int lead;
    int index;
    int gap;
    int planned;
    int missed;
    int position;
    load_case("bubbles");
    if (error_count > 0) begin
      return;
    end
    ready_mode = READY_HIGH;
    watchdog_ns = (stim_count * STEP_CYCLES * 4 + 4000) * core_period_ns;
    plan_bubbles(gap_steps);

    lead = strip_first_scoring[0];
    for (position = 0; position <= lead; position++) begin
      queue_push(stim_words[strip_start[0] + position], 0, 0, strip_length[0] - 1);
    end
    for (index = 0; index < LANES * LANES; index++) begin
      gap = index == 0 ? 4 * STEP_CYCLES + STEP_CYCLES / 2 : (gap_steps[index - 1] + 1) * STEP_CYCLES;
      queue_push(stim_words[strip_start[0] + 1 + lead + index], 0, gap, strip_length[0] - 1);
    end
    for (position = lead + LANES * LANES + 1; position < strip_length[0]; position++) begin
      queue_push(stim_words[strip_start[0] + position], 0, 0, strip_length[0] - 1);
    end
    start_up();
    wait_stream_done(stim_count * STEP_CYCLES * 4);

    // every planned pixel taken in its planned cycle
    missed = 0;
    if (pixel_cycle[lead - 1] - pixel_cycle[lead - 2] != STEP_CYCLES) begin
      fail("the pixels before the bubbles did not arrive one a step");
    end
    planned = int'(pixel_cycle[lead - 1]) + 4 * STEP_CYCLES + STEP_CYCLES / 2;
    for (index = 0; index < LANES * LANES; index++) begin
      if (pixel_cycle[lead + index] != planned) begin
        if (missed == 0) begin
          $display("bubbles: pixel %0d planned in cycle %0d, taken in cycle %0d", lead + index, planned, pixel_cycle[lead + index]);
        end
        missed++;
      end
      planned += (gap_steps[index] + 1) * STEP_CYCLES;
    end
    $display("bubbles: %0d runs of 1 to %0d empty steps, %0d pixels taken off plan", LANES * LANES, LANES, missed);
    if (missed > 0) begin
      fail($sformatf("%0d planned pixels were not taken when offered, so the bubbles moved", missed));
    end
  endtask

  // score_ready low until the pixel port stalls, then random
  task automatic run_stalls();
    load_case("bubbles");
    load_case("reset_b");
    if (error_count > 0) begin
      return;
    end
    ready_mode = READY_LOW;
    watchdog_ns = (stim_count * STEP_CYCLES * 10 + 4000) * core_period_ns;
    queue_case(0);
    queue_case(1);
    start_up();

    // pix_ready must stay low once the FIFO and the skid buffer are full
    while (pix_ready_low_cycles < 10 * STEP_CYCLES && scoring_since_pop <= STALL_SCORING_LIMIT && queue_word.size() > 0) begin
      @(posedge clk_core);
    end
    if (pix_ready_low_cycles < 10 * STEP_CYCLES) begin
      fail("pix_ready did not stay low while score_ready was low");
    end

    ready_mode = READY_RANDOM;
    ready_percent = 50;
    wait_core(80 * STEP_CYCLES);
    ready_percent = 4;
    wait_core(250 * STEP_CYCLES);
    ready_percent = 90;
    wait_core(40 * STEP_CYCLES);
    ready_percent = 25;
    wait_stream_done(stim_count * STEP_CYCLES * 8);

    // at no time more scoring pixels taken than the scores that fit
    $display("stalls: at most %0d scoring pixels taken between two scores", scoring_since_pop_worst);
    if (scoring_since_pop_worst > STALL_SCORING_LIMIT) begin
      fail($sformatf("%0d scoring pixels taken between two scores, only %0d fit", scoring_since_pop_worst, STALL_SCORING_LIMIT));
    end
  endtask

  // Windows with one flag at each position class, a flag that leaves the window, flags in the
  // first and last columns and in whole columns, and windows with 16 to 81 flags
  task automatic run_flags();
    int index;
    load_case("flag_window");
    load_case("flag_sweep");
    load_case("flag_edges");
    load_case("flag_counts");
    if (error_count > 0) begin
      return;
    end
    ready_mode = READY_HIGH;
    for (index = 0; index < case_count; index++) begin
      queue_case(index);
    end
    watchdog_ns = (stim_count * STEP_CYCLES * 2 + 4000) * core_period_ns;
    start_up();
    wait_stream_done(stim_count * STEP_CYCLES * 2);
  endtask

  // the strip's words up to its last flagged pixel
  function automatic int last_flag_position(input int strip);
    int position;
    int last;
    last = 0;
    for (position = 1; position < strip_length[strip]; position++) begin
      if (stim_words[strip_start[strip] + position][60]) begin
        last = position;
      end
    end
    return last;
  endfunction

  // Flagged pixel words before the first configuration word, and flagged strips each followed by
  // an unflagged one. Then each flagged strip of flag_reset is sent up to its last flagged pixel,
  // rst_core_n follows at several delays, and the unflagged strip after it must score as if no
  // flag had come before.
  task automatic run_flag_reset();
    int first;
    int pair;
    int index;
    int strip;
    load_case("flag_stray");
    load_case("flag_strips");
    load_case("flag_reset");
    if (error_count > 0) begin
      return;
    end
    ready_mode = READY_HIGH;
    queue_case(0);
    queue_case(1);
    watchdog_ns = (stim_count * STEP_CYCLES * 6 + 4000) * core_period_ns;
    start_up();
    wait_stream_done(stim_count * STEP_CYCLES * 2);

    first = case_strip_first[2];
    for (pair = 0; pair < case_strip_count[2] / 2; pair++) begin
      strip = first + 2 * pair;
      if (last_flag_position(strip) == 0) begin
        fail($sformatf("strip %0d of flag_reset has no flagged pixel", strip));
      end
      for (index = 0; index < $size(FLAG_RESET_DELAYS); index++) begin
        queue_strip_cut(strip, last_flag_position(strip));
        while (queue_word.size() > 0) begin
          @(word_taken);
        end
        wait_core(FLAG_RESET_DELAYS[index] + 7 * pair);
        assert_core_reset(1'b0, 0.3);
        queue_drop_waiting();
        release_core_reset(CORE_RESET_MIN_CYCLES);
        queue_strip_words(strip + 1);
        wait_recovered($sformatf("rst_core_n %0d cycles after the last flagged pixel of strip %0d",
                                 FLAG_RESET_DELAYS[index] + 7 * pair, strip));
      end
    end
    wait_stream_done(stim_count * STEP_CYCLES * 2);
  endtask

  // short strips, some cut in mid-row, so that resets come often
  task automatic load_reset_cases();
    load_case("reset_a");
    load_case("reset_b");
    load_case("reset_c");
    load_case("stray");
    rotation_strip = '{case_strip_first[1], case_strip_first[0], case_strip_first[1], case_strip_first[2]};
    rotation_cut = '{8 * 12, 9 * 16, 7 * 12 + 9, 9 * 20};
    rotation_next = 0;
  endtask

  // two more strips after the last reset, and every score in
  task automatic end_traffic();
    traffic_on = 1'b0;
    queue_strip_words(rotation_strip[rotation_next % rotation_strip.size()]);
    queue_strip_words(rotation_strip[(rotation_next + 1) % rotation_strip.size()]);
    wait_stream_done(1500 * STEP_CYCLES);
    $display("%s: %0d resets, %0d restarts, %0d scores, worst release to first word %0d cycles",
             test_name, reset_events, restarts, received, release_worst);
    $display("%s: pix_valid high in the first cycle after %0d releases of rst_core_n, score_ready after %0d of rst_mem_n",
             test_name, first_cycle_offers, first_cycle_ready);
    $display("%s: %0d old scores first offered after rst_core_n fell, before the flush request crossed",
             test_name, window_scores);
  endtask

  task automatic start_traffic();
    ready_mode = READY_HIGH;
    watchdog_ns = 6000.0 * STEP_CYCLES * core_period_ns;
    traffic_on = 1'b1;
    start_up();
  endtask

  // wait until the next word to send opens a strip
  task automatic wait_strip_end();
    @(word_taken);
    while (!queue_word[0][63]) begin
      @(word_taken);
    end
  endtask

  task automatic run_reset_core();
    int index;
    load_reset_cases();
    if (error_count > 0) begin
      return;
    end
    start_traffic();

    // score port free, in every third cycle of a step after a pixel word
    for (index = 0; index < 6; index++) begin
      wait_mid_traffic();
      @(word_taken);
      wait_core(3 * index);
      assert_core_reset(index % 3 == 0, 0.1 + 0.1 * index);
      queue_drop_waiting();
      release_core_reset(CORE_RESET_MIN_CYCLES);
      wait_recovered($sformatf("rst_core_n %0d cycles after a pixel word", 3 * index));
    end

    // score port stalled with a score on offer
    for (index = 0; index < 2; index++) begin
      wait_mid_traffic();
      ready_mode = READY_LOW;
      wait (hold_pending);
      wait_mem(1 + 4 * index);
      assert_core_reset(index == 1, 0.3 + 0.2 * index);
      queue_drop_waiting();
      release_core_reset(CORE_RESET_MIN_CYCLES + 10 * index);
      wait_mem(25);
      ready_mode = READY_HIGH;
      wait_recovered($sformatf("rst_core_n with a stalled score port, case %0d", index));
    end

    // a configuration word meets the flush
    wait_strip_end();
    wait_core(5);
    assert_core_reset(1'b0, 0.5);
    release_core_reset(CORE_RESET_MIN_CYCLES);
    wait_recovered("rst_core_n at a strip boundary");

    // the sender goes on with pixel words long enough for a default strip to score
    wait_mid_traffic();
    assert_core_reset(1'b0, 0.71);
    queue_drop_waiting();
    queue_lead_words(3);
    queue_strip_words(case_strip_first[3]);
    release_core_reset(CORE_RESET_MIN_CYCLES);
    wait_recovered("rst_core_n followed by stray pixel words");
    end_traffic();
  endtask

  task automatic run_reset_mem();
    int index;
    int waited;
    int kept;
    load_reset_cases();
    if (error_count > 0) begin
      return;
    end
    start_traffic();

    // pixel port free, in each cycle of a pointer transfer after a score
    for (index = 0; index < 8; index++) begin
      wait_mid_traffic();
      wait (score_valid === 1'b1 && score_ready === 1'b1);
      @(posedge clk_mem);
      wait_mem(index);
      assert_mem_reset(index % 4 == 1, 0.05 + 0.09 * index);
      queue_keep_pixels(10, kept);
      release_mem_reset(MEM_RESET_MIN_CYCLES);
      wait_recovered($sformatf("rst_mem_n %0d cycles after a score", index));
    end

    // Pixel port idle, with no configuration word waiting: pix_ready stays high through the
    // reset and the flush
    wait_mid_traffic();
    @(word_taken);
    while (pixels_since_configuration <= SKID_ENTRIES || (offering && queue_word[0][63])) begin
      @(word_taken);
    end
    sender_hold = 1'b1;
    wait (!offering);
    wait_core((SKID_ENTRIES + 2) * STEP_CYCLES);
    if (pix_ready_high_cycles < STEP_CYCLES) begin
      fail("pix_ready was not steadily high with an idle pixel port before rst_mem_n");
    end
    watch_ready = 1'b1;
    assert_mem_reset(1'b0, 0.45);
    release_mem_reset(MEM_RESET_MIN_CYCLES + 5);
    wait_core(MEM_RESET_CORE_CLOSE_CYCLES + READY_AFTER_CLOSE_CYCLES);
    watch_ready = 1'b0;
    sender_hold = 1'b0;
    wait_recovered("rst_mem_n with an idle pixel port");

    // pixel port busy through a reset of six steps, in which only the skid buffer may fill
    wait_mid_traffic();
    assert_mem_reset(1'b0, 0.4);
    wait_core(ADMIT_STOP_CYCLES);
    #(core_period_ns / 2.0);
    counted_words = 0;
    count_words = 1'b1;
    release_mem_reset(int'(6.0 * STEP_CYCLES * core_period_ns / mem_period_ns));
    $display("rst_mem_n of six steps: %0d words taken after admission stopped", counted_words);
    if (counted_words > SKID_ENTRIES) begin
      fail($sformatf("%0d words taken while rst_mem_n blocked admission, the skid buffer holds %0d",
                     counted_words, SKID_ENTRIES));
    end
    wait_recovered("rst_mem_n of six steps");

    // pixel port held by back-pressure
    wait_mid_traffic();
    ready_mode = READY_LOW;
    waited = 0;
    while (pix_ready_low_cycles < 4 * STEP_CYCLES && waited < 300 * STEP_CYCLES) begin
      @(posedge clk_core);
      waited++;
    end
    if (pix_ready_low_cycles < 4 * STEP_CYCLES) begin
      fail("pix_ready did not fall while score_ready was low");
    end
    assert_mem_reset(1'b1, 0.0);
    ready_mode = READY_HIGH;
    release_mem_reset(MEM_RESET_MIN_CYCLES);
    wait_recovered("rst_mem_n with a full FIFO");

    // as a configuration word is taken
    wait_strip_end();
    @(word_taken);
    assert_mem_reset(1'b1, 0.0);
    release_mem_reset(MEM_RESET_MIN_CYCLES);
    wait_recovered("rst_mem_n as a configuration word is taken");
    end_traffic();
  endtask

  task automatic run_reset_both();
    int index;
    load_reset_cases();
    if (error_count > 0) begin
      return;
    end
    start_traffic();

    // together, released together or either first
    for (index = 0; index < 4; index++) begin
      wait_mid_traffic();
      wait_mem(index % 3);
      #(0.7 + 1.3 * index);
      assert_both_resets();
      queue_drop_waiting();
      release_both_resets((index % 3 - 1) * (4 + 5 * index));
      wait_recovered($sformatf("both resets, case %0d", index));
    end

    // overlapping, either first
    for (index = 0; index < 2; index++) begin
      wait_mid_traffic();
      if (index == 0) begin
        assert_core_reset(1'b0, 0.3);
        wait_mem(2);
        assert_mem_reset(1'b1, 0.0);
        release_core_reset(CORE_RESET_MIN_CYCLES);
        release_mem_reset(MEM_RESET_MIN_CYCLES);
      end else begin
        assert_mem_reset(1'b0, 0.3);
        wait_core(3);
        assert_core_reset(1'b1, 0.0);
        release_mem_reset(MEM_RESET_MIN_CYCLES);
        release_core_reset(CORE_RESET_MIN_CYCLES);
      end
      wait_recovered($sformatf("overlapping resets, case %0d", index));
    end

    // pixel port idle, score port stalled
    wait_mid_traffic();
    sender_hold = 1'b1;
    ready_mode = READY_LOW;
    wait_mem(20);
    assert_both_resets();
    release_both_resets(0);
    wait_core(10);
    sender_hold = 1'b0;
    ready_mode = READY_HIGH;
    wait_recovered("both resets with both ports stalled");
    end_traffic();
  endtask

  // main
  initial begin : control
    error_count = 0;
    rst_core_n = 1'b1;
    rst_mem_n = 1'b1;
    pix_valid = 1'b0;
    pix_data = '0;
    score_ready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    checks_on = 1'b0;
    stim_count = 0;
    expect_count = 0;
    case_count = 0;
    strip_count = 0;
    sender_hold = 1'b1;
    offering = 1'b0;
    gap_left = -1;
    traffic_on = 1'b0;
    rotation_next = 0;
    record_count = 0;
    strip_open = 1'b0;
    open_record = -1;
    strip_pixel = 0;
    core_cycle = 0;
    accepted_pixels = 0;
    pix_ready_low_cycles = 0;
    pix_ready_high_cycles = 0;
    pix_waiting = 1'b0;
    pix_waiting_data = '0;
    core_edge_time = -1.0;
    core_reset_at_edge = 1'b0;
    core_reset_time = 0.0;
    mem_cycle = 0;
    received = 0;
    current_record = -1;
    current_position = 0;
    offer_edge = 0;
    hold_pending = 1'b0;
    held_data = '0;
    mem_edge_time = -1.0;
    mem_reset_at_edge = 1'b0;
    mem_reset_time = 0.0;
    ready_mode = READY_LOW;
    ready_percent = 100;
    break_allowed = 1'b0;
    mem_reset_pending = 1'b0;
    core_reset_pending = 1'b0;
    core_window_edge = 0;
    flush_bound_time = 0.0;
    mem_reset_since_edge = 1'b0;
    core_edges_since_release = 1000;
    mem_edges_since_release = 1000;
    release_cycle = 0;
    mem_reset_cycle = 0;
    release_limit = 0;
    release_last_bound = 0;
    release_pending = 1'b0;
    resets_overlap = 1'b0;
    core_reset_seen = 1'b0;
    core_restart = 1'b0;
    transfer_cycle = -1;
    last_pixel_cycle = -100000;
    configuration_anchor = -100000;
    pixels_since_configuration = 0;
    count_words = 1'b0;
    counted_words = 0;
    watch_ready = 1'b0;
    release_worst = 0;
    release_last = -1;
    reset_events = 0;
    restarts = 0;
    first_cycle_offers = 0;
    window_scores = 0;
    first_cycle_ready = 0;
    scoring_since_pop = 0;
    scoring_since_pop_worst = 0;
    watchdog_ns = 100000.0;
    core_period_ns = 6.667;
    void'($value$plusargs("period_ns=%f", core_period_ns));

    // The earliest rise of pix_ready after rst_core_n: the request falls in the first cycle out
    // of reset, the other side's answer needs two whole clk_mem periods, and the fall of its
    // acknowledge is synchronized before the release flop clears.
    core_quiet_edges = RESET_SYNC_STAGES + REQUEST_FALL_CYCLES
                     + int'($floor((PEER_ANSWER_EDGES - 1) * MEM_PERIOD_NS / core_period_ns))
                     + ACKNOWLEDGE_SYNC_STAGES + RELEASE_CLEAR_CYCLES + READY_AFTER_CLOSE_CYCLES;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = "tests/cases";
    end

    // the revision whose expected scores are compared: base, or eco for window bad-pixel rejection
    if (!$value$plusargs("revision=%s", revision)) begin
      revision = "base";
    end
    $display("test %s, revision %s, seed %0d, clk_core %0.3f ns", test_name, revision, seed, core_period_ns);
    if (revision != "base" && revision != "eco") begin
      fail({"no revision named ", revision});
      test_name = "none";
    end

    case (test_name)
      "workload": run_workload();
      "short7": run_compare("short7");
      "bubbles": run_bubbles();
      "singular": run_singular();
      "flags": run_flags();
      "flag_reset": run_flag_reset();
      "stalls": run_stalls();
      "reset_core": run_reset_core();
      "reset_mem": run_reset_mem();
      "reset_both": run_reset_both();
      "none": ;
      default: fail({"no test named ", test_name});
    endcase
    finish_run();
  end

  // watchdog
  initial begin : watchdog
    forever begin
      #(1000.0);
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: no end after %0.0f ns", watchdog_ns));
        finish_run();
      end
    end
  end

endmodule
