// =============================================================================
// nsu_apply_lane.sv
// One apply lane, two elements of a beat
// =============================================================================

module nsu_apply_lane (
  input  logic          clk,
  input  logic          first_half,
  input  logic          output_next,

  // Beat operands, valid at the edge after first_half
  input  logic [15:0]   x_low,
  input  logic [15:0]   x_high,
  input  logic [15:0]   mean,
  input  logic [15:0]   scale,
  input  logic          mode,
  input  logic          row_valid,
  input  logic [15:0]   gamma_low,
  input  logic [15:0]   gamma_high,
  input  logic [15:0]   beta_low,
  input  logic [15:0]   beta_high,

  // FP8 results, second half in the upper byte
  output logic [15:0]   operand
);

  // ---------------------------------------------------------------------------
  // Controls
  // ---------------------------------------------------------------------------

  // Copies of the half select: one for each byte of x, gamma and beta, and
  // one for the held statistics. Each copy has its own process, so that
  // synthesis keeps it.
  (* keep *) logic [6:0] second_half;
  (* keep *) logic       output_load;

  for (genvar copy = 0; copy < 7; copy++) begin : g_second_half
    always_ff @(posedge clk) begin
      second_half[copy] <= first_half;
    end
  end

  always_ff @(posedge clk) begin
    output_load <= output_next;
  end

  // ---------------------------------------------------------------------------
  // Element registers, first half at edge 2 and second half at edge 3
  // ---------------------------------------------------------------------------

  // Second-half operands wait one cycle
  logic [15:0]  x_saved;
  logic [15:0]  gamma_saved;
  logic [15:0]  beta_saved;

  always_ff @(posedge clk) begin
    x_saved     <= x_high;
    gamma_saved <= gamma_high;
    beta_saved  <= beta_high;
  end

  // Beat statistics are held for the second half. The mode has three
  // copies, two of which select the last operand a byte each.
  logic [15:0]  x_element;
  logic [15:0]  gamma_element;
  logic [15:0]  beta_element;
  logic [15:0]  mean_element;
  logic [15:0]  scale_element;
  logic         valid_element;

  for (genvar byte_index = 0; byte_index < 2; byte_index++) begin : g_element
    always_ff @(posedge clk) begin
      x_element[8 * byte_index +: 8]     <= second_half[byte_index] ? x_saved[8 * byte_index +: 8]
                                                                    : x_low[8 * byte_index +: 8];
      gamma_element[8 * byte_index +: 8] <= second_half[2 + byte_index] ? gamma_saved[8 * byte_index +: 8]
                                                                        : gamma_low[8 * byte_index +: 8];
      beta_element[8 * byte_index +: 8]  <= second_half[4 + byte_index] ? beta_saved[8 * byte_index +: 8]
                                                                        : beta_low[8 * byte_index +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!second_half[6]) begin
      mean_element  <= mean;
      scale_element <= scale;
      valid_element <= row_valid;
    end
  end

  (* keep *) logic [2:0] mode_element;

  for (genvar copy = 0; copy < 3; copy++) begin : g_mode_element
    always_ff @(posedge clk) begin
      if (!second_half[6]) begin
        mode_element[copy] <= mode;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Operand delay lines, indexed by the edge at which they load
  // ---------------------------------------------------------------------------

  // The last operand is beta for layer norm and 1/sum for softmax
  logic [15:0]  scale_delay [3:3];
  logic [15:0]  gamma_delay [3:5];
  logic [15:0]  last_delay [3:8];
  logic         mode_delay [3:10];
  logic         valid_delay [3:11];

  always_ff @(posedge clk) begin
    scale_delay[3]      <= scale_element;
    gamma_delay[3]      <= gamma_element;
    last_delay[3][7:0]  <= mode_element[1] ? scale_element[7:0] : beta_element[7:0];
    last_delay[3][15:8] <= mode_element[2] ? scale_element[15:8] : beta_element[15:8];
    mode_delay[3]       <= mode_element[0];
    valid_delay[3]      <= valid_element;

    for (int edge_index = 4; edge_index <= 5; edge_index++) begin
      gamma_delay[edge_index] <= gamma_delay[edge_index - 1];
    end
    for (int edge_index = 4; edge_index <= 8; edge_index++) begin
      last_delay[edge_index] <= last_delay[edge_index - 1];
    end
    for (int edge_index = 4; edge_index <= 10; edge_index++) begin
      mode_delay[edge_index] <= mode_delay[edge_index - 1];
    end
    for (int edge_index = 4; edge_index <= 11; edge_index++) begin
      valid_delay[edge_index] <= valid_delay[edge_index - 1];
    end
  end

  // Multiplier operands in two copies: rstd at edge 4, gamma at 6, 1/sum
  // at 9
  (* keep *) logic [1:0][15:0] scale_operand;
  (* keep *) logic [1:0][15:0] gamma_operand;
  (* keep *) logic [1:0][15:0] divisor_operand;

  for (genvar copy = 0; copy < 2; copy++) begin : g_operand
    always_ff @(posedge clk) begin
      scale_operand[copy]   <= scale_delay[3];
      gamma_operand[copy]   <= gamma_delay[5];
      divisor_operand[copy] <= last_delay[8];
    end
  end

  // ---------------------------------------------------------------------------
  // Arithmetic
  // ---------------------------------------------------------------------------

  // x - mean or x - max, edges 3 and 4, two copies for the multiplier and
  // one for the exponential
  logic [2:0][15:0] centered;

  nsu_bf16_add #(
    .COPIES (3)
  ) u_center (
    .clk (clk),
    .a   (x_element),
    .b   ({~mean_element[15], mean_element[14:0]}),
    .sum (centered)
  );

  // Layer norm: times rstd at edges 5 and 6, times gamma at 7 and 8, plus
  // beta at 9 and 10, then one edge of delay to match softmax
  logic [1:0][15:0] standardized;
  logic [15:0]  weighted;
  logic [15:0]  normalized;
  logic [15:0]  normalized_delay;

  nsu_bf16_mul #(
    .COPIES (2)
  ) u_standardize (
    .clk     (clk),
    .a       (centered[1:0]),
    .b       (scale_operand),
    .product (standardized)
  );

  nsu_bf16_mul u_weight (
    .clk     (clk),
    .a       (standardized),
    .b       (gamma_operand),
    .product (weighted)
  );

  nsu_bf16_add u_shift (
    .clk (clk),
    .a   (weighted),
    .b   (last_delay[8]),
    .sum (normalized)
  );

  always_ff @(posedge clk) begin
    normalized_delay <= normalized;
  end

  // Softmax: exponential at edges 5 to 9, times 1/sum at 10 and 11
  logic [1:0][15:0] power;
  logic [15:0]  probability;

  nsu_bf16_exp #(
    .COPIES (2)
  ) u_exp (
    .clk    (clk),
    .a      (centered[2]),
    .result (power)
  );

  nsu_bf16_mul u_divide (
    .clk     (clk),
    .a       (power),
    .b       (divisor_operand),
    .product (probability)
  );

  // ---------------------------------------------------------------------------
  // FP8 output
  // ---------------------------------------------------------------------------

  // The first half is rounded into the result register at edge 12. The
  // second half is rounded straight into the operand register at edge 13,
  // which takes the first half from the result register at the same edge.
  logic [7:0]   rounded;
  logic [7:0]   operand_byte;
  logic [7:0]   result;

  // The mode selects the path four bits at a time, one copy each
  (* keep *) logic [3:0] mode_output;
  logic [15:0]           selected;

  for (genvar copy = 0; copy < 4; copy++) begin : g_mode_output
    always_ff @(posedge clk) begin
      mode_output[copy] <= mode_delay[10];
    end

    assign selected[4 * copy +: 4] = mode_output[copy] ? probability[4 * copy +: 4]
                                                       : normalized_delay[4 * copy +: 4];
  end

  nsu_fp8_round u_round (
    .value  (selected),
    .result (rounded)
  );

  assign operand_byte = valid_delay[11] ? rounded : 8'h00;

  always_ff @(posedge clk) begin
    result <= operand_byte;
    if (output_load) begin
      operand <= {operand_byte, result};
    end
  end

endmodule
