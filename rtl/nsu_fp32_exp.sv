// =============================================================================
// nsu_fp32_exp.sv
// FP32 exponential by table interpolation, three stages
// =============================================================================

module nsu_fp32_exp (
  input  logic          clk,
  input  logic [31:0]   x,
  output logic [31:0]   result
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
  // Stage 1: fixed-point argument and log2(e) product in carry-save form
  // ---------------------------------------------------------------------------

  // Argument classes
  logic [7:0]   exponent;
  logic         negative;
  logic         special_nan;
  logic         saturate;

  assign exponent    = x[30:23];
  assign negative    = x[31];
  assign special_nan = (&exponent) & (|x[22:0]);
  assign saturate    = exponent >= 8'd134;

  // D = floor(|x| * 2^20), zero for subnormals and below 2^-20
  logic [23:0]  significand;
  logic [7:0]   shift;
  logic [26:0]  fixed;

  assign significand = (|exponent) ? {1'b1, x[22:0]} : 24'd0;
  assign shift       = 8'd133 - exponent;
  assign fixed       = {significand, 3'b000} >> shift;

  // D * 1512775 as 2^21 - 2^19 - 2^16 + 2^12 + 2^10 + 2^8 + 2^6 + 2^3 - 1.
  // Each negated row is ~D shifted, and the ones that complete the three
  // negations (2^19, 2^16 and 1) sit in zero bits of other rows.
  logic [47:0]  wide;
  logic [47:0]  inverse;
  logic [47:0]  rows [9];

  assign wide    = {21'd0, fixed};
  assign inverse = ~wide;
  assign rows[0] = (wide << 21) | 48'h80000;
  assign rows[1] = (inverse << 19) | 48'h10000;
  assign rows[2] = inverse << 16;
  assign rows[3] = wide << 12;
  assign rows[4] = wide << 10;
  assign rows[5] = wide << 8;
  assign rows[6] = wide << 6;
  assign rows[7] = (wide << 3) | 48'h1;
  assign rows[8] = inverse;

  // Reduction tree, nine rows to two in four levels
  logic [95:0]  level1a;
  logic [95:0]  level1b;
  logic [95:0]  level1c;
  logic [95:0]  level2a;
  logic [95:0]  level2b;
  logic [95:0]  level3;
  logic [95:0]  level4;

  assign level1a = compress(rows[0], rows[1], rows[2]);
  assign level1b = compress(rows[3], rows[4], rows[5]);
  assign level1c = compress(rows[6], rows[7], rows[8]);
  assign level2a = compress(level1a[47:0], level1a[95:48], level1b[47:0]);
  assign level2b = compress(level1b[95:48], level1c[47:0], level1c[95:48]);
  assign level3  = compress(level2a[47:0], level2a[95:48], level2b[47:0]);
  assign level4  = compress(level3[47:0], level3[95:48], level2b[95:48]);

  // Stage 1 registers
  logic [47:0]  partial_q;
  logic [47:0]  carries_q;
  logic         negative_q;
  logic         nan_q;
  logic         saturate_q;

  always_ff @(posedge clk) begin
    partial_q  <= level4[47:0];
    carries_q  <= level4[95:48];
    negative_q <= negative;
    nan_q      <= special_nan;
    saturate_q <= saturate;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: integer and fraction of the base-2 argument, table read
  // ---------------------------------------------------------------------------

  // Y = (D * K) >> 20
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0]  scaled;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]   whole;
  logic [19:0]  fraction;

  assign scaled   = partial_q + carries_q;
  assign whole    = scaled[47:40];
  assign fraction = scaled[39:20];

  // Negative arguments take the ones' complement of the fraction, and the
  // missing one is added to the interpolation multiplier instead. A zero
  // fraction then reads T[64] with a multiplier of 2^14, which is 2^24 and
  // is renormalized in stage 3.
  logic signed [8:0] power;
  logic [5:0]        index;
  logic [13:0]       remainder;
  logic [14:0]       weight;

  assign power     = negative_q ? {1'b1, ~whole} : {1'b0, whole};
  assign index     = negative_q ? ~fraction[19:14] : fraction[19:14];
  assign remainder = negative_q ? ~fraction[13:0] : fraction[13:0];
  assign weight    = {1'b0, remainder} + {14'd0, negative_q};

  // Radix-4 digits of the weight
  logic [16:0]  extended;
  logic [6:0]   digit_negative;
  logic [7:0]   digit_single;
  logic [7:0]   digit_double;

  assign extended = {1'b0, weight, 1'b0};

  always_comb begin
    for (int j = 0; j < 7; j++) begin
      digit_negative[j] = extended[2 * j + 2] & ~(extended[2 * j + 1] & extended[2 * j]);
    end
    for (int j = 0; j < 8; j++) begin
      digit_single[j]   = extended[2 * j + 1] ^ extended[2 * j];
      digit_double[j]   = (extended[2 * j + 2] & ~extended[2 * j + 1] & ~extended[2 * j])
                        | (~extended[2 * j + 2] & extended[2 * j + 1] & extended[2 * j]);
    end
  end

  // Table entries; the base row carries the sign-extension constant of the
  // eight partial products
  localparam logic [25:0] EXTENSION = 26'(-(64'h5555 << 5));

  logic [24:0]  base;
  logic [24:0]  next;
  logic [25:0]  base_row;

  nsu_exp2_table u_table (
    .index (index),
    .base  (base),
    .next  (next)
  );

  assign base_row = {2'b00, base[23:0]} + EXTENSION;

  // Biased exponent; p = 2^24 comes only from a zero fraction of a negative
  // argument, so the renormalization is known here
  logic              renormalize;
  logic signed [9:0] biased;

  assign renormalize = negative_q & ~(|fraction);
  assign biased      = $signed({power[8], power}) + (renormalize ? 10'sd128 : 10'sd127);

  // Stage 2 registers
  logic [25:0]  base_row_q;
  logic [17:0]  step_q;
  logic [6:0]   digit_negative_q;
  logic [7:0]   digit_single_q;
  logic [7:0]   digit_double_q;
  logic [7:0]   exponent_q;
  logic         zero_q;
  logic         inf_q;
  logic         nan2_q;
  logic         saturate2_q;
  logic         negative2_q;

  always_ff @(posedge clk) begin
    base_row_q       <= base_row;
    step_q           <= 18'(next - base);
    digit_negative_q <= digit_negative;
    digit_single_q   <= digit_single;
    digit_double_q   <= digit_double;
    exponent_q       <= biased[7:0];
    zero_q           <= biased <= 10'sd0;
    inf_q            <= biased >= 10'sd255;
    nan2_q           <= nan_q;
    saturate2_q      <= saturate_q;
    negative2_q      <= negative_q;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: interpolation and packing
  // ---------------------------------------------------------------------------

  // p = T[i] + ((T[i+1] - T[i]) * weight >> 14) from nine rows
  logic [39:0]  rows3 [9];
  logic         top_single;
  logic         top_double;

  assign top_single = digit_single_q[7];
  assign top_double = digit_double_q[7];

  always_comb begin
    rows3[8] = {base_row_q, 14'd0};
    for (int j = 0; j < 7; j++) begin
      logic [18:0] magnitude;
      magnitude = ({19{digit_single_q[j]}} & {1'b0, step_q})
                | ({19{digit_double_q[j]}} & {step_q, 1'b0});
      rows3[j]  = 40'({~digit_negative_q[j], magnitude ^ {19{digit_negative_q[j]}}}) << (2 * j);
      rows3[8][2 * j] = digit_negative_q[j];
    end

    // The top digit is never negative
    rows3[7] = 40'({1'b1, ({19{top_single}} & {1'b0, step_q})
                        | ({19{top_double}} & {step_q, 1'b0})}) << 14;
  end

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
    if (nan2_q) begin
      packed_result = 32'h7FC00000;
    end else if (saturate2_q) begin
      packed_result = negative2_q ? 32'h00000000 : 32'h7F800000;
    end else if (zero_q) begin
      packed_result = 32'h00000000;
    end else if (inf_q) begin
      packed_result = 32'h7F800000;
    end else begin
      packed_result = {1'b0, exponent_q, mantissa};
    end
  end

  always_ff @(posedge clk) begin
    result <= packed_result;
  end

endmodule
