// Score FIFO from clk_core into clk_mem, 32 entries in flops. An accepted
// word is staged for one cycle and then written into its entry, at the same
// edge at which the Gray write pointer passes it. Gray pointers cross through
// three-stage synchronizers and each side's reset reaches the other only as a
// flush request through a two-stage synchronizer. After any flush the write
// side drops scores until the first score of a strip, so the score stream
// restarts at a strip.
module rxd_async_fifo
  import rxd_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   core_rst_n,
  input  logic                   scan_en,
  input  logic                   fifo_write,
  input  logic [SCORE_WIDTH-1:0] fifo_data,
  output logic [5:0]             fifo_free,
  output logic                   flush_busy,

  input  logic                   clk_mem,
  input  logic                   mem_rst_n,
  output logic                   score_valid,
  output logic [SCORE_WIDTH-1:0] score_data,
  input  logic                   score_ready
);

  localparam int DEPTH = 32;
  localparam int ADDRESS_BITS = 5;
  localparam int POINTER_BITS = ADDRESS_BITS + 1;
  localparam int POINTER_STAGES = 3;
  localparam int FLUSH_STAGES = 2;
  localparam int FIRST_OF_STRIP = 35;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // Each entry is written in a process of its own on its own gated clock.
  // The array is packed, because an unpacked one would be read as a memory
  // with a write port for each clock, which cannot be mapped to flops. Lint
  // would report the processes as several drivers of one signal.
  /* verilator lint_off MULTIDRIVEN */
  logic [DEPTH-1:0][SCORE_WIDTH-1:0] storage_q;
  /* verilator lint_on MULTIDRIVEN */

  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] write_gray_q;
  logic [POINTER_BITS-1:0] read_gray_sync;
  logic [POINTER_BITS-1:0] write_used;
  logic [5:0]              fifo_free_q;
  logic                    write_request;
  logic                    write_acknowledge;
  logic                    write_flush;
  logic                    write_open;
  logic                    write_accept;
  logic                    await_first_q;
  logic                    staged_clk;
  logic [SCORE_WIDTH-1:0]  staged_word_q;
  logic [DEPTH-1:0]        entry_enable_q;

  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] read_gray_q;
  logic [POINTER_BITS-1:0] write_gray_sync;
  logic                    read_request;
  logic                    read_acknowledge;
  logic                    read_flush;
  logic                    read_open;
  logic                    read_idle;
  logic                    read_pop;
  logic                    score_valid_q;
  logic [SCORE_WIDTH-1:0]  score_data_q;

  logic                    read_request_sync;
  logic                    read_acknowledge_sync;
  logic                    write_request_sync;
  logic                    write_acknowledge_sync;

  // crossings into clk_core
  rxd_sync #(
    .WIDTH  (POINTER_BITS),
    .STAGES (POINTER_STAGES)
  ) u_read_pointer_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (read_gray_q),
    .q     (read_gray_sync)
  );

  rxd_sync #(
    .WIDTH  (2),
    .STAGES (FLUSH_STAGES)
  ) u_read_flush_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     ({read_request, read_acknowledge}),
    .q     ({read_request_sync, read_acknowledge_sync})
  );

  // crossings into clk_mem
  rxd_sync #(
    .WIDTH  (POINTER_BITS),
    .STAGES (POINTER_STAGES)
  ) u_write_pointer_sync (
    .clk   (clk_mem),
    .rst_n (mem_rst_n),
    .d     (write_gray_q),
    .q     (write_gray_sync)
  );

  rxd_sync #(
    .WIDTH  (2),
    .STAGES (FLUSH_STAGES)
  ) u_write_flush_sync (
    .clk   (clk_mem),
    .rst_n (mem_rst_n),
    .d     ({write_request, write_acknowledge}),
    .q     ({write_request_sync, write_acknowledge_sync})
  );

  // write side handshake
  rxd_fifo_flush u_write_flush (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .peer_request     (read_request_sync),
    .peer_acknowledge (read_acknowledge_sync),
    .idle             (1'b1),
    .request          (write_request),
    .acknowledge      (write_acknowledge),
    .flush            (write_flush),
    .open             (write_open)
  );

  // write admission
  assign write_accept = fifo_write && !write_open && (!await_first_q || fifo_data[FIRST_OF_STRIP]);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      await_first_q <= 1'b1;
    end else if (write_flush) begin
      await_first_q <= 1'b1;
    end else if (write_accept) begin
      await_first_q <= 1'b0;
    end
  end

  // write pointer
  always_comb begin
    write_pointer_next = write_pointer_q;
    if (write_flush) begin
      write_pointer_next = '0;
    end else if (write_accept) begin
      write_pointer_next = write_pointer_q + 1'b1;
    end
  end

  // The Gray pointer follows the binary one a cycle later, when the entry
  // that the binary one passed is written. A flush clears both at once.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer_q <= '0;
      write_gray_q <= '0;
    end else begin
      write_pointer_q <= write_pointer_next;
      write_gray_q <= write_flush ? '0 : to_gray(write_pointer_q);
    end
  end

  // The entry enables come from flops that a reset clears, so a reset can
  // only lower them. An enable decoded from the pointer and the handshake
  // could rise while their flops clear at different times, and open the gate
  // of an entry that clk_mem is about to read.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      entry_enable_q <= '0;
    end else if (write_accept) begin
      entry_enable_q <= DEPTH'(1) << write_pointer_q[ADDRESS_BITS-1:0];
    end else begin
      entry_enable_q <= '0;
    end
  end

  // The staged word's gate may open on a reset, since write_accept is decoded
  // from flops that clear at different times. That is harmless: no entry
  // enable can then be high but the one set for the word staged before.
  rxd_clock_gate u_staged_gate (
    .clk         (clk_core),
    .enable      (write_accept),
    .test_enable (scan_en),
    .gated_clk   (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_word_q <= fifo_data;
  end

  // storage, one clock gate an entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;

    rxd_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (entry_enable_q[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      storage_q[entry] <= staged_word_q;
    end
  end

  // free entries after this cycle's accept, read pointer as last seen
  assign write_used = write_pointer_next - from_gray(read_gray_sync);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fifo_free_q <= '0;
    end else begin
      fifo_free_q <= 6'(DEPTH) - write_used;
    end
  end

  assign fifo_free = fifo_free_q;
  assign flush_busy = write_open;

  // read side handshake
  assign read_idle = !score_valid_q || score_ready;

  rxd_fifo_flush u_read_flush (
    .clk              (clk_mem),
    .rst_n            (mem_rst_n),
    .peer_request     (write_request_sync),
    .peer_acknowledge (write_acknowledge_sync),
    .idle             (read_idle),
    .request          (read_request),
    .acknowledge      (read_acknowledge),
    .flush            (read_flush),
    .open             (read_open)
  );

  // new offer only when the port is free and no handshake is open
  assign read_pop = !read_open && (read_gray_q != write_gray_sync) && read_idle;

  // read pointer
  always_comb begin
    read_pointer_next = read_pointer_q;
    if (read_flush) begin
      read_pointer_next = '0;
    end else if (read_pop) begin
      read_pointer_next = read_pointer_q + 1'b1;
    end
  end

  always_ff @(posedge clk_mem or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      read_pointer_q <= '0;
      read_gray_q <= '0;
    end else begin
      read_pointer_q <= read_pointer_next;
      read_gray_q <= to_gray(read_pointer_next);
    end
  end

  // score port, held until taken
  always_ff @(posedge clk_mem or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      score_valid_q <= 1'b0;
    end else if (read_pop) begin
      score_valid_q <= 1'b1;
    end else if (score_ready) begin
      score_valid_q <= 1'b0;
    end
  end

  // The storage read crosses from clk_core, and the entry is stable because
  // its write pointer, published at the edge that wrote it, had to pass the
  // synchronizer first.
  always_ff @(posedge clk_mem or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      score_data_q <= '0;
    end else if (read_pop) begin
      score_data_q <= storage_q[read_pointer_q[ADDRESS_BITS-1:0]];
    end
  end

  assign score_valid = score_valid_q;
  assign score_data = score_data_q;

endmodule
