// =============================================================================
// nsu_fp32_square.sv
// FP32 square, or exponential interpolation, two stages
// =============================================================================

module nsu_fp32_square (
  input  logic          clk,
  input  logic [31:0]   a,

  // Set to give the tree to the interpolation rows of an exponential table
  // read instead. Power is then its result two cycles later.
  input  logic          interpolate,
  input  logic [25:0]   lookup_base_row,
  input  logic [17:0]   lookup_step,
  input  logic [6:0]    lookup_negative,
  input  logic [7:0]    lookup_single,
  input  logic [7:0]    lookup_double,
  input  logic [7:0]    lookup_exponent,
  input  logic          lookup_zero,
  input  logic          lookup_nan,
  input  logic          lookup_saturate,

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

  // ---------------------------------------------------------------------------
  // Stage 1: folded partial products, or interpolation rows, reduced to two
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

  // Row i holds bit i alone at 2i and the cross terms of bit i with every
  // higher bit, counted twice, from 2i + 2. Row i + 13 starts above the end
  // of row i, so the two share one row of the tree.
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

  // Interpolation rows in place of the first nine
  logic [8:0][39:0] interpolation_rows;
  logic [47:0]      rows [13];

  nsu_exp_interpolation_rows u_interpolation_rows (
    .base_row       (lookup_base_row),
    .step           (lookup_step),
    .digit_negative (lookup_negative),
    .digit_single   (lookup_single),
    .digit_double   (lookup_double),
    .rows           (interpolation_rows)
  );

  always_comb begin
    for (int i = 0; i < 13; i++) begin
      rows[i] = square_rows[i];
      if (interpolate) begin
        rows[i] = (i < 9) ? {8'd0, interpolation_rows[i % 9]} : 48'd0;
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
  logic         nan_q;
  logic         inf_q;
  logic         zero_q;
  logic [7:0]   power_exponent_q;
  logic         power_clear_q;
  logic         power_nan_q;

  always_ff @(posedge clk) begin
    sum_q            <= level5[47:0];
    carry_q          <= level5[95:48];
    exponent_sum_q   <= {exponent, 1'b0};
    trailing_q       <= {trailing, 1'b0};
    nan_q            <= nan;
    inf_q            <= inf;
    zero_q           <= zero;
    power_exponent_q <= lookup_exponent;
    power_clear_q    <= lookup_zero | lookup_saturate;
    power_nan_q      <= lookup_nan;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: carry propagation, rounding and packing
  // ---------------------------------------------------------------------------

  // Exact significand square in [2^46, 2^48), or the interpolated
  // significand scaled by 2^14 in the low 40 bits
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
    if (nan_q) begin
      result = 32'h7FC00000;
    end else if (inf_q) begin
      result = 32'h7F800000;
    end else if (zero_q || underflow) begin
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

  // Exponential result
  logic [22:0]  power_fraction;
  logic [31:0]  power_result;

  assign power_fraction = full[36:14];

  always_comb begin
    if (power_nan_q) begin
      power_result = 32'h7FC00000;
    end else if (power_clear_q) begin
      power_result = 32'h00000000;
    end else begin
      power_result = {1'b0, power_exponent_q, power_fraction};
    end
  end

  always_ff @(posedge clk) begin
    power <= power_result;
  end

endmodule
