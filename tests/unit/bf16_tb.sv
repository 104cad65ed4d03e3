// =============================================================================
// bf16_tb.sv
// BF16 and FP8 arithmetic against model vectors
// =============================================================================

module bf16_tb;

  localparam int MAXIMUM = 1 << 20;

  logic          clk;
  logic [31:0]   a = 32'd0;
  logic [15:0]   b = 16'd0;
  logic [15:0]   sum;
  logic [15:0]   product;
  logic [15:0]   power;
  logic [7:0]    operand;
  logic [15:0]   converted;

  logic [31:0]   first [MAXIMUM];
  logic [15:0]   second [MAXIMUM];
  logic [15:0]   expected [MAXIMUM];

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // Units under test
  nsu_bf16_add u_add (
    .clk (clk),
    .a   (a[15:0]),
    .b   (b),
    .sum (sum)
  );

  nsu_bf16_mul u_mul (
    .clk     (clk),
    .a       ({2{a[15:0]}}),
    .b       ({2{b}}),
    .product (product)
  );

  nsu_bf16_exp u_exp (
    .clk    (clk),
    .a      (a[15:0]),
    .result (power)
  );

  nsu_fp8_round u_round (
    .value  (a[15:0]),
    .result (operand)
  );

  nsu_fp32_to_bf16 u_convert (
    .value  (a),
    .result (converted)
  );

  // Result of the operation under test
  string         operation;
  int            latency;
  logic [15:0]   observed;

  always_comb begin
    case (operation)
      "bf16_add":    observed = sum;
      "bf16_mul":    observed = product;
      "bf16_exp":    observed = power;
      "bf16_to_fp8": observed = {8'd0, operand};
      default:       observed = converted;
    endcase
  end

  // Vector loop
  string         path;
  int            file;
  int            count;
  int            errors;
  int            fields;
  logic          binary;

  initial begin
    if (!$value$plusargs("op=%s", operation) || !$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "usage: +op=NAME +vectors=FILE");
    end

    binary = 1'b0;
    case (operation)
      "bf16_add": begin
        latency = 2;
        binary  = 1'b1;
      end
      "bf16_mul": begin
        latency = 2;
        binary  = 1'b1;
      end
      "bf16_exp":     latency = 5;
      "bf16_to_fp8":  latency = 0;
      "fp32_to_bf16": latency = 0;
      default:        $fatal(1, "unknown operation %s", operation);
    endcase

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    count = 0;
    while (!$feof(file) && count < MAXIMUM) begin
      if (binary) begin
        fields = $fscanf(file, "%h %h %h\n", first[count], second[count], expected[count]);
      end
      else begin
        fields = $fscanf(file, "%h %h\n", first[count], expected[count]);
        second[count] = 16'd0;
        fields = (fields == 2) ? 3 : fields;
      end
      if (fields == 3) begin
        count++;
      end
      else if (fields != -1) begin
        $fatal(1, "bad line %0d in %s", count + 1, path);
      end
    end
    $fclose(file);
    if (count == 0) begin
      $fatal(1, "no vectors in %s", path);
    end

    errors = 0;
    for (int n = 0; n < count + latency; n++) begin
      a = (n < count) ? first[n] : 32'd0;
      b = (n < count) ? second[n] : 16'd0;
      if (latency == 0) begin
        #0.5;
        check(first[n], second[n], expected[n]);
        @(posedge clk);
      end
      else begin
        @(posedge clk);
        #0.5;
        if (n >= latency - 1 && n - latency + 1 < count) begin
          check(first[n - latency + 1], second[n - latency + 1], expected[n - latency + 1]);
        end
      end
    end

    if (errors != 0) begin
      $fatal(1, "FAIL %s %0d of %0d vectors", operation, errors, count);
    end
    $display("PASS %s %0d vectors", operation, count);
    $finish;
  end

  task automatic check(input logic [31:0] operand_a, input logic [15:0] operand_b, input logic [15:0] wanted);
    if (observed !== wanted) begin
      errors++;
      if (errors <= 10) begin
        $display("mismatch %s %08h %04h got %04h expected %04h", operation, operand_a, operand_b, observed, wanted);
      end
    end
  endtask

endmodule
