// =============================================================================
// nsu_exp_argument_rows.sv
// Log2(e) product rows of an exponential argument
// =============================================================================

module nsu_exp_argument_rows (
  // Magnitude of the argument, whose sign is not read
  input  logic [30:0]        magnitude,

  // Rows that add up to D * K modulo 2^48
  output logic [8:0][47:0]   rows,
  output logic               nan,
  output logic               saturate
);

  // Argument classes. Every magnitude of 128 or more, and infinity, saturates.
  logic [7:0]   exponent;

  assign exponent = magnitude[30:23];
  assign nan      = (&exponent) & (|magnitude[22:0]);
  assign saturate = exponent >= 8'd134;

  // D = floor(|x| * 2^20), zero for subnormals and below 2^-20
  logic [23:0]  significand;
  logic [7:0]   shift;
  logic [26:0]  fixed;

  assign significand = (|exponent) ? {1'b1, magnitude[22:0]} : 24'd0;
  assign shift       = 8'd133 - exponent;
  assign fixed       = {significand, 3'b000} >> shift;

  // D * 1512775 as 2^21 - 2^19 - 2^16 + 2^12 + 2^10 + 2^8 + 2^6 + 2^3 - 1.
  // Each negated row is ~D shifted, and the ones that complete the three
  // negations (2^19, 2^16 and 1) sit in zero bits of other rows.
  logic [47:0]  wide;
  logic [47:0]  inverse;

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

endmodule
