// =============================================================================
// nsu_multiplier_24.sv
// Unsigned 24x24 Booth product in carry-save form
// =============================================================================

module nsu_multiplier_24 (
  input  logic [23:0]   multiplicand,
  input  logic [23:0]   multiplier,
  output logic [47:0]   sum_row,
  output logic [47:0]   carry_row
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

  // Radix-4 digits from overlapping multiplier triplets
  logic [26:0]  extended;
  logic [12:0]  negative;
  logic [12:0]  single;
  logic [12:0]  double;

  assign extended = {2'b00, multiplier, 1'b0};

  always_comb begin
    for (int j = 0; j < 13; j++) begin
      negative[j] = extended[2 * j + 2] & ~(extended[2 * j + 1] & extended[2 * j]);
      single[j]   = extended[2 * j + 1] ^ extended[2 * j];
      double[j]   = (extended[2 * j + 2] & ~extended[2 * j + 1] & ~extended[2 * j])
                  | (~extended[2 * j + 2] & extended[2 * j + 1] & extended[2 * j]);
    end
  end

  // Partial product rows with the sign extension folded into a constant.
  // Row j holds {~negative, digit * multiplicand in ones' complement} at bit
  // 2j; the missing ones of each negation sit at bit 2j of the last row.
  localparam logic [47:0] EXTENSION = 48'(-(64'h1555555 << 25));

  logic [47:0]  rows [14];

  always_comb begin
    rows[13] = EXTENSION;
    for (int j = 0; j < 13; j++) begin
      logic [24:0] magnitude;
      magnitude = ({25{single[j]}} & {1'b0, multiplicand})
                | ({25{double[j]}} & {multiplicand, 1'b0});
      rows[j]   = 48'({~negative[j], magnitude ^ {25{negative[j]}}}) << (2 * j);
      rows[13][2 * j] = negative[j];
    end
  end

  // Reduction tree, 14 rows to 2 in six levels
  logic [95:0]  level1 [4];
  logic [95:0]  level2 [3];
  logic [95:0]  level3 [2];
  logic [95:0]  level4;
  logic [95:0]  level5;
  logic [95:0]  level6;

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
  assign level6 = compress(level5[47:0], level5[95:48], rows[13]);

  assign sum_row   = level6[47:0];
  assign carry_row = level6[95:48];

endmodule
