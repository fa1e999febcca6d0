// Output unit and score FIFO under resets of either clock domain. A producer
// stands in for the pipeline and the input unit's credit, a consumer stalls
// score_ready at random, and a scoreboard checks that every score arrives in
// order, once, and is lost only where a flush allows it.
module tb_fifo;

  timeunit 1ns;
  timeprecision 1ps;

  import rxd_pkg::*;

  // run settings
  realtime core_period;
  realtime mem_period;
  realtime mem_phase;
  realtime core_reset_length;
  realtime mem_reset_length;
  realtime sweep_step;
  int      sweep_steps;
  int      random_episodes;
  bit      settings_ready = 1'b0;

  logic clk_core = 1'b0;
  logic clk_mem = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_mem_n = 1'b0;
  logic core_rst_n;
  logic mem_rst_n;

  logic                   result_valid = 1'b0;
  logic [31:0]            result_score = '0;
  logic                   result_invalid = 1'b0;
  logic                   result_last_row = 1'b0;
  logic                   result_first_strip = 1'b0;
  logic [31:0]            threshold = 32'h7F80_0000;
  logic                   fifo_write;
  logic [SCORE_WIDTH-1:0] fifo_data;
  logic                   score_retired;
  logic [5:0]             fifo_free;
  logic                   flush_busy;
  logic                   score_valid;
  logic [SCORE_WIDTH-1:0] score_data;
  logic                   score_ready = 1'b0;

  // design under test
  rxd_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  rxd_reset_sync u_mem_reset_sync (
    .clk       (clk_mem),
    .rst_in_n  (rst_mem_n),
    .test_mode (1'b0),
    .rst_out_n (mem_rst_n)
  );

  rxd_output u_output (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (1'b0),
    .result_valid       (result_valid),
    .result_score       (result_score),
    .result_invalid     (result_invalid),
    .result_last_row    (result_last_row),
    .result_first_strip (result_first_strip),
    .threshold          (threshold),
    .fifo_write         (fifo_write),
    .fifo_data          (fifo_data),
    .score_retired      (score_retired)
  );

  rxd_async_fifo u_fifo (
    .clk_core    (clk_core),
    .core_rst_n  (core_rst_n),
    .scan_en     (1'b0),
    .fifo_write  (fifo_write),
    .fifo_data   (fifo_data),
    .fifo_free   (fifo_free),
    .flush_busy  (flush_busy),
    .clk_mem     (clk_mem),
    .mem_rst_n   (mem_rst_n),
    .score_valid (score_valid),
    .score_data  (score_data),
    .score_ready (score_ready)
  );

  // error count
  int errors = 0;

  // Flops start random and take the reset at their first clock edge
  bit checks_on = 1'b0;

  initial begin
    wait (settings_ready);
    repeat (2) @(posedge clk_core);
    repeat (2) @(posedge clk_mem);
    checks_on = 1'b1;
  end

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
    if (errors >= 20) begin
      $fatal(1, "too many errors");
    end
  endfunction

  // settings and clocks
  initial begin
    if (!$value$plusargs("core_period=%f", core_period)) begin
      core_period = 6.667;
    end
    if (!$value$plusargs("mem_period=%f", mem_period)) begin
      mem_period = 8.0;
    end
    if (!$value$plusargs("mem_phase=%f", mem_phase)) begin
      mem_phase = 1.234;
    end
    if (!$value$plusargs("sweep_step=%f", sweep_step)) begin
      sweep_step = 0.9;
    end
    if (!$value$plusargs("sweep_steps=%d", sweep_steps)) begin
      sweep_steps = 48;
    end
    if (!$value$plusargs("random_episodes=%d", random_episodes)) begin
      random_episodes = 300;
    end

    // minimum reset lengths, two cycles of the domain's own clock
    if (!$value$plusargs("core_reset_length=%f", core_reset_length)) begin
      core_reset_length = 2.0 * core_period;
    end
    if (!$value$plusargs("mem_reset_length=%f", mem_reset_length)) begin
      mem_reset_length = 2.0 * mem_period;
    end

    $display("clk_core %.3f ns, clk_mem %.3f ns, phase %.3f ns", core_period, mem_period, mem_phase);
    $display("reset lengths: rst_core_n %.3f ns, rst_mem_n %.3f ns", core_reset_length, mem_reset_length);
    settings_ready = 1'b1;
  end

  initial begin
    wait (settings_ready);
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    wait (settings_ready);
    #(mem_phase);
    forever begin
      #(mem_period / 2.0);
      clk_mem = ~clk_mem;
    end
  end

  // latest edge of each clock and its period
  realtime core_edge_time = 0.0;
  realtime core_edge_period = 0.0;
  realtime mem_edge_time = 0.0;
  realtime mem_edge_period = 0.0;

  always @(posedge clk_core) begin
    core_edge_period = $realtime - core_edge_time;
    core_edge_time = $realtime;
  end

  always @(posedge clk_mem) begin
    mem_edge_period = $realtime - mem_edge_time;
    mem_edge_time = $realtime;
  end

  // reset bookkeeping
  realtime last_reset_time = 0.0;
  int      core_epoch = 0;
  int      mem_epoch = 0;
  int      core_resets = 0;
  int      mem_resets = 0;

  // traffic controls
  bit admit_enable = 1'b0;
  int admit_percent = 50;
  int admit_limit = -1;
  int ready_mode = 0;
  bit access_after_reset = 1'b0;

  // scores given to the output unit, in order
  logic [SCORE_WIDTH-1:0] sent_word [$];
  realtime                sent_time [$];
  realtime                sent_strip_time [$];
  bit                     sent_strip_clean [$];
  realtime                strip_time = 0.0;
  bit                     strip_clean = 1'b0;
  int                     next_index = 0;
  realtime                last_received_send_time = -1.0;
  int                     received = 0;
  int                     skipped = 0;

  // FP32 value, with infinities beyond every finite value
  function automatic real fp32_value(input logic [31:0] bits);
    real magnitude;
    if (bits[30:23] == 8'hFF) begin
      magnitude = 1.0e300;
    end else if (bits[30:23] == 8'h00) begin
      magnitude = real'(bits[22:0]) * $pow(2.0, -149.0);
    end else begin
      magnitude = (1.0 + real'(bits[22:0]) / 8388608.0) * $pow(2.0, real'(int'(bits[30:23]) - 127));
    end
    return bits[31] ? -magnitude : magnitude;
  endfunction

  function automatic bit fp32_nan(input logic [31:0] bits);
    return (bits[30:23] == 8'hFF) && (bits[22:0] != '0);
  endfunction

  // reference score word
  function automatic logic [SCORE_WIDTH-1:0] expected_word(
    input logic [31:0] score,
    input logic        invalid,
    input logic        last_row,
    input logic        first_strip,
    input logic [31:0] limit
  );
    logic above;
    above = !fp32_nan(score) && !fp32_nan(limit) && (fp32_value(score) > fp32_value(limit));
    return {first_strip, last_row, invalid, !invalid && above, invalid ? 32'h0 : score};
  endfunction

  // producer: pipeline and credit of the input unit
  typedef struct packed {
    longint      due;
    logic [31:0] score;
    logic [31:0] limit;
    logic        invalid;
    logic        last_row;
    logic        first_strip;
  } result_t;

  result_t pipeline [$];
  longint  core_cycle = 0;
  longint  last_due = 0;
  int      in_flight = 0;
  int      strip_left = 0;
  bit      previous_invalid = 1'b0;
  int      next_id = 1;

  function automatic logic [31:0] random_threshold(input logic [31:0] score);
    case ($urandom_range(9))
      0: return 32'h7F80_0000;
      1: return 32'h7FC0_0000;
      2: return 32'hFF80_0001;
      3: return 32'h0000_0000;
      4: return 32'h8000_0000;
      5: return 32'hBF80_0000;
      6: return score;
      7: return score ^ 32'h8000_0000;
      8: return $urandom();
      default: return {1'b0, 8'd127, 23'($urandom_range(32'h7F_FFFF))};
    endcase
  endfunction

  function automatic result_t new_result();
    result_t r;
    bit      last_of_strip;
    if (strip_left == 0) begin
      strip_left = 1 + $urandom_range(39);
      r.first_strip = 1'b1;
    end else begin
      r.first_strip = 1'b0;
    end
    strip_left--;
    last_of_strip = (strip_left == 0);

    // An invalid score is +0.0 and carries no number, so it is kept between
    // numbered scores of the same strip, where its loss would show.
    r.invalid = !r.first_strip && !last_of_strip && !previous_invalid && ($urandom_range(99) < 15);
    previous_invalid = r.invalid;
    r.last_row = ($urandom_range(7) == 0);
    r.score = {($urandom_range(9) == 0), 8'd124 + 8'($urandom_range(6)), 3'($urandom_range(7)), 20'(next_id)};
    r.limit = random_threshold(r.score);
    next_id++;
    r.due = 0;
    return r;
  endfunction

  task automatic send(input result_t r);
    result_valid <= 1'b1;
    result_score <= r.score;
    result_invalid <= r.invalid;
    result_last_row <= r.last_row;
    result_first_strip <= r.first_strip;
    threshold <= r.limit;
    // A strip that starts after the flush has ended must arrive whole
    if (r.first_strip) begin
      strip_time = $realtime;
      strip_clean = !flush_busy && core_rst_n;
    end
    sent_word.push_back(expected_word(r.score, r.invalid, r.last_row, r.first_strip, r.limit));
    sent_time.push_back($realtime);
    sent_strip_time.push_back(strip_time);
    sent_strip_clean.push_back(strip_clean);
  endtask

  always @(posedge clk_core) begin
    bit      admit;
    bit      leaving_reset;
    longint  latency;
    result_t r;

    core_cycle++;
    leaving_reset = u_core_reset_sync.first_q && !u_core_reset_sync.second_q;

    if (!u_core_reset_sync.first_q) begin
      // the pipeline and the credit count are cleared with the core
      pipeline.delete();
      in_flight = 0;
      strip_left = 0;
      previous_invalid = 1'b0;
      result_valid <= 1'b0;
    end else begin
      // Admission compares with the counts before this edge, as the input
      // unit's registers do.
      admit = admit_enable && !leaving_reset && !flush_busy && (int'(fifo_free) > in_flight)
              && (admit_limit != 0) && ($urandom_range(99) < admit_percent);
      if (in_flight > 0 && score_retired) begin
        in_flight--;
      end
      if (admit) begin
        r = new_result();
        latency = 64'(12 + $urandom_range(18));
        r.due = (core_cycle + latency > last_due) ? core_cycle + latency : last_due + 1;
        last_due = r.due;
        pipeline.push_back(r);
        in_flight++;
        if (admit_limit > 0) begin
          admit_limit--;
        end
      end

      // results leave in order
      if (leaving_reset && access_after_reset) begin
        r = new_result();
        in_flight++;
        send(r);
      end else if (pipeline.size() > 0 && pipeline[0].due <= core_cycle) begin
        r = pipeline.pop_front();
        send(r);
      end else begin
        result_valid <= 1'b0;
      end
    end
  end

  // consumer
  always @(posedge clk_mem) begin
    if (u_mem_reset_sync.first_q && !u_mem_reset_sync.second_q && access_after_reset) begin
      score_ready <= 1'b1;
    end else begin
      // mode 4 leaves score_ready to a directed case
      case (ready_mode)
        0: score_ready <= 1'b1;
        1: score_ready <= ($urandom_range(1) == 1);
        2: score_ready <= ($urandom_range(9) == 0);
        3: score_ready <= 1'b0;
        default: ;
      endcase
    end
  end

  // scoreboard
  always @(posedge clk_mem) begin
    int k;
    if (score_valid && score_ready) begin
      received++;
      if (next_index < sent_word.size() && sent_word[next_index] == score_data) begin
        last_received_send_time = sent_time[next_index];
        next_index++;
      end else if (!score_data[35]) begin
        fail($sformatf("score %h out of order, lost or stale (expected %h)", score_data,
                       (next_index < sent_word.size()) ? sent_word[next_index] : '0));
      end else if (last_reset_time <= last_received_send_time) begin
        fail($sformatf("score %h skips scores with no reset since the last score", score_data));
      end else begin
        k = next_index + 1;
        while (k < sent_word.size() && sent_word[k] != score_data) begin
          k++;
        end
        if (k >= sent_word.size()) begin
          fail($sformatf("score %h was never sent after the last score, stale or duplicated", score_data));
        end else begin
          for (int j = next_index; j < k; j++) begin
            if (sent_strip_clean[j] && last_reset_time < sent_strip_time[j] - 60.0) begin
              fail($sformatf("score %h lost from a strip that began after the flush", sent_word[j]));
              break;
            end
          end
          skipped += k - next_index;
          last_received_send_time = sent_time[k];
          next_index = k + 1;
        end
      end
    end
  end

  // output unit word and retire pulse
  bit                     write_expected = 1'b0;
  logic [SCORE_WIDTH-1:0] word_expected;
  int                     write_epoch = 0;

  always @(posedge clk_core) begin
    if (checks_on && score_retired != fifo_write) begin
      fail("score_retired differs from fifo_write");
    end
    if (checks_on && write_epoch == core_epoch && core_rst_n) begin
      if (write_expected && !fifo_write) begin
        fail("result not written");
      end else if (!write_expected && fifo_write) begin
        fail("write without a result");
      end else if (write_expected && fifo_data != word_expected) begin
        fail($sformatf("score word %h, expected %h", fifo_data, word_expected));
      end
    end
    write_expected = result_valid && core_rst_n;
    word_expected = expected_word(result_score, result_invalid, result_last_row, result_first_strip, threshold);
    write_epoch = core_epoch;
  end

  // FIFO never overfilled while the read side is in step, except while a
  // directed case forces the write pointer
  bit pointer_forced = 1'b0;

  always @(posedge clk_core) begin
    logic [5:0] used;
    used = u_fifo.write_pointer_q - u_fifo.read_pointer_q;
    if (checks_on && !pointer_forced && u_fifo.write_accept && mem_rst_n && !u_fifo.read_open && used >= 6'd32) begin
      fail($sformatf("write into a full FIFO, %0d entries used", used));
    end
  end

  // score port: held offers, no offer in reset or while a handshake is open
  bit                     offer_held = 1'b0;
  logic [SCORE_WIDTH-1:0] offer_data;
  bit                     offer_blocked = 1'b0;
  int                     offer_epoch = 0;

  always @(posedge clk_mem) begin
    bit handshake_open;
    if (checks_on && offer_epoch == mem_epoch) begin
      if (offer_held && !score_valid) begin
        fail("offered score withdrawn before it was taken");
      end else if (offer_held && score_data != offer_data) begin
        fail("offered score changed before it was taken");
      end
      if (offer_blocked && score_valid && !offer_held) begin
        fail("new score offered while the handshake was open");
      end
    end
    if (checks_on && !mem_rst_n && score_valid) begin
      fail("score offered in reset");
    end

    // handshake state of the read side, taken from its flops
    handshake_open = u_fifo.u_read_flush.request_q || u_fifo.u_read_flush.release_q
                     || u_fifo.u_read_flush.acknowledge_q || u_fifo.write_request_sync;
    offer_held = score_valid && !score_ready && rst_mem_n;
    offer_data = score_data;
    offer_blocked = handshake_open || !mem_rst_n;
    offer_epoch = mem_epoch;
  end

  always @(negedge rst_mem_n) begin
    #0.001;
    if (checks_on && score_valid) begin
      fail("score_valid not dropped by rst_mem_n");
    end
  end

  // Edges from a reset's release to the edge that closes the handshake,
  // with score_ready high
  int core_count = -1;
  int mem_count = -1;
  int core_worst [4] = '{default: 0};
  int mem_worst [4] = '{default: 0};
  int measure_kind = 0;
  bit measure_enable = 1'b0;
  bit measure_active = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_core_n || !rst_mem_n) begin
      core_count = -1;
    end else if (core_count >= 0) begin
      core_count++;
      if (!flush_busy && core_rst_n) begin
        if (measure_active && core_count - 1 > core_worst[measure_kind]) begin
          core_worst[measure_kind] = core_count - 1;
        end
        core_count = -1;
      end
    end
  end

  always @(posedge clk_mem) begin
    if (!rst_core_n || !rst_mem_n) begin
      mem_count = -1;
    end else if (mem_count >= 0) begin
      mem_count++;
      if (!u_fifo.read_open && mem_rst_n) begin
        if (measure_active && mem_count - 1 > mem_worst[measure_kind]) begin
          mem_worst[measure_kind] = mem_count - 1;
        end
        mem_count = -1;
      end
    end
  end

  // sequencing
  task automatic pulse_reset(input bit core, input bit mem, input realtime core_length,
                             input realtime mem_length);
    last_reset_time = $realtime;
    if (core) begin
      rst_core_n = 1'b0;
      core_epoch++;
      core_resets++;
    end
    if (mem) begin
      rst_mem_n = 1'b0;
      mem_epoch++;
      mem_resets++;
    end
    fork
      if (core) begin
        #(core_length);
        rst_core_n = 1'b1;
      end
      if (mem) begin
        #(mem_length);
        rst_mem_n = 1'b1;
      end
    join
    core_count = 0;
    mem_count = 0;
    measure_kind = {30'd0, mem, core};
    measure_active = measure_enable;
  endtask

  task automatic wait_settled(input string where);
    realtime start;
    start = $realtime;
    while ((flush_busy || u_fifo.read_open || !core_rst_n || !mem_rst_n) && ($realtime - start) < 20000.0) begin
      @(posedge clk_core);
    end
    if (flush_busy || u_fifo.read_open) begin
      fail($sformatf("flush handshake still open 20 us after %s", where));
    end
  endtask

  task automatic wait_pointer_change(input bit write_side);
    logic [5:0] start_value;
    int         cycles;
    start_value = write_side ? u_fifo.write_gray_q : u_fifo.read_gray_q;
    cycles = 0;
    while ((write_side ? u_fifo.write_gray_q : u_fifo.read_gray_q) == start_value && cycles < 300) begin
      if (write_side) begin
        @(posedge clk_core);
      end else begin
        @(posedge clk_mem);
      end
      cycles++;
    end
  endtask

  task automatic wait_drained();
    realtime start;
    start = $realtime;
    while ((pipeline.size() > 0 || in_flight > 0 || score_valid || u_fifo.read_gray_q != u_fifo.write_gray_sync
            || u_fifo.write_gray_q != u_fifo.write_gray_sync || u_fifo.read_gray_q != u_fifo.read_gray_sync)
           && ($realtime - start) < 20000.0) begin
      @(posedge clk_mem);
    end
    repeat (8) @(posedge clk_core);
  endtask

  // Both pointers at 20 and the FIFO empty when rst_core_n alone is pulsed.
  // The write pointer jumps to zero, and nothing may be offered until new
  // scores are written.
  task automatic pointers_at_twenty(input realtime offset);
    int received_before;
    admit_enable = 1'b0;
    wait_drained();
    pulse_reset(1'b1, 1'b1, core_reset_length, mem_reset_length);
    wait_settled("both resets");
    ready_mode = 0;
    admit_percent = 30;
    admit_limit = 20;
    admit_enable = 1'b1;
    wait (admit_limit == 0);
    wait_drained();
    admit_enable = 1'b0;
    if (u_fifo.write_pointer_q != 6'd20 || u_fifo.read_pointer_q != 6'd20) begin
      fail($sformatf("pointers at %0d and %0d, not 20", u_fifo.write_pointer_q, u_fifo.read_pointer_q));
    end
    @(posedge clk_mem);
    #(offset);
    received_before = received;
    pulse_reset(1'b1, 1'b0, core_reset_length, 0.0);
    wait_settled("rst_core_n at pointers 20");
    repeat (100) @(posedge clk_mem);
    if (received != received_before || score_valid) begin
      fail("score offered after rst_core_n with the FIFO empty");
    end
    admit_limit = -1;
    admit_enable = 1'b1;
  endtask

  // rst_core_n while score_valid waits for score_ready: the offer is kept
  task automatic reset_under_held_offer(input bit core, input bit mem);
    realtime start;
    ready_mode = 3;
    admit_percent = 50;
    admit_enable = 1'b1;
    start = $realtime;
    while (!score_valid && ($realtime - start) < 5000.0) begin
      @(posedge clk_mem);
    end
    if (!score_valid) begin
      fail("no score offered to hold");
    end
    #1.0;
    pulse_reset(core, mem, core_reset_length, mem_reset_length);
    repeat (200) @(posedge clk_mem);
    if (core && !mem && !flush_busy) begin
      fail("core handshake finished while the read side held an offer");
    end
    ready_mode = 1;
    wait_settled("reset under a held offer");
  endtask

  // Words taken at the score port while a directed case collects them
  bit                     collect = 1'b0;
  logic [SCORE_WIDTH-1:0] collected [$];

  always @(posedge clk_mem) begin
    if (collect && score_valid && score_ready) begin
      collected.push_back(score_data);
    end
  end

  // A directed score, not first of its strip unless asked, given to the
  // producer at once
  function automatic result_t directed_result(input bit first_strip);
    result_t r;
    r.first_strip = first_strip;
    r.invalid = 1'b0;
    r.last_row = 1'b0;
    r.score = {1'b0, 8'd126, 3'd5, 20'(next_id)};
    r.limit = 32'h3F80_0000;
    r.due = 0;
    next_id++;
    return r;
  endfunction

  function automatic logic [SCORE_WIDTH-1:0] word_of(input result_t r);
    return expected_word(r.score, r.invalid, r.last_row, r.first_strip, r.limit);
  endfunction

  // rst_core_n clears the write pointer a fraction of a cycle before the other
  // write-side flops. Entries 0 to 2 are written, entry 1 is offered with
  // score_ready low, and the read pointer is at 2. score_ready rises so that
  // entry 2 is read at the first clk_mem edge after the clk_core edge that
  // accepts the word for entry 3. The pointer bits (bit 0 alone, or all of
  // them) are forced low 0.3 ns before that edge and the real reset follows
  // late ns after it, which is how a reset tree with the pointer on an early
  // branch acts. Entry 2 must keep its own word, and offer it or nothing, and
  // no entry but 3 may change.
  task automatic pointer_reset_early(input bit all_bits, input realtime late);
    result_t                           sent [4];
    logic [SCORE_WIDTH-1:0]            word [4];
    logic [31:0][SCORE_WIDTH-1:0]      stored;
    logic [5:0]                        gray_three;
    realtime                           accept_time;
    realtime                           start;
    string                             name;

    name = $sformatf("pointer reset early (%0s, reset %.2f ns after the edge)", all_bits ? "all bits" : "bit 0", late);
    gray_three = 6'b000010;

    // both pointers at zero, score_ready low
    admit_enable = 1'b0;
    access_after_reset = 1'b0;
    ready_mode = 0;
    wait_drained();
    ready_mode = 3;
    pulse_reset(1'b1, 1'b1, core_reset_length, mem_reset_length);
    wait_settled("both resets");
    @(posedge clk_mem);
    #0.1;
    ready_mode = 4;
    score_ready = 1'b0;

    // entries 0 to 2, the first of a strip first
    for (int i = 0; i < 3; i++) begin
      sent[i] = directed_result(i == 0);
      word[i] = word_of(sent[i]);
      pipeline.push_back(sent[i]);
      in_flight++;
    end
    start = $realtime;
    while (!(score_valid && score_data == word[0] && u_fifo.write_gray_sync == gray_three) && $realtime - start < 500.0) begin
      @(posedge clk_mem);
      #0.1;
    end

    // entry 0 taken, entry 1 offered and held, read pointer at 2
    score_ready = 1'b1;
    @(posedge clk_mem);
    #0.1;
    score_ready = 1'b0;
    if (!(score_valid && score_data == word[1] && u_fifo.read_pointer_q == 6'd2 && u_fifo.write_pointer_q == 6'd3
          && u_fifo.write_gray_sync == gray_three)) begin
      fail($sformatf("%s: setup not reached (offer %h valid %b, read pointer %0d, write pointer %0d)", name,
                     score_data, score_valid, u_fifo.read_pointer_q, u_fifo.write_pointer_q));
      ready_mode = 1;
      return;
    end
    stored = u_fifo.storage_q;

    // the word for entry 3: the output unit writes it one cycle after result_valid
    sent[3] = directed_result(1'b0);
    word[3] = word_of(sent[3]);
    pipeline.push_back(sent[3]);
    in_flight++;
    start = $realtime;
    @(posedge clk_core);
    #0.01;
    while (!(result_valid && result_score == sent[3].score) && $realtime - start < 200.0) begin
      @(posedge clk_core);
      #0.01;
    end
    accept_time = core_edge_time + 2.0 * core_edge_period;

    collected.delete();
    collect = 1'b1;
    fork
      // pointer first, the other flops at the edge, then the real reset
      begin
        #(accept_time - 0.3 - $realtime);
        if (!(fifo_write && fifo_data == word[3] && u_fifo.write_accept && u_fifo.read_pointer_q == 6'd2
              && u_fifo.write_gray_sync == gray_three && score_valid && score_data == word[1])) begin
          fail($sformatf("%s: the word for entry 3 is not being accepted with entry 2 unread", name));
        end
        pointer_forced = 1'b1;
        if (all_bits) begin
          force u_fifo.write_pointer_q = '0;
        end else begin
          force u_fifo.write_pointer_q[0] = 1'b0;
        end
        #(0.3 + late);
        fork
          pulse_reset(1'b1, 1'b0, core_reset_length, 0.0);
          begin
            #0.001;
            if (all_bits) begin
              release u_fifo.write_pointer_q;
            end else begin
              release u_fifo.write_pointer_q[0];
            end
            pointer_forced = 1'b0;
          end
        join
      end

      // score_ready rises so that entry 2 is read at the first clk_mem edge
      // at least 0.1 ns after the accepting edge
      begin
        while (mem_edge_time + mem_edge_period < accept_time + 0.1) begin
          @(posedge clk_mem);
          #0.1;
        end
        score_ready = 1'b1;
      end
    join
    wait_settled(name);
    repeat (4) @(posedge clk_mem);
    collect = 1'b0;

    // entries after the flush
    for (int entry = 0; entry < 32; entry++) begin
      if (u_fifo.storage_q[entry] != stored[entry] && !(entry == 3 && u_fifo.storage_q[entry] == word[3])) begin
        fail($sformatf("%s: entry %0d changed from %h to %h", name, entry, stored[entry], u_fifo.storage_q[entry]));
      end
    end

    // words taken: entry 1's, then entry 2's own or none
    if (collected.size() == 0 || collected[0] != word[1]) begin
      fail($sformatf("%s: entry 1's word %h was not taken first", name, word[1]));
    end else if (collected.size() > 1 && collected[1] != word[2]) begin
      fail($sformatf("%s: the word offered for entry 2 is %h, not entry 2's own word %h", name, collected[1], word[2]));
    end else if (collected.size() > 2) begin
      fail($sformatf("%s: %0d words taken after entry 2's before the flush ended", name, collected.size() - 2));
    end else begin
      $display("%s: %s", name, (collected.size() == 2) ? "entry 2 offered its own word" : "nothing offered for entry 2");
    end

    ready_mode = 1;
    admit_percent = 50;
    admit_enable = 1'b1;
  endtask

  initial begin
    int      kind;
    realtime length_core;
    realtime length_mem;

    wait (settings_ready);

    // random start state, both resets at minimum length from time zero
    fork
      begin
        #(2.0 * core_period);
        rst_core_n = 1'b1;
      end
      begin
        #(2.0 * mem_period);
        rst_mem_n = 1'b1;
      end
    join
    wait_settled("start");
    admit_enable = 1'b1;
    ready_mode = 1;
    #2000.0;

    // directed cases
    for (int i = 0; i < 32; i++) begin
      pointers_at_twenty(i * mem_period / 32.0);
    end
    reset_under_held_offer(1'b1, 1'b0);
    reset_under_held_offer(1'b0, 1'b1);
    reset_under_held_offer(1'b1, 1'b1);
    pointer_reset_early(1'b0, 0.05);
    pointer_reset_early(1'b0, 0.3);
    pointer_reset_early(1'b1, 0.05);
    pointer_reset_early(1'b1, 0.3);

    // each reset at minimum length in each cycle of a pointer transfer
    for (kind = 1; kind <= 3; kind++) begin
      for (int step = 0; step < sweep_steps; step++) begin
        for (int side = 0; side < 2; side++) begin
          ready_mode = step % 2;
          measure_enable = (ready_mode == 0);
          admit_percent = 20 + $urandom_range(80);
          access_after_reset = ($urandom_range(1) == 1);
          #(100.0 + $urandom_range(300));
          wait_pointer_change(side == 1);
          #(step * sweep_step + $urandom_range(100) / 1000.0);
          pulse_reset(kind[0], kind[1], core_reset_length, mem_reset_length);
          wait_settled("swept reset");
        end
      end
    end
    measure_enable = 1'b0;

    // random resets, lengths and stalls
    for (int episode = 0; episode < random_episodes; episode++) begin
      kind = 1 + $urandom_range(2);
      ready_mode = $urandom_range(3);
      admit_percent = 5 + $urandom_range(95);
      access_after_reset = ($urandom_range(1) == 1);
      length_core = core_reset_length * (1.0 + (($urandom_range(3) == 0) ? 0.0 : $urandom_range(300) / 100.0));
      length_mem = mem_reset_length * (1.0 + (($urandom_range(3) == 0) ? 0.0 : $urandom_range(300) / 100.0));
      #(50.0 + $urandom_range(2000));
      pulse_reset(kind[0], kind[1], length_core, length_mem);
      if (ready_mode == 3) begin
        #(200.0 + $urandom_range(2000));
        ready_mode = 1;
      end
      wait_settled("random reset");
    end

    // drain: every score of the last strips must arrive
    ready_mode = 1;
    access_after_reset = 1'b0;
    admit_percent = 60;
    #5000.0;
    admit_enable = 1'b0;
    wait_drained();
    repeat (20) @(posedge clk_mem);
    if (next_index != sent_word.size()) begin
      fail($sformatf("%0d scores sent after the last flush were not delivered", sent_word.size() - next_index));
    end
    if (in_flight != 0) begin
      fail($sformatf("credit count ends at %0d", in_flight));
    end

    $display("scores sent %0d, delivered %0d, dropped by flushes %0d", sent_word.size(), received, skipped);
    $display("resets: rst_core_n %0d, rst_mem_n %0d", core_resets, mem_resets);
    $display("release to handshake done, score_ready high, in clk_core and clk_mem cycles:");
    $display("  rst_core_n alone %0d and %0d, rst_mem_n alone %0d and %0d, both %0d and %0d",
             core_worst[1], mem_worst[1], core_worst[2], mem_worst[2], core_worst[3], mem_worst[3]);
    if (errors > 0) begin
      $fatal(1, "FAIL with %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
