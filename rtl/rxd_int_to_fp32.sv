// Signed integer to FP32, exact, round to nearest with ties to even. Four
// stages: magnitude, the coarse normalising shifts, the fine shifts with the
// rounding decision, then the rounding increment and packing.
module rxd_int_to_fp32 #(
  parameter int WIDTH = 34
) (
  input  logic [3:0]       stage_clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] value,
  output logic [31:0]      result
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int COARSE = LEVELS / 2;
  localparam int BIAS_TOP = 127 + WIDTH - 1;

  // magnitude
  logic             sign_q;
  logic [WIDTH-1:0] magnitude_q;

  always_ff @(posedge stage_clk[0]) begin
    sign_q <= value[WIDTH-1];
    magnitude_q <= value[WIDTH-1] ? WIDTH'(-value) : value;
  end

  // coarse shifts by 2^(LEVELS-1) down to 2^(LEVELS-COARSE)
  logic [WIDTH-1:0]  coarse;
  logic [LEVELS-1:0] coarse_count;
  logic              coarse_sign_q;
  logic [WIDTH-1:0]  coarse_q;
  logic [LEVELS-1:0] coarse_count_q;

  always_comb begin
    coarse = magnitude_q;
    coarse_count = '0;
    for (int level = LEVELS - 1; level >= LEVELS - COARSE; level--) begin
      if ((coarse >> (WIDTH - (1 << level))) == '0) begin
        coarse = coarse << (1 << level);
        coarse_count[level] = 1'b1;
      end
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    coarse_sign_q <= sign_q;
    coarse_q <= coarse;
    coarse_count_q <= coarse_count;
  end

  // fine shifts and the rounding decision
  logic [WIDTH-1:0]  normal;
  logic [LEVELS-1:0] count;
  logic              guard;
  logic              sticky;
  logic              fine_sign_q;
  logic              zero_q;
  logic              round_up_q;
  logic [22:0]       fraction_q;
  logic [7:0]        exponent_q;

  always_comb begin
    normal = coarse_q;
    count = coarse_count_q;
    for (int level = LEVELS - COARSE - 1; level >= 0; level--) begin
      if ((normal >> (WIDTH - (1 << level))) == '0) begin
        normal = normal << (1 << level);
        count[level] = 1'b1;
      end
    end
  end

  assign guard = normal[WIDTH-25];
  assign sticky = |normal[WIDTH-26:0];

  always_ff @(posedge stage_clk[2]) begin
    fine_sign_q <= coarse_sign_q;
    zero_q <= ~normal[WIDTH-1];
    fraction_q <= normal[WIDTH-2 -: 23];
    round_up_q <= guard & (sticky | normal[WIDTH-24]);
    exponent_q <= 8'(BIAS_TOP) - 8'(count);
  end

  // rounding and packing
  logic [23:0] rounded;
  logic [7:0]  exponent;
  logic [31:0] result_q;

  assign rounded = {1'b0, fraction_q} + {23'd0, round_up_q};
  assign exponent = exponent_q + {7'd0, rounded[23]};

  always_ff @(posedge stage_clk[3]) begin
    result_q <= zero_q ? 32'd0 : {fine_sign_q, exponent, rounded[22:0]};
  end

  assign result = result_q;

endmodule
