// =============================================================================
// nsu_scale_mul.sv
// Welford scale, running count times merge weight
// =============================================================================

module nsu_scale_mul (
  input  logic          clk,
  input  logic [7:0]    index,
  input  logic [30:0]   weight,
  output logic [31:0]   scale
);

  // The running count is 16 * index, at most 4080, and the weight is a
  // positive normal number or zero, so the product never leaves the normal
  // range and equals fp32_mul of the two operands.

  // Three rows to two, sum above carry
  function automatic logic [63:0] compress(
    input logic [31:0] first,
    input logic [31:0] second,
    input logic [31:0] third
  );
    logic [31:0] sum;
    logic [31:0] carry;

    sum   = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {sum, carry};
  endfunction

  // ===========================================================================
  // Stage one, integer product
  // ===========================================================================

  logic [23:0] significand;
  logic [31:0] partial [8];
  logic [63:0] level1 [2];
  logic [63:0] level2;
  logic [63:0] level3;
  logic [63:0] level4;
  logic [31:0] product;
  logic [2:0]  index_msb;

  assign significand = {1'b1, weight[22:0]};

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      partial[row] = index[row] ? ({8'd0, significand} << row) : 32'd0;
    end
  end

  // Carry-save tree, eight rows to two
  always_comb begin
    level1[0] = compress(partial[0], partial[1], partial[2]);
    level1[1] = compress(partial[3], partial[4], partial[5]);
    level2    = compress(level1[0][63:32], level1[0][31:0], level1[1][63:32]);
    level3    = compress(level1[1][31:0], partial[6], partial[7]);
    level4    = compress(level2[63:32], level2[31:0], level3[63:32]);
  end

  // Last carry-save level folded into the carry chain
  logic [31:0] last_sum;
  logic [31:0] last_carry;

  assign last_sum   = level4[63:32] ^ level4[31:0] ^ level3[31:0];
  assign last_carry = ((level4[63:32] & level4[31:0]) | (level4[63:32] & level3[31:0]) | (level4[31:0] & level3[31:0])) << 1;
  assign product    = last_sum + last_carry;

  // Position of the leading one of the index
  always_comb begin
    index_msb = 3'd0;
    for (int bit_index = 1; bit_index < 8; bit_index++) begin
      if (index[bit_index]) begin
        index_msb = bit_index[2:0];
      end
    end
  end

  // Trailing zeros of the product, the sum of those of its factors
  logic [2:0]  index_trailing;
  logic [4:0]  weight_trailing;

  always_comb begin
    index_trailing = 3'd7;
    for (int bit_index = 6; bit_index >= 0; bit_index--) begin
      if (index[bit_index]) begin
        index_trailing = bit_index[2:0];
      end
    end
  end

  always_comb begin
    weight_trailing = 5'd23;
    for (int bit_index = 22; bit_index >= 0; bit_index--) begin
      if (weight[bit_index]) begin
        weight_trailing = bit_index[4:0];
      end
    end
  end

  logic [31:0] one_product;
  logic [2:0]  one_msb;
  logic [4:0]  one_trailing;
  logic [7:0]  one_field;
  logic        one_zero;

  always_ff @(posedge clk) begin
    one_product  <= product;
    one_msb      <= index_msb;
    one_trailing <= {2'd0, index_trailing} + weight_trailing;
    one_field    <= weight[30:23] + {5'd0, index_msb} + 8'd4;
    one_zero     <= (index == 8'd0) || (weight[30:23] == 8'd0);
  end

  // ===========================================================================
  // Stage two, normalization, rounding to nearest even and packing
  // ===========================================================================

  // Leading one moved to bit 31 or 30. The sticky bits below the round bit
  // are the low msb (or msb - 1) product bits, found from the trailing zeros.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] aligned;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        high;
  logic [22:0] fraction;
  logic        round_bit;
  logic        sticky;
  logic        round_up;
  logic [23:0] rounded;
  logic [7:0]  field;

  assign aligned   = one_product << (3'd7 - one_msb);
  assign high      = aligned[31];
  assign fraction  = high ? aligned[30:8] : aligned[29:7];
  assign round_bit = high ? aligned[7] : aligned[6];
  assign sticky    = high ? ({2'd0, one_msb} > one_trailing) : ({2'd0, one_msb} > one_trailing + 5'd1);
  assign round_up  = round_bit && (sticky || fraction[0]);
  assign rounded   = {1'b0, fraction} + {23'd0, round_up};

  // 16 * index * weight has field weight + msb + 4, one more when bit 31 leads
  assign field = one_field + {7'd0, high} + {7'd0, rounded[23]};

  always_ff @(posedge clk) begin
    if (one_zero) begin
      scale <= 32'd0;
    end else begin
      scale <= {1'b0, field, rounded[22:0]};
    end
  end

endmodule
