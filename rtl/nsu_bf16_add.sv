// =============================================================================
// nsu_bf16_add.sv
// BF16 adder, two register stages
// =============================================================================

module nsu_bf16_add #(
  parameter int COPIES = 1
) (
  input  logic                     clk,
  input  logic [15:0]              a,
  input  logic [15:0]              b,
  output logic [COPIES-1:0][15:0]  sum
);

  // ---------------------------------------------------------------------------
  // Stage 1: order, align and add
  // ---------------------------------------------------------------------------

  // Operand classes
  logic [7:0]   a_exponent;
  logic [7:0]   b_exponent;
  logic         a_normal;
  logic         b_normal;
  logic         a_nan;
  logic         b_nan;
  logic         a_inf;
  logic         b_inf;

  assign a_exponent = a[14:7];
  assign b_exponent = b[14:7];
  assign a_normal   = |a_exponent;
  assign b_normal   = |b_exponent;
  assign a_nan      = (&a_exponent) & (|a[6:0]);
  assign b_nan      = (&b_exponent) & (|b[6:0]);
  assign a_inf      = (&a_exponent) & ~(|a[6:0]);
  assign b_inf      = (&b_exponent) & ~(|b[6:0]);

  // Larger magnitude first, subnormals read as zero
  logic [14:0]  a_magnitude;
  logic [14:0]  b_magnitude;
  logic         swap;

  assign a_magnitude = a_normal ? a[14:0] : 15'd0;
  assign b_magnitude = b_normal ? b[14:0] : 15'd0;
  assign swap        = b_magnitude > a_magnitude;

  // Significands, subnormals read as zero
  logic [7:0]   a_significand;
  logic [7:0]   b_significand;

  assign a_significand = a_normal ? {1'b1, a[6:0]} : 8'd0;
  assign b_significand = b_normal ? {1'b1, b[6:0]} : 8'd0;

  // Significand shifted right with its guard bits, and the sticky bit of
  // whatever falls below them
  function automatic logic [11:0] align(input logic [7:0] significand, input logic [3:0] shift, input logic far);
    logic [10:0] kept;
    logic [7:0]  lost;
    kept = {significand, 3'd0} >> shift;
    lost = (shift >= 4'd4) ? 8'((16'd2 << (shift - 4'd4)) - 16'd1) : 8'd0;
    if (far) begin
      align = {11'd0, |significand};
    end
    else begin
      align = {kept, |(significand & lost)};
    end
  endfunction

  // Alignment of either operand against the other, in parallel with the
  // compare. Only the low four bits of each exponent difference reach the
  // shifter, and a difference of 16 or more clears it.
  logic [8:0]   a_minus_b;
  logic [8:0]   b_minus_a;
  logic [3:0]   a_shift;
  logic [3:0]   b_shift;
  logic         a_far;
  logic         b_far;

  assign a_minus_b = {1'b0, a_exponent} - {1'b0, b_exponent};
  assign b_minus_a = {1'b0, b_exponent} - {1'b0, a_exponent};
  assign a_shift   = b_exponent[3:0] - a_exponent[3:0];
  assign b_shift   = a_exponent[3:0] - b_exponent[3:0];
  assign a_far     = b_minus_a > 9'd15;
  assign b_far     = a_minus_b > 9'd15;

  // Three guard bits and a sticky bit below the significand
  logic [11:0]  a_aligned;
  logic [11:0]  b_aligned;

  assign a_aligned = align(a_significand, a_shift, a_far);
  assign b_aligned = align(b_significand, b_shift, b_far);

  // Large and small operand
  logic         large_sign;
  logic [7:0]   large_exponent;
  logic [12:0]  large_term;
  logic [12:0]  small_term;

  assign large_sign     = swap ? b[15] : a[15];
  assign large_exponent = swap ? b_exponent : a_exponent;
  assign large_term     = {1'b0, swap ? b_significand : a_significand, 4'd0};
  assign small_term     = {1'b0, swap ? a_aligned : b_aligned};

  // Magnitude sum, never negative
  logic         subtract;
  logic [12:0]  total;

  assign subtract = a[15] ^ b[15];
  assign total    = subtract ? large_term - small_term : large_term + small_term;

  // Stage register
  logic [12:0]  total_q;
  logic [7:0]   exponent_q;
  logic         sign_q;
  logic         zero_sign_q;
  logic         nan_q;
  logic         inf_q;
  logic         inf_sign_q;

  always_ff @(posedge clk) begin
    total_q     <= total;
    exponent_q  <= large_exponent;
    sign_q      <= large_sign;
    zero_sign_q <= a[15] & b[15];
    nan_q       <= a_nan | b_nan | (a_inf & b_inf & subtract);
    inf_q       <= a_inf | b_inf;
    inf_sign_q  <= a_inf ? a[15] : b[15];
  end

  // ---------------------------------------------------------------------------
  // Stage 2: normalize and round
  // ---------------------------------------------------------------------------

  // Leading zeros
  logic [3:0]   leading;

  always_comb begin
    leading = 4'd12;
    for (int i = 0; i <= 12; i++) begin
      if (total_q[i]) begin
        leading = 4'(12 - i);
      end
    end
  end

  // Leading one to bit 12, which is then dropped
  logic [11:0]  normalized;
  logic [9:0]   exponent;
  logic [9:0]   exponent_carry;

  assign normalized     = 12'(total_q << leading);
  assign exponent       = {2'b00, exponent_q} + 10'd1 - {6'd0, leading};
  assign exponent_carry = {2'b00, exponent_q} + 10'd2 - {6'd0, leading};

  // Nearest even. The exponent after a mantissa carry is ready in parallel.
  logic [6:0]   mantissa;
  logic         round_up;
  logic         carry;
  logic [6:0]   rounded_mantissa;
  logic [9:0]   rounded_exponent;

  assign mantissa         = normalized[11:5];
  assign round_up         = normalized[4] & (normalized[5] | (|normalized[3:0]));
  assign carry            = round_up & (&mantissa);
  assign rounded_mantissa = round_up ? mantissa + 7'd1 : mantissa;
  assign rounded_exponent = carry ? exponent_carry : exponent;

  // Specials, flush and overflow
  logic [15:0]  result;

  always_comb begin
    if (nan_q) begin
      result = 16'h7FC0;
    end
    else if (inf_q) begin
      result = {inf_sign_q, 15'h7F80};
    end
    else if (total_q == 13'd0) begin
      result = {zero_sign_q, 15'd0};
    end
    else if ($signed(rounded_exponent) <= 0) begin
      result = {sign_q, 15'd0};
    end
    else if ($signed(rounded_exponent) >= 255) begin
      result = {sign_q, 15'h7F80};
    end
    else begin
      result = {sign_q, rounded_exponent[7:0], rounded_mantissa};
    end
  end

  // Output register, one copy for each consumer
  (* keep *) logic [COPIES-1:0][15:0] sum_q;

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_sum
    always_ff @(posedge clk) begin
      sum_q[copy] <= result;
    end
  end

  assign sum = sum_q;

endmodule
