// =============================================================================
// nsu_exp_table_read.sv
// Table read and weight digits of a negative base-2 argument
// =============================================================================

module nsu_exp_table_read (
  // Y = (D * K) >> 20 of a non-positive argument, whole and fraction
  input  logic [27:0]   scaled,

  // Base entry with the digit sign-extension constant, entry step and the
  // radix-4 digits of the interpolation weight
  output logic [25:0]   base_row,
  output logic [17:0]   step,
  output logic [6:0]    digit_negative,
  output logic [7:0]    digit_single,
  output logic [7:0]    digit_double,

  // Biased exponent, and the flag for a result below the normal range
  output logic [7:0]    exponent,
  output logic          zero
);

  logic [7:0]   whole;
  logic [19:0]  fraction;

  assign whole    = scaled[27:20];
  assign fraction = scaled[19:0];

  // The ones' complement of the fraction is read, and the missing one is
  // added to the interpolation multiplier instead. A zero fraction then
  // reads T[64] with a multiplier of 2^14, which is 2^24 and is
  // renormalized by the exponent below.
  logic [5:0]   index;
  logic [13:0]  remainder;
  logic [14:0]  weight;

  assign index     = ~fraction[19:14];
  assign remainder = ~fraction[13:0];
  assign weight    = {1'b0, remainder} + 15'd1;

  // Radix-4 digits of the weight
  logic [16:0]  extended;

  assign extended = {1'b0, weight, 1'b0};

  always_comb begin
    for (int j = 0; j < 7; j++) begin
      digit_negative[j] = extended[2 * j + 2] & ~(extended[2 * j + 1] & extended[2 * j]);
    end
    for (int j = 0; j < 8; j++) begin
      digit_single[j] = extended[2 * j + 1] ^ extended[2 * j];
      digit_double[j] = (extended[2 * j + 2] & ~extended[2 * j + 1] & ~extended[2 * j])
                      | (~extended[2 * j + 2] & extended[2 * j + 1] & extended[2 * j]);
    end
  end

  // Table entries; the base row carries the sign-extension constant of the
  // eight partial products
  localparam logic [25:0] EXTENSION = 26'(-(64'h5555 << 5));

  logic [24:0]  base;
  logic [24:0]  next;

  nsu_exp2_table u_table (
    .index (index),
    .base  (base),
    .next  (next)
  );

  assign base_row = {2'b00, base[23:0]} + EXTENSION;
  assign step     = 18'(next - base);

  // Biased exponent 127 - (whole + 1). p = 2^24 comes only from a zero
  // fraction, so the renormalization is known here.
  logic              renormalize;
  logic signed [9:0] biased;

  assign renormalize = ~(|fraction);
  assign biased      = $signed({2'b11, ~whole}) + (renormalize ? 10'sd128 : 10'sd127);
  assign exponent    = biased[7:0];
  assign zero        = biased <= 10'sd0;

endmodule
