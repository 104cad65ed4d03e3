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

  // The maximum again, two cycles after each beat
  input  logic [15:0]   late_maximum,

  // Mean or softmax pair sum 11 cycles later, M2 or beat sum 13 cycles later
  output logic [31:0]   mean,
  output logic [31:0]   m2
);

  // Negative zero, the pass-through addend
  localparam logic [31:0] NEGATIVE_ZERO = 32'h80000000;
  localparam logic [15:0] BF16_NEGATIVE_ZERO = 16'h8000;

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

  // Stage i holds the beat presented i + 1 cycles before. The pair counts
  // follow from count.
  localparam int STAGES = 11;

  logic          softmax_q [STAGES];
  logic [2:0]    count_q [STAGES];

  always_ff @(posedge clk) begin
    softmax_q[0] <= softmax;
    count_q[0]   <= count;
    for (int i = 1; i < STAGES; i++) begin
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

  always_ff @(posedge clk) begin
    first_a_q   <= softmax ? x0 : x1;
    first_b_q   <= softmax ? negative_maximum : {~x0[15], x0[14:0]};
    second_a_q  <= softmax ? x1 : x3;
    second_b_q  <= softmax ? negative_maximum : {~x2[15], x2[14:0]};
    late_a_q[0] <= softmax ? x2 : x0;
    late_b_q[0] <= softmax ? x3 : x2;
    for (int i = 1; i < 3; i++) begin
      late_a_q[i] <= late_a_q[i - 1];
      late_b_q[i] <= late_b_q[i - 1];
    end
  end

  // ===========================================================================
  // Cycles 1 and 2: pair differences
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
  // Cycle 3: squares and exponentials of the differences
  // ===========================================================================

  logic [31:0]  first_square;
  logic [31:0]  second_square;
  logic [31:0]  first_power;
  logic [31:0]  second_power;

  // The square and the exponential of each difference share one tree of
  // rows. Softmax differences are never positive, as every element is at
  // most the maximum.
  nsu_fp32_square_exp u_first_square_exp (
    .clk     (clk),
    .a       (first_difference),
    .softmax (softmax_q[2]),
    .square  (first_square),
    .power   (first_power)
  );

  nsu_fp32_square_exp u_second_square_exp (
    .clk     (clk),
    .a       (second_difference),
    .softmax (softmax_q[2]),
    .square  (second_square),
    .power   (second_power)
  );

  // ===========================================================================
  // Cycle 3: pair means, or the last two differences
  // ===========================================================================

  // The means add half the difference straight from its adder. A lone
  // first element passes through with a -0 addend, and softmax subtracts
  // the maximum. These addends and the selection are registered a cycle
  // ahead.
  logic          first_halved_q;
  logic          second_halved_q;
  logic [15:0]   addend_q;

  always_ff @(posedge clk) begin
    first_halved_q  <= ~softmax_q[1] & first_full(count_q[1]);
    second_halved_q <= ~softmax_q[1] & second_full(count_q[1]);
    addend_q        <= softmax_q[1] ? {~late_maximum[15], late_maximum[14:0]} : BF16_NEGATIVE_ZERO;
  end

  logic [31:0]  first_addend;
  logic [31:0]  second_addend;
  logic [31:0]  first_mean;
  logic [31:0]  second_mean;

  assign first_addend  = first_halved_q ? half(first_difference) : {addend_q, 16'd0};
  assign second_addend = second_halved_q ? half(second_difference) : {addend_q, 16'd0};

  nsu_fp32_add u_first_mean (
    .clk (clk),
    .a   ({late_a_q[2], 16'd0}),
    .b   (first_addend),
    .sum (first_mean)
  );

  nsu_fp32_add u_second_mean (
    .clk (clk),
    .a   ({late_b_q[2], 16'd0}),
    .b   (second_addend),
    .sum (second_mean)
  );

  // ===========================================================================
  // Cycle 5: difference of the pair means, table reads of the last two
  // exponentials
  // ===========================================================================

  logic [31:0]  delta;

  nsu_fp32_add u_delta (
    .clk (clk),
    .a   (second_mean),
    .b   ({~first_mean[31], first_mean[30:0]}),
    .sum (delta)
  );

  // Table reads of the last two exponentials, whose interpolation takes the
  // trees of the two pair products below
  logic [25:0]  third_base_row;
  logic [17:0]  third_step;
  logic [6:0]   third_negative;
  logic [7:0]   third_single;
  logic [7:0]   third_double;
  logic [7:0]   third_exponent;
  logic         third_zero;
  logic         third_nan;
  logic         third_saturate;
  logic [25:0]  fourth_base_row;
  logic [17:0]  fourth_step;
  logic [6:0]   fourth_negative;
  logic [7:0]   fourth_single;
  logic [7:0]   fourth_double;
  logic [7:0]   fourth_exponent;
  logic         fourth_zero;
  logic         fourth_nan;
  logic         fourth_saturate;

  nsu_fp32_exp_lookup u_third_lookup (
    .clk            (clk),
    .x              (first_mean),
    .base_row       (third_base_row),
    .step           (third_step),
    .digit_negative (third_negative),
    .digit_single   (third_single),
    .digit_double   (third_double),
    .exponent       (third_exponent),
    .zero           (third_zero),
    .nan            (third_nan),
    .saturate       (third_saturate)
  );

  nsu_fp32_exp_lookup u_fourth_lookup (
    .clk            (clk),
    .x              (second_mean),
    .base_row       (fourth_base_row),
    .step           (fourth_step),
    .digit_negative (fourth_negative),
    .digit_single   (fourth_single),
    .digit_double   (fourth_double),
    .exponent       (fourth_exponent),
    .zero           (fourth_zero),
    .nan            (fourth_nan),
    .saturate       (fourth_saturate)
  );

  // ===========================================================================
  // Cycle 7: M2 of the pairs, or the first softmax pair sum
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

  nsu_fp32_accumulate u_pair_sum (
    .clk (clk),
    .a   (pair_sum_a_q),
    .b   (pair_sum_b_q),
    .sum (pair_sum)
  );

  // ===========================================================================
  // Cycle 7: pair combination products, or the last two exponentials
  // ===========================================================================

  // The weight is 1/2 and the scale 1 for a full second pair, and the
  // rounded 1/3 and 2/3 for a lone element. Softmax gives both trees to the
  // interpolation of the last two exponentials.
  logic         weight_third_q;
  logic         scale_third_q;

  always_ff @(posedge clk) begin
    weight_third_q <= ~second_full(count_q[5]);
    scale_third_q  <= ~second_full(count_q[7]);
  end

  logic [31:0]  weighted;
  logic [31:0]  delta_square;
  logic [31:0]  third_power;
  logic [31:0]  fourth_power;

  nsu_fp32_third #(
    .FIELD (125)
  ) u_weighted (
    .clk             (clk),
    .a               (delta),
    .third           (weight_third_q),
    .interpolate     (softmax_q[6]),
    .lookup_base_row (fourth_base_row),
    .lookup_step     (fourth_step),
    .lookup_negative (fourth_negative),
    .lookup_single   (fourth_single),
    .lookup_double   (fourth_double),
    .lookup_exponent (fourth_exponent),
    .lookup_zero     (fourth_zero),
    .lookup_nan      (fourth_nan),
    .lookup_saturate (fourth_saturate),
    .product         (weighted),
    .power           (fourth_power)
  );

  nsu_fp32_square u_delta_square (
    .clk             (clk),
    .a               (delta),
    .interpolate     (softmax_q[6]),
    .lookup_base_row (third_base_row),
    .lookup_step     (third_step),
    .lookup_negative (third_negative),
    .lookup_single   (third_single),
    .lookup_double   (third_double),
    .lookup_exponent (third_exponent),
    .lookup_zero     (third_zero),
    .lookup_nan      (third_nan),
    .lookup_saturate (third_saturate),
    .square          (delta_square),
    .power           (third_power)
  );

  // ===========================================================================
  // Cycle 9: beat mean, or the second softmax pair sum
  // ===========================================================================

  // Empty second pair: the first pair mean passes through
  logic [31:0]  first_mean_q [4];
  logic [31:0]  beat_mean_a;
  logic [31:0]  beat_mean_b;

  always_ff @(posedge clk) begin
    first_mean_q[0] <= first_mean;
    for (int i = 1; i < 4; i++) begin
      first_mean_q[i] <= first_mean_q[i - 1];
    end
  end

  always_comb begin
    if (softmax_q[8]) begin
      beat_mean_a = third_power;
      beat_mean_b = fourth_power;
    end else begin
      beat_mean_a = first_mean_q[3];
      beat_mean_b = second_any(count_q[8]) ? weighted : NEGATIVE_ZERO;
    end
  end

  nsu_fp32_add u_beat_mean (
    .clk (clk),
    .a   (beat_mean_a),
    .b   (beat_mean_b),
    .sum (mean)
  );

  // The scale product has no exponential to interpolate
  logic [31:0]  scaled_square;

  /* verilator lint_off PINCONNECTEMPTY */
  nsu_fp32_third #(
    .FIELD (126)
  ) u_scaled_square (
    .clk             (clk),
    .a               (delta_square),
    .third           (scale_third_q),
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
    .product         (scaled_square),
    .power           ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ===========================================================================
  // Cycle 11: beat M2, or the beat sum
  // ===========================================================================

  logic [31:0]  pair_sum_q [2];
  logic [31:0]  beat_m2_b;

  always_ff @(posedge clk) begin
    pair_sum_q[0] <= pair_sum;
    pair_sum_q[1] <= pair_sum_q[0];
  end

  always_comb begin
    if (softmax_q[10]) begin
      beat_m2_b = mean;
    end else begin
      beat_m2_b = second_any(count_q[10]) ? scaled_square : NEGATIVE_ZERO;
    end
  end

  nsu_fp32_accumulate u_beat_m2 (
    .clk (clk),
    .a   (pair_sum_q[1]),
    .b   (beat_m2_b),
    .sum (m2)
  );

endmodule
