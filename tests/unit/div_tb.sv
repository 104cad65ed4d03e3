// =============================================================================
// div_tb.sv
// Dividers and reciprocal square root against model vectors
// =============================================================================

module div_tb;

  localparam int MAXIMUM = 1 << 20;

  // Latencies from operands to registered result
  localparam int DIVIDE_LATENCY = 14;
  localparam int RATIO_LATENCY  = 9;
  localparam int RSQRT_LATENCY  = 3;
  localparam int SCALE_LATENCY  = 2;

  logic          clk = 1'b0;
  logic          start = 1'b0;
  logic [31:0]   a = 32'd0;
  logic [31:0]   b = 32'd0;
  logic [31:0]   quotient;
  logic [31:0]   ratio;
  logic [31:0]   root;
  logic [31:0]   scale;

  logic [31:0]   first [MAXIMUM];
  logic [31:0]   second [MAXIMUM];
  logic [31:0]   expected [MAXIMUM];

  always #1 clk = ~clk;

  // Units under test
  nsu_fp32_div u_divide (
    .clk      (clk),
    .start    (start),
    .a        (a),
    .b        (b),
    .quotient (quotient)
  );

  nsu_ratio_div u_ratio (
    .clk         (clk),
    .start       (start),
    .numerator   (a[4:0]),
    .denominator (b[12:0]),
    .ratio       (ratio)
  );

  nsu_scale_mul u_scale (
    .clk    (clk),
    .index  (a[7:0]),
    .weight (b[30:0]),
    .scale  (scale)
  );

  nsu_fp32_rsqrt u_rsqrt (
    .clk    (clk),
    .v      (a),
    .result (root)
  );

  // Vector file
  string         operation;
  string         path;
  int            file;
  int            count;
  int            fields;
  int            interval;
  int            latency;
  int            unary;

  initial begin
    if (!$value$plusargs("op=%s", operation) || !$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "usage: +op=fp32_div|ratio|scale|rsqrt32 +vectors=FILE");
    end

    case (operation)
      "fp32_div": begin
        latency = DIVIDE_LATENCY;
        unary   = 0;
      end
      "ratio": begin
        latency = RATIO_LATENCY;
        unary   = 0;
      end
      "scale": begin
        latency = SCALE_LATENCY;
        unary   = 0;
      end
      "rsqrt32": begin
        latency = RSQRT_LATENCY;
        unary   = 1;
      end
      default: begin
        $fatal(1, "unknown operation %s", operation);
      end
    endcase

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    count = 0;
    while (!$feof(file) && count < MAXIMUM) begin
      if (unary == 1) begin
        fields = $fscanf(file, "%h %h\n", first[count], expected[count]);
        second[count] = 32'd0;
        fields = (fields == 2) ? 3 : fields;
      end else begin
        fields = $fscanf(file, "%h %h %h\n", first[count], second[count], expected[count]);
      end
      if (fields == 3) begin
        count++;
      end else if (fields != -1) begin
        $fatal(1, "bad line %0d in %s", count + 1, path);
      end
    end
    $fclose(file);
    if (count == 0) begin
      $fatal(1, "no vectors in %s", path);
    end
  end

  // Operations issue every fourth cycle, with an occasional longer gap
  int            issued = 0;
  int            checked = 0;
  int            errors = 0;
  int            gap = 0;
  int            due [$];
  int            cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    @(posedge clk);
    while (issued < count) begin
      @(negedge clk);
      if (gap == 0) begin
        start = 1'b1;
        a     = first[issued];
        b     = second[issued];
        due.push_back(cycle + latency);
        issued++;
        gap = 3 + ((($urandom % 8) == 0) ? ($urandom % 5) : 0);
      end else begin
        start = 1'b0;
        a     = $urandom;
        b     = $urandom;
        gap--;
      end
    end
    @(negedge clk);
    start = 1'b0;
    repeat (latency + 4) @(negedge clk);
    if (checked != count) begin
      $fatal(1, "checked %0d of %0d vectors", checked, count);
    end
    if (errors == 0) begin
      $display("PASS %s %0d vectors", operation, count);
    end else begin
      $display("FAIL %s %0d of %0d vectors", operation, errors, count);
    end
    $finish;
  end

  // Result check
  logic [31:0]   observed;

  always_comb begin
    case (operation)
      "fp32_div": observed = quotient;
      "ratio":    observed = ratio;
      "scale":    observed = scale;
      default:    observed = root;
    endcase
  end

  always @(negedge clk) begin
    if (due.size() > 0 && due[0] == cycle) begin
      void'(due.pop_front());
      if (observed !== expected[checked]) begin
        errors++;
        if (errors <= 10) begin
          $display("mismatch %s %08h %08h got %08h expected %08h", operation, first[checked], second[checked], observed, expected[checked]);
        end
      end
      checked++;
    end
  end

endmodule
