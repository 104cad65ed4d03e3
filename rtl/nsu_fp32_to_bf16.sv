// =============================================================================
// nsu_fp32_to_bf16.sv
// FP32 to BF16 conversion, nearest even
// =============================================================================

module nsu_fp32_to_bf16 (
  input  logic [31:0]   value,
  output logic [15:0]   result
);

  // Fields
  logic         sign;
  logic [7:0]   exponent;
  logic [22:0]  fraction;

  assign sign     = value[31];
  assign exponent = value[30:23];
  assign fraction = value[22:0];

  // Nearest even on bit 16, a carry out of the largest finite value gives
  // the infinity pattern
  logic         round_up;
  logic [14:0]  rounded;

  assign round_up = fraction[15] & (fraction[16] | (|fraction[14:0]));
  assign rounded  = value[30:16] + 15'(round_up);

  // Specials, subnormals read as zero
  always_comb begin
    if ((&exponent) && (|fraction)) begin
      result = 16'h7FC0;
    end
    else if (&exponent) begin
      result = {sign, 15'h7F80};
    end
    else if (exponent == 8'd0) begin
      result = {sign, 15'd0};
    end
    else begin
      result = {sign, rounded};
    end
  end

endmodule
