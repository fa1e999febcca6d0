// Forms the score word from a solver result and the strip's threshold and
// writes it to the output FIFO one cycle later. An invalid score is sent as
// +0.0 and is never anomalous. score_retired is the same pulse as the write,
// because the FIFO either stores or drops every word it is given.
module rxd_output
  import rxd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   result_valid,
  input  logic [31:0]            result_score,
  input  logic                   result_invalid,
  input  logic                   result_last_row,
  input  logic                   result_first_strip,
  input  logic [31:0]            threshold,
  output logic                   fifo_write,
  output logic [SCORE_WIDTH-1:0] fifo_data,
  output logic                   score_retired
);

  logic                   score_nan;
  logic                   threshold_nan;
  logic                   both_zero;
  logic                   magnitude_above;
  logic                   magnitude_below;
  logic                   above;
  logic                   anomaly;
  logic [SCORE_WIDTH-1:0] word;
  logic                   write_q;
  logic                   word_clk;
  logic [SCORE_WIDTH-1:0] word_q;

  // IEEE compare, score above threshold
  assign score_nan = (result_score[30:23] == 8'hFF) && (result_score[22:0] != '0);
  assign threshold_nan = (threshold[30:23] == 8'hFF) && (threshold[22:0] != '0);
  assign both_zero = (result_score[30:0] == '0) && (threshold[30:0] == '0);
  assign magnitude_above = result_score[30:0] > threshold[30:0];
  assign magnitude_below = result_score[30:0] < threshold[30:0];

  always_comb begin
    case ({result_score[31], threshold[31]})
      2'b00: above = magnitude_above;
      2'b01: above = !both_zero;
      2'b10: above = 1'b0;
      default: above = magnitude_below;
    endcase
  end

  assign anomaly = above && !score_nan && !threshold_nan && !result_invalid;

  // score word
  assign word[31:0] = result_invalid ? 32'h0000_0000 : result_score;
  assign word[32] = anomaly;
  assign word[33] = result_invalid;
  assign word[34] = result_last_row;
  assign word[35] = result_first_strip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= result_valid;
    end
  end

  rxd_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_q <= word;
  end

  assign fifo_write = write_q;
  assign fifo_data = word_q;
  assign score_retired = write_q;

endmodule
