// =============================================================================
// nsu_fp32_add.sv
// FP32 adder, two register stages
// =============================================================================

module nsu_fp32_add (
  input  logic          clk,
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

  // Order by exponent only; equal exponents keep a first
  logic [8:0]   a_ahead;
  logic [7:0]   b_ahead;
  logic         swap;

  assign a_ahead = {1'b0, a_exponent} - {1'b0, b_exponent};
  assign b_ahead = b_exponent - a_exponent;
  assign swap    = a_ahead[8];

  // Both alignments are formed before the order is known, so the shifters
  // start straight from the exponent differences
  logic [25:0]  a_window;
  logic [25:0]  b_window;
  logic         a_sticky;
  logic         b_sticky;

  assign a_window = (|b_ahead[7:5]) ? 26'd0 : {a_significand, 2'b00} >> b_ahead[4:0];
  assign b_window = (|a_ahead[7:5]) ? 26'd0 : {b_significand, 2'b00} >> a_ahead[4:0];
  assign a_sticky = a_normal & (b_ahead > {3'b000, a_trailing} + 8'd2);
  assign b_sticky = b_normal & (a_ahead[7:0] > {3'b000, b_trailing} + 8'd2);

  // Large operand and aligned small operand
  logic [7:0]   large_exponent;
  logic [23:0]  large_significand;
  logic [26:0]  aligned;
  logic         large_sign;

  assign large_exponent    = swap ? b_exponent : a_exponent;
  assign large_significand = swap ? b_significand : a_significand;
  assign aligned           = swap ? {a_window, a_sticky} : {b_window, b_sticky};
  assign large_sign        = swap ? b[31] : a[31];

  // Equal exponents with the larger significand in b give a negative
  // difference, so the reverse difference is formed alongside
  logic         subtract;
  logic         negative;

  assign subtract = a[31] ^ b[31];
  assign negative = subtract & (a_exponent == b_exponent) & (b_significand > a_significand);

  // Add or subtract magnitudes; the low bit pair carries the one of the
  // two's complement into a single two-operand adder
  logic [27:0]  addend;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [28:0]  carried;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [27:0]  forward;
  logic [27:0]  reverse;
  logic [27:0]  total;
  logic         result_sign;

  assign addend      = {1'b0, aligned} ^ {28{subtract}};
  assign carried     = {1'b0, large_significand, 3'b000, 1'b1} + {addend, subtract};
  assign forward     = carried[28:1];
  assign reverse     = {1'b0, b_significand, 3'b000} - {1'b0, a_significand, 3'b000};
  assign total       = negative ? reverse : forward;
  assign result_sign = negative ? b[31] : large_sign;

  // Special results
  logic         special_nan;
  logic         special_inf;
  logic         inf_sign;
  logic         zero_sign;

  assign special_nan = a_nan | b_nan | (a_inf & b_inf & subtract);
  assign special_inf = a_inf | b_inf;
  assign inf_sign    = a_inf ? a[31] : b[31];
  assign zero_sign   = a[31] & b[31];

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
    sign_q      <= result_sign;
    zero_sign_q <= zero_sign;
    nan_q       <= special_nan;
    inf_q       <= special_inf;
    inf_sign_q  <= inf_sign;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: normalize, round and pack
  // ---------------------------------------------------------------------------

  // Leading zeros below the carry bit, by a tree of halves
  function automatic logic [4:0] leading_zeros(input logic [26:0] value);
    logic [31:0] padded;
    logic [15:0] found1;
    logic [15:0] count1;
    logic [7:0]  found2;
    logic [15:0] count2;
    logic [3:0]  found4;
    logic [11:0] count4;
    logic        found8;
    logic [7:0]  count8;
    padded = {value, 5'b11111};
    for (int i = 0; i < 16; i++) begin
      found1[i] = padded[2 * i + 1] | padded[2 * i];
      count1[i] = ~padded[2 * i + 1];
    end
    for (int i = 0; i < 8; i++) begin
      found2[i]            = found1[2 * i + 1] | found1[2 * i];
      count2[2 * i +: 2]   = found1[2 * i + 1] ? {1'b0, count1[2 * i + 1]} : {1'b1, count1[2 * i]};
    end
    for (int i = 0; i < 4; i++) begin
      found4[i]            = found2[2 * i + 1] | found2[2 * i];
      count4[3 * i +: 3]   = found2[2 * i + 1] ? {1'b0, count2[2 * (2 * i + 1) +: 2]}
                                               : {1'b1, count2[2 * (2 * i) +: 2]};
    end
    for (int i = 0; i < 2; i++) begin
      count8[4 * i +: 4]   = found4[2 * i + 1] ? {1'b0, count4[3 * (2 * i + 1) +: 3]}
                                               : {1'b1, count4[3 * (2 * i) +: 3]};
    end
    found8 = found4[3] | found4[2];
    return found8 ? {1'b0, count8[7:4]} : {1'b1, count8[3:0]};
  endfunction

  logic         carry;
  logic [4:0]   leading;

  assign carry   = total_q[27];
  assign leading = leading_zeros(total_q[26:0]);

  // Normalized significand with guard and sticky
  logic [26:0]  shifted;
  logic [23:0]  significand;
  logic         guard;
  logic         rest;

  assign shifted     = total_q[26:0] << leading;
  assign significand = carry ? total_q[27:4] : shifted[26:3];
  assign guard       = carry ? total_q[3] : shifted[2];
  assign rest        = carry ? (|total_q[2:0]) : (|shifted[1:0]);

  // Round to nearest even
  logic         round_up;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0]  rounded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         round_carry;

  assign round_up    = guard & (rest | significand[0]);
  assign rounded     = {1'b0, significand} + {24'd0, round_up};
  assign round_carry = rounded[24];

  // Exponent before and after a rounding carry
  logic signed [9:0] exponent;
  logic signed [9:0] exponent_up;
  logic              underflow;
  logic              overflow;
  logic [7:0]        final_exponent;

  assign exponent       = carry ? $signed({2'b00, exponent_q}) + 10'sd1 : $signed({2'b00, exponent_q}) - $signed({5'd0, leading});
  assign exponent_up    = exponent + 10'sd1;
  assign underflow      = round_carry ? (exponent_up <= 10'sd0) : (exponent <= 10'sd0);
  assign overflow       = round_carry ? (exponent_up >= 10'sd255) : (exponent >= 10'sd255);
  assign final_exponent = round_carry ? exponent_up[7:0] : exponent[7:0];

  // Result selection
  logic [31:0]  result;

  always_comb begin
    if (nan_q) begin
      result = 32'h7FC00000;
    end else if (inf_q) begin
      result = {inf_sign_q, 8'hFF, 23'd0};
    end else if (total_q == 28'd0) begin
      result = {zero_sign_q, 31'd0};
    end else if (underflow) begin
      result = {sign_q, 31'd0};
    end else if (overflow) begin
      result = {sign_q, 8'hFF, 23'd0};
    end else begin
      result = {sign_q, final_exponent, rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    sum <= result;
  end

endmodule
