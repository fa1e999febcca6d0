// The input unit beside a mutant of itself, on the same inputs. Every output
// must match in every cycle, valid or not, and the reset is a free input, so
// a reset of any length, also one with no clock edge, is covered. The scan
// enable is a free input too, shared by both.
module input_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        pix_valid,
  input logic [63:0] pix_data,
  input logic        score_retired,
  input logic [5:0]  fifo_free,
  input logic        flush_busy
);

  localparam int LANE_BITS = rxd_pkg::LANE_BITS;
  localparam int WIDTH = 1 + 1 + LANE_BITS + 32 + 1 + 8 + 1 + 1 + 61 + 4 + 4 + 8 + 1 + 1 + 1 + LANE_BITS;

  logic [WIDTH-1:0] clean_outputs;
  logic [WIDTH-1:0] mutant_outputs;

  rxd_input u_clean (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .pix_valid         (pix_valid),
    .pix_data          (pix_data),
    .pix_ready         (clean_outputs[0]),
    .score_retired     (score_retired),
    .fifo_free         (fifo_free),
    .flush_busy        (flush_busy),
    .step_start        (clean_outputs[1]),
    .step_lane         (clean_outputs[2 +: LANE_BITS]),
    .threshold         (clean_outputs[2 + LANE_BITS +: 32]),
    .window_seven      (clean_outputs[34 + LANE_BITS]),
    .line_last         (clean_outputs[35 + LANE_BITS +: 8]),
    .token_start       (clean_outputs[43 + LANE_BITS]),
    .token_valid       (clean_outputs[44 + LANE_BITS]),
    .token_pixel       (clean_outputs[45 + LANE_BITS +: 61]),
    .token_row         (clean_outputs[106 + LANE_BITS +: 4]),
    .token_slot        (clean_outputs[110 + LANE_BITS +: 4]),
    .token_column      (clean_outputs[114 + LANE_BITS +: 8]),
    .token_score       (clean_outputs[122 + LANE_BITS]),
    .token_last_row    (clean_outputs[123 + LANE_BITS]),
    .token_first_strip (clean_outputs[124 + LANE_BITS]),
    .token_lane        (clean_outputs[125 + LANE_BITS +: LANE_BITS])
  );

  rxd_input_mutant u_mutant (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .pix_valid         (pix_valid),
    .pix_data          (pix_data),
    .pix_ready         (mutant_outputs[0]),
    .score_retired     (score_retired),
    .fifo_free         (fifo_free),
    .flush_busy        (flush_busy),
    .step_start        (mutant_outputs[1]),
    .step_lane         (mutant_outputs[2 +: LANE_BITS]),
    .threshold         (mutant_outputs[2 + LANE_BITS +: 32]),
    .window_seven      (mutant_outputs[34 + LANE_BITS]),
    .line_last         (mutant_outputs[35 + LANE_BITS +: 8]),
    .token_start       (mutant_outputs[43 + LANE_BITS]),
    .token_valid       (mutant_outputs[44 + LANE_BITS]),
    .token_pixel       (mutant_outputs[45 + LANE_BITS +: 61]),
    .token_row         (mutant_outputs[106 + LANE_BITS +: 4]),
    .token_slot        (mutant_outputs[110 + LANE_BITS +: 4]),
    .token_column      (mutant_outputs[114 + LANE_BITS +: 8]),
    .token_score       (mutant_outputs[122 + LANE_BITS]),
    .token_last_row    (mutant_outputs[123 + LANE_BITS]),
    .token_first_strip (mutant_outputs[124 + LANE_BITS]),
    .token_lane        (mutant_outputs[125 + LANE_BITS +: LANE_BITS])
  );

  always_comb begin
    assert (clean_outputs == mutant_outputs);
  end

  // The state matches too, but for the mutated register, which may differ only
  // while its partner in push is low. Proved with the outputs, these make the
  // induction close within a few cycles. A control mutant is judged at the
  // outputs alone.
`ifndef OUTPUTS_ONLY
  always_comb begin
`ifdef MUTATED_PORT_VALID
    assert (u_clean.port_valid_q == u_mutant.port_valid_q || !u_clean.ready_last_q);
`else
    assert (u_clean.port_valid_q == u_mutant.port_valid_q);
`endif
`ifdef MUTATED_READY_LAST
    assert (u_clean.ready_last_q == u_mutant.ready_last_q || !u_clean.port_valid_q);
`else
    assert (u_clean.ready_last_q == u_mutant.ready_last_q);
`endif
    assert (u_clean.port_data_q == u_mutant.port_data_q);
    assert (u_clean.skid_count_q == u_mutant.skid_count_q);
    assert (u_clean.skid_data_q[0] == u_mutant.skid_data_q[0]);
    assert (u_clean.skid_data_q[1] == u_mutant.skid_data_q[1]);
    assert (u_clean.enabled_q == u_mutant.enabled_q);
    assert (u_clean.ready_q == u_mutant.ready_q);
    assert (u_clean.step_count_q == u_mutant.step_count_q);
    assert (u_clean.step_start_q == u_mutant.step_start_q);
    assert (u_clean.step_lane_q == u_mutant.step_lane_q);
    assert (u_clean.threshold_q == u_mutant.threshold_q);
    assert (u_clean.window_seven_q == u_mutant.window_seven_q);
    assert (u_clean.line_last_q == u_mutant.line_last_q);
    assert (u_clean.strip_open_q == u_mutant.strip_open_q);
    assert (u_clean.column_q == u_mutant.column_q);
    assert (u_clean.row_q == u_mutant.row_q);
    assert (u_clean.slot_q == u_mutant.slot_q);
    assert (u_clean.in_flight_q == u_mutant.in_flight_q);
    assert (u_clean.drain_q == u_mutant.drain_q);
    assert (u_clean.retired_q == u_mutant.retired_q);
  end
`endif

endmodule
