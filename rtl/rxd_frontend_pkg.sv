// Front-end schedule and column-word layout
package rxd_frontend_pkg;

  // pixel word and outer-product fields
  localparam int COMPONENTS = 6;
  localparam int PRODUCTS = 21;
  localparam int FIELDS = COMPONENTS + PRODUCTS;
  localparam int SCORE_BITS = 10;
  localparam int FLAG_BIT = 60;
  localparam int PRODUCT_BITS = 20;
  localparam int TERM_BITS = COMPONENTS * SCORE_BITS + PRODUCTS * PRODUCT_BITS;

  // column-sum word: six 14-bit linear fields, then 21 24-bit product fields
  localparam int LINEAR_SUM_BITS = 14;
  localparam int PRODUCT_SUM_BITS = 24;
  localparam int COLUMN_BITS = COMPONENTS * LINEAR_SUM_BITS + PRODUCTS * PRODUCT_SUM_BITS;
  localparam int COLUMN_MACROS = 10;
  localparam int CHUNK_BITS = 64;
  localparam int SIGN_BITS = 4;
  localparam int BUS_BITS = CHUNK_BITS + SIGN_BITS;

  // covariance former widths
  localparam int GUARD_LINEAR_BITS = 12;
  localparam int GUARD_PRODUCT_BITS = 21;
  localparam int SUM_LINEAR_BITS = 17;
  localparam int SUM_PRODUCT_BITS = 26;
  localparam int A_BITS = 34;

  // Schedule, in clk_core cycles after the cycle in which step_start admitted
  // the pixel. A register "at cycle t" holds its new value from cycle t on.
  // Every offset is fixed, so every unit keeps its own chain of delayed
  // token_start pulses. The windows between producers and consumers are set
  // for the shortest step, 12 cycles at ten lanes.
  localparam int MIN_STEP = 12;
  localparam int TOKEN = 1;

  // line buffer: read of four macros, write one cycle later, row bus order
  localparam int LINE_READ = 3;
  localparam int LINE_WRITE = 4;
  localparam int ROW_ARRIVING = 4;
  localparam int ROW_LEAVING = 5;
  localparam int ROW_GUARD = 13;

  // Outer products two cycles after the row select: the pixel crosses the
  // centre into a register at the multipliers, which fill the terms register
  // one cycle later
  localparam int PRODUCT_ARRIVING = ROW_ARRIVING + 2;
  localparam int PRODUCT_LEAVING = ROW_LEAVING + 2;
  localparam int PRODUCT_GUARD = ROW_GUARD + 2;

  // Column sums: addend chunk j on the addend bus at ADDEND_BUS + j. The read
  // of column c is followed by the carry between neighbouring slices, the add
  // into the write-data register and the write-back, four cycles from the
  // read edge to the write edge. The change against the re-read column takes
  // a carry cycle and a subtract cycle as well.
  localparam int DIFFERENCE = PRODUCT_LEAVING + 1;
  localparam int ADDEND_BUS = DIFFERENCE + 1;
  localparam int COLUMN_READ = ADDEND_BUS + COLUMN_MACROS - 1;
  localparam int COLUMN_CAPTURE = COLUMN_READ + 1;
  localparam int COLUMN_CARRY = COLUMN_READ + 2;
  localparam int COLUMN_ADD = COLUMN_READ + 3;
  localparam int COLUMN_WRITE = COLUMN_READ + 4;
  localparam int COLUMN_REREAD = COLUMN_READ + 5;
  localparam int COLUMN_RECAPTURE = COLUMN_READ + 6;
  localparam int COLUMN_DELTA_CARRY = COLUMN_READ + 7;
  localparam int COLUMN_DELTA = COLUMN_READ + 8;

  // Covariance former: delta chunk j in the chunk register at CHUNK + j. The
  // guard column and the centre pixel move down their delay lines at
  // GUARD_SHIFT. That must come after the guard column is complete, before
  // the next token moves its centre pixel in (ROW_GUARD + 1 + MIN_STEP), and
  // no earlier than one step before the background takes them, which leaves
  // exactly one cycle at the shortest step.
  localparam int CHUNK = COLUMN_DELTA + 1;
  localparam int BACKGROUND = CHUNK + COLUMN_MACROS + 1;
  localparam int GUARD_SHIFT = BACKGROUND - MIN_STEP;
  localparam int LOAD_SELECT = BACKGROUND;
  localparam int WORD_STAGES = 7;
  localparam int LOAD_FIRST = LOAD_SELECT + WORD_STAGES;
  localparam int LOAD_LAST = LOAD_FIRST + rxd_pkg::LOAD_CYCLES - 1;

  // Product index k of components (i, j), i >= j, is i(i+1)/2 + j
  function automatic int product_first(int k);
    int i;
    i = 0;
    for (int row = 0; row < COMPONENTS; row++) begin
      if (row * (row + 1) / 2 <= k) begin
        i = row;
      end
    end
    return i;
  endfunction

  function automatic int product_second(int k);
    return k - product_first(k) * (product_first(k) + 1) / 2;
  endfunction

  // Field f of the column word: linear sums 0 to 5, then products 0 to 20
  function automatic int field_low(int f);
    return (f < COMPONENTS) ? LINEAR_SUM_BITS * f
                            : COMPONENTS * LINEAR_SUM_BITS + PRODUCT_SUM_BITS * (f - COMPONENTS);
  endfunction

  function automatic int field_width(int f);
    return (f < COMPONENTS) ? LINEAR_SUM_BITS : PRODUCT_SUM_BITS;
  endfunction

  function automatic int field_high(int f);
    return field_low(f) + field_width(f) - 1;
  endfunction

  // Word bits [383:0] are cs0 to cs5, [395:384] cs9, [587:396] cs6 to cs8
  function automatic int bit_macro(int b);
    if (b < 384) begin
      return b / 64;
    end
    if (b < 396) begin
      return 9;
    end
    return 6 + (b - 396) / 64;
  endfunction

  function automatic int bit_offset(int b);
    if (b < 384) begin
      return b % 64;
    end
    if (b < 396) begin
      return b - 384;
    end
    return (b - 396) % 64;
  endfunction

  // Chunks go over the buses in word-bit order: cs0 to cs5, cs9, cs6 to cs8
  function automatic int chunk_macro(int j);
    if (j < 6) begin
      return j;
    end
    if (j == 6) begin
      return 9;
    end
    return j - 1;
  endfunction

  function automatic int macro_chunk(int m);
    if (m < 6) begin
      return m;
    end
    if (m == 9) begin
      return 6;
    end
    return m + 1;
  endfunction

  function automatic int chunk_low(int j);
    if (j < 6) begin
      return 64 * j;
    end
    if (j == 6) begin
      return 384;
    end
    return 396 + 64 * (j - 7);
  endfunction

  function automatic int chunk_width(int j);
    return (j == 6) ? 12 : 64;
  endfunction

  function automatic int bit_chunk(int b);
    return macro_chunk(bit_macro(b));
  endfunction

  // Top bits of the fields that end in macro m
  function automatic logic [63:0] field_top_mask(int m);
    logic [63:0] mask;
    mask = '0;
    for (int f = 0; f < FIELDS; f++) begin
      if (bit_macro(field_high(f)) == m) begin
        mask[bit_offset(field_high(f))] = 1'b1;
      end
    end
    return mask;
  endfunction

  // Top bits of the linear fields that end in macro m
  function automatic logic [63:0] linear_top_mask(int m);
    logic [63:0] mask;
    mask = '0;
    for (int f = 0; f < COMPONENTS; f++) begin
      if (bit_macro(field_high(f)) == m) begin
        mask[bit_offset(field_high(f))] = 1'b1;
      end
    end
    return mask;
  endfunction

  // Position of linear field f's sign among the sign bits of its top macro
  function automatic int linear_sign_index(int f);
    int index;
    index = 0;
    for (int g = 0; g < f; g++) begin
      if (bit_macro(field_high(g)) == bit_macro(field_high(f))) begin
        index++;
      end
    end
    return index;
  endfunction

  // A field runs on from the macro below into macro m
  function automatic bit field_crosses_into(int m);
    bit crosses;
    crosses = 1'b0;
    for (int f = 0; f < FIELDS; f++) begin
      if (bit_macro(field_low(f)) != m && bit_macro(field_high(f)) == m) begin
        crosses = 1'b1;
      end
    end
    return crosses;
  endfunction

  // Macro holding the word bit just below macro m's bit 0
  function automatic int macro_below(int m);
    if (m == 0 || m == 6) begin
      return -1;
    end
    if (m == 9) begin
      return 5;
    end
    return m - 1;
  endfunction

endpackage
