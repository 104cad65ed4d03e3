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

  // Mean 9 and M2 11 cycles after issue, one cycle later with one issue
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

  // Every shared unit takes its operands from a register, so the selection
  // stays out of the arithmetic stages. Cycle u0 is the issue.

  // ===========================================================================
  // Control along the pipeline
  // ===========================================================================

  // An empty second record, or softmax sums, pass the first through with
  // -0 addends; layer-norm M2 of an empty second record is -0 as well
  localparam int STAGES = 10;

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
  // First adder: delta from u1, M2A + M2B from u3
  // ===========================================================================

  logic [31:0]  first_a_q;
  logic [31:0]  first_b_q;
  logic [31:0]  first_sum;

  always_ff @(posedge clk) begin
    if (issue_q[1]) begin
      first_a_q <= m2_a;
      first_b_q <= empty_q[1] ? NEGATIVE_ZERO : m2_b;
    end else begin
      first_a_q <= mean_b;
      first_b_q <= {~mean_a[31], mean_a[30:0]};
    end
  end

  nsu_fp32_add u_first (
    .clk (clk),
    .a   (first_a_q),
    .b   (first_b_q),
    .sum (first_sum)
  );

  // ===========================================================================
  // Products: delta * w, delta * delta and (delta * delta) * c
  // ===========================================================================

  // The product leaves at PRODUCT_AT for delta * w and at SCALED_AT for c
  localparam int PRODUCT_AT = (ISSUES == 2) ? 6 : 7;
  localparam int SCALED_AT  = (ISSUES == 2) ? 8 : 9;

  logic [31:0]  product;

  if (ISSUES == 2) begin : g_two_issues

    // Square from u3 on its own multiplier; w from u4 and c from u6 share
    // the other
    logic [31:0]  square;
    logic [31:0]  product_a_q;
    logic [31:0]  product_b_q;

    nsu_fp32_mul u_square (
      .clk     (clk),
      .a       (first_sum),
      .b       (first_sum),
      .product (square)
    );

    always_ff @(posedge clk) begin
      if (issue_q[4]) begin
        product_a_q <= square;
        product_b_q <= scale(count_q[4]);
      end else begin
        product_a_q <= first_sum;
        product_b_q <= weight(count_q[2]);
      end
    end

    nsu_fp32_mul u_product (
      .clk     (clk),
      .a       (product_a_q),
      .b       (product_b_q),
      .product (product)
    );

  end else begin : g_one_issue

    // One multiplier: delta * delta from u4, delta * w from u5, then
    // (delta * delta) * c from u7
    logic [31:0]  delta_q;
    logic [31:0]  product_a_q;
    logic [31:0]  product_b_q;

    always_ff @(posedge clk) begin
      delta_q <= first_sum;
    end

    always_ff @(posedge clk) begin
      if (issue_q[5]) begin
        product_a_q <= product;
        product_b_q <= scale(count_q[5]);
      end else if (issue_q[3]) begin
        product_a_q <= delta_q;
        product_b_q <= weight(count_q[3]);
      end else begin
        product_a_q <= first_sum;
        product_b_q <= first_sum;
      end
    end

    nsu_fp32_mul u_product (
      .clk     (clk),
      .a       (product_a_q),
      .b       (product_b_q),
      .product (product)
    );

  end

  // ===========================================================================
  // Second adder: mean = meanA + delta * w, then M2 = M2AB + (delta^2) * c
  // ===========================================================================

  // Means wait for the weighted delta, M2A + M2B for the scaled square
  logic [31:0]  mean_a_q [PRODUCT_AT];
  logic [31:0]  m2_sum_q [SCALED_AT - 5];

  always_ff @(posedge clk) begin
    mean_a_q[0] <= mean_a;
    for (int i = 1; i < PRODUCT_AT; i++) begin
      mean_a_q[i] <= mean_a_q[i - 1];
    end
    m2_sum_q[0] <= first_sum;
    for (int i = 1; i < SCALED_AT - 5; i++) begin
      m2_sum_q[i] <= m2_sum_q[i - 1];
    end
  end

  logic [31:0]  second_a_q;
  logic [31:0]  second_b_q;
  logic [31:0]  second_sum;

  always_ff @(posedge clk) begin
    if (issue_q[SCALED_AT - 1]) begin
      second_a_q <= m2_sum_q[SCALED_AT - 6];
      second_b_q <= pass_q[SCALED_AT - 1] ? NEGATIVE_ZERO : product;
    end else begin
      second_a_q <= mean_a_q[PRODUCT_AT - 1];
      second_b_q <= pass_q[PRODUCT_AT - 1] ? NEGATIVE_ZERO : product;
    end
  end

  nsu_fp32_add u_second (
    .clk (clk),
    .a   (second_a_q),
    .b   (second_b_q),
    .sum (second_sum)
  );

  assign mean = second_sum;
  assign m2   = second_sum;

endmodule
