// =============================================================================
// nsu_exp_interpolation_rows.sv
// Interpolation rows of the exponential table
// =============================================================================

module nsu_exp_interpolation_rows (
  input  logic [25:0]        base_row,
  input  logic [17:0]        step,
  input  logic [6:0]         digit_negative,
  input  logic [7:0]         digit_single,
  input  logic [7:0]         digit_double,

  // Rows of T[i] + ((T[i+1] - T[i]) * weight), scaled by 2^14, modulo 2^40
  output logic [8:0][39:0]   rows
);

  // The top digit is never negative
  logic         top_single;
  logic         top_double;

  assign top_single = digit_single[7];
  assign top_double = digit_double[7];

  always_comb begin
    rows[8] = {base_row, 14'd0};
    for (int j = 0; j < 7; j++) begin
      logic [18:0] magnitude;
      magnitude = ({19{digit_single[j]}} & {1'b0, step})
                | ({19{digit_double[j]}} & {step, 1'b0});
      rows[j]   = 40'({~digit_negative[j], magnitude ^ {19{digit_negative[j]}}}) << (2 * j);
      rows[8][2 * j] = digit_negative[j];
    end
    rows[7] = 40'({1'b1, ({19{top_single}} & {1'b0, step})
                       | ({19{top_double}} & {step, 1'b0})}) << 14;
  end

endmodule
