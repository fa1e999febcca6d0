// FP32 fused multiply-add of a solver lane, result = a*b + c rounded once
// (ties to even), with inputs of a zero exponent taken as zero and tiny
// results flushed to zero. Stage 1 unpacks the operands and finds the
// alignment, stage 2 forms the product in two halves while it shifts the
// addend, stage 3 adds the three, stage 4 normalizes and stage 5 rounds and
// packs, so every operation leaves the pipeline five cycles after issue.
module rxd_fma (
  input  logic        clk,
  input  logic        negate,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic [31:0] operand_c,
  output logic [31:0] result
);

  // The exact sum is held in a 76-bit word: bit 0 stands for any nonzero bits
  // shifted out below the window, bits 74:1 are the window and bit 75 is the
  // sign of the difference. The product occupies window bits 47:0 and an
  // unshifted addend bits 73:50, so a shift of 74 moves it wholly below.
  localparam int WINDOW = 74;
  localparam int WIDTH = WINDOW + 2;
  localparam int EXPONENT_OFFSET = 100;

  // Stage 1: unpack

  logic sign_a;
  logic sign_b;
  logic sign_c;
  logic [7:0] exponent_a;
  logic [7:0] exponent_b;
  logic [7:0] exponent_c;
  logic zero_a;
  logic zero_b;
  logic zero_c;
  logic infinite_a;
  logic infinite_b;
  logic infinite_c;
  logic nan_a;
  logic nan_b;
  logic nan_c;

  assign sign_a = operand_a[31];
  assign sign_b = operand_b[31];
  assign sign_c = operand_c[31];
  assign exponent_a = operand_a[30:23];
  assign exponent_b = operand_b[30:23];
  assign exponent_c = operand_c[30:23];
  assign zero_a = exponent_a == 8'd0;
  assign zero_b = exponent_b == 8'd0;
  assign zero_c = exponent_c == 8'd0;
  assign infinite_a = exponent_a == 8'hFF && operand_a[22:0] == 23'd0;
  assign infinite_b = exponent_b == 8'hFF && operand_b[22:0] == 23'd0;
  assign infinite_c = exponent_c == 8'hFF && operand_c[22:0] == 23'd0;
  assign nan_a = exponent_a == 8'hFF && operand_a[22:0] != 23'd0;
  assign nan_b = exponent_b == 8'hFF && operand_b[22:0] != 23'd0;
  assign nan_c = exponent_c == 8'hFF && operand_c[22:0] != 23'd0;

  // product and addend signs
  logic product_sign;
  logic product_zero;
  logic product_infinite;
  logic addend_sign;
  logic addend_zero;

  assign product_sign = sign_a ^ sign_b ^ negate;
  assign product_zero = zero_a || zero_b;
  assign product_infinite = infinite_a || infinite_b;
  assign addend_sign = sign_c;
  assign addend_zero = zero_c;

  // alignment of the addend against the product
  logic signed [10:0] shift_raw;
  logic signed [10:0] product_exponent;
  logic product_below;
  logic squash;
  logic [6:0] shift;

  assign product_exponent = 11'(exponent_a) + 11'(exponent_b) - 11'(EXPONENT_OFFSET);
  assign shift_raw = product_exponent - 11'(exponent_c);
  assign product_below = shift_raw < 0;

  // A product far below the addend, or none at all, only sets the sticky bit
  assign squash = !addend_zero && (product_zero || product_below);

  always_comb begin
    if (squash || product_below) begin
      shift = 7'd0;
    end else if (shift_raw > $signed(11'(WINDOW))) begin
      shift = 7'(WINDOW);
    end else begin
      shift = shift_raw[6:0];
    end
  end

  // exceptions
  logic special_nan;
  logic special_infinite;
  logic special_sign;
  logic zero_sign;

  assign special_nan = nan_a || nan_b || nan_c
                       || (infinite_a && zero_b) || (infinite_b && zero_a)
                       || (product_infinite && infinite_c && product_sign != sign_c);
  assign special_infinite = product_infinite || infinite_c;
  assign special_sign = product_infinite ? product_sign : sign_c;
  assign zero_sign = product_zero && addend_zero && product_sign && addend_sign;

  // stage 1 registers
  logic [23:0] s1_mantissa_a;
  logic [22:0] s1_fraction_b;
  logic [23:0] s1_mantissa_c;
  logic [6:0] s1_shift;
  logic signed [9:0] s1_exponent;
  logic s1_product_sticky;
  logic s1_subtract;
  logic s1_product_sign;
  logic s1_nan;
  logic s1_infinite;
  logic s1_special_sign;
  logic s1_zero_sign;

  always_ff @(posedge clk) begin
    if (product_zero || squash) begin
      s1_mantissa_a <= 24'd0;
    end else begin
      s1_mantissa_a <= {1'b1, operand_a[22:0]};
    end
    s1_fraction_b <= operand_b[22:0];
    s1_mantissa_c <= zero_c ? 24'd0 : {1'b1, operand_c[22:0]};
    s1_exponent <= squash ? 10'(exponent_c) : product_exponent[9:0];
    s1_shift <= shift;
    s1_product_sticky <= squash && !product_zero;
    s1_subtract <= product_sign ^ addend_sign;
    s1_product_sign <= product_sign;
    s1_nan <= special_nan;
    s1_infinite <= special_infinite;
    s1_special_sign <= special_sign;
    s1_zero_sign <= zero_sign;
  end

  // Stage 2: product and aligned addend

  // Two 24x12 halves keep the full-width carry chain out of this stage
  logic [35:0] product_high;
  logic [35:0] product_low;

  assign product_high = s1_mantissa_a * {1'b1, s1_fraction_b[22:12]};
  assign product_low = s1_mantissa_a * s1_fraction_b[11:0];

  // addend alignment
  logic [WINDOW+23:0] aligned;
  logic [WIDTH-1:0] addend_word;

  assign aligned = {s1_mantissa_c, WINDOW'(0)} >> s1_shift;
  assign addend_word = {1'b0, aligned[WINDOW+23:24], |aligned[23:0]} ^ {WIDTH{s1_subtract}};

  // stage 2 registers
  logic [35:0] s2_product_high;
  logic [35:0] s2_product_low;
  logic [WIDTH-1:0] s2_addend;
  logic signed [9:0] s2_exponent;
  logic s2_product_sticky;
  logic s2_subtract;
  logic s2_product_sign;
  logic s2_nan;
  logic s2_infinite;
  logic s2_special_sign;
  logic s2_zero_sign;

  always_ff @(posedge clk) begin
    s2_product_high <= product_high;
    s2_product_low <= product_low;
    s2_addend <= addend_word;
    s2_exponent <= s1_exponent;
    s2_product_sticky <= s1_product_sticky;
    s2_subtract <= s1_subtract;
    s2_product_sign <= s1_product_sign;
    s2_nan <= s1_nan;
    s2_infinite <= s1_infinite;
    s2_special_sign <= s1_special_sign;
    s2_zero_sign <= s1_zero_sign;
  end

  // Stage 3: add

  logic [WIDTH-1:0] add_x;
  logic [WIDTH-1:0] add_y;
  logic [WIDTH-1:0] total;
  logic [WIDTH-1:0] total_plus_one;
  logic negative;
  logic [WIDTH-2:0] magnitude;

  assign add_x = {(WIDTH - 49)'(0), s2_product_high, 12'd0, s2_product_sticky};
  assign add_y = {(WIDTH - 37)'(0), s2_product_low, 1'b0};
  assign total = add_x + add_y + s2_addend;
  assign total_plus_one = add_x + add_y + s2_addend + WIDTH'(1);

  // With the addend inverted, total is the difference minus one, and its
  // complement is the magnitude when the difference is not positive
  assign negative = s2_subtract && total[WIDTH-1];

  always_comb begin
    if (negative) begin
      magnitude = ~total[WIDTH-2:0];
    end else if (s2_subtract) begin
      magnitude = total_plus_one[WIDTH-2:0];
    end else begin
      magnitude = total[WIDTH-2:0];
    end
  end

  // stage 3 registers
  logic [WIDTH-2:0] s3_magnitude;
  logic signed [9:0] s3_exponent;
  logic s3_sign;
  logic s3_nan;
  logic s3_infinite;
  logic s3_special_sign;
  logic s3_zero_sign;

  always_ff @(posedge clk) begin
    s3_magnitude <= magnitude;
    s3_exponent <= s2_exponent;
    s3_sign <= s2_product_sign ^ negative;
    s3_nan <= s2_nan;
    s3_infinite <= s2_infinite;
    s3_special_sign <= s2_special_sign;
    s3_zero_sign <= s2_zero_sign;
  end

  // Stage 4: normalize

  // leading zeros of the magnitude, padded to 128 bits below
  logic [127:0] padded;
  logic [6:0] leading_zeros;
  logic magnitude_zero;

  assign padded = {s3_magnitude, (128 - (WIDTH - 1))'(0)};

  logic [6:0][127:0] count_tree;
  logic [6:0][127:0] zero_tree;

  for (genvar group = 0; group < 64; group++) begin : g_count_pair
    assign zero_tree[0][group] = !padded[2 * group + 1] && !padded[2 * group];
    assign count_tree[0][group] = !padded[2 * group + 1];
  end

  for (genvar level = 1; level < 7; level++) begin : g_count_level
    localparam int GROUPS = 64 >> level;
    localparam int BITS = level + 1;
    for (genvar group = 0; group < GROUPS; group++) begin : g_count_group
      logic high_zero;
      logic [BITS-2:0] high_count;
      logic [BITS-2:0] low_count;
      assign high_zero = zero_tree[level - 1][2 * group + 1];
      assign high_count = count_tree[level - 1][(2 * group + 1) * (BITS - 1) +: BITS - 1];
      assign low_count = count_tree[level - 1][2 * group * (BITS - 1) +: BITS - 1];
      assign zero_tree[level][group] = high_zero && zero_tree[level - 1][2 * group];
      assign count_tree[level][group * BITS +: BITS] = high_zero ? {1'b1, low_count} : {1'b0, high_count};
    end
    assign zero_tree[level][127:GROUPS] = '0;
    assign count_tree[level][127:GROUPS * BITS] = '0;
  end

  assign zero_tree[0][127:64] = '0;
  assign count_tree[0][127:64] = '0;
  assign leading_zeros = count_tree[6][6:0];
  assign magnitude_zero = zero_tree[6][0];

  logic [WIDTH-2:0] normalized;

  assign normalized = s3_magnitude << leading_zeros;

  // The sticky bit is found beside the shift: bit i lies 25 or more places
  // below the leading one when some bit 25 places higher or more is set
  logic [WIDTH-2:25] leading_or;
  logic [WIDTH-27:0] below_round;

  for (genvar i = 25; i < WIDTH - 1; i++) begin : g_leading_or
    assign leading_or[i] = |s3_magnitude[WIDTH-2:i];
  end

  for (genvar i = 0; i < WIDTH - 26; i++) begin : g_below_round
    assign below_round[i] = s3_magnitude[i] && leading_or[i + 25];
  end

  // stage 4 registers
  logic [23:0] s4_mantissa;
  logic s4_guard;
  logic s4_sticky;
  logic signed [9:0] s4_exponent;
  logic [6:0] s4_leading_zeros;
  logic s4_sign;
  logic s4_zero;
  logic s4_nan;
  logic s4_infinite;
  logic s4_special_sign;
  logic s4_zero_sign;

  always_ff @(posedge clk) begin
    s4_mantissa <= normalized[WIDTH-2 -: 24];
    s4_guard <= normalized[WIDTH-26];
    s4_sticky <= |below_round;
    s4_exponent <= s3_exponent;
    s4_leading_zeros <= leading_zeros;
    s4_sign <= s3_sign;
    s4_zero <= magnitude_zero;
    s4_nan <= s3_nan;
    s4_infinite <= s3_infinite;
    s4_special_sign <= s3_special_sign;
    s4_zero_sign <= s3_zero_sign;
  end

  // Stage 5: round and pack

  logic signed [9:0] exponent;
  logic round_up;
  logic carry;
  logic [22:0] final_fraction;
  logic signed [9:0] exponent_up;
  logic [7:0] final_exponent;
  logic tiny;
  logic huge;
  logic [31:0] packed_result;

  assign exponent = s4_exponent - 10'(s4_leading_zeros);

  // Rounding carries out of the mantissa only when it is all ones
  assign round_up = s4_guard && (s4_sticky || s4_mantissa[0]);
  assign carry = round_up && &s4_mantissa;
  assign final_fraction = s4_mantissa[22:0] + 23'(round_up);
  assign exponent_up = exponent + 10'sd1;
  assign final_exponent = carry ? exponent_up[7:0] : exponent[7:0];
  assign tiny = carry ? exponent < 10'sd0 : exponent < 10'sd1;
  assign huge = carry ? exponent > 10'sd253 : exponent > 10'sd254;

  always_comb begin
    if (s4_nan) begin
      packed_result = 32'h7FC0_0000;
    end else if (s4_infinite) begin
      packed_result = {s4_special_sign, 8'hFF, 23'd0};
    end else if (s4_zero) begin
      packed_result = {s4_zero_sign, 31'd0};
    end else if (tiny) begin
      packed_result = {s4_sign, 31'd0};
    end else if (huge) begin
      packed_result = {s4_sign, 8'hFF, 23'd0};
    end else begin
      packed_result = {s4_sign, final_exponent, final_fraction};
    end
  end

  always_ff @(posedge clk) begin
    result <= packed_result;
  end

endmodule
