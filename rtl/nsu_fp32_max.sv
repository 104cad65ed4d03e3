// =============================================================================
// nsu_fp32_max.sv
// FP32 maximum, combinational
// =============================================================================

module nsu_fp32_max (
  input  logic [31:0]   a,
  input  logic [31:0]   b,
  output logic [31:0]   result
);

  // Operand classes
  logic         a_nan;
  logic         b_nan;
  logic [30:0]  a_magnitude;
  logic [30:0]  b_magnitude;
  logic         a_negative;
  logic         b_negative;

  assign a_nan       = (&a[30:23]) & (|a[22:0]);
  assign b_nan       = (&b[30:23]) & (|b[22:0]);
  assign a_magnitude = (|a[30:23]) ? a[30:0] : 31'd0;
  assign b_magnitude = (|b[30:23]) ? b[30:0] : 31'd0;
  assign a_negative  = a[31] & (|a_magnitude);
  assign b_negative  = b[31] & (|b_magnitude);

  // b is numerically greater; zeros of either sign are equal
  logic         b_greater;

  always_comb begin
    case ({a_negative, b_negative})
      2'b00:   b_greater = b_magnitude > a_magnitude;
      2'b10:   b_greater = 1'b1;
      2'b11:   b_greater = b_magnitude < a_magnitude;
      default: b_greater = 1'b0;
    endcase
  end

  // Subnormals are returned as the zero they are read as
  logic [31:0]  a_read;
  logic [31:0]  b_read;

  assign a_read = (|a[30:23]) ? a : {a[31], 31'd0};
  assign b_read = (|b[30:23]) ? b : {b[31], 31'd0};

  always_comb begin
    if (a_nan || b_nan) begin
      result = 32'h7FC00000;
    end else if (b_greater) begin
      result = b_read;
    end else begin
      result = a_read;
    end
  end

endmodule
