// Add slice at one column-sum macro. The capture flops sit at the macro's
// outputs and the command and write-data flops drive its inputs. Each field
// is added on its own, so no carry chain is longer than a field. A field that
// runs on into the next macro passes its carry to that macro's slice, which
// registers it and adds it in the following cycle. The same structure forms
// the change of each field between the written column and the re-read one
// for the covariance former.
module rxd_column_slice #(
  parameter int MACRO = 0,
  parameter int WIDTH = (MACRO == 9) ? 16 : 64,
  parameter bit CAPTURE_GATE = 1'b1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // addend from the addend bus
  input  logic                addend_load,
  input  logic [63:0]         addend_data,

  // next command, registered here at the macro
  input  logic                command_enable,
  input  logic                command_write,
  input  logic                address_load,
  input  logic [7:0]          command_address,
  input  logic                command_zero,
  input  logic                command_select,
  input  logic                add_load,
  input  logic                delta_load,

  // carries of the field that runs on from the macro below, and into the macro above
  input  logic                add_carry_in,
  output logic                add_carry_out,
  input  logic                delta_carry_in,
  output logic                delta_carry_out,

  // macro pins
  output logic                sram_enable,
  output logic                sram_write,
  output logic [7:0]          sram_address,
  output logic [WIDTH-1:0]    sram_write_data,
  input  logic [WIDTH-1:0]    sram_read_data,

  // column bus: the buses of up to two other slices come in, and this
  // slice's gated change is ORed onto them; [67:64] the signs of
  // linear-field changes
  input  logic [67:0]         bus_first,
  input  logic [67:0]         bus_second,
  output logic [67:0]         bus_word
);

  import rxd_frontend_pkg::*;

  localparam int USED = (MACRO == 9) ? 12 : 64;
  localparam logic [63:0] FIELD_TOP = field_top_mask(MACRO);
  localparam logic [63:0] LINEAR_TOP = linear_top_mask(MACRO);
  localparam logic [USED-1:0] TOP = FIELD_TOP[USED-1:0];
  localparam bit CARRY_IN = field_crosses_into(MACRO);
  localparam bit CARRY_OUT = !TOP[USED-1];

  function automatic int signs_below(int position);
    int count;
    count = 0;
    for (int i = 0; i < position; i++) begin
      if (LINEAR_TOP[i]) begin
        count++;
      end
    end
    return count;
  endfunction

  localparam int SIGNS = signs_below(USED);

  // Segments: the bits of one field within this macro. A segment ends at a
  // field's top bit or at the macro's last bit.
  function automatic int segment_count();
    int count;
    count = 0;
    for (int i = 0; i < USED; i++) begin
      if (TOP[i] || i == USED - 1) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int segment_high(int segment);
    int count;
    count = 0;
    for (int i = 0; i < USED; i++) begin
      if (TOP[i] || i == USED - 1) begin
        if (count == segment) begin
          return i;
        end
        count++;
      end
    end
    return USED - 1;
  endfunction

  function automatic int segment_low(int segment);
    return (segment == 0) ? 0 : segment_high(segment - 1) + 1;
  endfunction

  localparam int SEGMENTS = segment_count();

  // command flops
  logic       enable_q;
  logic       write_q;
  logic       zero_q;
  logic       select_q;
  logic       addend_load_q;
  logic       add_load_q;
  logic       delta_load_q;
  logic [7:0] address_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      zero_q <= 1'b0;
      select_q <= 1'b0;
      addend_load_q <= 1'b0;
      add_load_q <= 1'b0;
      delta_load_q <= 1'b0;
    end else begin
      enable_q <= command_enable;
      write_q <= command_write;
      zero_q <= command_zero;
      select_q <= command_select;
      addend_load_q <= addend_load;
      add_load_q <= add_load;
      delta_load_q <= delta_load;
    end
  end

  // The command address changes only in the cycles that address_load marks
  // one cycle ahead, so the address is clocked only then and holds the same
  // value as if it loaded every cycle. Both gates here stay open in reset for
  // the same reason.
  logic address_load_q;
  logic address_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_load_q <= 1'b1;
    end else begin
      address_load_q <= address_load;
    end
  end

  rxd_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_load_q),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address_q <= command_address;
  end

  // Capture. The macro holds its read data until its next read, so the
  // captured word stays for the carry cycle and the add, and the capture
  // flops need their clock only in the cycle after a read.
  logic            capture_clk;
  logic [USED-1:0] capture_q;
  logic [USED-1:0] old_value;

  if (CAPTURE_GATE) begin : g_capture_gate
    logic capture_load_q;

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
  end else begin : g_capture_free
    assign capture_clk = clk;
  end

  always_ff @(posedge capture_clk) begin
    capture_q <= sram_read_data[USED-1:0];
  end

  assign old_value = zero_q ? '0 : capture_q;

  // addend
  logic            addend_clk;
  logic [USED-1:0] addend_q;

  rxd_clock_gate u_addend_gate (
    .clk         (clk),
    .enable      (addend_load_q),
    .test_enable (scan_en),
    .gated_clk   (addend_clk)
  );

  always_ff @(posedge addend_clk) begin
    addend_q <= addend_data[USED-1:0];
  end

  // Field add and field delta, one adder a segment. The delta new - old is
  // the complement of (~new + old).
  logic            add_clk;
  logic            delta_clk;
  logic [USED-1:0] sum;
  logic [USED-1:0] sum_q;
  logic [USED-1:0] delta;
  logic [USED-1:0] delta_q;

  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_segment
    localparam int LOW = segment_low(segment);
    localparam int HIGH = segment_high(segment);
    localparam int BITS = HIGH - LOW + 1;

    logic          add_carry;
    logic          delta_carry;
    logic [BITS:0] add_total;
    logic [BITS:0] delta_total;

    // The carry from the macro below is taken every cycle. It is formed in
    // the cycle in which the read or re-read is captured and used in the next.
    if (CARRY_IN && segment == 0) begin : g_carry_in
      logic add_carry_q;
      logic delta_carry_q;

      always_ff @(posedge clk) begin
        add_carry_q <= add_carry_in;
        delta_carry_q <= delta_carry_in;
      end

      assign add_carry = add_carry_q;
      assign delta_carry = delta_carry_q;
    end else begin : g_no_carry_in
      assign add_carry = 1'b0;
      assign delta_carry = 1'b0;
    end

    assign add_total = {1'b0, old_value[HIGH:LOW]} + {1'b0, addend_q[HIGH:LOW]} + {{BITS{1'b0}}, add_carry};
    assign delta_total = {1'b0, ~sum_q[HIGH:LOW]} + {1'b0, old_value[HIGH:LOW]} + {{BITS{1'b0}}, delta_carry};
    assign sum[HIGH:LOW] = add_total[BITS-1:0];
    assign delta[HIGH:LOW] = ~delta_total[BITS-1:0];

    if (CARRY_OUT && segment == SEGMENTS - 1) begin : g_carry_out
      assign add_carry_out = add_total[BITS];
      assign delta_carry_out = delta_total[BITS];
    end
  end

  if (!CARRY_OUT) begin : g_no_carry_out
    assign add_carry_out = 1'b0;
    assign delta_carry_out = 1'b0;
  end

  rxd_clock_gate u_add_gate (
    .clk         (clk),
    .enable      (add_load_q),
    .test_enable (scan_en),
    .gated_clk   (add_clk)
  );

  always_ff @(posedge add_clk) begin
    sum_q <= sum;
  end

  rxd_clock_gate u_delta_gate (
    .clk         (clk),
    .enable      (delta_load_q),
    .test_enable (scan_en),
    .gated_clk   (delta_clk)
  );

  always_ff @(posedge delta_clk) begin
    delta_q <= delta;
  end

  // A linear field's change needs one bit more than the field; on overflow
  // the true sign is the sign of the new value.
  logic [3:0] sign_bits;

  if (SIGNS > 0) begin : g_sign
    logic [SIGNS-1:0] sign;
    logic [SIGNS-1:0] sign_q;

    always_comb begin
      sign = '0;
      for (int i = 0; i < USED; i++) begin
        if (LINEAR_TOP[i]) begin
          sign[signs_below(i)] = ((sum_q[i] ^ old_value[i]) & (delta[i] ^ sum_q[i])) ? sum_q[i] : delta[i];
        end
      end
    end

    always_ff @(posedge delta_clk) begin
      sign_q <= sign;
    end

    assign sign_bits = 4'(sign_q);
  end else begin : g_no_sign
    assign sign_bits = '0;
  end

  // macro pins, spare bits written zero
  assign sram_enable = enable_q;
  assign sram_write = write_q;
  assign sram_address = address_q;
  assign sram_write_data = WIDTH'(sum_q);

  assign bus_word = bus_first | bus_second | (select_q ? {sign_bits, 64'(delta_q)} : '0);

endmodule
