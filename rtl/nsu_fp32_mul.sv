// =============================================================================
// nsu_fp32_mul.sv
// FP32 multiplier, two register stages
// =============================================================================

module nsu_fp32_mul (
  input  logic          clk,
  input  logic [31:0]   a,
  input  logic [31:0]   b,
  output logic [31:0]   product
);

  // ---------------------------------------------------------------------------
  // Stage 1: Booth partial products reduced to two rows
  // ---------------------------------------------------------------------------

  // Operand classes
  logic [7:0]   a_exponent;
  logic [7:0]   b_exponent;
  logic         a_zero;
  logic         b_zero;
  logic         a_nan;
  logic         b_nan;
  logic         a_inf;
  logic         b_inf;

  assign a_exponent = a[30:23];
  assign b_exponent = b[30:23];
  assign a_zero     = ~(|a_exponent);
  assign b_zero     = ~(|b_exponent);
  assign a_nan      = (&a_exponent) & (|a[22:0]);
  assign b_nan      = (&b_exponent) & (|b[22:0]);
  assign a_inf      = (&a_exponent) & ~(|a[22:0]);
  assign b_inf      = (&b_exponent) & ~(|b[22:0]);

  // Significand product rows
  logic [47:0]  sum_row;
  logic [47:0]  carry_row;

  nsu_multiplier_24 u_multiplier (
    .multiplicand ({1'b1, a[22:0]}),
    .multiplier   ({1'b1, b[22:0]}),
    .sum_row      (sum_row),
    .carry_row    (carry_row)
  );

  // Trailing zeros of the exact product give the sticky bit early
  logic [4:0]   a_trailing;
  logic [4:0]   b_trailing;
  logic [5:0]   trailing;

  always_comb begin
    a_trailing = 5'd23;
    for (int i = 22; i >= 0; i--) begin
      if (a[i]) begin
        a_trailing = 5'(i);
      end
    end
  end

  always_comb begin
    b_trailing = 5'd23;
    for (int i = 22; i >= 0; i--) begin
      if (b[i]) begin
        b_trailing = 5'(i);
      end
    end
  end

  assign trailing = {1'b0, a_trailing} + {1'b0, b_trailing};

  // Special results
  logic         special_nan;
  logic         special_inf;
  logic         special_zero;

  assign special_nan  = a_nan | b_nan | (a_inf & b_zero) | (b_inf & a_zero);
  assign special_inf  = a_inf | b_inf;
  assign special_zero = a_zero | b_zero;

  // Stage 1 registers
  logic [47:0]  sum_q;
  logic [47:0]  carry_q;
  logic [8:0]   exponent_sum_q;
  logic [5:0]   trailing_q;
  logic         sign_q;
  logic         nan_q;
  logic         inf_q;
  logic         zero_q;

  always_ff @(posedge clk) begin
    sum_q          <= sum_row;
    carry_q        <= carry_row;
    exponent_sum_q <= {1'b0, a_exponent} + {1'b0, b_exponent};
    trailing_q     <= trailing;
    sign_q         <= a[31] ^ b[31];
    nan_q          <= special_nan;
    inf_q          <= special_inf;
    zero_q         <= special_zero;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: carry propagation, rounding and packing
  // ---------------------------------------------------------------------------

  // Exact significand product in [2^46, 2^48)
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0]  full;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         top;

  assign full = sum_q + carry_q;
  assign top  = full[47];

  // Normalized significand with guard and sticky
  logic [23:0]  significand;
  logic         guard;
  logic         sticky;

  assign significand = top ? full[47:24] : full[46:23];
  assign guard       = top ? full[23] : full[22];
  assign sticky      = top ? (trailing_q < 6'd23) : (trailing_q < 6'd22);

  // Round to nearest even
  logic         round_up;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0]  rounded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         round_carry;

  assign round_up    = guard & (sticky | significand[0]);
  assign rounded     = {1'b0, significand} + {24'd0, round_up};
  assign round_carry = rounded[24];

  // Biased exponent for each normalization and rounding carry, formed
  // alongside the carry propagation
  logic signed [10:0] exponent_low;
  logic signed [10:0] exponent_high;
  logic signed [10:0] exponent_top;
  logic               underflow;
  logic               overflow;
  logic [7:0]         final_exponent;

  assign exponent_low   = $signed({2'b00, exponent_sum_q}) - 11'sd127;
  assign exponent_high  = $signed({2'b00, exponent_sum_q}) - 11'sd126;
  assign exponent_top   = $signed({2'b00, exponent_sum_q}) - 11'sd125;

  always_comb begin
    case ({top, round_carry})
      2'b00: begin
        underflow      = exponent_low <= 11'sd0;
        overflow       = exponent_low >= 11'sd255;
        final_exponent = exponent_low[7:0];
      end
      2'b11: begin
        underflow      = exponent_top <= 11'sd0;
        overflow       = exponent_top >= 11'sd255;
        final_exponent = exponent_top[7:0];
      end
      default: begin
        underflow      = exponent_high <= 11'sd0;
        overflow       = exponent_high >= 11'sd255;
        final_exponent = exponent_high[7:0];
      end
    endcase
  end

  // Result selection
  logic [31:0]  result;

  always_comb begin
    if (nan_q) begin
      result = 32'h7FC00000;
    end else if (inf_q) begin
      result = {sign_q, 8'hFF, 23'd0};
    end else if (zero_q || underflow) begin
      result = {sign_q, 31'd0};
    end else if (overflow) begin
      result = {sign_q, 8'hFF, 23'd0};
    end else begin
      result = {sign_q, final_exponent, rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    product <= result;
  end

endmodule
