// Outer products of one pixel a cycle: six linear terms and 21 products. The
// pixel is registered here as it arrives from the row select across the
// centre, and its products are registered one cycle later.
module rxd_outer_product (
  input  logic         clk,
  input  logic         rst_n,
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

  always_ff @(posedge clk) begin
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

  always_ff @(posedge clk) begin
    terms_q <= terms_next;
  end

  assign received = pixel_q;
  assign terms = terms_q;

endmodule
