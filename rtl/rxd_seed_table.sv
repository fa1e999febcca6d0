// Reciprocal seed mantissa, seven bits in and out
module rxd_seed_table (
  input  logic [6:0] index,
  output logic [6:0] mantissa
);

  // T[i] = min(127, floor(128 * (2 / (1 + (2i + 1) / 256) - 1) + 0.5)) in integers
  function automatic logic [6:0] entry(input int i);
    int numerator;
    int denominator;
    int value;
    numerator = 256 * (255 - 2 * i) + 257 + 2 * i;
    denominator = 2 * (257 + 2 * i);
    value = numerator / denominator;
    if (value > 127) begin
      value = 127;
    end
    return 7'(value);
  endfunction

  logic [6:0] table_values [128];

  for (genvar i = 0; i < 128; i++) begin : g_entry
    assign table_values[i] = entry(i);
  end

  assign mantissa = table_values[index];

endmodule
