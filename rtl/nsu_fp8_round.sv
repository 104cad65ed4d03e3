// =============================================================================
// nsu_fp8_round.sv
// BF16 to FP8 E4M3 rounding with saturation
// =============================================================================

module nsu_fp8_round (
  input  logic [15:0]   value,
  output logic [7:0]    result
);

  // Fields
  logic         sign;
  logic [7:0]   exponent;
  logic [6:0]   fraction;
  logic         nan;
  logic         infinite;

  assign sign     = value[15];
  assign exponent = value[14:7];
  assign fraction = value[6:0];
  assign nan      = (&exponent) & (|fraction);
  assign infinite = (&exponent) & ~(|fraction);

  // BF16 fields 121 to 135 are E4M3 normals (field minus 120). Below 121 the
  // significand is shifted onto the subnormal grid of 2^-9, and below 117
  // nothing is left to round up.
  logic [7:0]   right_amount;
  logic [3:0]   shift;
  logic [14:0]  subnormal;

  assign right_amount = 8'd125 - exponent;
  assign shift        = (right_amount > 8'd15) ? 4'd15 : right_amount[3:0];
  assign subnormal    = 15'({1'b1, fraction, 8'd0} >> shift);

  // Grid steps before rounding
  logic         normal;
  logic [6:0]   steps;
  logic         round_bit;
  logic         sticky;

  assign normal    = exponent >= 8'd121;
  assign steps     = normal ? {4'(exponent - 8'd120), fraction[6:4]} : subnormal[14:8];
  assign round_bit = normal ? fraction[3] : subnormal[7];
  assign sticky    = normal ? (|fraction[2:0]) : (|subnormal[6:0]);

  // Nearest even, a carry steps the exponent field
  logic         round_up;
  logic [7:0]   rounded;

  assign round_up = round_bit & (sticky | steps[0]);
  assign rounded  = {1'b0, steps} + 8'(round_up);

  // Specials and saturation at 448
  always_comb begin
    if (nan) begin
      result = 8'h7F;
    end
    else if (exponent == 8'd0) begin
      result = {sign, 7'd0};
    end
    else if (infinite || exponent >= 8'd136 || rounded > 8'h7E) begin
      result = {sign, 7'h7E};
    end
    else begin
      result = {sign, rounded[6:0]};
    end
  end

endmodule
