// Column sums. The outer-product unit forms the terms of the arriving, the
// leaving and the three guard pixels, one a cycle. The change of the column
// (arriving minus leaving) goes in ten chunks over a 64-bit addend bus to the
// add slices, which then read column c at one address in all ten macros, pass
// the carries of fields that run on between macros, add, write back four
// cycles after the read and re-read column c - W. Each slice forms the change
// between the new column and the re-read one in the same way, and the chunks
// of that change go over a 64-bit column bus to the covariance former.
//
// The column bus is built at the slices along the macros' places in the
// floorplan, so that one bus and not ten words crosses between bands: in
// channel S, cs1 takes in cs0 and cs2, cs2 takes cs9 and cs5, and cs3 takes
// cs4; the west bus (cs1) joins cs6 and the east bus (cs3) joins cs8 in
// row S3, and cs7, below the covariance former, takes cs6 and cs8.
module rxd_column_sum (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         window_seven,

  // token
  input  logic         token_start,
  input  logic         token_valid,
  input  logic [3:0]   token_row,
  input  logic [7:0]   token_column,

  // row select
  input  logic [60:0]  row_pixel,

  // outer products of the row select, one cycle later
  output logic [479:0] terms,

  // column change chunks, [67:64] the signs of the linear fields' changes
  output logic [67:0]  column_bus
);

  import rxd_frontend_pkg::*;

  localparam int DIFFERENCE_LINEAR_BITS = SCORE_BITS + 1;
  localparam int DIFFERENCE_PRODUCT_BITS = PRODUCT_BITS + 1;
  localparam int DIFFERENCE_BITS = COMPONENTS * DIFFERENCE_LINEAR_BITS + PRODUCTS * DIFFERENCE_PRODUCT_BITS;
  localparam int DESCRIPTOR = 13;
  localparam int LAST = COLUMN_DELTA + COLUMN_MACROS - 2;

  // The descriptor is taken while the token still holds it and kept until the
  // last command of the read-modify-write, also at the shortest step
  if (DESCRIPTOR - 1 > MIN_STEP || DESCRIPTOR > COLUMN_READ - 2
      || DESCRIPTOR + MIN_STEP - 1 < COLUMN_DELTA - 2) begin : g_descriptor_check
    $error("rxd_column_sum: descriptor at %0d does not cover its commands", DESCRIPTOR);
  end

  // token timing
  logic [LAST:TOKEN+1] at_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      at_q <= '0;
    end else begin
      at_q <= {at_q[LAST-1:TOKEN+1], token_start};
    end
  end

  // The window setting changes only between strips, with the front end
  // empty, so a local copy one cycle late serves every command here
  logic window_seven_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_seven_q <= 1'b0;
    end else begin
      window_seven_q <= window_seven;
    end
  end

  // Outer products. The row select's word changes only at ROW_ARRIVING,
  // ROW_LEAVING and the cycle after, and ROW_GUARD to ROW_GUARD + 3, the last
  // of each run being the zero of the idle row bus.
  logic [60:0] received;
  logic        row_change;

  assign row_change = at_q[ROW_ARRIVING-1] | at_q[ROW_LEAVING-1] | at_q[ROW_LEAVING]
                    | at_q[ROW_GUARD-1] | at_q[ROW_GUARD] | at_q[ROW_GUARD+1] | at_q[ROW_GUARD+2];

  rxd_outer_product u_outer_product (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .row_change (row_change),
    .pixel      (row_pixel),
    .received   (received),
    .terms      (terms)
  );

  // Flags of the arriving and leaving pixels as the outer-product unit takes them
  logic arriving_flag;
  logic leaving_flag;

  assign arriving_flag = at_q[PRODUCT_ARRIVING-1] & received[FLAG_BIT];
  assign leaving_flag = at_q[PRODUCT_LEAVING-1] & received[FLAG_BIT];

  // arriving minus leaving
  logic                       difference_clk;
  logic [DIFFERENCE_BITS-1:0] difference_q;
  logic [DIFFERENCE_BITS-1:0] difference_next;

  for (genvar f = 0; f < FIELDS; f++) begin : g_difference
    localparam bit IS_LINEAR = (f < COMPONENTS);
    localparam int WIDTH = IS_LINEAR ? SCORE_BITS : PRODUCT_BITS;
    localparam int TERM = IS_LINEAR ? SCORE_BITS * f : COMPONENTS * SCORE_BITS + PRODUCT_BITS * (f - COMPONENTS);
    localparam int OUT_WIDTH = WIDTH + 1;
    localparam int OUT = IS_LINEAR ? DIFFERENCE_LINEAR_BITS * f
                                   : COMPONENTS * DIFFERENCE_LINEAR_BITS + DIFFERENCE_PRODUCT_BITS * (f - COMPONENTS);

    logic signed [OUT_WIDTH-1:0] term;
    logic signed [OUT_WIDTH-1:0] held;

    assign term = OUT_WIDTH'($signed(terms[TERM +: WIDTH]));
    assign held = difference_q[OUT +: OUT_WIDTH];
    assign difference_next[OUT +: OUT_WIDTH] = at_q[PRODUCT_LEAVING] ? held - term : term;
  end

  rxd_clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (at_q[PRODUCT_ARRIVING] | at_q[PRODUCT_LEAVING]),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    difference_q <= difference_next;
  end

  // addend in column-word order, fields sign-extended
  logic [COLUMN_BITS-1:0] addend;

  for (genvar f = 0; f < FIELDS; f++) begin : g_addend
    localparam bit IS_LINEAR = (f < COMPONENTS);
    localparam int WIDTH = IS_LINEAR ? DIFFERENCE_LINEAR_BITS : DIFFERENCE_PRODUCT_BITS;
    localparam int SOURCE = IS_LINEAR ? DIFFERENCE_LINEAR_BITS * f
                                      : COMPONENTS * DIFFERENCE_LINEAR_BITS + DIFFERENCE_PRODUCT_BITS * (f - COMPONENTS);

    assign addend[field_low(f) +: field_width(f)] = field_width(f)'($signed(difference_q[SOURCE +: WIDTH]));
  end

  // addend bus, chunk j at ADDEND_BUS + j
  logic [CHUNK_BITS-1:0] addend_chunk [COLUMN_MACROS];
  logic [CHUNK_BITS-1:0] addend_bus;
  logic [CHUNK_BITS-1:0] addend_bus_q;

  for (genvar j = 0; j < COLUMN_MACROS; j++) begin : g_addend_chunk
    assign addend_chunk[j] = CHUNK_BITS'(addend[chunk_low(j) +: chunk_width(j)]);
  end

  always_comb begin
    addend_bus = '0;
    for (int j = 0; j < COLUMN_MACROS; j++) begin
      if (at_q[ADDEND_BUS-1+j]) begin
        addend_bus = addend_bus | addend_chunk[j];
      end
    end
  end

  // The addend bus carries chunks from ADDEND_BUS on and the zero of the
  // idle bus after the last, so its register is clocked only in those cycles
  // and holds the same value as if it loaded every cycle. The gate stays
  // open in reset for the same reason.
  logic addend_bus_load_q;
  logic addend_bus_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addend_bus_load_q <= 1'b1;
    end else begin
      addend_bus_load_q <= |at_q[ADDEND_BUS+COLUMN_MACROS-2:ADDEND_BUS-2];
    end
  end

  rxd_clock_gate u_addend_bus_gate (
    .clk         (clk),
    .enable      (addend_bus_load_q),
    .test_enable (scan_en),
    .gated_clk   (addend_bus_clk)
  );

  always_ff @(posedge addend_bus_clk) begin
    addend_bus_q <= addend_bus;
  end

  // token descriptor for the read-modify-write
  logic       valid_q;
  logic       first_row_q;
  logic       reread_zero_q;
  logic [7:0] column_q;
  logic [7:0] reread_column_q;
  logic [7:0] window_size;

  assign window_size = window_seven_q ? 8'd7 : 8'd9;

  logic descriptor_clk;

  rxd_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (at_q[DESCRIPTOR-1]),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= token_valid;
    end
  end

  always_ff @(posedge descriptor_clk) begin
    first_row_q <= (token_row == 4'd0);
    reread_zero_q <= (token_column < window_size);
    column_q <= token_column;
    reread_column_q <= token_column - window_size;
  end

  // Commands to every slice, one cycle ahead, since each slice registers
  // them. A zero read stays zero for the carry cycle as well. The macros
  // skip the reads that give zero, except cs9, whose read data the ECO
  // revision's flagged count takes, so that its pins keep the same values.
  logic       command_enable;
  logic       command_access;
  logic       command_write;
  logic       address_load;
  logic [7:0] command_address;
  logic       command_zero;
  logic       add_load;
  logic       delta_load;

  assign command_enable = valid_q & (at_q[COLUMN_READ-2] | at_q[COLUMN_WRITE-2] | at_q[COLUMN_REREAD-2]);
  assign command_access = valid_q & ((at_q[COLUMN_READ-2] & ~first_row_q) | at_q[COLUMN_WRITE-2]
                                   | (at_q[COLUMN_REREAD-2] & ~reread_zero_q));
  assign command_write = valid_q & at_q[COLUMN_WRITE-2];
  assign command_address = at_q[COLUMN_REREAD-2] ? reread_column_q : column_q;
  assign command_zero = ((at_q[COLUMN_CAPTURE-1] | at_q[COLUMN_CARRY-1]) & first_row_q)
                      | ((at_q[COLUMN_RECAPTURE-1] | at_q[COLUMN_DELTA_CARRY-1]) & reread_zero_q);
  assign add_load = valid_q & at_q[COLUMN_ADD-2];
  assign delta_load = valid_q & at_q[COLUMN_DELTA-2];

  // The command address changes only at DESCRIPTOR, when the re-read address
  // comes in and in the cycle after, when it goes back
  assign address_load = at_q[DESCRIPTOR-1] | at_q[COLUMN_REREAD-3] | at_q[COLUMN_REREAD-2];

  // Sources of each slice's column bus inputs, -1 for none
  function automatic int bus_first_source(int m);
    case (m)
      1: return 0;
      2: return 9;
      3: return 4;
      6: return 1;
      7: return 6;
      8: return 3;
      default: return -1;
    endcase
  endfunction

  function automatic int bus_second_source(int m);
    case (m)
      1: return 2;
      2: return 5;
      7: return 8;
      default: return -1;
    endcase
  endfunction

  localparam int BUS_LAST = 7;

  // Slices and macros. Each carry goes straight to the slice above, which
  // registers it.
  logic                  add_carry [COLUMN_MACROS];
  logic                  delta_carry [COLUMN_MACROS];
  logic [BUS_BITS-1:0]   bus_word [COLUMN_MACROS];

  for (genvar m = 0; m < COLUMN_MACROS; m++) begin : u_cs
    localparam int WIDTH = (m == 9) ? 16 : 64;
    localparam int CHUNK_INDEX = macro_chunk(m);
    localparam bit CROSSING = field_crosses_into(m);

    logic             add_carry_in;
    logic             delta_carry_in;
    logic             sram_enable;
    logic             sram_write;
    logic [7:0]       sram_address;
    logic [WIDTH-1:0] sram_write_data;
    logic [WIDTH-1:0] sram_read_data;
    logic [BUS_BITS-1:0] bus_first;
    logic [BUS_BITS-1:0] bus_second;

    if (bus_first_source(m) >= 0) begin : g_bus_first
      assign bus_first = bus_word[bus_first_source(m)];
    end else begin : g_no_bus_first
      assign bus_first = '0;
    end

    if (bus_second_source(m) >= 0) begin : g_bus_second
      assign bus_second = bus_word[bus_second_source(m)];
    end else begin : g_no_bus_second
      assign bus_second = '0;
    end

    if (CROSSING) begin : g_carry
      assign add_carry_in = add_carry[macro_below(m)];
      assign delta_carry_in = delta_carry[macro_below(m)];
    end else begin : g_no_carry
      assign add_carry_in = 1'b0;
      assign delta_carry_in = 1'b0;
    end

    // cs9's capture flops stay on the free-running clock, since the ECO
    // revision's flagged count joins their clock leaf
    rxd_column_slice #(
      .MACRO        (m),
      .CAPTURE_GATE (m != 9)
    ) u_slice (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .addend_load     (at_q[ADDEND_BUS+CHUNK_INDEX-1]),
      .addend_data     (addend_bus_q),
      .command_enable  ((m == 9) ? command_enable : command_access),
      .command_write   (command_write),
      .address_load    (address_load),
      .command_address (command_address),
      .command_zero    (command_zero),
      .command_select  (at_q[COLUMN_DELTA-1+CHUNK_INDEX]),
      .add_load        (add_load),
      .delta_load      (delta_load),
      .add_carry_in    (add_carry_in),
      .add_carry_out   (add_carry[m]),
      .delta_carry_in  (delta_carry_in),
      .delta_carry_out (delta_carry[m]),
      .sram_enable     (sram_enable),
      .sram_write      (sram_write),
      .sram_address    (sram_address),
      .sram_write_data (sram_write_data),
      .sram_read_data  (sram_read_data),
      .bus_first       (bus_first),
      .bus_second      (bus_second),
      .bus_word        (bus_word[m])
    );

    if (m == 9) begin : g_narrow
      rxd_sram_256x16 u_sram (
        .clk        (clk),
        .enable     (sram_enable),
        .write      (sram_write),
        .address    (sram_address),
        .write_data (sram_write_data),
        .read_data  (sram_read_data)
      );
    end else begin : g_wide
      rxd_sram_256x64 u_sram (
        .clk        (clk),
        .enable     (sram_enable),
        .write      (sram_write),
        .address    (sram_address),
        .write_data (sram_write_data),
        .read_data  (sram_read_data)
      );
    end
  end

  // cs7's bus holds all ten slices' words
  if (COLUMN_MACROS != 10) begin : g_macros_check
    $error("rxd_column_sum: the column bus is built for ten macros");
  end

  assign column_bus = bus_word[BUS_LAST];

endmodule
