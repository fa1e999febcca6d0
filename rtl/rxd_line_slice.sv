// Capture and select slice at one line-buffer macro
module rxd_line_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // next command, registered here at the macro; the address and data are
  // taken only in command_load cycles
  input  logic        command_load,
  input  logic        command_enable,
  input  logic        command_write,
  input  logic [7:0]  command_address,
  input  logic [60:0] command_data,
  input  logic        command_select,

  // macro pins
  output logic        sram_enable,
  output logic        sram_write,
  output logic [7:0]  sram_address,
  output logic [63:0] sram_write_data,
  input  logic [63:0] sram_read_data,

  // row bus: the words of up to three other slices come in, and this
  // slice's gated word is ORed onto them
  input  logic [60:0] bus_west,
  input  logic [60:0] bus_east,
  input  logic [60:0] bus_north,
  output logic [60:0] bus_word
);

  logic        enable_q;
  logic        write_q;
  logic        select_q;
  logic        capture_load_q;
  logic [7:0]  address_q;
  logic [60:0] data_q;
  logic [60:0] capture_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      select_q <= 1'b0;
    end else begin
      enable_q <= command_enable;
      write_q <= command_write;
      select_q <= command_select;
    end
  end

  // address and write data
  logic command_clk;

  rxd_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_load),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    address_q <= command_address;
    data_q <= command_data;
  end

  // The macro holds its read data until its next read, so the capture flops
  // take it in the cycle after each read and hold the same value as if they
  // loaded every cycle. The gate stays open in reset for the same reason.
  logic capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_load_q <= 1'b1;
    end else begin
      capture_load_q <= enable_q & ~write_q;
    end
  end

  rxd_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_load_q),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_q <= sram_read_data[60:0];
  end

  assign sram_enable = enable_q;
  assign sram_write = write_q;
  assign sram_address = address_q;
  assign sram_write_data = {3'b000, data_q};

  assign bus_word = bus_west | bus_east | bus_north | (select_q ? capture_q : '0);

endmodule
