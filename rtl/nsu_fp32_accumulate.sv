// =============================================================================
// nsu_fp32_accumulate.sv
// FP32 adder for operands of one sign
// =============================================================================

module nsu_fp32_accumulate (
  input  logic          clk,

  // Two non-zero finite operands never differ in sign, so the magnitudes
  // are always added and the sum needs no left normalization
  input  logic [31:0]   a,
  input  logic [31:0]   b,
  output logic [31:0]   sum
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

  assign a_exponent = a[30:23];
  assign b_exponent = b[30:23];
  assign a_normal   = |a_exponent;
  assign b_normal   = |b_exponent;
  assign a_nan      = (&a_exponent) & (|a[22:0]);
  assign b_nan      = (&b_exponent) & (|b[22:0]);
  assign a_inf      = (&a_exponent) & ~(|a[22:0]);
  assign b_inf      = (&b_exponent) & ~(|b[22:0]);

  // Significands, subnormals read as zero
  logic [23:0]  a_significand;
  logic [23:0]  b_significand;

  assign a_significand = a_normal ? {1'b1, a[22:0]} : 24'd0;
  assign b_significand = b_normal ? {1'b1, b[22:0]} : 24'd0;

  // Trailing zeros of each significand, for the sticky bit
  logic [4:0]   a_trailing;
  logic [4:0]   b_trailing;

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

  // Order by exponent, both alignments formed before the order is known
  logic [8:0]   a_ahead;
  logic [7:0]   b_ahead;
  logic         swap;
  logic [25:0]  a_window;
  logic [25:0]  b_window;
  logic         a_sticky;
  logic         b_sticky;

  assign a_ahead  = {1'b0, a_exponent} - {1'b0, b_exponent};
  assign b_ahead  = b_exponent - a_exponent;
  assign swap     = a_ahead[8];
  assign a_window = (|b_ahead[7:5]) ? 26'd0 : {a_significand, 2'b00} >> b_ahead[4:0];
  assign b_window = (|a_ahead[7:5]) ? 26'd0 : {b_significand, 2'b00} >> a_ahead[4:0];
  assign a_sticky = a_normal & (b_ahead > {3'b000, a_trailing} + 8'd2);
  assign b_sticky = b_normal & (a_ahead[7:0] > {3'b000, b_trailing} + 8'd2);

  // Magnitude sum, signed as the larger operand
  logic [7:0]   large_exponent;
  logic [23:0]  large_significand;
  logic [26:0]  aligned;
  logic [27:0]  total;
  logic         large_sign;

  assign large_exponent    = swap ? b_exponent : a_exponent;
  assign large_significand = swap ? b_significand : a_significand;
  assign aligned           = swap ? {a_window, a_sticky} : {b_window, b_sticky};
  assign total             = {1'b0, large_significand, 3'b000} + {1'b0, aligned};
  assign large_sign        = swap ? b[31] : a[31];

  // Stage 1 registers
  logic [27:0]  total_q;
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
    zero_sign_q <= a[31] & b[31];
    nan_q       <= a_nan | b_nan | (a_inf & b_inf & (a[31] ^ b[31]));
    inf_q       <= a_inf | b_inf;
    inf_sign_q  <= a_inf ? a[31] : b[31];
  end

  // ---------------------------------------------------------------------------
  // Stage 2: one-bit normalization, rounding and packing
  // ---------------------------------------------------------------------------

  logic         carry;
  logic [23:0]  significand;
  logic         guard;
  logic         rest;

  assign carry       = total_q[27];
  assign significand = carry ? total_q[27:4] : total_q[26:3];
  assign guard       = carry ? total_q[3] : total_q[2];
  assign rest        = carry ? (|total_q[2:0]) : (|total_q[1:0]);

  // Round to nearest even
  logic         round_up;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0]  rounded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         round_carry;
  logic [22:0]  fraction;

  assign round_up    = guard & (rest | significand[0]);
  assign rounded     = {1'b0, significand} + {24'd0, round_up};
  assign round_carry = rounded[24];
  assign fraction    = rounded[22:0];

  // Exponent after the normalization and rounding carries
  logic [9:0]   exponent;
  logic [7:0]   field;
  logic         overflow;

  assign exponent = {2'b00, exponent_q} + {9'd0, carry} + {9'd0, round_carry};
  assign field    = exponent[7:0];
  assign overflow = exponent >= 10'd255;

  // Result selection
  logic [31:0]  result;

  always_comb begin
    if (nan_q) begin
      result = 32'h7FC00000;
    end else if (inf_q) begin
      result = {inf_sign_q, 8'hFF, 23'd0};
    end else if (total_q == 28'd0) begin
      result = {zero_sign_q, 31'd0};
    end else if (overflow) begin
      result = {sign_q, 8'hFF, 23'd0};
    end else begin
      result = {sign_q, field, fraction};
    end
  end

  always_ff @(posedge clk) begin
    sum <= result;
  end

endmodule
