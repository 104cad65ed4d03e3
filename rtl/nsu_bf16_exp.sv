// =============================================================================
// nsu_bf16_exp.sv
// BF16 exponential through exp32, five register stages
// =============================================================================

module nsu_bf16_exp #(
  parameter int COPIES = 1
) (
  input  logic                     clk,
  input  logic [15:0]              a,
  output logic [COPIES-1:0][15:0]  result
);

  // log2(e) in Q1.20
  localparam logic [20:0] LOG2E = 21'd1512775;

  // Copies of the registers that steer wide selects, each copy loading a
  // share of them. Every copy has its own process, so that synthesis keeps
  // it.
  localparam int SHIFT_COPIES  = 7;
  localparam int START_COPIES  = 4;
  localparam int NEGATE_COPIES = 8;

  // ---------------------------------------------------------------------------
  // Stage 1: D * log2(e), with D = floor(|a| * 2^20)
  // ---------------------------------------------------------------------------

  // Operand classes. A zero or subnormal input takes the general path, which
  // gives exactly 1.0 for it.
  logic         sign;
  logic [7:0]   exponent;
  logic [7:0]   significand;
  logic         nan;
  logic         saturated;

  assign sign        = a[15];
  assign exponent    = a[14:7];
  assign significand = {|exponent, a[6:0]};
  assign nan         = (&exponent) & (|a[6:0]);

  // D is the significand shifted by exponent - 114. A left shift is kept for
  // after the product, a right shift truncates first. Every range test is
  // made on the one difference, so that the exponent bits see a short load.
  logic [8:0]   right_amount;
  logic         left;
  logic [7:0]   reduced;
  logic [4:0]   product_shift;

  assign right_amount  = 9'd114 - {1'b0, exponent};
  assign left          = right_amount[8] | (right_amount == 9'd0);
  assign reduced       = left ? significand
                       : (right_amount >= 9'd8) ? 8'd0
                       : significand >> right_amount[2:0];
  assign product_shift = left ? 5'(right_amount + 9'd20) : 5'd20;
  assign saturated     = ~nan & ($signed(right_amount) <= -9'sd20);

  // Product as two four-bit multiples of the constant
  logic [24:0]  high_product;
  logic [24:0]  low_product;

  assign high_product = 25'(reduced[7:4]) * 25'(LOG2E);
  assign low_product  = 25'(reduced[3:0]) * 25'(LOG2E);

  // The product is shifted right by whole bytes here and by the remaining
  // zero to seven bits in stage 2
  logic [28:0]  product;

  assign product = {high_product, 4'd0} + {4'd0, low_product};

  // Stage register
  logic [28:0]  scaled_q;
  logic         nan_q;
  logic         saturated_q;

  always_ff @(posedge clk) begin
    scaled_q    <= product >> {product_shift[4:3], 3'd0};
    nan_q       <= nan;
    saturated_q <= saturated;
  end

  (* keep *) logic [SHIFT_COPIES-1:0][2:0] fine_shift_q;
  (* keep *) logic [1:0]                   sign_q;

  for (genvar copy = 0; copy < SHIFT_COPIES; copy++) begin : g_shift_copy
    always_ff @(posedge clk) begin
      fine_shift_q[copy] <= product_shift[2:0];
    end
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_sign_copy
    always_ff @(posedge clk) begin
      sign_q[copy] <= sign;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: Y = (D * K) >> 20 and the table read
  // ---------------------------------------------------------------------------

  // Each shift copy drives four result bits
  logic [27:0]  power;

  for (genvar copy = 0; copy < SHIFT_COPIES; copy++) begin : g_power
    assign power[4 * copy +: 4] = 4'((scaled_q >> (4 * copy)) >> fine_shift_q[copy]);
  end

  // For a negative argument the fraction 2^20 - Y mod 2^20 is not formed.
  // The interval index is inverted instead and the interpolation runs down
  // from T[i+1] by ceil(step * r / 2^14), which equals the model's upward
  // interpolation. The integer part is then one below k, except when
  // Y mod 2^20 is zero, where the interpolation gives T[64] = 2^24.
  logic [5:0]   index;
  logic [9:0]   whole;
  logic         exact;

  assign index = power[19:14] ^ {6{sign_q[0]}};
  assign whole = sign_q[0] ? ~{2'b00, power[27:20]} : {2'b00, power[27:20]};
  assign exact = power[19:0] == 20'd0;

  // 2^(i/64) at both ends of the interval
  logic [24:0]  base;
  logic [24:0]  next;

  nsu_exp2_table u_table (
    .index (index),
    .base  (base),
    .next  (next)
  );

  // Stage register
  logic [24:0]  base_q;
  logic [24:0]  next_q;
  logic [13:0]  remainder_q;
  logic [9:0]   whole_q;
  logic         exact_q;
  logic         nan_q2;
  logic         saturated_q2;

  always_ff @(posedge clk) begin
    base_q       <= base;
    next_q       <= next;
    remainder_q  <= power[13:0];
    whole_q      <= whole;
    exact_q      <= exact;
    nan_q2       <= nan_q;
    saturated_q2 <= saturated_q;
  end

  (* keep *) logic [START_COPIES:0] sign_q2;

  for (genvar copy = 0; copy <= START_COPIES; copy++) begin : g_sign_copy2
    always_ff @(posedge clk) begin
      sign_q2[copy] <= sign_q[1];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: interval step, start point and exponent range
  // ---------------------------------------------------------------------------

  // The step of one interval stays below 2^18. The start point is selected
  // in groups of seven bits, one sign copy each.
  logic [17:0]  step;
  logic [24:0]  start;

  assign step = 18'(next_q - base_q);

  for (genvar copy = 0; copy < START_COPIES; copy++) begin : g_start
    localparam int LOW   = 7 * copy;
    localparam int WIDTH = (copy == START_COPIES - 1) ? 25 - LOW : 7;

    assign start[LOW +: WIDTH] = sign_q2[copy] ? next_q[LOW +: WIDTH] : base_q[LOW +: WIDTH];
  end

  // FP32 exponent field before rounding, k + 127 in the model's terms
  logic         sign_range;
  logic [9:0]   model_field;
  logic [7:0]   field;

  assign sign_range  = sign_q2[START_COPIES];
  assign model_field = whole_q + 10'd127 + 10'(sign_range & exact_q);
  assign field       = 8'(whole_q + 10'd127);

  // Stage register. Step and remainder have one copy for each half of the
  // other operand in the interpolation products.
  logic [24:0]  start_q;
  logic [7:0]   field_q;
  logic         sign_q3;
  logic         nan_q3;
  logic         zero_q3;
  logic         infinite_q3;

  always_ff @(posedge clk) begin
    start_q     <= start;
    field_q     <= field;
    sign_q3     <= sign_range;
    nan_q3      <= nan_q2;
    zero_q3     <= (saturated_q2 & sign_range) | ($signed(model_field) <= 0);
    infinite_q3 <= (saturated_q2 & ~sign_range) | ($signed(model_field) >= 255);
  end

  (* keep *) logic [1:0][17:0] step_q;
  (* keep *) logic [1:0][13:0] remainder_q3;

  for (genvar copy = 0; copy < 2; copy++) begin : g_step_copy
    always_ff @(posedge clk) begin
      step_q[copy]       <= step;
      remainder_q3[copy] <= remainder_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 4: interpolation products
  // ---------------------------------------------------------------------------

  // step * r as two products of seven remainder bits, each built from two
  // halves of the step
  logic [24:0]  upper;
  logic [24:0]  lower;

  assign upper = 25'(step_q[0][8:0]) * 25'(remainder_q3[0][13:7])
               + ((25'(step_q[0][17:9]) * 25'(remainder_q3[1][13:7])) << 9);
  assign lower = 25'(step_q[1][8:0]) * 25'(remainder_q3[0][6:0])
               + ((25'(step_q[1][17:9]) * 25'(remainder_q3[1][6:0])) << 9);

  // Stage register
  logic [24:0]  upper_q;
  logic [24:0]  lower_q;
  logic [24:0]  start_q4;
  logic [7:0]   field_q4;
  logic         nan_q4;
  logic         zero_q4;
  logic         infinite_q4;

  always_ff @(posedge clk) begin
    upper_q     <= upper;
    lower_q     <= lower;
    start_q4    <= start_q;
    field_q4    <= field_q;
    nan_q4      <= nan_q3;
    zero_q4     <= zero_q3;
    infinite_q4 <= infinite_q3;
  end

  (* keep *) logic [NEGATE_COPIES-1:0] sign_q4;

  for (genvar copy = 0; copy < NEGATE_COPIES; copy++) begin : g_sign_copy4
    always_ff @(posedge clk) begin
      sign_q4[copy] <= sign_q3;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 5: interpolated significand rounded to BF16
  // ---------------------------------------------------------------------------

  // p = start +- step * r / 2^14 rounded down, plus half a BF16 unit, so that
  // the top bits of the sum are already rounded half up. A negative step is
  // added as its two's complement, each sign copy inverting five bits of
  // both products.
  logic [39:0]  upper_raw;
  logic [39:0]  lower_raw;
  logic [39:0]  upper_term;
  logic [39:0]  lower_term;
  logic [39:0]  total;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0]  rounded;
  /* verilator lint_on UNUSEDSIGNAL */

  assign upper_raw = {8'd0, upper_q, 7'd0};
  assign lower_raw = {15'd0, lower_q};

  for (genvar bit_index = 0; bit_index < 40; bit_index++) begin : g_negate
    assign upper_term[bit_index] = upper_raw[bit_index] ^ sign_q4[bit_index / 5];
    assign lower_term[bit_index] = lower_raw[bit_index] ^ sign_q4[bit_index / 5];
  end

  assign total   = {1'b0, start_q4, 14'd0}
                 + upper_term
                 + lower_term
                 + {38'd0, sign_q4[0], 1'b0}
                 + (40'd1 << 29);
  assign rounded = 25'(total >> 14);

  // A tie left the low bits zero, and is rounded to even instead. A carry
  // into bit 24 leaves the mantissa zero and steps the exponent. Bit 23 is
  // the hidden bit.
  logic         tie;
  logic [6:0]   mantissa;
  logic [7:0]   final_field;

  assign tie         = rounded[15:0] == 16'd0;
  assign mantissa    = {rounded[22:17], rounded[16] & ~tie};
  assign final_field = rounded[24] ? field_q4 + 8'd1 : field_q4;

  logic [15:0]  value;

  always_comb begin
    if (nan_q4) begin
      value = 16'h7FC0;
    end
    else if (zero_q4) begin
      value = 16'h0000;
    end
    else if (infinite_q4) begin
      value = 16'h7F80;
    end
    else begin
      value = {1'b0, final_field, mantissa};
    end
  end

  // Output register, one copy for each consumer
  (* keep *) logic [COPIES-1:0][15:0] result_q;

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_result
    always_ff @(posedge clk) begin
      result_q[copy] <= value;
    end
  end

  assign result = result_q;

endmodule
