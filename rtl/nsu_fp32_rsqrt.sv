// =============================================================================
// nsu_fp32_rsqrt.sv
// FP32 reciprocal square root by interpolated tables
// =============================================================================

module nsu_fp32_rsqrt (
  input  logic          clk,
  input  logic [31:0]   v,
  output logic [31:0]   result
);

  // Result classes
  localparam logic [1:0] CLASS_NORMAL = 2'd0;
  localparam logic [1:0] CLASS_ZERO   = 2'd1;
  localparam logic [1:0] CLASS_INF    = 2'd2;
  localparam logic [1:0] CLASS_NAN    = 2'd3;

  // ===========================================================================
  // Stage one, classes, table entries and slope
  // ===========================================================================

  logic [7:0]  field;
  logic        odd;
  logic [1:0]  input_class;
  logic [24:0] base;
  logic [24:0] next;
  logic [7:0]  half_field;

  // Slope between entries stays below 2^17
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0] slope;
  /* verilator lint_on UNUSEDSIGNAL */

  assign field = v[30:23];

  // Unbiased exponent E is odd when the field is even
  assign odd = ~field[0];

  always_comb begin
    if ((field == 8'hFF) && (v[22:0] != 23'd0)) begin
      input_class = CLASS_NAN;
    end else if (field == 8'd0) begin
      input_class = CLASS_INF;
    end else if (v[31]) begin
      input_class = CLASS_NAN;
    end else if (field == 8'hFF) begin
      input_class = CLASS_ZERO;
    end else begin
      input_class = CLASS_NORMAL;
    end
  end

  nsu_rsqrt_table u_table (
    .odd   (odd),
    .index (v[22:17]),
    .base  (base),
    .next  (next)
  );

  assign slope = base - next;

  // Field of 2^-h, with h = floor(E / 2) and E = field - 127
  assign half_field = 8'd191 - {1'b0, field[7:1]} - {7'd0, field[0]};

  logic [24:0] one_base;
  logic [16:0] one_slope;
  logic [11:0] one_fraction;
  logic [7:0]  one_field;
  logic [1:0]  one_class;

  always_ff @(posedge clk) begin
    one_base     <= base;
    one_slope    <= slope[16:0];
    one_fraction <= v[16:5];
    one_field    <= half_field;
    one_class    <= input_class;
  end

  // ===========================================================================
  // Stage two, carry-save interpolation step
  // ===========================================================================

  // Three rows to two, sum above carry
  function automatic logic [57:0] compress(
    input logic [28:0] first,
    input logic [28:0] second,
    input logic [28:0] third
  );
    logic [28:0] sum;
    logic [28:0] carry;

    sum   = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {sum, carry};
  endfunction

  // Partial products of slope and fraction
  logic [28:0] partial [12];

  always_comb begin
    for (int row = 0; row < 12; row++) begin
      partial[row] = one_fraction[row] ? ({12'd0, one_slope} << row) : 29'd0;
    end
  end

  // Carry-save tree, twelve rows to two
  logic [57:0] level1 [4];
  logic [57:0] level2 [2];
  logic [57:0] level3 [2];
  logic [57:0] level4;
  logic [57:0] level5;

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      level1[group] = compress(partial[3 * group], partial[3 * group + 1], partial[3 * group + 2]);
    end
    level2[0] = compress(level1[0][57:29], level1[0][28:0], level1[1][57:29]);
    level2[1] = compress(level1[1][28:0], level1[2][57:29], level1[2][28:0]);
    level3[0] = compress(level2[0][57:29], level2[0][28:0], level2[1][57:29]);
    level3[1] = compress(level2[1][28:0], level1[3][57:29], level1[3][28:0]);
    level4    = compress(level3[0][57:29], level3[0][28:0], level3[1][57:29]);
    level5    = compress(level4[57:29], level4[28:0], level3[1][28:0]);
  end

  logic [24:0] three_base;
  logic [28:0] three_sum;
  logic [28:0] three_carry;
  logic [7:0]  three_field;
  logic [1:0]  three_class;

  always_ff @(posedge clk) begin
    three_base  <= one_base + 25'd1;
    three_sum   <= level5[57:29];
    three_carry <= level5[28:0];
    three_field <= one_field;
    three_class <= one_class;
  end

  // ===========================================================================
  // Stage three, interpolated significand and packing
  // ===========================================================================

  // base - floor(step / 2^12) is the top of base * 2^12 + 2^12 - 1 - step.
  // With step as inverted sum and carry rows this takes one carry chain.
  logic [36:0] row_base;
  logic [36:0] row_sum;
  logic [36:0] row_carry;
  logic [36:0] folded_sum;
  logic [36:0] folded_carry;

  // The low bits are dropped and bit 23 is the hidden one
  /* verilator lint_off UNUSEDSIGNAL */
  logic [36:0] scaled;
  logic [24:0] significand;
  /* verilator lint_on UNUSEDSIGNAL */

  assign row_base     = {three_base, 12'd1};
  assign row_sum      = ~{8'd0, three_sum};
  assign row_carry    = ~{8'd0, three_carry};
  assign folded_sum   = row_base ^ row_sum ^ row_carry;
  assign folded_carry = ((row_base & row_sum) | (row_base & row_carry) | (row_sum & row_carry)) << 1;
  assign scaled       = folded_sum + folded_carry;
  assign significand  = scaled[36:12];

  always_ff @(posedge clk) begin
    case (three_class)
      CLASS_NAN: begin
        result <= 32'h7FC00000;
      end
      CLASS_INF: begin
        result <= 32'h7F800000;
      end
      CLASS_ZERO: begin
        result <= 32'h00000000;
      end
      default: begin
        // A significand of exactly 2^24 is 2^-h itself
        if (significand[24]) begin
          result <= {1'b0, three_field, 23'd0};
        end else begin
          result <= {1'b0, three_field - 8'd1, significand[22:0]};
        end
      end
    endcase
  end

endmodule
