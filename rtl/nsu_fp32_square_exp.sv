// =============================================================================
// nsu_fp32_square_exp.sv
// FP32 square or non-positive exponential on shared rows
// =============================================================================

module nsu_fp32_square_exp (
  input  logic          clk,
  input  logic [31:0]   a,

  // Selects the log2(e) product rows of the exponential for this operand.
  // The exponential reads a as at most zero or a NaN.
  input  logic          softmax,

  // Square two cycles and exponential three cycles after the operand
  output logic [31:0]   square,
  output logic [31:0]   power
);

  // Carry-save adder, three rows to two
  function automatic logic [95:0] compress(input logic [47:0] first,
                                           input logic [47:0] second,
                                           input logic [47:0] third);
    logic [47:0] partial;
    logic [47:0] carries;
    partial = first ^ second ^ third;
    carries = ((first & second) | (first & third) | (second & third)) << 1;
    return {carries, partial};
  endfunction

  function automatic logic [79:0] compress40(input logic [39:0] first,
                                             input logic [39:0] second,
                                             input logic [39:0] third);
    logic [39:0] partial;
    logic [39:0] carries;
    partial = first ^ second ^ third;
    carries = ((first & second) | (first & third) | (second & third)) << 1;
    return {carries, partial};
  endfunction

  // ---------------------------------------------------------------------------
  // Stage 1: square terms or log2(e) product rows, reduced to two rows
  // ---------------------------------------------------------------------------

  // Operand classes
  logic [7:0]   exponent;
  logic         zero;
  logic         nan;
  logic         inf;

  assign exponent = a[30:23];
  assign zero     = ~(|exponent);
  assign nan      = (&exponent) & (|a[22:0]);
  assign inf      = (&exponent) & ~(|a[22:0]);

  // Square: row i holds bit i alone at 2i and the cross terms of bit i with
  // every higher bit, counted twice, from 2i + 2. Row i + 13 starts above
  // the end of row i, so the two share one row of the tree.
  logic [23:0]  significand;
  logic [47:0]  terms [24];
  logic [47:0]  square_rows [13];

  assign significand = {1'b1, a[22:0]};

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      terms[i] = 48'(significand[i]) << (2 * i);
      for (int j = 0; j < 24; j++) begin
        if (j > i) begin
          terms[i][i + j + 1] = significand[i] & significand[j];
        end
      end
    end
    for (int i = 0; i < 11; i++) begin
      square_rows[i] = terms[i] | terms[i + 13];
    end
    square_rows[11] = terms[11];
    square_rows[12] = terms[12];
  end

  // Exponential: rows of the log2(e) product of the argument
  logic [8:0][47:0] exp_rows;
  logic             exp_nan;
  logic             saturate;

  nsu_exp_argument_rows u_argument_rows (
    .magnitude (a[30:0]),
    .rows      (exp_rows),
    .nan       (exp_nan),
    .saturate  (saturate)
  );

  // Rows of the tree
  logic [47:0]  rows [13];

  always_comb begin
    for (int i = 0; i < 13; i++) begin
      rows[i] = square_rows[i];
      if (softmax) begin
        rows[i] = (i < 9) ? exp_rows[i % 9] : 48'd0;
      end
    end
  end

  // Reduction tree, 13 rows to 2 in five levels
  logic [95:0]  level1 [4];
  logic [95:0]  level2 [3];
  logic [95:0]  level3 [2];
  logic [95:0]  level4;
  logic [95:0]  level5;

  assign level1[0] = compress(rows[0], rows[1], rows[2]);
  assign level1[1] = compress(rows[3], rows[4], rows[5]);
  assign level1[2] = compress(rows[6], rows[7], rows[8]);
  assign level1[3] = compress(rows[9], rows[10], rows[11]);

  assign level2[0] = compress(level1[0][47:0], level1[0][95:48], level1[1][47:0]);
  assign level2[1] = compress(level1[1][95:48], level1[2][47:0], level1[2][95:48]);
  assign level2[2] = compress(level1[3][47:0], level1[3][95:48], rows[12]);

  assign level3[0] = compress(level2[0][47:0], level2[0][95:48], level2[1][47:0]);
  assign level3[1] = compress(level2[1][95:48], level2[2][47:0], level2[2][95:48]);

  assign level4 = compress(level3[0][47:0], level3[0][95:48], level3[1][47:0]);
  assign level5 = compress(level4[47:0], level4[95:48], level3[1][95:48]);

  // Trailing zeros of the exact square, twice those of the significand
  logic [4:0]   trailing;

  always_comb begin
    trailing = 5'd23;
    for (int i = 22; i >= 0; i--) begin
      if (a[i]) begin
        trailing = 5'(i);
      end
    end
  end

  // Stage 1 registers
  logic [47:0]  sum_q;
  logic [47:0]  carry_q;
  logic [8:0]   exponent_sum_q;
  logic [5:0]   trailing_q;
  logic         square_nan_q;
  logic         square_inf_q;
  logic         square_zero_q;
  logic         exp_nan_q;
  logic         saturate_q;

  always_ff @(posedge clk) begin
    sum_q          <= level5[47:0];
    carry_q        <= level5[95:48];
    exponent_sum_q <= {exponent, 1'b0};
    trailing_q     <= {trailing, 1'b0};
    square_nan_q   <= nan;
    square_inf_q   <= inf;
    square_zero_q  <= zero;
    exp_nan_q      <= exp_nan;
    saturate_q     <= saturate;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: carry propagation, square rounding and packing, exponential
  // table read
  // ---------------------------------------------------------------------------

  // One carry propagation for both. The exact square lies in
  // [2^46, 2^48), and D * K below 2^48.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0]  full;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         top;

  assign full = sum_q + carry_q;
  assign top  = full[47];

  // Normalized significand with guard and sticky
  logic [23:0]  normalized;
  logic         guard;
  logic         sticky;

  assign normalized = top ? full[47:24] : full[46:23];
  assign guard      = top ? full[23] : full[22];
  assign sticky     = top ? (trailing_q < 6'd23) : (trailing_q < 6'd22);

  // Round to nearest even
  logic         round_up;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0]  rounded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         round_carry;
  logic [22:0]  fraction;

  assign round_up    = guard & (sticky | normalized[0]);
  assign rounded     = {1'b0, normalized} + {24'd0, round_up};
  assign round_carry = rounded[24];
  assign fraction    = rounded[22:0];

  // Biased exponent for each normalization and rounding carry, formed
  // alongside the carry propagation
  logic signed [10:0] exponent_low;
  logic signed [10:0] exponent_high;
  logic signed [10:0] exponent_top;
  logic [7:0]         field_low;
  logic [7:0]         field_high;
  logic [7:0]         field_top;
  logic               underflow;
  logic               overflow;
  logic [7:0]         final_exponent;

  assign exponent_low  = $signed({2'b00, exponent_sum_q}) - 11'sd127;
  assign exponent_high = $signed({2'b00, exponent_sum_q}) - 11'sd126;
  assign exponent_top  = $signed({2'b00, exponent_sum_q}) - 11'sd125;
  assign field_low     = exponent_low[7:0];
  assign field_high    = exponent_high[7:0];
  assign field_top     = exponent_top[7:0];

  always_comb begin
    case ({top, round_carry})
      2'b00: begin
        underflow      = exponent_low <= 11'sd0;
        overflow       = exponent_low >= 11'sd255;
        final_exponent = field_low;
      end
      2'b11: begin
        underflow      = exponent_top <= 11'sd0;
        overflow       = exponent_top >= 11'sd255;
        final_exponent = field_top;
      end
      default: begin
        underflow      = exponent_high <= 11'sd0;
        overflow       = exponent_high >= 11'sd255;
        final_exponent = field_high;
      end
    endcase
  end

  // Result selection, the sign is always clear
  logic [31:0]  result;

  always_comb begin
    if (square_nan_q) begin
      result = 32'h7FC00000;
    end else if (square_inf_q) begin
      result = 32'h7F800000;
    end else if (square_zero_q || underflow) begin
      result = 32'h00000000;
    end else if (overflow) begin
      result = 32'h7F800000;
    end else begin
      result = {1'b0, final_exponent, fraction};
    end
  end

  always_ff @(posedge clk) begin
    square <= result;
  end

  // Exponential table read
  logic [25:0]  base_row;
  logic [17:0]  step;
  logic [6:0]   digit_negative;
  logic [7:0]   digit_single;
  logic [7:0]   digit_double;
  logic [7:0]   power_exponent;
  logic         power_zero;

  nsu_exp_table_read u_table_read (
    .scaled         (full[47:20]),
    .base_row       (base_row),
    .step           (step),
    .digit_negative (digit_negative),
    .digit_single   (digit_single),
    .digit_double   (digit_double),
    .exponent       (power_exponent),
    .zero           (power_zero)
  );

  // Stage 2 registers
  logic [25:0]  base_row_q;
  logic [17:0]  step_q;
  logic [6:0]   digit_negative_q;
  logic [7:0]   digit_single_q;
  logic [7:0]   digit_double_q;
  logic [7:0]   exponent_q;
  logic         zero_q;
  logic         exp_nan2_q;
  logic         saturate2_q;

  always_ff @(posedge clk) begin
    base_row_q       <= base_row;
    step_q           <= step;
    digit_negative_q <= digit_negative;
    digit_single_q   <= digit_single;
    digit_double_q   <= digit_double;
    exponent_q       <= power_exponent;
    zero_q           <= power_zero;
    exp_nan2_q       <= exp_nan_q;
    saturate2_q      <= saturate_q;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: interpolation and packing
  // ---------------------------------------------------------------------------

  // p = T[i] + ((T[i+1] - T[i]) * weight >> 14) from nine rows
  logic [8:0][39:0] rows3;

  nsu_exp_interpolation_rows u_interpolation_rows (
    .base_row       (base_row_q),
    .step           (step_q),
    .digit_negative (digit_negative_q),
    .digit_single   (digit_single_q),
    .digit_double   (digit_double_q),
    .rows           (rows3)
  );

  logic [79:0]  tree1a;
  logic [79:0]  tree1b;
  logic [79:0]  tree1c;
  logic [79:0]  tree2a;
  logic [79:0]  tree2b;
  logic [79:0]  tree3;
  logic [79:0]  tree4;

  assign tree1a = compress40(rows3[0], rows3[1], rows3[2]);
  assign tree1b = compress40(rows3[3], rows3[4], rows3[5]);
  assign tree1c = compress40(rows3[6], rows3[7], rows3[8]);
  assign tree2a = compress40(tree1a[39:0], tree1a[79:40], tree1b[39:0]);
  assign tree2b = compress40(tree1b[79:40], tree1c[39:0], tree1c[79:40]);
  assign tree3  = compress40(tree2a[39:0], tree2a[79:40], tree2b[39:0]);
  assign tree4  = compress40(tree3[39:0], tree3[79:40], tree2b[79:40]);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [39:0]  accumulator;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [22:0]  mantissa;

  assign accumulator = tree4[39:0] + tree4[79:40];
  assign mantissa    = accumulator[36:14];

  // Result selection
  logic [31:0]  packed_result;

  always_comb begin
    if (exp_nan2_q) begin
      packed_result = 32'h7FC00000;
    end else if (saturate2_q || zero_q) begin
      packed_result = 32'h00000000;
    end else begin
      packed_result = {1'b0, exponent_q, mantissa};
    end
  end

  always_ff @(posedge clk) begin
    power <= packed_result;
  end

endmodule
