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
  logic [31:0]   square;
  logic [31:0]   third_lower;
  logic [31:0]   third_upper;
  logic [31:0]   accumulated;
  logic [31:0]   shared_square;
  logic [31:0]   shared_power;
  logic [31:0]   square_power;
  logic [31:0]   third_power;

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

  // Reduction unit arithmetic. The table read of an exponential feeds the
  // interpolation path of the squarer and of the lower third product.
  logic          interpolate;
  logic [25:0]   base_row;
  logic [17:0]   step;
  logic [6:0]    digit_negative;
  logic [7:0]    digit_single;
  logic [7:0]    digit_double;
  logic [7:0]    exponent;
  logic          zero;
  logic          nan;
  logic          saturate;

  assign interpolate = (operation == "exp32_lookup");

  nsu_fp32_exp_lookup u_lookup (
    .clk            (clk),
    .x              (a),
    .base_row       (base_row),
    .step           (step),
    .digit_negative (digit_negative),
    .digit_single   (digit_single),
    .digit_double   (digit_double),
    .exponent       (exponent),
    .zero           (zero),
    .nan            (nan),
    .saturate       (saturate)
  );

  nsu_fp32_square u_square (
    .clk             (clk),
    .a               (a),
    .interpolate     (interpolate),
    .lookup_base_row (base_row),
    .lookup_step     (step),
    .lookup_negative (digit_negative),
    .lookup_single   (digit_single),
    .lookup_double   (digit_double),
    .lookup_exponent (exponent),
    .lookup_zero     (zero),
    .lookup_nan      (nan),
    .lookup_saturate (saturate),
    .square          (square),
    .power           (square_power)
  );

  // Weight 1/3 or 1/2, and scale 2/3 or 1
  nsu_fp32_third #(
    .FIELD (125)
  ) u_third_lower (
    .clk             (clk),
    .a               (a),
    .third           (b == 32'h3EAAAAAB),
    .interpolate     (interpolate),
    .lookup_base_row (base_row),
    .lookup_step     (step),
    .lookup_negative (digit_negative),
    .lookup_single   (digit_single),
    .lookup_double   (digit_double),
    .lookup_exponent (exponent),
    .lookup_zero     (zero),
    .lookup_nan      (nan),
    .lookup_saturate (saturate),
    .product         (third_lower),
    .power           (third_power)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  nsu_fp32_third #(
    .FIELD (126)
  ) u_third_upper (
    .clk             (clk),
    .a               (a),
    .third           (b == 32'h3F2AAAAB),
    .interpolate     (1'b0),
    .lookup_base_row ('0),
    .lookup_step     ('0),
    .lookup_negative ('0),
    .lookup_single   ('0),
    .lookup_double   ('0),
    .lookup_exponent ('0),
    .lookup_zero     (1'b0),
    .lookup_nan      (1'b0),
    .lookup_saturate (1'b0),
    .product         (third_upper),
    .power           ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  nsu_fp32_accumulate u_accumulate (
    .clk (clk),
    .a   (a),
    .b   (b),
    .sum (accumulated)
  );

  // Square and exponential on shared rows, checked against both vector sets
  nsu_fp32_square_exp u_square_exp (
    .clk     (clk),
    .a       (a),
    .softmax (operation == "exp32_negative"),
    .square  (shared_square),
    .power   (shared_power)
  );

  // Result of the operation under test; the third products are told
  // apart by the constant of the vector being checked
  string         operation;
  int            latency;
  logic          unary;
  logic [31:0]   observed;

  always_comb begin
    case (operation)
      "fp32_add":        observed = sum;
      "fp32_mul":        observed = product;
      "fp32_max":        observed = maximum;
      "fp32_square":     observed = square;
      "fp32_third":      observed = third_upper;
      "fp32_accumulate": observed = accumulated;
      "exp32_negative":  observed = shared_power;
      "exp32_lookup":    observed = square_power;
      default:           observed = power;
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
      "fp32_add":        latency = FP32_ADD_LATENCY;
      "fp32_mul":        latency = FP32_MUL_LATENCY;
      "fp32_max":        latency = 0;
      "exp32":           latency = FP32_EXP_LATENCY;
      "fp32_square":     latency = FP32_MUL_LATENCY;
      "fp32_third":      latency = FP32_MUL_LATENCY;
      "fp32_accumulate": latency = FP32_ADD_LATENCY;
      "exp32_negative":  latency = FP32_EXP_LATENCY;
      "exp32_lookup":    latency = FP32_EXP_LATENCY + 1;
      default:           $fatal(1, "unknown operation %s", operation);
    endcase
    unary = (operation == "exp32") || (operation == "exp32_negative") || (operation == "exp32_lookup");

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    count = 0;
    // Binary operations give a b result, the exponentials x result
    while (count < MAXIMUM && $fgets(line, file) > 0) begin
      if (unary) begin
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
    logic [31:0] result;
    logic [31:0] shared;
    result = observed;
    if ((operation == "fp32_third") && ((second[n] == 32'h3EAAAAAB) || (second[n] == 32'h3F000000))) begin
      result = third_lower;
    end

    // The square and exponential on shared rows answers the square vectors
    // too, and the lower third product the interpolated exponentials
    shared = result;
    if (operation == "fp32_square") begin
      shared = shared_square;
    end
    if (operation == "exp32_lookup") begin
      shared = third_power;
    end

    if ((result !== expected[n]) || (shared !== expected[n])) begin
      errors++;
      if (errors <= 10) begin
        $display("mismatch %s %08h %08h got %08h and %08h expected %08h", operation, first[n], second[n],
                 result, shared, expected[n]);
      end
    end
  endtask

endmodule
