// =============================================================================
// nsu_ratio_div.sv
// Welford merge weight, small integer ratio as FP32
// =============================================================================

module nsu_ratio_div (
  input  logic          clk,
  input  logic          start,
  input  logic [4:0]    numerator,
  input  logic [12:0]   denominator,
  output logic [31:0]   ratio
);

  // Two radix-4 digits of a restoring division, remainder below divisor
  function automatic logic [16:0] divide_digits(
    input logic [12:0] remainder,
    input logic [12:0] divisor,
    input logic [14:0] divisor3
  );
    logic [12:0] partial;
    logic [3:0]  digits;
    logic [14:0] shifted;
    logic        above1;
    logic        above2;
    logic        above3;
    logic [12:0] minus1;
    logic [12:0] minus2;
    logic [12:0] minus3;

    // Differences are taken modulo 2^13, since a kept one is below the divisor
    partial = remainder;
    digits  = 4'd0;
    for (int step = 0; step < 2; step++) begin
      shifted = {partial, 2'b00};
      above1  = shifted >= {2'b00, divisor};
      above2  = shifted >= {1'b0, divisor, 1'b0};
      above3  = shifted >= divisor3;
      minus1  = shifted[12:0] - divisor;
      minus2  = shifted[12:0] - {divisor[11:0], 1'b0};
      minus3  = shifted[12:0] - divisor3[12:0];
      digits  = {digits[1:0], above2, above3 | (above1 & ~above2)};
      if (above3) begin
        partial = minus3;
      end else if (above2) begin
        partial = minus2;
      end else if (above1) begin
        partial = minus1;
      end else begin
        partial = shifted[12:0];
      end
    end
    return {digits, partial};
  endfunction

  // Position of the leading one
  function automatic logic [3:0] leading_one(input logic [12:0] value);
    logic [3:0] position;

    position = 4'd0;
    for (int bit_index = 0; bit_index < 13; bit_index++) begin
      if (value[bit_index]) begin
        position = bit_index[3:0];
      end
    end
    return position;
  endfunction

  // ===========================================================================
  // Normalization
  // ===========================================================================

  logic [3:0]  numerator_msb;
  logic [3:0]  denominator_msb;
  logic        start_norm;
  logic [12:0] numerator_norm;
  logic [12:0] denominator_norm;
  logic [7:0]  exponent_norm;
  logic        zero_norm;
  logic        inf_norm;

  assign numerator_msb   = leading_one({8'd0, numerator});
  assign denominator_msb = leading_one(denominator);

  always_ff @(posedge clk) begin
    start_norm       <= start;
    numerator_norm   <= {8'd0, numerator} << (4'd12 - numerator_msb);
    denominator_norm <= denominator << (4'd12 - denominator_msb);
    exponent_norm    <= 8'd127 + {4'd0, numerator_msb} - {4'd0, denominator_msb};
    zero_norm        <= numerator == 5'd0;
    inf_norm         <= denominator == 13'd0;
  end

  // ===========================================================================
  // First quotient bit
  // ===========================================================================

  // Dividend doubled when below the divisor, so the quotient lies in [1, 2)
  logic [13:0] first_minus;
  logic [12:0] double_minus;
  logic        dividend_low;
  logic [12:0] first_remainder;
  logic [14:0] first_divisor3;

  assign first_minus     = {1'b0, numerator_norm} - {1'b0, denominator_norm};
  assign double_minus    = {numerator_norm[11:0], 1'b0} - denominator_norm;
  assign dividend_low    = first_minus[13];
  assign first_remainder = dividend_low ? double_minus : first_minus[12:0];
  assign first_divisor3  = {2'b00, denominator_norm} + {1'b0, denominator_norm, 1'b0};

  // ===========================================================================
  // Iteration, four cycles and then two cycles of four quotient bits
  // ===========================================================================

  logic [4:0]  age;

  always_ff @(posedge clk) begin
    age <= {age[3:0], start};
  end

  // Stage one
  logic [12:0] one_remainder;
  logic [12:0] one_divisor;
  logic [14:0] one_divisor3;
  logic [11:0] one_quotient;
  logic [7:0]  one_exponent;
  logic        one_zero;
  logic        one_inf;
  logic [16:0] one_next;

  assign one_next = divide_digits(one_remainder, one_divisor, one_divisor3);

  always_ff @(posedge clk) begin
    if (start_norm) begin
      one_remainder <= first_remainder;
      one_divisor   <= denominator_norm;
      one_divisor3  <= first_divisor3;
      one_exponent  <= exponent_norm - {7'd0, dividend_low};
      one_zero      <= zero_norm;
      one_inf       <= inf_norm;
    end else begin
      one_remainder <= one_next[12:0];
    end
  end

  // Three digit pairs are valid when stage two loads
  always_ff @(posedge clk) begin
    one_quotient <= {one_quotient[7:0], one_next[16:13]};
  end

  // Stage two
  logic [12:0] two_remainder;
  logic [12:0] two_divisor;
  logic [14:0] two_divisor3;
  logic [19:0] two_quotient;
  logic [7:0]  two_exponent;
  logic        two_zero;
  logic        two_inf;
  logic [16:0] two_next;

  assign two_next = divide_digits(two_remainder, two_divisor, two_divisor3);

  always_ff @(posedge clk) begin
    if (age[4]) begin
      two_remainder <= one_next[12:0];
      two_divisor   <= one_divisor;
      two_divisor3  <= one_divisor3;
      two_quotient  <= {4'd0, one_quotient, one_next[16:13]};
      two_exponent  <= one_exponent;
      two_zero      <= one_zero;
      two_inf       <= one_inf;
    end else begin
      two_remainder <= two_next[12:0];
      two_quotient  <= {two_quotient[15:0], two_next[16:13]};
    end
  end

  // Last digits, loaded every cycle, complete two cycles after stage two loads
  logic [12:0] last_remainder;
  logic [23:0] last_quotient;
  logic [7:0]  last_exponent;
  logic        last_zero;
  logic        last_inf;

  always_ff @(posedge clk) begin
    last_remainder <= two_next[12:0];
    last_quotient  <= {two_quotient, two_next[16:13]};
    last_exponent  <= two_exponent;
    last_zero      <= two_zero;
    last_inf       <= two_inf;
  end

  // ===========================================================================
  // Rounding to nearest even
  // ===========================================================================

  logic        sticky;
  logic        round_up;
  logic [23:0] rounded;
  logic [7:0]  result_exponent;

  assign sticky          = last_remainder != 13'd0;
  assign round_up        = last_quotient[0] && (sticky || last_quotient[1]);
  assign rounded         = {1'b0, last_quotient[23:1]} + {23'd0, round_up};
  assign result_exponent = last_exponent + {7'd0, rounded[23]};

  // Exponent stays between 114 and 132 for these operands
  always_ff @(posedge clk) begin
    if (last_inf) begin
      ratio <= 32'h7F800000;
    end else if (last_zero) begin
      ratio <= 32'h00000000;
    end else begin
      ratio <= {1'b0, result_exponent, rounded[22:0]};
    end
  end

endmodule
