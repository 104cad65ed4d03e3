// =============================================================================
// fp32_tb.sv
// Arithmetic modules against model vectors
// =============================================================================

module fp32_tb;

  import nsu_pkg::*;

  localparam int MAXIMUM = 1 << 20;

  logic          clk;
  logic [31:0]   a;
  logic [31:0]   b;
  logic [31:0]   sum;
  logic [31:0]   product;
  logic [31:0]   maximum;
  logic [31:0]   power;

  logic [31:0]   first [MAXIMUM];
  logic [31:0]   second [MAXIMUM];
  logic [31:0]   expected [MAXIMUM];

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // Units under test
  nsu_fp32_add u_add (
    .clk (clk),
    .a   (a),
    .b   (b),
    .sum (sum)
  );

  nsu_fp32_mul u_mul (
    .clk     (clk),
    .a       (a),
    .b       (b),
    .product (product)
  );

  nsu_fp32_max u_max (
    .a      (a),
    .b      (b),
    .result (maximum)
  );

  nsu_fp32_exp u_exp (
    .clk    (clk),
    .x      (a),
    .result (power)
  );

  // Result of the operation under test
  string         operation;
  int            latency;
  logic [31:0]   observed;

  always_comb begin
    case (operation)
      "fp32_add": observed = sum;
      "fp32_mul": observed = product;
      "fp32_max": observed = maximum;
      default:    observed = power;
    endcase
  end

  // Vector loop
  string         path;
  int            file;
  int            count;
  int            errors;
  int            fields;
  string         line;

  initial begin
    if (!$value$plusargs("op=%s", operation) || !$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "usage: +op=NAME +vectors=FILE");
    end

    case (operation)
      "fp32_add": latency = FP32_ADD_LATENCY;
      "fp32_mul": latency = FP32_MUL_LATENCY;
      "fp32_max": latency = 0;
      "exp32":    latency = FP32_EXP_LATENCY;
      default:    $fatal(1, "unknown operation %s", operation);
    endcase

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    count = 0;
    // Binary operations give a b result, exp32 gives x result
    while (count < MAXIMUM && $fgets(line, file) > 0) begin
      if (latency == FP32_EXP_LATENCY) begin
        second[count] = 32'd0;
        fields = 1 + $sscanf(line, "%h %h", first[count], expected[count]);
      end else begin
        fields = $sscanf(line, "%h %h %h", first[count], second[count], expected[count]);
      end
      if (fields != 3) begin
        $fatal(1, "bad line %0d in %s", count + 1, path);
      end
      count++;
    end
    $fclose(file);
    if (count == 0) begin
      $fatal(1, "no vectors in %s", path);
    end

    errors = 0;
    for (int n = 0; n < count + latency; n++) begin
      a = (n < count) ? first[n] : 32'd0;
      b = (n < count) ? second[n] : 32'd0;
      if (latency == 0) begin
        #0.5;
        check(20'(n));
        @(posedge clk);
      end else begin
        @(posedge clk);
        #0.5;
        if (n >= latency - 1 && n - latency + 1 < count) begin
          check(20'(n - latency + 1));
        end
      end
    end

    if (errors == 0) begin
      $display("PASS %s %0d vectors", operation, count);
    end else begin
      $display("FAIL %s %0d of %0d vectors", operation, errors, count);
    end
    $finish;
  end

  task automatic check(input logic [19:0] n);
    if (observed !== expected[n]) begin
      errors++;
      if (errors <= 10) begin
        $display("mismatch %s %08h %08h got %08h expected %08h", operation, first[n], second[n], observed, expected[n]);
      end
    end
  endtask

endmodule
