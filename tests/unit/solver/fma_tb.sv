module fma_tb;

  localparam int LATENCY = rxd_pkg::FMA_LATENCY;

  logic clk;

  initial clk = 1'b0;

  always #5 clk = !clk;

  logic negate;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;
  logic [31:0] result;

  rxd_fma u_fma (
    .clk       (clk),
    .negate    (negate),
    .operand_a (operand_a),
    .operand_b (operand_b),
    .operand_c (operand_c),
    .result    (result)
  );

  // vectors
  logic vector_negate [$];
  logic [31:0] vector_a [$];
  logic [31:0] vector_b [$];
  logic [31:0] vector_c [$];
  logic [31:0] vector_result [$];

  task automatic read_vectors();
    string path;
    int file;
    int fields;
    logic [31:0] n;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] r;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "fma_vectors.txt";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "fma_tb: cannot open %s", path);
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h %h\n", n, a, b, c, r);
      if (fields == 5) begin
        vector_negate.push_back(n[0]);
        vector_a.push_back(a);
        vector_b.push_back(b);
        vector_c.push_back(c);
        vector_result.push_back(r);
      end else if (fields > 0) begin
        $fatal(1, "fma_tb: bad line in %s", path);
      end
    end
    $fclose(file);
  endtask

  int errors = 0;

  // One vector a cycle; the result of vector k is checked LATENCY cycles later
  initial begin
    int count;
    read_vectors();
    count = vector_a.size();
    if (count == 0) begin
      $fatal(1, "fma_tb: no vectors");
    end
    for (int cycle = 0; cycle < count + LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= LATENCY) begin
        int k;
        k = cycle - LATENCY;
        if (result !== vector_result[k]) begin
          errors++;
          if (errors <= 20) begin
            $display("fma_tb: vector %0d negate %0d %08h * %08h + %08h gave %08h, expected %08h",
                     k, vector_negate[k], vector_a[k], vector_b[k], vector_c[k],
                     result, vector_result[k]);
          end
        end
      end
      if (cycle < count) begin
        negate = vector_negate[cycle];
        operand_a = vector_a[cycle];
        operand_b = vector_b[cycle];
        operand_c = vector_c[cycle];
      end else begin
        negate = 1'b0;
        operand_a = '0;
        operand_b = '0;
        operand_c = '0;
      end
    end
    $display("fma_tb: %0d vectors, %0d passed, %0d failed", count, count - errors, errors);
    if (errors != 0) begin
      $fatal(1, "fma_tb: FAILED");
    end
    $finish;
  end

endmodule
