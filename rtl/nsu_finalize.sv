// =============================================================================
// nsu_finalize.sv
// Finalized record of each closed row
// =============================================================================

module nsu_finalize (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  input  logic          done_valid,
  input  logic [6:0]    done_row,
  input  logic          done_mode,
  input  logic [12:0]   done_length,
  input  logic [31:0]   done_epsilon,
  input  logic [31:0]   done_stat0,
  input  logic [31:0]   done_stat1,

  output logic          final_write_en,
  output logic [6:0]    final_write_row,
  output logic [63:0]   final_write_data
);

  // ===========================================================================
  // Sizes and constants
  // ===========================================================================

  // Stages from the done record to the final write register, and records
  // in flight over them at one every four cycles
  localparam int STAGES  = 21;
  localparam int ENTRIES = 5;

  // Stages at which the quotient and the sum leave their units
  localparam int QUOTIENT_STAGE = 15;
  localparam int SUM_STAGE      = 17;

  localparam logic [31:0] ONE               = 32'h3F800000;
  localparam logic [31:0] NEGATIVE_ZERO     = 32'h80000000;
  localparam logic [31:0] NEGATIVE_INFINITY = 32'hFF800000;

  // FP32 value of a row length from 1 to 4096
  function automatic logic [31:0] length_to_fp32(input logic [12:0] length);
    logic [3:0]  msb;
    logic [22:0] fraction;

    msb = 4'd0;
    for (int bit_index = 1; bit_index < 13; bit_index++) begin
      if (length[bit_index]) begin
        msb = bit_index[3:0];
      end
    end
    fraction = {length[11:0], 11'd0} << (4'd12 - msb);
    if (length == 13'd0) begin
      return 32'd0;
    end
    return {1'b0, 8'd127 + {4'd0, msb}, fraction};
  endfunction

  // Pointer to the next entry, wrapping at ENTRIES
  function automatic logic [2:0] next_entry(input logic [2:0] entry);
    return (entry == 3'(ENTRIES - 1)) ? 3'd0 : entry + 3'd1;
  endfunction

  // ===========================================================================
  // Unit clock gate
  // ===========================================================================

  logic gated_clk;
  logic work;

  nsu_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (work | reset),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ===========================================================================
  // Stage valid bits
  // ===========================================================================

  // Bit k is set while the record is k cycles past done_valid
  logic [STAGES-1:1] stage_valid;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:1], done_valid};
    end
  end

  // ===========================================================================
  // Division operands
  // ===========================================================================

  // M2 / L for layer norm and 1 / S for softmax
  logic [31:0] dividend;
  logic [31:0] divisor;

  always_ff @(posedge gated_clk) begin
    if (done_valid) begin
      dividend <= done_mode ? ONE : done_stat1;
      divisor  <= done_mode ? done_stat1 : length_to_fp32(done_length);
    end
  end

  // ===========================================================================
  // Records in flight
  // ===========================================================================

  // A fully masked softmax row is finalized as (+0, +0)
  logic               masked;
  logic [2:0]         write_entry;
  logic [2:0]         epsilon_entry;
  logic [2:0]         read_entry;
  logic [6:0]         entry_row [ENTRIES];
  logic               entry_mode [ENTRIES];
  logic               entry_masked [ENTRIES];
  logic [31:0]        entry_center [ENTRIES];
  logic [31:0]        entry_epsilon [ENTRIES];

  assign masked = done_mode && (done_stat0 == NEGATIVE_INFINITY);

  always_ff @(posedge gated_clk) begin
    if (done_valid) begin
      entry_row[write_entry]     <= done_row;
      entry_mode[write_entry]    <= done_mode;
      entry_masked[write_entry]  <= masked;
      entry_center[write_entry]  <= masked ? 32'd0 : done_stat0;
      entry_epsilon[write_entry] <= done_epsilon;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      write_entry   <= 3'd0;
      epsilon_entry <= 3'd0;
      read_entry    <= 3'd0;
    end else begin
      if (done_valid) begin
        write_entry <= next_entry(write_entry);
      end
      if (stage_valid[QUOTIENT_STAGE-1]) begin
        epsilon_entry <= next_entry(epsilon_entry);
      end
      if (stage_valid[STAGES-1]) begin
        read_entry <= next_entry(read_entry);
      end
    end
  end

  // ===========================================================================
  // Divide, add epsilon, reciprocal square root
  // ===========================================================================

  logic [31:0] quotient;
  logic [31:0] addend;
  logic [31:0] sum;
  logic [30:0] reciprocal_hold;

  // The record keeps scale bits 30:0, since the scale is positive or the
  // canonical NaN in every row built from valid traffic
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] root;
  /* verilator lint_on UNUSEDSIGNAL */

  nsu_fp32_div u_divide (
    .clk      (gated_clk),
    .start    (stage_valid[1]),
    .a        (dividend),
    .b        (divisor),
    .quotient (quotient)
  );

  // Softmax adds -0, which returns every quotient unchanged, so 1 / S
  // comes out of the adder in step with the layer-norm variance
  always_ff @(posedge gated_clk) begin
    if (stage_valid[QUOTIENT_STAGE-1]) begin
      addend <= entry_mode[epsilon_entry] ? NEGATIVE_ZERO : entry_epsilon[epsilon_entry];
    end
  end

  nsu_fp32_add u_add (
    .clk (gated_clk),
    .a   (quotient),
    .b   (addend),
    .sum (sum)
  );

  nsu_fp32_rsqrt u_rsqrt (
    .clk    (gated_clk),
    .v      (sum),
    .result (root)
  );

  always_ff @(posedge gated_clk) begin
    if (stage_valid[SUM_STAGE]) begin
      reciprocal_hold <= sum[30:0];
    end
  end

  // ===========================================================================
  // Final record
  // ===========================================================================

  logic [30:0] scale;

  always_comb begin
    if (!entry_mode[read_entry]) begin
      scale = root[30:0];
    end else if (entry_masked[read_entry]) begin
      scale = 31'd0;
    end else begin
      scale = reciprocal_hold;
    end
  end

  // A write already loaded when reset rises is dropped as well
  logic write_pending;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= stage_valid[STAGES-1];
    end
  end

  assign final_write_en = write_pending && !reset;

  always_ff @(posedge gated_clk) begin
    if (stage_valid[STAGES-1]) begin
      final_write_row  <= entry_row[read_entry];
      final_write_data <= {entry_mode[read_entry], scale, entry_center[read_entry]};
    end
  end

  // ===========================================================================
  // Work for the clock gate
  // ===========================================================================

  assign work = done_valid || (stage_valid != '0) || write_pending;

endmodule
