// =============================================================================
// nsu_beat_reduce.sv
// Record of one four-element beat, both modes
// =============================================================================

module nsu_beat_reduce (
  input  logic          clk,

  // Beat presented one cycle before the first adders
  input  logic          softmax,
  input  logic [2:0]    count,
  input  logic [63:0]   values,
  input  logic [15:0]   maximum,

  // Mean or softmax pair sum 13 cycles later, M2 or beat sum 16 cycles later
  output logic [31:0]   mean,
  output logic [31:0]   m2
);

  // Negative zero, the pass-through addend
  localparam logic [31:0] NEGATIVE_ZERO = 32'h80000000;

  // Weights of the pair combination for one or two elements in the second pair
  localparam logic [31:0] WEIGHT_THIRD = 32'h3EAAAAAB;
  localparam logic [31:0] SCALE_THIRD  = 32'h3F2AAAAB;
  localparam logic [31:0] WEIGHT_HALF  = 32'h3F000000;
  localparam logic [31:0] SCALE_ONE    = 32'h3F800000;

  // Product with 0.5, flushed below the normal range
  function automatic logic [31:0] half(input logic [31:0] value);
    if (&value[30:23]) begin
      return (|value[22:0]) ? 32'h7FC00000 : value;
    end
    if (value[30:23] <= 8'd1) begin
      return {value[31], 31'd0};
    end
    return {value[31], value[30:23] - 8'd1, value[22:0]};
  endfunction

  // ===========================================================================
  // Control along the pipeline
  // ===========================================================================

  // Index 0 is the operand register; the pair counts follow from count
  logic          softmax_q [13];
  logic [2:0]    count_q [13];

  always_ff @(posedge clk) begin
    softmax_q[0] <= softmax;
    count_q[0]   <= count;
    for (int i = 1; i < 13; i++) begin
      softmax_q[i] <= softmax_q[i - 1];
      count_q[i]   <= count_q[i - 1];
    end
  end

  // First pair has two elements, second pair has one or two
  function automatic logic first_full(input logic [2:0] elements);
    return elements >= 3'd2;
  endfunction

  function automatic logic second_any(input logic [2:0] elements);
    return elements >= 3'd3;
  endfunction

  function automatic logic second_full(input logic [2:0] elements);
    return elements == 3'd4;
  endfunction

  // ===========================================================================
  // Operand register: differences of the pairs or against the maximum
  // ===========================================================================

  logic [15:0]  x0;
  logic [15:0]  x1;
  logic [15:0]  x2;
  logic [15:0]  x3;
  logic [15:0]  negative_maximum;

  assign x0               = values[15:0];
  assign x1               = values[31:16];
  assign x2               = values[47:32];
  assign x3               = values[63:48];
  assign negative_maximum = {~maximum[15], maximum[14:0]};

  // Layer norm: x1 - x0, x3 - x2, then x0 and x2 for the pair means.
  // Softmax: x0 - m, x1 - m, then x2 - m and x3 - m two cycles later.
  logic [15:0]  first_a_q;
  logic [15:0]  first_b_q;
  logic [15:0]  second_a_q;
  logic [15:0]  second_b_q;
  logic [15:0]  late_a_q [3];
  logic [15:0]  late_b_q [3];
  logic [15:0]  late_maximum_q [3];

  always_ff @(posedge clk) begin
    first_a_q         <= softmax ? x0 : x1;
    first_b_q         <= softmax ? negative_maximum : {~x0[15], x0[14:0]};
    second_a_q        <= softmax ? x1 : x3;
    second_b_q        <= softmax ? negative_maximum : {~x2[15], x2[14:0]};
    late_a_q[0]       <= softmax ? x2 : x0;
    late_b_q[0]       <= softmax ? x3 : x2;
    late_maximum_q[0] <= negative_maximum;
    for (int i = 1; i < 3; i++) begin
      late_a_q[i]       <= late_a_q[i - 1];
      late_b_q[i]       <= late_b_q[i - 1];
      late_maximum_q[i] <= late_maximum_q[i - 1];
    end
  end

  // ===========================================================================
  // Cycles 0 to 2: pair differences
  // ===========================================================================

  logic [31:0]  first_difference;
  logic [31:0]  second_difference;

  nsu_fp32_add u_first_difference (
    .clk (clk),
    .a   ({first_a_q, 16'd0}),
    .b   ({first_b_q, 16'd0}),
    .sum (first_difference)
  );

  nsu_fp32_add u_second_difference (
    .clk (clk),
    .a   ({second_a_q, 16'd0}),
    .b   ({second_b_q, 16'd0}),
    .sum (second_difference)
  );

  // ===========================================================================
  // Cycle 2: squares and exponentials of the differences
  // ===========================================================================

  logic [31:0]  first_square;
  logic [31:0]  second_square;
  logic [31:0]  first_power;
  logic [31:0]  second_power;

  nsu_fp32_mul u_first_square (
    .clk     (clk),
    .a       (first_difference),
    .b       (first_difference),
    .product (first_square)
  );

  nsu_fp32_mul u_second_square (
    .clk     (clk),
    .a       (second_difference),
    .b       (second_difference),
    .product (second_square)
  );

  nsu_fp32_exp u_first_power (
    .clk    (clk),
    .x      (first_difference),
    .result (first_power)
  );

  nsu_fp32_exp u_second_power (
    .clk    (clk),
    .x      (second_difference),
    .result (second_power)
  );

  // ===========================================================================
  // Cycles 3 to 5: pair means, or the last two differences
  // ===========================================================================

  // A lone first element passes through its mean adder with a -0 addend
  logic [31:0]  first_mean_a_q;
  logic [31:0]  first_mean_b_q;
  logic [31:0]  second_mean_a_q;
  logic [31:0]  second_mean_b_q;

  always_ff @(posedge clk) begin
    first_mean_a_q  <= {late_a_q[2], 16'd0};
    second_mean_a_q <= {late_b_q[2], 16'd0};
    if (softmax_q[2]) begin
      first_mean_b_q  <= {late_maximum_q[2], 16'd0};
      second_mean_b_q <= {late_maximum_q[2], 16'd0};
    end else begin
      first_mean_b_q  <= first_full(count_q[2]) ? half(first_difference) : NEGATIVE_ZERO;
      second_mean_b_q <= second_full(count_q[2]) ? half(second_difference) : NEGATIVE_ZERO;
    end
  end

  logic [31:0]  first_mean;
  logic [31:0]  second_mean;

  nsu_fp32_add u_first_mean (
    .clk (clk),
    .a   (first_mean_a_q),
    .b   (first_mean_b_q),
    .sum (first_mean)
  );

  nsu_fp32_add u_second_mean (
    .clk (clk),
    .a   (second_mean_a_q),
    .b   (second_mean_b_q),
    .sum (second_mean)
  );

  // ===========================================================================
  // Cycle 5: difference of the pair means, exponentials of the last two
  // ===========================================================================

  logic [31:0]  delta;
  logic [31:0]  third_power;
  logic [31:0]  fourth_power;

  nsu_fp32_add u_delta (
    .clk (clk),
    .a   (second_mean),
    .b   ({~first_mean[31], first_mean[30:0]}),
    .sum (delta)
  );

  nsu_fp32_exp u_third_power (
    .clk    (clk),
    .x      (first_mean),
    .result (third_power)
  );

  nsu_fp32_exp u_fourth_power (
    .clk    (clk),
    .x      (second_mean),
    .result (fourth_power)
  );

  // ===========================================================================
  // Cycle 6: M2 of the pairs, or the first softmax pair sum
  // ===========================================================================

  // Pair M2 is half the square; a lone element has +0, and an empty second
  // pair gives -0 so that the sum passes the first pair through
  logic [31:0]  first_square_q;
  logic [31:0]  second_square_q;
  logic [31:0]  pair_sum_a_q;
  logic [31:0]  pair_sum_b_q;

  always_ff @(posedge clk) begin
    first_square_q  <= first_square;
    second_square_q <= second_square;
    if (softmax_q[5]) begin
      pair_sum_a_q <= first_power;
      pair_sum_b_q <= second_power;
    end else begin
      pair_sum_a_q <= first_full(count_q[5]) ? half(first_square_q) : 32'd0;
      if (second_full(count_q[5])) begin
        pair_sum_b_q <= half(second_square_q);
      end else begin
        pair_sum_b_q <= second_any(count_q[5]) ? 32'd0 : NEGATIVE_ZERO;
      end
    end
  end

  logic [31:0]  pair_sum;

  nsu_fp32_add u_pair_sum (
    .clk (clk),
    .a   (pair_sum_a_q),
    .b   (pair_sum_b_q),
    .sum (pair_sum)
  );

  // ===========================================================================
  // Cycle 7: pair combination products
  // ===========================================================================

  logic [31:0]  weight_q;
  logic [31:0]  scale_q;

  always_ff @(posedge clk) begin
    weight_q <= second_full(count_q[6]) ? WEIGHT_HALF : WEIGHT_THIRD;
    scale_q  <= second_full(count_q[8]) ? SCALE_ONE : SCALE_THIRD;
  end

  logic [31:0]  weighted;
  logic [31:0]  delta_square;

  nsu_fp32_mul u_weighted (
    .clk     (clk),
    .a       (delta),
    .b       (weight_q),
    .product (weighted)
  );

  nsu_fp32_mul u_delta_square (
    .clk     (clk),
    .a       (delta),
    .b       (delta),
    .product (delta_square)
  );

  // ===========================================================================
  // Cycle 10: beat mean, or the second softmax pair sum
  // ===========================================================================

  // Empty second pair: the first pair mean passes through
  logic [31:0]  first_mean_q [4];
  logic [31:0]  third_power_q;
  logic [31:0]  fourth_power_q;
  logic [31:0]  beat_mean_a_q;
  logic [31:0]  beat_mean_b_q;

  always_ff @(posedge clk) begin
    first_mean_q[0] <= first_mean;
    for (int i = 1; i < 4; i++) begin
      first_mean_q[i] <= first_mean_q[i - 1];
    end
    third_power_q  <= third_power;
    fourth_power_q <= fourth_power;
    if (softmax_q[9]) begin
      beat_mean_a_q <= third_power_q;
      beat_mean_b_q <= fourth_power_q;
    end else begin
      beat_mean_a_q <= first_mean_q[3];
      beat_mean_b_q <= second_any(count_q[9]) ? weighted : NEGATIVE_ZERO;
    end
  end

  nsu_fp32_add u_beat_mean (
    .clk (clk),
    .a   (beat_mean_a_q),
    .b   (beat_mean_b_q),
    .sum (mean)
  );

  logic [31:0]  scaled_square;

  nsu_fp32_mul u_scaled_square (
    .clk     (clk),
    .a       (delta_square),
    .b       (scale_q),
    .product (scaled_square)
  );

  // ===========================================================================
  // Cycle 13: beat M2, or the beat sum
  // ===========================================================================

  logic [31:0]  pair_sum_q [4];
  logic [31:0]  scaled_square_q;
  logic [31:0]  beat_m2_a_q;
  logic [31:0]  beat_m2_b_q;

  always_ff @(posedge clk) begin
    pair_sum_q[0] <= pair_sum;
    for (int i = 1; i < 4; i++) begin
      pair_sum_q[i] <= pair_sum_q[i - 1];
    end
    scaled_square_q <= scaled_square;
    beat_m2_a_q     <= pair_sum_q[3];
    if (softmax_q[12]) begin
      beat_m2_b_q <= mean;
    end else begin
      beat_m2_b_q <= second_any(count_q[12]) ? scaled_square_q : NEGATIVE_ZERO;
    end
  end

  nsu_fp32_add u_beat_m2 (
    .clk (clk),
    .a   (beat_m2_a_q),
    .b   (beat_m2_b_q),
    .sum (m2)
  );

endmodule
