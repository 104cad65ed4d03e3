// =============================================================================
// nsu_fp32_exp_lookup.sv
// Exponential table read of a non-positive argument, two stages
// =============================================================================

module nsu_fp32_exp_lookup (
  input  logic          clk,

  // The argument is at most zero or a NaN, so its sign bit is not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]   x,
  /* verilator lint_on UNUSEDSIGNAL */

  // Table read and weight digits two cycles later, for the interpolation
  // rows of a multiplier tree
  output logic [25:0]   base_row,
  output logic [17:0]   step,
  output logic [6:0]    digit_negative,
  output logic [7:0]    digit_single,
  output logic [7:0]    digit_double,
  output logic [7:0]    exponent,
  output logic          zero,
  output logic          nan,
  output logic          saturate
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
  // Stage 1: log2(e) product in carry-save form
  // ---------------------------------------------------------------------------

  logic [8:0][47:0] rows;
  logic             argument_nan;
  logic             argument_saturate;

  nsu_exp_argument_rows u_rows (
    .magnitude (x[30:0]),
    .rows      (rows),
    .nan       (argument_nan),
    .saturate  (argument_saturate)
  );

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
  logic         nan_q;
  logic         saturate_q;

  always_ff @(posedge clk) begin
    partial_q  <= level4[47:0];
    carries_q  <= level4[95:48];
    nan_q      <= argument_nan;
    saturate_q <= argument_saturate;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: whole and fraction of the base-2 argument, table read
  // ---------------------------------------------------------------------------

  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0]  product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [25:0]  table_base_row;
  logic [17:0]  table_step;
  logic [6:0]   table_negative;
  logic [7:0]   table_single;
  logic [7:0]   table_double;
  logic [7:0]   table_exponent;
  logic         table_zero;

  assign product = partial_q + carries_q;

  nsu_exp_table_read u_table_read (
    .scaled         (product[47:20]),
    .base_row       (table_base_row),
    .step           (table_step),
    .digit_negative (table_negative),
    .digit_single   (table_single),
    .digit_double   (table_double),
    .exponent       (table_exponent),
    .zero           (table_zero)
  );

  always_ff @(posedge clk) begin
    base_row       <= table_base_row;
    step           <= table_step;
    digit_negative <= table_negative;
    digit_single   <= table_single;
    digit_double   <= table_double;
    exponent       <= table_exponent;
    zero           <= table_zero;
    nan            <= nan_q;
    saturate       <= saturate_q;
  end

endmodule
