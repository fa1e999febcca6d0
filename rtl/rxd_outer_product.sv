// Outer products of one pixel a cycle: six linear terms and 21 products. The
// pixel is registered here as it arrives from the row select across the
// centre, and its products are registered one cycle later. Both registers
// are clocked only in the cycles in which their inputs can change, and
// row_change marks the pixel register's cycles one cycle ahead.
module rxd_outer_product (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         row_change,
  input  logic [60:0]  pixel,

  // the pixel as registered here, flag included
  output logic [60:0]  received,

  // linear term k in [10k+9:10k], product k in [60+20k+19:60+20k]
  output logic [479:0] terms
);

  import rxd_frontend_pkg::*;

  logic [60:0]          pixel_q;
  logic [TERM_BITS-1:0] terms_q;
  logic [TERM_BITS-1:0] terms_next;

  // Load windows, the terms' one cycle after the pixel's. Both gates stay
  // open in reset, so that the registers take the zeros of the idle row
  // select as if they loaded every cycle.
  logic pixel_load_q;
  logic terms_load_q;
  logic pixel_clk;
  logic terms_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_load_q <= 1'b1;
      terms_load_q <= 1'b1;
    end else begin
      pixel_load_q <= row_change;
      terms_load_q <= pixel_load_q;
    end
  end

  rxd_clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (pixel_load_q),
    .test_enable (scan_en),
    .gated_clk   (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    pixel_q <= pixel;
  end

  assign terms_next[COMPONENTS*SCORE_BITS-1:0] = pixel_q[59:0];

  for (genvar k = 0; k < PRODUCTS; k++) begin : g_product
    localparam int FIRST = product_first(k);
    localparam int SECOND = product_second(k);

    logic signed [SCORE_BITS-1:0]   first_score;
    logic signed [SCORE_BITS-1:0]   second_score;
    logic signed [PRODUCT_BITS-1:0] product;

    assign first_score = pixel_q[SCORE_BITS*FIRST +: SCORE_BITS];
    assign second_score = pixel_q[SCORE_BITS*SECOND +: SCORE_BITS];
    assign product = first_score * second_score;
    assign terms_next[COMPONENTS*SCORE_BITS + PRODUCT_BITS*k +: PRODUCT_BITS] = product;
  end

  rxd_clock_gate u_terms_gate (
    .clk         (clk),
    .enable      (terms_load_q),
    .test_enable (scan_en),
    .gated_clk   (terms_clk)
  );

  always_ff @(posedge terms_clk) begin
    terms_q <= terms_next;
  end

  assign received = pixel_q;
  assign terms = terms_q;

endmodule
