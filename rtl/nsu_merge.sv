// =============================================================================
// nsu_merge.sv
// Running record update for each row
// =============================================================================

module nsu_merge (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  input  logic          seg_valid,
  input  logic [6:0]    seg_row,
  input  logic [7:0]    seg_index,
  input  logic          seg_mode,
  input  logic [12:0]   seg_length,
  input  logic [31:0]   seg_epsilon,
  input  logic [4:0]    seg_count,
  input  logic          seg_opens,
  input  logic          seg_closes,
  input  logic [31:0]   seg_stat0,
  input  logic [31:0]   seg_stat1,

  output logic          pass1_hold,

  // Running-record register file
  output logic          run_read_en,
  output logic [6:0]    run_read_row,
  input  logic [63:0]   run_read_data,
  output logic          run_write_en,
  output logic [6:0]    run_write_row,
  output logic [63:0]   run_write_data,

  // Closed rows to finalize
  output logic          done_valid,
  output logic [6:0]    done_row,
  output logic          done_mode,
  output logic [12:0]   done_length,
  output logic [31:0]   done_epsilon,
  output logic [31:0]   done_stat0,
  output logic [31:0]   done_stat1
);

  import nsu_pkg::*;

  // ===========================================================================
  // Sizes and constants
  // ===========================================================================

  // The queue holds pass 1 from HOLD_LEVEL entries on. Above that level it
  // keeps room for the segments still in the reduction unit when pass1_hold
  // rises, and for two more built from beats in the ingress skid path.
  localparam int HOLD_LEVEL  = 2;
  localparam int QUEUE_DEPTH = HOLD_LEVEL + REDUCE_SEGMENTS_IN_FLIGHT + 2;
  localparam int POINTER     = $clog2(QUEUE_DEPTH);
  localparam int LEVEL       = $clog2(QUEUE_DEPTH + 1);

  localparam logic [LEVEL-1:0]   FULL_LEVEL    = LEVEL'(QUEUE_DEPTH);
  localparam logic [LEVEL-1:0]   HOLD_AT       = LEVEL'(HOLD_LEVEL);
  localparam logic [POINTER-1:0] LAST_POSITION = POINTER'(QUEUE_DEPTH - 1);

  // Records in flight, and cycles from issue to the write-back register
  localparam int SLOTS  = 5;
  localparam int STAGES = 18;

  localparam logic [31:0] SIGN              = 32'h80000000;
  localparam logic [31:0] CANONICAL_NAN     = 32'h7FC00000;
  localparam logic [31:0] NEGATIVE_INFINITY = 32'hFF800000;

  // Segment record as queued
  typedef struct packed {
    logic [6:0]  row;
    logic [7:0]  index;
    logic        mode;
    logic [12:0] length;
    logic [31:0] epsilon;
    logic [4:0]  count;
    logic        opens;
    logic        closes;
    logic [31:0] stat0;
    logic [31:0] stat1;
  } segment_t;

  // Numeric order of two non-NaN values, subnormals read as zero
  function automatic logic greater(input logic [31:0] first, input logic [31:0] second);
    logic [32:0] key_first;
    logic [32:0] key_second;

    key_first  = (first[30:23] == 8'd0) ? 33'd0 : {2'b00, first[30:0]};
    key_second = (second[30:23] == 8'd0) ? 33'd0 : {2'b00, second[30:0]};
    key_first  = first[31] ? -key_first : key_first;
    key_second = second[31] ? -key_second : key_second;
    return $signed(key_first) > $signed(key_second);
  endfunction

  // Value of a record word as an operand: canonical NaN, zero for subnormals
  function automatic logic [31:0] canonical(input logic [31:0] value);
    if ((value[30:23] == 8'hFF) && (value[22:0] != 23'd0)) begin
      return CANONICAL_NAN;
    end
    if (value[30:23] == 8'd0) begin
      return {value[31], 31'd0};
    end
    return value;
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
  // Input queue
  // ===========================================================================

  segment_t               queue [QUEUE_DEPTH];
  segment_t               incoming;
  segment_t               head;
  logic [POINTER-1:0]     write_pointer;
  logic [POINTER-1:0]     read_pointer;
  logic [LEVEL-1:0]       queue_level;
  logic [LEVEL-1:0]       next_level;
  logic                   push;
  logic                   pop;

  assign incoming.row     = seg_row;
  assign incoming.index   = seg_index;
  assign incoming.mode    = seg_mode;
  assign incoming.length  = seg_length;
  assign incoming.epsilon = seg_epsilon;
  assign incoming.count   = seg_count;
  assign incoming.opens   = seg_opens;
  assign incoming.closes  = seg_closes;
  assign incoming.stat0   = seg_stat0;
  assign incoming.stat1   = seg_stat1;

  // A full queue can only mean a broken in-flight bound, and then the
  // segment is lost rather than an older one overwritten
  assign push       = seg_valid && (queue_level != FULL_LEVEL);
  assign next_level = queue_level + LEVEL'(push) - LEVEL'(pop);
  assign head       = queue[read_pointer];

  always_ff @(posedge gated_clk) begin
    if (push) begin
      queue[write_pointer] <= incoming;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_level   <= '0;
      pass1_hold    <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_POSITION) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST_POSITION) ? '0 : read_pointer + 1'b1;
      end
      queue_level <= next_level;
      pass1_hold  <= next_level >= HOLD_AT;
    end
  end

  // ===========================================================================
  // Issue
  // ===========================================================================

  // Records in flight, each in a slot from issue to write-back
  logic [SLOTS-1:0]   busy;
  logic [2:0]         issue_slot;
  logic [6:0]         slot_row [SLOTS];

  // Open rows
  logic [ROWS-1:0]    row_open;

  // Cycle within the four-cycle issue slot. Every record in flight was
  // issued on phase 0, so each arithmetic unit serves at most one of them
  // in any cycle.
  logic [1:0]         phase;

  logic               head_valid;
  logic               conflict;
  logic               drop;
  logic               issue;

  assign head_valid = queue_level != '0;

  always_comb begin
    conflict = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (busy[slot] && (slot_row[slot] == head.row)) begin
        conflict = 1'b1;
      end
    end
  end

  // A segment that reads waits for a record of its row in flight. One that
  // opens its row waits for nothing, since write-backs keep issue order.
  assign drop  = head_valid && !head.opens && !row_open[head.row];
  assign issue = head_valid && !drop && (head.opens || !conflict) && ((phase == 2'd0) || (busy == '0));
  assign pop   = drop || issue;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      phase      <= 2'd0;
      issue_slot <= 3'd0;
      row_open   <= '0;
    end else begin
      phase <= issue ? 2'd1 : phase + 2'd1;
      if (issue) begin
        issue_slot <= (issue_slot == 3'(SLOTS - 1)) ? 3'd0 : issue_slot + 3'd1;
        if (head.opens) begin
          row_open[head.row] <= 1'b1;
        end
        if (head.closes) begin
          row_open[head.row] <= 1'b0;
        end
      end
    end
  end

  // Register-file read of the running record
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      run_read_en <= 1'b0;
    end else begin
      run_read_en <= issue && !head.opens;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      run_read_row <= head.row;
    end
  end

  // ===========================================================================
  // Records in flight
  // ===========================================================================

  // Stage k holds the record k cycles after its issue edge
  logic [STAGES-1:0]  stage_valid;
  logic [2:0]         stage_slot [STAGES];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], issue};
    end
  end

  always_ff @(posedge gated_clk) begin
    stage_slot[0] <= issue_slot;
    for (int stage = 1; stage < STAGES; stage++) begin
      stage_slot[stage] <= stage_slot[stage - 1];
    end
  end

  // Slots in flight, freed when the write-back register loads
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      busy <= '0;
    end else begin
      if (stage_valid[STAGES-1]) begin
        busy[stage_slot[STAGES-1]] <= 1'b0;
      end
      if (issue) begin
        busy[issue_slot] <= 1'b1;
      end
    end
  end

  // Segment fields of each slot
  logic               slot_mode [SLOTS];
  logic               slot_opens [SLOTS];
  logic               slot_closes [SLOTS];
  logic [12:0]        slot_length [SLOTS];
  logic [31:0]        slot_epsilon [SLOTS];
  logic [7:0]         slot_index [SLOTS];
  logic [31:0]        slot_stat0 [SLOTS];
  logic [31:0]        slot_stat1 [SLOTS];

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      slot_row[issue_slot]     <= head.row;
      slot_mode[issue_slot]    <= head.mode;
      slot_opens[issue_slot]   <= head.opens;
      slot_closes[issue_slot]  <= head.closes;
      slot_length[issue_slot]  <= head.length;
      slot_epsilon[issue_slot] <= head.epsilon;
      slot_index[issue_slot]   <= head.index;
      slot_stat0[issue_slot]   <= head.stat0;
      slot_stat1[issue_slot]   <= head.stat1;
    end
  end

  // Weight operands nB and n = nA + nB
  logic [4:0]         ratio_numerator;
  logic [12:0]        ratio_denominator;

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      ratio_numerator   <= head.count;
      ratio_denominator <= {1'b0, head.index, 4'd0} + {8'd0, head.count};
    end
  end

  // Running record words of each slot. For softmax the first word is
  // replaced by the merged maximum.
  logic [31:0]        slot_running0 [SLOTS];
  logic [31:0]        slot_running1 [SLOTS];
  logic               slot_greater [SLOTS];

  // Stage slots used below
  logic [2:0]         slot1;
  logic [2:0]         slot3;
  logic [2:0]         slot8;
  logic [2:0]         slot10;
  logic [2:0]         slot11;
  logic [2:0]         slot12;
  logic [2:0]         slot13;
  logic [2:0]         slot17;

  assign slot1  = stage_slot[1];
  assign slot3  = stage_slot[3];
  assign slot8  = stage_slot[8];
  assign slot10 = stage_slot[10];
  assign slot11 = stage_slot[11];
  assign slot12 = stage_slot[12];
  assign slot13 = stage_slot[13];
  assign slot17 = stage_slot[17];

  // ===========================================================================
  // Softmax maximum, stage 2
  // ===========================================================================

  // Both maxima are registered as the record arrives, and the comparison
  // result one cycle later. The record that holds the maximum is the own
  // side, whose scale factor exp32(+0) is 1, and the other side goes
  // through subtract and exp.
  logic [31:0]        running_max;
  logic [31:0]        segment_max;
  logic [31:0]        maximum;
  logic [31:0]        maximum_hold;
  logic [31:0]        other_hold;
  logic               greater_hold;

  always_ff @(posedge gated_clk) begin
    if (stage_valid[1]) begin
      running_max <= run_read_data[31:0];
      segment_max <= slot_stat0[slot1];
    end
  end

  nsu_fp32_max u_max (
    .a      (running_max),
    .b      (segment_max),
    .result (maximum)
  );

  always_ff @(posedge gated_clk) begin
    if (stage_valid[2]) begin
      maximum_hold <= maximum;
      greater_hold <= greater(segment_max, running_max);
      other_hold   <= greater(segment_max, running_max) ? running_max : segment_max;
    end
  end

  // Running record as read, its first word replaced by the maximum
  always_ff @(posedge gated_clk) begin
    if (stage_valid[1] && !slot_opens[slot1]) begin
      slot_running0[slot1] <= run_read_data[31:0];
      slot_running1[slot1] <= run_read_data[63:32];
    end else if (stage_valid[3] && slot_mode[slot3]) begin
      slot_running0[slot3] <= maximum_hold;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage_valid[3]) begin
      slot_greater[slot3] <= greater_hold;
    end
  end

  // ===========================================================================
  // Arithmetic units and their schedule
  // ===========================================================================

  // Every unit takes its operands from registers loaded in the cycle before.
  // Operand loads by stage, one for each phase and unit:
  //   layer-norm adder  2 mean_b - mean_a, 12 M2A + M2B, 13 mean_a + delta * w,
  //                     15 (M2A + M2B) + delta^2 * c
  //   softmax adder     4 other - max, 14 other product + own product
  //   multiplier        5 delta^2, 10 delta * w, 11 other sum * exp, 12 delta^2 * c
  // The exp takes the softmax adder output in cycle 6, the weight leaves its
  // divider in cycle 9 and the scale its multiplier in cycle 11.

  logic [31:0]        layer_a;
  logic [31:0]        layer_b;
  logic [31:0]        layer_sum;
  logic [31:0]        softmax_a;
  logic [31:0]        softmax_b;
  logic [31:0]        softmax_sum;
  logic [31:0]        multiply_a;
  logic [31:0]        multiply_b;
  logic [31:0]        product;
  logic [31:0]        power;
  logic [31:0]        weight;
  logic [31:0]        scale;

  // Holding registers, each loaded at one stage
  logic [31:0]        delta_hold;
  logic [31:0]        delta_late;
  logic [31:0]        power_hold;
  logic [7:0]         index_hold;
  logic [31:0]        square_hold;
  logic [31:0]        mean_hold;
  logic [31:0]        sum_hold;

  // Own side of a softmax merge, sum times exp32(+0) or times NaN
  logic [31:0]        own_sum;
  logic [31:0]        own_product;

  assign own_sum     = slot_greater[slot13] ? slot_stat1[slot13] : slot_running1[slot13];
  assign own_product = (slot_running0[slot13][30:23] == 8'hFF) ? CANONICAL_NAN : canonical(own_sum);

  always_ff @(posedge gated_clk) begin
    case (phase)
      2'd2: begin
        layer_a <= slot_stat0[slot1];
        layer_b <= run_read_data[31:0] ^ SIGN;
      end
      2'd0: begin
        layer_a <= slot_running1[slot11];
        layer_b <= slot_stat1[slot11];
      end
      2'd1: begin
        layer_a <= slot_running0[slot12];
        layer_b <= product;
      end
      default: begin
        layer_a <= layer_sum;
        layer_b <= product;
      end
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (phase == 2'd0) begin
      softmax_a <= other_hold;
      softmax_b <= maximum_hold ^ SIGN;
    end else begin
      softmax_a <= product;
      softmax_b <= own_product;
    end
  end

  always_ff @(posedge gated_clk) begin
    case (phase)
      2'd1: begin
        multiply_a <= layer_sum;
        multiply_b <= layer_sum;
      end
      2'd2: begin
        multiply_a <= delta_late;
        multiply_b <= weight;
      end
      2'd3: begin
        multiply_a <= slot_greater[slot10] ? slot_running1[slot10] : slot_stat1[slot10];
        multiply_b <= power_hold;
      end
      default: begin
        multiply_a <= square_hold;
        multiply_b <= scale;
      end
    endcase
  end

  nsu_fp32_add u_add_layer (
    .clk (gated_clk),
    .a   (layer_a),
    .b   (layer_b),
    .sum (layer_sum)
  );

  nsu_fp32_add u_add_softmax (
    .clk (gated_clk),
    .a   (softmax_a),
    .b   (softmax_b),
    .sum (softmax_sum)
  );

  nsu_fp32_mul u_multiply (
    .clk     (gated_clk),
    .a       (multiply_a),
    .b       (multiply_b),
    .product (product)
  );

  nsu_fp32_exp u_exp (
    .clk    (gated_clk),
    .x      (softmax_sum),
    .result (power)
  );

  nsu_ratio_div u_weight (
    .clk         (gated_clk),
    .start       (stage_valid[0]),
    .numerator   (ratio_numerator),
    .denominator (ratio_denominator),
    .ratio       (weight)
  );

  nsu_scale_mul u_scale (
    .clk    (gated_clk),
    .index  (index_hold),
    .weight (weight[30:0]),
    .scale  (scale)
  );

  // Delta waits in two registers for the weight
  always_ff @(posedge gated_clk) begin
    if (stage_valid[4]) begin
      delta_hold <= layer_sum;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage_valid[8]) begin
      delta_late <= delta_hold;
      index_hold <= slot_index[slot8];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage_valid[9]) begin
      power_hold <= power;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage_valid[7]) begin
      square_hold <= product;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage_valid[15]) begin
      mean_hold <= layer_sum;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage_valid[16]) begin
      sum_hold <= softmax_sum;
    end
  end

  // ===========================================================================
  // Write-back and closed rows, stage 17
  // ===========================================================================

  logic [31:0]        merged0;
  logic [31:0]        merged1;

  always_comb begin
    if (slot_opens[slot17]) begin
      merged0 = slot_stat0[slot17];
      merged1 = slot_stat1[slot17];
    end else if (slot_mode[slot17]) begin
      merged0 = slot_running0[slot17];
      merged1 = (slot_running0[slot17] == NEGATIVE_INFINITY) ? 32'd0 : sum_hold;
    end else begin
      merged0 = mean_hold;
      merged1 = layer_sum;
    end
  end

  // A write already loaded when reset rises is dropped as well
  logic write_pending;
  logic done_pending;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      write_pending <= 1'b0;
      done_pending  <= 1'b0;
    end else begin
      write_pending <= stage_valid[STAGES-1];
      done_pending  <= stage_valid[STAGES-1] && slot_closes[slot17];
    end
  end

  assign run_write_en = write_pending && !reset;
  assign done_valid   = done_pending && !reset;

  always_ff @(posedge gated_clk) begin
    if (stage_valid[STAGES-1]) begin
      run_write_row  <= slot_row[slot17];
      run_write_data <= {merged1, merged0};
      done_row       <= slot_row[slot17];
      done_mode      <= slot_mode[slot17];
      done_length    <= slot_length[slot17];
      done_epsilon   <= slot_epsilon[slot17];
      done_stat0     <= merged0;
      done_stat1     <= merged1;
    end
  end

  // ===========================================================================
  // Work for the clock gate
  // ===========================================================================

  assign work = seg_valid || head_valid || (busy != '0) || write_pending;

endmodule
