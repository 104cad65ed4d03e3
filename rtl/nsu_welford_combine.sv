// =============================================================================
// nsu_welford_combine.sv
// Welford combination of two records on shared arithmetic
// =============================================================================

module nsu_welford_combine #(
  parameter int COUNT_A = 4,
  parameter int ISSUES  = 2
) (
  input  logic          clk,

  // Issue with the means; the M2 values follow two cycles later. With two
  // issues they come on consecutive cycles, and the next issue is at least
  // four cycles after the first.
  input  logic          issue,
  input  logic          softmax,
  input  logic [3:0]    count_b,
  input  logic [31:0]   mean_a,
  input  logic [31:0]   mean_b,
  input  logic [31:0]   m2_a,
  input  logic [31:0]   m2_b,

  // Mean 6 and M2 8 cycles after issue. With one issue M2 comes 9 cycles
  // after.
  output logic [31:0]   mean,
  output logic [31:0]   m2
);

  localparam logic [31:0] NEGATIVE_ZERO = 32'h80000000;

  // Weight w = nB / (nA + nB) and scale c = nA * w, rounded as the model
  // rounds them, for a full first record of COUNT_A elements
  function automatic logic [31:0] weight(input logic [3:0] count);
    if (COUNT_A == 4) begin
      case (count)
        4'd1:    return 32'h3E4CCCCD;
        4'd2:    return 32'h3EAAAAAB;
        4'd3:    return 32'h3EDB6DB7;
        default: return 32'h3F000000;
      endcase
    end
    case (count)
      4'd1:    return 32'h3DE38E39;
      4'd2:    return 32'h3E4CCCCD;
      4'd3:    return 32'h3E8BA2E9;
      4'd4:    return 32'h3EAAAAAB;
      4'd5:    return 32'h3EC4EC4F;
      4'd6:    return 32'h3EDB6DB7;
      4'd7:    return 32'h3EEEEEEF;
      default: return 32'h3F000000;
    endcase
  endfunction

  function automatic logic [31:0] scale(input logic [3:0] count);
    if (COUNT_A == 4) begin
      case (count)
        4'd1:    return 32'h3F4CCCCD;
        4'd2:    return 32'h3FAAAAAB;
        4'd3:    return 32'h3FDB6DB7;
        default: return 32'h40000000;
      endcase
    end
    case (count)
      4'd1:    return 32'h3F638E39;
      4'd2:    return 32'h3FCCCCCD;
      4'd3:    return 32'h400BA2E9;
      4'd4:    return 32'h402AAAAB;
      4'd5:    return 32'h4044EC4F;
      4'd6:    return 32'h405B6DB7;
      4'd7:    return 32'h406EEEEF;
      default: return 32'h40800000;
    endcase
  endfunction

  // Every unit takes its operands straight from the registers of the unit
  // before, through one selection in front of its first stage. Cycle u0 is
  // the issue, and each unit serves one segment within four cycles.

  // ===========================================================================
  // Control along the pipeline
  // ===========================================================================

  // An empty second record, or softmax sums, pass the first through with
  // -0 addends; layer-norm M2 of an empty second record is -0 as well
  localparam int STAGES = 7;

  logic          issue_q [STAGES];
  logic          pass_q [STAGES];
  logic          empty_q [STAGES];
  logic [3:0]    count_q [STAGES];

  always_ff @(posedge clk) begin
    issue_q[0] <= issue;
    pass_q[0]  <= softmax | (count_b == 4'd0);
    empty_q[0] <= ~softmax & (count_b == 4'd0);
    count_q[0] <= count_b;
    for (int i = 1; i < STAGES; i++) begin
      issue_q[i] <= issue_q[i - 1];
      pass_q[i]  <= pass_q[i - 1];
      empty_q[i] <= empty_q[i - 1];
      count_q[i] <= count_q[i - 1];
    end
  end

  // ===========================================================================
  // First adder: delta in u0, M2A + M2B in u2
  // ===========================================================================

  logic [31:0]  first_a;
  logic [31:0]  first_b;
  logic [31:0]  first_sum;

  always_comb begin
    if (issue_q[1]) begin
      first_a = m2_a;
      first_b = empty_q[1] ? NEGATIVE_ZERO : m2_b;
    end else begin
      first_a = mean_b;
      first_b = {~mean_a[31], mean_a[30:0]};
    end
  end

  nsu_fp32_add u_first (
    .clk (clk),
    .a   (first_a),
    .b   (first_b),
    .sum (first_sum)
  );

  // ===========================================================================
  // Products: delta * w, delta * delta and (delta * delta) * c
  // ===========================================================================

  // The product is seen at PRODUCT_AT for delta * w and at SCALED_AT for c
  localparam int PRODUCT_AT = 4;
  localparam int SCALED_AT  = (ISSUES == 2) ? 6 : 7;

  logic [31:0]  product;

  if (ISSUES == 2) begin : g_two_issues

    // Square of delta in u2 on its own unit, whose exponential path is not
    // used here. The other multiplier takes delta * w in u2 and the square
    // times c in u4. Its constant operand is registered a cycle ahead, and
    // the selection goes to the operand that is radix-4 recoded.
    logic [31:0]  square;
    logic [31:0]  constant_q;

    /* verilator lint_off PINCONNECTEMPTY */
    nsu_fp32_square u_square (
      .clk             (clk),
      .a               (first_sum),
      .interpolate     (1'b0),
      .lookup_base_row ('0),
      .lookup_step     ('0),
      .lookup_negative ('0),
      .lookup_single   ('0),
      .lookup_double   ('0),
      .lookup_exponent ('0),
      .lookup_zero     (1'b0),
      .lookup_nan      (1'b0),
      .lookup_saturate (1'b0),
      .square          (square),
      .power           ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    always_ff @(posedge clk) begin
      constant_q <= issue_q[2] ? scale(count_q[2]) : weight(count_q[0]);
    end

    nsu_fp32_mul u_product (
      .clk     (clk),
      .a       (constant_q),
      .b       (issue_q[3] ? square : first_sum),
      .product (product)
    );

  end else begin : g_one_issue

    // One multiplier: delta * w in u2, delta * delta in u3, then
    // (delta * delta) * c in u5. The first operand comes from a register,
    // loaded a cycle ahead with w, delta and c in turn.
    logic [31:0]  multiplier_q;
    logic [31:0]  multiplicand;

    always_ff @(posedge clk) begin
      if (issue_q[0]) begin
        multiplier_q <= weight(count_q[0]);
      end else if (issue_q[1]) begin
        multiplier_q <= first_sum;
      end else if (issue_q[3]) begin
        multiplier_q <= scale(count_q[3]);
      end
    end

    always_comb begin
      if (issue_q[1]) begin
        multiplicand = first_sum;
      end else if (issue_q[2]) begin
        multiplicand = multiplier_q;
      end else begin
        multiplicand = product;
      end
    end

    nsu_fp32_mul u_product (
      .clk     (clk),
      .a       (multiplier_q),
      .b       (multiplicand),
      .product (product)
    );

  end

  // ===========================================================================
  // Second adder: mean = meanA + delta * w, then M2 = M2AB + (delta^2) * c
  // ===========================================================================

  // Means wait for the weighted delta, M2A + M2B for the scaled square.
  // The operand of the next cycle is chosen from the two delay lines a
  // cycle ahead, so the adder sees one register, and the product is only
  // replaced by -0.
  logic [31:0]  mean_a_q [PRODUCT_AT - 1];
  logic [31:0]  m2_sum_q [SCALED_AT - 5];
  logic [31:0]  second_a_q;
  logic         second_pass_q;

  always_ff @(posedge clk) begin
    mean_a_q[0] <= mean_a;
    for (int i = 1; i < PRODUCT_AT - 1; i++) begin
      mean_a_q[i] <= mean_a_q[i - 1];
    end
    m2_sum_q[0] <= first_sum;
    for (int i = 1; i < SCALED_AT - 5; i++) begin
      m2_sum_q[i] <= m2_sum_q[i - 1];
    end
    if (issue_q[SCALED_AT - 2]) begin
      second_a_q    <= m2_sum_q[SCALED_AT - 6];
      second_pass_q <= pass_q[SCALED_AT - 2];
    end else begin
      second_a_q    <= mean_a_q[PRODUCT_AT - 2];
      second_pass_q <= pass_q[PRODUCT_AT - 2];
    end
  end

  logic [31:0]  second_sum;

  nsu_fp32_add u_second (
    .clk (clk),
    .a   (second_a_q),
    .b   (second_pass_q ? NEGATIVE_ZERO : product),
    .sum (second_sum)
  );

  assign mean = second_sum;
  assign m2   = second_sum;

endmodule
