// =============================================================================
// nsu_fp32_div.sv
// Correctly rounded FP32 division, radix 4
// =============================================================================

module nsu_fp32_div (
  input  logic          clk,
  input  logic          start,
  input  logic [31:0]   a,
  input  logic [31:0]   b,
  output logic [31:0]   quotient
);

  // Result classes
  localparam logic [1:0] CLASS_NORMAL = 2'd0;
  localparam logic [1:0] CLASS_ZERO   = 2'd1;
  localparam logic [1:0] CLASS_INF    = 2'd2;
  localparam logic [1:0] CLASS_NAN    = 2'd3;

  // One radix-4 digit of a restoring division, remainder below divisor
  function automatic logic [25:0] divide_digit(
    input logic [23:0] remainder,
    input logic [23:0] divisor,
    input logic [25:0] divisor3
  );
    logic [26:0] shifted;
    logic [23:0] partial;
    logic [1:0]  digit;

    // A kept difference is below the divisor, so its upper bits are zero
    /* verilator lint_off UNUSEDSIGNAL */
    logic [26:0] minus1;
    logic [26:0] minus2;
    logic [26:0] minus3;
    /* verilator lint_on UNUSEDSIGNAL */

    shifted = {1'b0, remainder, 2'b00};
    minus1  = shifted - {3'b000, divisor};
    minus2  = shifted - {2'b00, divisor, 1'b0};
    minus3  = shifted - {1'b0, divisor3};
    if (!minus3[26]) begin
      partial = minus3[23:0];
      digit   = 2'd3;
    end else if (!minus2[26]) begin
      partial = minus2[23:0];
      digit   = 2'd2;
    end else if (!minus1[26]) begin
      partial = minus1[23:0];
      digit   = 2'd1;
    end else begin
      partial = shifted[23:0];
      digit   = 2'd0;
    end
    return {digit, partial};
  endfunction

  // ===========================================================================
  // Operand decode and first quotient bit
  // ===========================================================================

  logic        sign_a;
  logic        sign_b;
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic [23:0] significand_a;
  logic [23:0] significand_b;
  logic        zero_a;
  logic        zero_b;
  logic        inf_a;
  logic        inf_b;
  logic        nan_a;
  logic        nan_b;

  assign sign_a        = a[31];
  assign sign_b        = b[31];
  assign exponent_a    = a[30:23];
  assign exponent_b    = b[30:23];
  assign significand_a = {1'b1, a[22:0]};
  assign significand_b = {1'b1, b[22:0]};

  // Subnormal operands read as zero
  assign zero_a = exponent_a == 8'd0;
  assign zero_b = exponent_b == 8'd0;
  assign inf_a  = (exponent_a == 8'hFF) && (a[22:0] == 23'd0);
  assign inf_b  = (exponent_b == 8'hFF) && (b[22:0] == 23'd0);
  assign nan_a  = (exponent_a == 8'hFF) && (a[22:0] != 23'd0);
  assign nan_b  = (exponent_b == 8'hFF) && (b[22:0] != 23'd0);

  // Special results
  logic       sign_q;
  logic [1:0] class_q;

  always_comb begin
    sign_q = sign_a ^ sign_b;
    if (nan_a || nan_b || (inf_a && inf_b) || (zero_a && zero_b)) begin
      class_q = CLASS_NAN;
    end else if (zero_b) begin
      // x / 0 takes the sign of x, also for infinite x
      class_q = CLASS_INF;
      sign_q  = sign_a;
    end else if (inf_a) begin
      class_q = CLASS_INF;
    end else if (zero_a || inf_b) begin
      class_q = CLASS_ZERO;
    end else begin
      class_q = CLASS_NORMAL;
    end
  end

  // Dividend doubled when below the divisor, so the quotient lies in [1, 2)
  logic [24:0] first_minus;
  logic [23:0] double_minus;
  logic        dividend_low;
  logic [23:0] first_remainder;
  logic [9:0]  first_exponent;
  logic [25:0] first_divisor3;

  assign first_minus     = {1'b0, significand_a} - {1'b0, significand_b};
  assign double_minus    = {significand_a[22:0], 1'b0} - significand_b;
  assign dividend_low    = first_minus[24];
  assign first_remainder = dividend_low ? double_minus : first_minus[23:0];
  assign first_exponent  = {2'b00, exponent_a} - {2'b00, exponent_b} + 10'd127 - {9'd0, dividend_low};
  assign first_divisor3  = {2'b00, significand_b} + {1'b0, significand_b, 1'b0};

  // ===========================================================================
  // Iteration, three stages of four digits, one digit per cycle
  // ===========================================================================

  logic [7:0]  age;

  // Operation age, one bit per cycle since start
  always_ff @(posedge clk) begin
    age <= {age[6:0], start};
  end

  // Stage one
  logic [23:0] one_remainder;
  logic [23:0] one_divisor;
  logic [25:0] one_divisor3;
  logic [5:0]  one_quotient;
  logic [9:0]  one_exponent;
  logic        one_sign;
  logic [1:0]  one_class;
  logic [25:0] one_next;

  assign one_next = divide_digit(one_remainder, one_divisor, one_divisor3);

  always_ff @(posedge clk) begin
    if (start) begin
      one_remainder <= first_remainder;
      one_divisor   <= significand_b;
      one_divisor3  <= first_divisor3;
      one_exponent  <= first_exponent;
      one_sign      <= sign_q;
      one_class     <= class_q;
    end else begin
      one_remainder <= one_next[23:0];
    end
  end

  // Three digits are valid when stage two loads
  always_ff @(posedge clk) begin
    one_quotient <= {one_quotient[3:0], one_next[25:24]};
  end

  // Stage two
  logic [23:0] two_remainder;
  logic [23:0] two_divisor;
  logic [25:0] two_divisor3;
  logic [13:0] two_quotient;
  logic [9:0]  two_exponent;
  logic        two_sign;
  logic [1:0]  two_class;
  logic [25:0] two_next;

  assign two_next = divide_digit(two_remainder, two_divisor, two_divisor3);

  always_ff @(posedge clk) begin
    if (age[3]) begin
      two_remainder <= one_next[23:0];
      two_divisor   <= one_divisor;
      two_divisor3  <= one_divisor3;
      two_quotient  <= {6'd0, one_quotient, one_next[25:24]};
      two_exponent  <= one_exponent;
      two_sign      <= one_sign;
      two_class     <= one_class;
    end else begin
      two_remainder <= two_next[23:0];
      two_quotient  <= {two_quotient[11:0], two_next[25:24]};
    end
  end

  // Stage three
  logic [23:0] three_remainder;
  logic [23:0] three_divisor;
  logic [25:0] three_divisor3;
  logic [21:0] three_quotient;
  logic [9:0]  three_exponent;
  logic        three_sign;
  logic [1:0]  three_class;
  logic [25:0] three_next;

  assign three_next = divide_digit(three_remainder, three_divisor, three_divisor3);

  always_ff @(posedge clk) begin
    if (age[7]) begin
      three_remainder <= two_next[23:0];
      three_divisor   <= two_divisor;
      three_divisor3  <= two_divisor3;
      three_quotient  <= {6'd0, two_quotient, two_next[25:24]};
      three_exponent  <= two_exponent;
      three_sign      <= two_sign;
      three_class     <= two_class;
    end else begin
      three_remainder <= three_next[23:0];
      three_quotient  <= {three_quotient[19:0], three_next[25:24]};
    end
  end

  // Last digit, loaded every cycle, complete four cycles after stage three loads
  logic [23:0] last_remainder;
  logic [23:0] last_quotient;
  logic [9:0]  last_exponent;
  logic        last_sign;
  logic [1:0]  last_class;

  always_ff @(posedge clk) begin
    last_remainder <= three_next[23:0];
    last_quotient  <= {three_quotient, three_next[25:24]};
    last_exponent  <= three_exponent;
    last_sign      <= three_sign;
    last_class     <= three_class;
  end

  // ===========================================================================
  // Rounding to nearest even and packing
  // ===========================================================================

  // Quotient 1.f with f in last_quotient[23:1] and the round bit in [0],
  // a carry out of f moves the exponent up and leaves f zero
  logic        sticky;
  logic        round_up;
  logic [23:0] rounded;
  logic [9:0]  result_exponent;
  logic [31:0] result;

  assign sticky          = last_remainder != 24'd0;
  assign round_up        = last_quotient[0] && (sticky || last_quotient[1]);
  assign rounded         = {1'b0, last_quotient[23:1]} + {23'd0, round_up};
  assign result_exponent = last_exponent + {9'd0, rounded[23]};

  always_comb begin
    case (last_class)
      CLASS_NAN: begin
        result = 32'h7FC00000;
      end
      CLASS_INF: begin
        result = {last_sign, 8'hFF, 23'd0};
      end
      CLASS_ZERO: begin
        result = {last_sign, 31'd0};
      end
      default: begin
        // Exponent is signed, an underflow wraps into the top half
        if (result_exponent[9] || (result_exponent == 10'd0)) begin
          result = {last_sign, 31'd0};
        end else if (result_exponent >= 10'd255) begin
          result = {last_sign, 8'hFF, 23'd0};
        end else begin
          result = {last_sign, result_exponent[7:0], rounded[22:0]};
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    quotient <= result;
  end

endmodule
