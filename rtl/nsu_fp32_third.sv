// =============================================================================
// nsu_fp32_third.sv
// FP32 product with a third, or exponential interpolation
// =============================================================================

module nsu_fp32_third #(
  // Exponent field of the rounded third 0xAAAAAB * 2^(FIELD - 150). The
  // power of two that replaces it has the field above.
  parameter int FIELD = 125
) (
  input  logic          clk,

  // a times the rounded third 0xAAAAAB * 2^(FIELD - 150) when third is set,
  // otherwise times 2^(FIELD - 126)
  input  logic [31:0]   a,
  input  logic          third,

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

  output logic [31:0]   product,
  output logic [31:0]   power
);

  // Carry-save adder, three rows to two
  function automatic logic [95:0] compress(input logic [47:0] first,
                                           input logic [47:0] second,
                                           input logic [47:0] third_row);
    logic [47:0] partial;
    logic [47:0] carries;
    partial = first ^ second ^ third_row;
    carries = ((first & second) | (first & third_row) | (second & third_row)) << 1;
    return {carries, partial};
  endfunction

  // ---------------------------------------------------------------------------
  // Stage 1: shifted copies of the significand reduced to two rows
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

  // 0xAAAAAB has its ones at bit 0 and at every odd bit up to 23
  logic [47:0]  significand;
  logic [47:0]  third_rows [13];

  assign significand = {24'd0, 1'b1, a[22:0]};

  always_comb begin
    third_rows[0] = significand;
    for (int k = 1; k < 13; k++) begin
      third_rows[k] = significand << (2 * k - 1);
    end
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
    for (int k = 0; k < 13; k++) begin
      rows[k] = third_rows[k];
      if (interpolate) begin
        rows[k] = (k < 9) ? {8'd0, interpolation_rows[k % 9]} : 48'd0;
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

  // Trailing zeros of the exact product, as the constant is odd
  logic [4:0]   trailing;

  always_comb begin
    trailing = 5'd23;
    for (int i = 22; i >= 0; i--) begin
      if (a[i]) begin
        trailing = 5'(i);
      end
    end
  end

  // Stage 1 registers. The power of two leaves the significand in place
  // at 2^23, where it has no bits to round.
  localparam logic [8:0] THIRD_FIELD = 9'(FIELD);
  localparam logic [8:0] POWER_FIELD = 9'(FIELD + 1);

  logic [47:0]  sum_q;
  logic [47:0]  carry_q;
  logic [8:0]   exponent_sum_q;
  logic [4:0]   trailing_q;
  logic         third_q;
  logic         sign_q;
  logic         nan_q;
  logic         inf_q;
  logic         zero_q;
  logic [7:0]   power_exponent_q;
  logic         power_clear_q;
  logic         power_nan_q;

  always_ff @(posedge clk) begin
    sum_q            <= (third | interpolate) ? level5[47:0] : significand << 23;
    carry_q          <= (third | interpolate) ? level5[95:48] : 48'd0;
    exponent_sum_q   <= {1'b0, exponent} + (third ? THIRD_FIELD : POWER_FIELD);
    trailing_q       <= trailing;
    third_q          <= third;
    sign_q           <= a[31];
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

  // Exact significand product in [2^46, 2^48), or the interpolated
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
  assign sticky     = third_q & (top ? (trailing_q < 5'd23) : (trailing_q < 5'd22));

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
      result = {sign_q, final_exponent, fraction};
    end
  end

  always_ff @(posedge clk) begin
    product <= result;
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
