// =============================================================================
// nsu_bf16_mul.sv
// BF16 multiplier, two register stages
// =============================================================================

module nsu_bf16_mul #(
  parameter int COPIES = 1
) (
  input  logic                     clk,
  input  logic [1:0][15:0]         a,
  input  logic [1:0][15:0]         b,
  output logic [COPIES-1:0][15:0]  product
);

  // ---------------------------------------------------------------------------
  // Stage 1: multiply significands, add exponents
  // ---------------------------------------------------------------------------

  // Each operand comes in two equal copies. Classes and exponents are taken
  // from copy 0.
  logic [7:0]   a_exponent;
  logic [7:0]   b_exponent;
  logic         a_zero;
  logic         b_zero;
  logic         a_nan;
  logic         b_nan;
  logic         a_inf;
  logic         b_inf;

  assign a_exponent = a[0][14:7];
  assign b_exponent = b[0][14:7];
  assign a_zero     = a_exponent == 8'd0;
  assign b_zero     = b_exponent == 8'd0;
  assign a_nan      = (&a_exponent) & (|a[0][6:0]);
  assign b_nan      = (&b_exponent) & (|b[0][6:0]);
  assign a_inf      = (&a_exponent) & ~(|a[0][6:0]);
  assign b_inf      = (&b_exponent) & ~(|b[0][6:0]);

  // Significand product in [1, 4) from four 4x4 blocks. Block (h, g) takes
  // half h of a from copy g and half g of b from copy h, so that every
  // copied bit feeds a single block.
  logic [1:0][7:0] a_significand;
  logic [1:0][7:0] b_significand;
  logic [15:0]  significand;
  logic [9:0]   exponent;

  assign a_significand[0] = {1'b1, a[0][6:0]};
  assign a_significand[1] = {1'b1, a[1][6:0]};
  assign b_significand[0] = {1'b1, b[0][6:0]};
  assign b_significand[1] = {1'b1, b[1][6:0]};

  assign significand = 16'(a_significand[0][3:0] * b_significand[0][3:0])
                     + (16'(a_significand[0][7:4] * b_significand[1][3:0]) << 4)
                     + (16'(a_significand[1][3:0] * b_significand[0][7:4]) << 4)
                     + (16'(a_significand[1][7:4] * b_significand[1][7:4]) << 8);
  assign exponent    = {2'b00, a_exponent} + {2'b00, b_exponent} - 10'd127;

  // Stage register. The top product bit steers the normalization and has
  // three copies of its own for it: mantissa, rounding bits and exponent.
  logic [14:0]  significand_q;
  logic [9:0]   exponent_q;
  logic         sign_q;
  logic         nan_q;
  logic         inf_q;
  logic         zero_q;

  always_ff @(posedge clk) begin
    significand_q <= significand[14:0];
    exponent_q    <= exponent;
    sign_q        <= a[0][15] ^ b[0][15];
    nan_q         <= a_nan | b_nan | (a_inf & b_zero) | (a_zero & b_inf);
    inf_q         <= a_inf | b_inf;
    zero_q        <= a_zero | b_zero;
  end

  (* keep *) logic [2:0] high;

  for (genvar copy = 0; copy < 3; copy++) begin : g_high
    always_ff @(posedge clk) begin
      high[copy] <= significand[15];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: normalize and round
  // ---------------------------------------------------------------------------

  // One-bit normalization
  logic [6:0]   mantissa;
  logic         round_bit;
  logic         sticky;

  assign mantissa  = high[0] ? significand_q[14:8] : significand_q[13:7];
  assign round_bit = high[1] ? significand_q[7] : significand_q[6];
  assign sticky    = high[1] ? (|significand_q[6:0]) : (|significand_q[5:0]);

  // Nearest even, a carry out of the mantissa steps the exponent
  logic         round_up;
  logic [16:0]  rounded;
  logic [9:0]   rounded_exponent;

  assign round_up         = round_bit & (sticky | mantissa[0]);
  assign rounded          = {exponent_q + 10'(high[2]), mantissa} + 17'(round_up);
  assign rounded_exponent = rounded[16:7];

  // Specials, flush and overflow
  logic [15:0]  result;

  always_comb begin
    if (nan_q) begin
      result = 16'h7FC0;
    end
    else if (inf_q) begin
      result = {sign_q, 15'h7F80};
    end
    else if (zero_q) begin
      result = {sign_q, 15'd0};
    end
    else if ($signed(rounded_exponent) <= 0) begin
      result = {sign_q, 15'd0};
    end
    else if ($signed(rounded_exponent) >= 255) begin
      result = {sign_q, 15'h7F80};
    end
    else begin
      result = {sign_q, rounded[14:0]};
    end
  end

  // Output register, one copy for each consumer
  (* keep *) logic [COPIES-1:0][15:0] product_q;

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_product
    always_ff @(posedge clk) begin
      product_q[copy] <= result;
    end
  end

  assign product = product_q;

endmodule
