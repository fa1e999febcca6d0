// Access count of one SRAM macro, bound to the kit's macro models for the power breakdown
module power_sram_count (
  input logic clk,
  input logic enable,
  input logic write,
  input logic read
);

  longint cycles = 0;
  longint enabled = 0;
  longint reads = 0;
  longint writes = 0;
  longint idle = 0;
  longint both = 0;
  longint unknown = 0;

  // sampled at the edge on which the macro acts
  always @(posedge clk) begin
    cycles++;
    if (enable === 1'b1) begin
      enabled++;
      if (read === 1'b1 && write === 1'b0) begin
        reads++;
      end else if (write === 1'b1 && read === 1'b0) begin
        writes++;
      end else if (write === 1'b0 && read === 1'b0) begin
        idle++;
      end else if (write === 1'b1 && read === 1'b1) begin
        both++;
      end else begin
        unknown++;
      end
    end else if (enable !== 1'b0) begin
      unknown++;
    end
  end

  final begin
    $display("SRAM_COUNT %m cycles %0d enabled %0d read %0d write %0d idle %0d both %0d unknown %0d",
             cycles, enabled, reads, writes, idle, both, unknown);
  end

endmodule

bind RM_IHPSG13_1P_256x64_c2_bm_bist power_sram_count u_power_count (
  .clk    (A_CLK),
  .enable (A_MEN),
  .write  (A_WEN),
  .read   (A_REN)
);

bind RM_IHPSG13_1P_256x16_c2_bm_bist power_sram_count u_power_count (
  .clk    (A_CLK),
  .enable (A_MEN),
  .write  (A_WEN),
  .read   (A_REN)
);
