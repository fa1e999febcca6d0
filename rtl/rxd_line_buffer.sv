// Line buffer. Nine macros hold the last nine rows, row y in slot y mod 9 at
// address = column. In each step the leaving pixel and the three guard pixels
// are read from four macros in one cycle and the arriving pixel is written
// one cycle later. The captured words then go one at a time over a single
// row bus into the row select register, which feeds the outer products in
// the order arriving, leaving, guard top, guard centre, guard bottom.
//
// The row bus is built at the slices, three groups of three as the macros
// stand (slot s in macro row s / 3, column s % 3): the middle slice of each
// group ORs in the words of its west and east neighbours and the bus of the
// group before it, so that one 61-bit bus runs from group to group and only
// the last group's bus reaches the row select.
module rxd_line_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        window_seven,

  // token
  input  logic        token_start,
  input  logic        token_valid,
  input  logic [60:0] token_pixel,
  input  logic [3:0]  token_row,
  input  logic [3:0]  token_slot,
  input  logic [7:0]  token_column,

  // row select
  output logic [60:0] row_pixel
);

  import rxd_frontend_pkg::*;

  localparam int SLOTS = rxd_pkg::SLOTS;

  // Token timing. The chain changes only while a token is in it.
  logic                       at_clk;
  logic [ROW_GUARD+1:TOKEN+1] at_q;

  rxd_clock_gate u_at_gate (
    .clk         (clk),
    .enable      (token_start | (|at_q)),
    .test_enable (scan_en),
    .gated_clk   (at_clk)
  );

  always_ff @(posedge at_clk or negedge rst_n) begin
    if (!rst_n) begin
      at_q <= '0;
    end else begin
      at_q <= {at_q[ROW_GUARD:TOKEN+1], token_start};
    end
  end

  // The window setting changes only between strips, with the front end
  // empty, so a local copy one cycle late serves every token
  logic window_seven_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_seven_q <= 1'b0;
    end else begin
      window_seven_q <= window_seven;
    end
  end

  // slots and zero reads
  logic [3:0] half;
  logic [3:0] leaving_slot;
  logic [3:0] guard_slot [3];
  logic [7:0] guard_column;
  logic       leaving_zero;
  logic       guard_zero [3];

  function automatic logic [3:0] slot_add(logic [3:0] slot, logic [3:0] offset);
    logic [4:0] sum;
    sum = {1'b0, slot} + {1'b0, offset};
    return (sum >= 5'd9) ? 4'(sum - 5'd9) : sum[3:0];
  endfunction

  assign half = window_seven_q ? 4'd3 : 4'd4;

  // Row y - H sits in slot y (9x9) or slot y + 2 (7x7), and guard row
  // y - h - 1 + g in slot y + 9 - h - 1 + g.
  assign leaving_slot = window_seven_q ? slot_add(token_slot, 4'd2) : token_slot;
  assign leaving_zero = token_row < (window_seven_q ? 4'd7 : 4'd9);
  assign guard_column = token_column - {4'd0, half} + 8'd1;

  for (genvar g = 0; g < 3; g++) begin : g_guard
    assign guard_slot[g] = slot_add(token_slot, 4'(8 + g) - half);
    assign guard_zero[g] = ({1'b0, token_row} < {1'b0, half} + 5'd1 - 5'(g))
                         | (token_column < {4'd0, half} - 8'd1);
  end

  // per-slot roles, kept for the row bus
  logic [SLOTS-1:0] leaving_role;
  logic [SLOTS-1:0] guard_role [3];
  logic [SLOTS-1:0] write_role;
  logic [SLOTS-1:0] read_role;
  logic [SLOTS-1:0] leaving_role_q;
  logic [SLOTS-1:0] guard_role_q [3];

  for (genvar s = 0; s < SLOTS; s++) begin : g_role
    assign leaving_role[s] = token_valid & ~leaving_zero & (leaving_slot == 4'(s));
    assign guard_role[0][s] = token_valid & ~guard_zero[0] & (guard_slot[0] == 4'(s));
    assign guard_role[1][s] = token_valid & ~guard_zero[1] & (guard_slot[1] == 4'(s));
    assign guard_role[2][s] = token_valid & ~guard_zero[2] & (guard_slot[2] == 4'(s));
    assign write_role[s] = token_valid & (token_slot == 4'(s));
  end

  assign read_role = leaving_role | guard_role[0] | guard_role[1] | guard_role[2];

  logic role_clk;

  rxd_clock_gate u_role_gate (
    .clk         (clk),
    .enable      (at_q[LINE_READ-1]),
    .test_enable (scan_en),
    .gated_clk   (role_clk)
  );

  always_ff @(posedge role_clk or negedge rst_n) begin
    if (!rst_n) begin
      leaving_role_q <= '0;
      guard_role_q[0] <= '0;
      guard_role_q[1] <= '0;
      guard_role_q[2] <= '0;
    end else begin
      leaving_role_q <= leaving_role;
      guard_role_q[0] <= guard_role[0];
      guard_role_q[1] <= guard_role[1];
      guard_role_q[2] <= guard_role[2];
    end
  end

  // slices and macros
  localparam int GROUP = 3;
  logic [60:0] bus_word [SLOTS];
  logic [60:0] row_bus;

  if (SLOTS != GROUP * GROUP) begin : g_slots_check
    $error("rxd_line_buffer: the row bus is built for nine slots");
  end

  for (genvar s = 0; s < SLOTS; s++) begin : u_slot
    logic        command_enable;
    logic        command_write;
    logic        command_select;
    logic [7:0]  command_address;
    logic        sram_enable;
    logic        sram_write;
    logic [7:0]  sram_address;
    logic [63:0] sram_write_data;
    logic [63:0] sram_read_data;
    logic [60:0] bus_west;
    logic [60:0] bus_east;
    logic [60:0] bus_north;

    // only a group's middle slice takes other words in
    if (s % GROUP == 1) begin : g_middle
      assign bus_west = bus_word[s - 1];
      assign bus_east = bus_word[s + 1];
      if (s >= GROUP) begin : g_after
        assign bus_north = bus_word[s - GROUP];
      end else begin : g_first
        assign bus_north = '0;
      end
    end else begin : g_outer
      assign bus_west = '0;
      assign bus_east = '0;
      assign bus_north = '0;
    end

    assign command_enable = (token_start & read_role[s]) | (at_q[LINE_WRITE-2] & write_role[s]);
    assign command_write = at_q[LINE_WRITE-2] & write_role[s];
    assign command_address = (leaving_role[s] | write_role[s]) ? token_column : guard_column;
    assign command_select = (at_q[ROW_LEAVING-2] & leaving_role_q[s])
                          | (at_q[ROW_GUARD-2] & guard_role_q[0][s])
                          | (at_q[ROW_GUARD-1] & guard_role_q[1][s])
                          | (at_q[ROW_GUARD] & guard_role_q[2][s]);

    rxd_line_slice u_slice (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .command_load    (token_start),
      .command_enable  (command_enable),
      .command_write   (command_write),
      .command_address (command_address),
      .command_data    (token_pixel),
      .command_select  (command_select),
      .sram_enable     (sram_enable),
      .sram_write      (sram_write),
      .sram_address    (sram_address),
      .sram_write_data (sram_write_data),
      .sram_read_data  (sram_read_data),
      .bus_west        (bus_west),
      .bus_east        (bus_east),
      .bus_north       (bus_north),
      .bus_word        (bus_word[s])
    );

    rxd_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (sram_enable),
      .write      (sram_write),
      .address    (sram_address),
      .write_data (sram_write_data),
      .read_data  (sram_read_data)
    );
  end

  // the last group's middle slice holds all nine words
  assign row_bus = bus_word[SLOTS - GROUP + 1];

  // Row select. Its word changes only when the arriving pixel or a word on
  // the row bus comes in, and in the cycle after each run of them, when the
  // zero of the idle bus comes in. It is clocked only in those cycles, so it
  // holds the same value as if it loaded every cycle. The gate stays open in
  // reset for the same reason.
  logic        row_load_q;
  logic        row_clk;
  logic [60:0] row_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_load_q <= 1'b1;
    end else begin
      row_load_q <= at_q[ROW_ARRIVING-2] | at_q[ROW_LEAVING-2] | at_q[ROW_LEAVING-1]
                  | at_q[ROW_GUARD-2] | at_q[ROW_GUARD-1] | at_q[ROW_GUARD] | at_q[ROW_GUARD+1];
    end
  end

  rxd_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_load_q),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_q <= at_q[ROW_ARRIVING-1] ? token_pixel : row_bus;
  end

  assign row_pixel = row_q;

endmodule
