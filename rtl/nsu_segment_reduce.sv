// =============================================================================
// nsu_segment_reduce.sv
// Partial record of each 16-column row segment
// =============================================================================

module nsu_segment_reduce (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  input  logic          beat_valid,
  input  logic [6:0]    beat_row,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]   beat_col,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0]   beat_data,
  input  logic          beat_mode,
  input  logic [12:0]   beat_length,
  input  logic [31:0]   beat_epsilon,

  // One record per segment, at most one every four cycles
  output logic          seg_valid,
  output logic [6:0]    seg_row,
  output logic [7:0]    seg_index,
  output logic          seg_mode,
  output logic [12:0]   seg_length,
  output logic [31:0]   seg_epsilon,
  output logic [4:0]    seg_count,
  output logic          seg_opens,
  output logic          seg_closes,
  output logic [31:0]   seg_stat0,
  output logic [31:0]   seg_stat1
);

  import nsu_pkg::*;

  // The segment is launched in the cycle after its last beat, and its record
  // leaves from the output register OUTPUT_STAGE cycles after the launch
  localparam int OUTPUT_STAGE = REDUCE_LATENCY - 2;
  localparam int DEPTH        = REDUCE_SEGMENTS_IN_FLIGHT;
  localparam int POINTER      = $clog2(DEPTH);

  localparam logic [15:0] BF16_NEGATIVE_INFINITY = 16'hFF80;

  // Widening of a BF16 value: subnormals to zero, NaN to the canonical NaN
  function automatic logic [15:0] widen(input logic [15:0] value);
    if ((&value[14:7]) && (|value[6:0])) begin
      return 16'h7FC0;
    end
    if (~(|value[14:7])) begin
      return {value[15], 15'd0};
    end
    return value;
  endfunction

  // Elements of beat position among the segment's valid count
  function automatic logic [2:0] beat_count(input logic [4:0] valid, input logic [1:0] position);
    logic [5:0] remaining;
    remaining = {1'b0, valid} - {2'b00, position, 2'b00};
    if (remaining[5]) begin
      return 3'd0;
    end
    return (remaining[4:0] >= 5'd4) ? 3'd4 : remaining[2:0];
  endfunction

  // ===========================================================================
  // Root clock gate
  // ===========================================================================

  logic          busy;
  logic          gated_clk;

  nsu_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (reset | beat_valid | busy),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ===========================================================================
  // Segment assembly
  // ===========================================================================

  logic          collecting_q;
  logic [1:0]    expected_q;
  logic [6:0]    row_q;
  logic [7:0]    index_q;
  logic          mode_q;
  logic [12:0]   length_q;
  logic [31:0]   epsilon_q;
  logic [4:0]    valid_q;
  logic          live_q;
  logic          closes_q;

  // Beat classification
  logic [1:0]    position;
  logic          start;
  logic          continues;
  logic          accept;
  logic          complete;

  assign position  = beat_col[3:2];
  assign start     = beat_valid & (position == 2'd0);
  assign continues = beat_valid & collecting_q & (position == expected_q)
                   & (beat_row == row_q) & (beat_col[11:4] == index_q);
  assign accept    = start | continues;
  assign complete  = continues & (position == 2'd3) & live_q;

  // Columns from the segment start to the row length
  logic [13:0]   span;
  logic          span_live;
  logic          span_closes;
  logic [4:0]    span_valid;

  assign span        = {1'b0, beat_length} - {2'b00, beat_col[11:4], 4'd0};
  assign span_live   = ~span[13] & (|span[12:0]);
  assign span_closes = span <= 14'd16;
  assign span_valid  = span_closes ? span[4:0] : 5'd16;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      collecting_q <= 1'b0;
    end else if (beat_valid) begin
      collecting_q <= accept & (position != 2'd3);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (accept) begin
      expected_q <= position + 2'd1;
    end
    if (start) begin
      row_q     <= beat_row;
      index_q   <= beat_col[11:4];
      mode_q    <= beat_mode;
      length_q  <= beat_length;
      epsilon_q <= beat_epsilon;
      valid_q   <= span_valid;
      live_q    <= span_live;
      closes_q  <= span_closes;
    end
  end

  // Beat storage, one word per position. A launched segment is read back
  // while the next one fills the same words, each read one cycle at least
  // before the word can be written again.
  logic [63:0]   buffer_q [4];

  always_ff @(posedge gated_clk) begin
    if (accept) begin
      buffer_q[position] <= beat_data;
    end
  end

  // ===========================================================================
  // Softmax maximum
  // ===========================================================================

  // Widened elements of the arriving beat
  logic [31:0]   element [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      element[j] = {widen(beat_data[16 * j +: 16]), 16'd0};
    end
  end

  // Prefix maxima, then the one for the beat's valid elements. The values
  // are widened BF16, so the low halves are zero.
  logic [2:0]    arriving_count;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]   max_01;
  logic [31:0]   max_23;
  logic [31:0]   max_012;
  logic [31:0]   max_0123;
  logic [31:0]   arriving_max;
  logic [31:0]   running_next;
  /* verilator lint_on UNUSEDSIGNAL */

  assign arriving_count = beat_count(start ? span_valid : valid_q, position);

  nsu_fp32_max u_max_01 (
    .a      (element[0]),
    .b      (element[1]),
    .result (max_01)
  );

  nsu_fp32_max u_max_23 (
    .a      (element[2]),
    .b      (element[3]),
    .result (max_23)
  );

  nsu_fp32_max u_max_012 (
    .a      (max_01),
    .b      (element[2]),
    .result (max_012)
  );

  nsu_fp32_max u_max_0123 (
    .a      (max_01),
    .b      (max_23),
    .result (max_0123)
  );

  always_comb begin
    case (arriving_count)
      3'd0:    arriving_max = {BF16_NEGATIVE_INFINITY, 16'd0};
      3'd1:    arriving_max = element[0];
      3'd2:    arriving_max = max_01;
      3'd3:    arriving_max = max_012;
      default: arriving_max = max_0123;
    endcase
  end

  // Beat maximum folded into the running one in the next cycle
  logic          folded_q;
  logic          first_q;
  logic [15:0]   beat_max_q;
  logic [15:0]   running_max_q;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      folded_q <= 1'b0;
    end else begin
      folded_q <= accept;
    end
  end

  always_ff @(posedge gated_clk) begin
    first_q    <= start;
    beat_max_q <= arriving_max[31:16];
  end

  nsu_fp32_max u_max_running (
    .a      ({running_max_q, 16'd0}),
    .b      ({beat_max_q, 16'd0}),
    .result (running_next)
  );

  always_ff @(posedge gated_clk) begin
    if (folded_q) begin
      running_max_q <= first_q ? beat_max_q : running_next[31:16];
    end
  end

  // ===========================================================================
  // Launch and read-back of the four beats
  // ===========================================================================

  // Segment pipeline stages 1 to OUTPUT_STAGE
  logic          stage_q [1:OUTPUT_STAGE];
  logic          stage_mode_q [1:OUTPUT_STAGE];
  logic [4:0]    stage_valid_q [1:OUTPUT_STAGE];

  // The segment launches in the cycle after its last beat; its maximum is
  // the running maximum folded with that beat
  logic          launch_q;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      launch_q <= 1'b0;
    end else begin
      launch_q <= complete;
    end
  end

  // Attributes held for the three read-back cycles after the launch
  logic [2:0]    replay_q;
  logic          replay_mode_q;
  logic [4:0]    replay_valid_q;
  logic [15:0]   replay_max_q;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      replay_q <= 3'd0;
    end else begin
      replay_q <= {replay_q[1:0], launch_q};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (launch_q) begin
      replay_mode_q  <= mode_q;
      replay_valid_q <= valid_q;
      replay_max_q   <= running_next[31:16];
    end
  end

  // The maximum again for the second pair of adders, two cycles after the
  // read-back of each beat, held until the next segment needs it
  logic [15:0]   late_max_q;

  always_ff @(posedge gated_clk) begin
    if (stage_q[1]) begin
      late_max_q <= replay_max_q;
    end
  end

  // Read-back word, position and attributes
  logic [1:0]    replay_position;
  logic          replay_mode;
  logic [4:0]    replay_valid;
  logic [15:0]   replay_max;
  logic [63:0]   replay_word;
  logic [2:0]    replay_count;
  logic [63:0]   replay_values;

  always_comb begin
    case (replay_q)
      3'b001:  replay_position = 2'd1;
      3'b010:  replay_position = 2'd2;
      3'b100:  replay_position = 2'd3;
      default: replay_position = 2'd0;
    endcase
  end

  assign replay_mode   = launch_q ? mode_q : replay_mode_q;
  assign replay_valid  = launch_q ? valid_q : replay_valid_q;
  assign replay_max    = launch_q ? running_next[31:16] : replay_max_q;
  assign replay_word   = buffer_q[replay_position];
  assign replay_count  = beat_count(replay_valid, replay_position);

  // Elements beyond the row length read as -inf
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (3'(j) < replay_count) begin
        replay_values[16 * j +: 16] = widen(replay_word[16 * j +: 16]);
      end else begin
        replay_values[16 * j +: 16] = BF16_NEGATIVE_INFINITY;
      end
    end
  end

  // ===========================================================================
  // Beat records
  // ===========================================================================

  // Mean 11 and M2 13 cycles after the read-back of each beat
  logic [31:0]   beat_mean;
  logic [31:0]   beat_m2;

  nsu_beat_reduce u_beat (
    .clk          (gated_clk),
    .softmax      (replay_mode),
    .count        (replay_count),
    .values       (replay_values),
    .maximum      (replay_max),
    .late_maximum (late_max_q),
    .mean         (beat_mean),
    .m2           (beat_m2)
  );

  // ===========================================================================
  // Control along the segment pipeline
  // ===========================================================================

  // Stage k holds the segment launched k cycles before. Stage 0 is the
  // launch itself.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      for (int k = 1; k <= OUTPUT_STAGE; k++) begin
        stage_q[k] <= 1'b0;
      end
    end else begin
      stage_q[1] <= launch_q;
      for (int k = 2; k <= OUTPUT_STAGE; k++) begin
        stage_q[k] <= stage_q[k - 1];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    stage_mode_q[1]  <= mode_q;
    stage_valid_q[1] <= valid_q;
    for (int k = 2; k <= OUTPUT_STAGE; k++) begin
      stage_mode_q[k]  <= stage_mode_q[k - 1];
      stage_valid_q[k] <= stage_valid_q[k - 1];
    end
  end

  // ===========================================================================
  // Segment tree, first level: beats 0 and 1, then beats 2 and 3
  // ===========================================================================

  // Beat means arrive at stages 11 to 14 and M2 at stages 13 to 16. The
  // pairs issue at stages 13 and 14 with their M2 two cycles later.
  localparam int PAIR_ISSUE = 13;

  logic [31:0]   beat_mean_q [2];
  logic [31:0]   beat_m2_q [2];

  always_ff @(posedge gated_clk) begin
    beat_mean_q[0] <= beat_mean;
    beat_mean_q[1] <= beat_mean_q[0];
    beat_m2_q[0]   <= beat_m2;
    beat_m2_q[1]   <= beat_m2_q[0];
  end

  logic          pair_first;
  logic          pair_issue;
  logic          pair_mode;
  logic [3:0]    pair_count;
  logic          pair_m2_first;

  assign pair_first    = stage_q[PAIR_ISSUE];
  assign pair_issue    = stage_q[PAIR_ISSUE] | stage_q[PAIR_ISSUE + 1];
  assign pair_mode     = pair_first ? stage_mode_q[PAIR_ISSUE] : stage_mode_q[PAIR_ISSUE + 1];
  assign pair_count    = pair_first ? {1'b0, beat_count(stage_valid_q[PAIR_ISSUE], 2'd1)}
                                    : {1'b0, beat_count(stage_valid_q[PAIR_ISSUE + 1], 2'd3)};
  assign pair_m2_first = stage_q[PAIR_ISSUE + 2];

  logic [31:0]   pair_mean;
  logic [31:0]   pair_m2;

  nsu_welford_combine #(
    .COUNT_A (4),
    .ISSUES  (2)
  ) u_pair (
    .clk     (gated_clk),
    .issue   (pair_issue),
    .softmax (pair_mode),
    .count_b (pair_count),
    .mean_a  (pair_first ? beat_mean_q[1] : beat_mean_q[0]),
    .mean_b  (pair_first ? beat_mean_q[0] : beat_mean),
    .m2_a    (pair_m2_first ? beat_m2_q[1] : beat_m2_q[0]),
    .m2_b    (pair_m2_first ? beat_m2_q[0] : beat_m2),
    .mean    (pair_mean),
    .m2      (pair_m2)
  );

  // ===========================================================================
  // Segment tree, second level
  // ===========================================================================

  // Pair means at stages 19 and 20, M2 at stages 21 and 22
  localparam int SEGMENT_ISSUE = PAIR_ISSUE + 7;

  logic [31:0]   pair_mean_q;
  logic [31:0]   pair_m2_q;

  always_ff @(posedge gated_clk) begin
    pair_mean_q <= pair_mean;
    pair_m2_q   <= pair_m2;
  end

  logic [3:0]    upper_count;

  assign upper_count = {1'b0, beat_count(stage_valid_q[SEGMENT_ISSUE], 2'd2)}
                     + {1'b0, beat_count(stage_valid_q[SEGMENT_ISSUE], 2'd3)};

  logic [31:0]   segment_mean;
  logic [31:0]   segment_m2;

  nsu_welford_combine #(
    .COUNT_A (8),
    .ISSUES  (1)
  ) u_segment (
    .clk     (gated_clk),
    .issue   (stage_q[SEGMENT_ISSUE]),
    .softmax (stage_mode_q[SEGMENT_ISSUE]),
    .count_b (upper_count),
    .mean_a  (pair_mean_q),
    .mean_b  (pair_mean),
    .m2_a    (pair_m2_q),
    .m2_b    (pair_m2),
    .mean    (segment_mean),
    .m2      (segment_m2)
  );

  // Segment mean at stage 26 and M2 at stage 29, which is OUTPUT_STAGE

  // ===========================================================================
  // Segments in flight
  // ===========================================================================

  logic [POINTER-1:0] write_q;
  logic [POINTER-1:0] read_q;
  logic [6:0]    flight_row_q [DEPTH];
  logic [7:0]    flight_index_q [DEPTH];
  logic [12:0]   flight_length_q [DEPTH];
  logic [31:0]   flight_epsilon_q [DEPTH];
  logic          flight_closes_q [DEPTH];
  logic [15:0]   flight_max_q [DEPTH];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      write_q <= '0;
      read_q  <= '0;
    end else begin
      if (launch_q) begin
        write_q <= (write_q == POINTER'(DEPTH - 1)) ? '0 : write_q + 1'b1;
      end
      if (seg_valid) begin
        read_q <= (read_q == POINTER'(DEPTH - 1)) ? '0 : read_q + 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (launch_q) begin
      flight_row_q[write_q]     <= row_q;
      flight_index_q[write_q]   <= index_q;
      flight_length_q[write_q]  <= length_q;
      flight_epsilon_q[write_q] <= epsilon_q;
      flight_closes_q[write_q]  <= closes_q;
      flight_max_q[write_q]     <= running_next[31:16];
    end
  end

  // ===========================================================================
  // Output
  // ===========================================================================

  // The mean leaves the segment combination at MEAN_STAGE and M2 at
  // OUTPUT_STAGE. The previous record is shown until the end of MEAN_STAGE
  // at the latest, so a layer-norm mean is loaded there. The softmax
  // maximum is read from the store at OUTPUT_STAGE, once the previous
  // record has left it.
  localparam int MEAN_STAGE = OUTPUT_STAGE - 3;

  logic [15:0]   output_max;

  assign output_max = flight_max_q[read_q];

  // Tags are shown straight from the store, whose entry stays until the
  // record has left
  assign seg_row     = flight_row_q[read_q];
  assign seg_index   = flight_index_q[read_q];
  assign seg_length  = flight_length_q[read_q];
  assign seg_epsilon = flight_epsilon_q[read_q];
  assign seg_opens   = ~(|flight_index_q[read_q]);
  assign seg_closes  = flight_closes_q[read_q];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      seg_valid <= 1'b0;
    end else begin
      seg_valid <= stage_q[OUTPUT_STAGE];
    end
  end

  // A softmax segment whose maximum is -inf has the sum +0
  always_ff @(posedge gated_clk) begin
    if (stage_q[OUTPUT_STAGE]) begin
      seg_mode  <= stage_mode_q[OUTPUT_STAGE];
      seg_count <= stage_valid_q[OUTPUT_STAGE];
      if (stage_mode_q[OUTPUT_STAGE]) begin
        seg_stat0 <= {output_max, 16'd0};
      end
      if (stage_mode_q[OUTPUT_STAGE] && (output_max == BF16_NEGATIVE_INFINITY)) begin
        seg_stat1 <= 32'd0;
      end else begin
        seg_stat1 <= segment_m2;
      end
    end else if (stage_q[MEAN_STAGE] && !stage_mode_q[MEAN_STAGE]) begin
      seg_stat0 <= segment_mean;
    end
  end

  // ===========================================================================
  // Work for the clock gate
  // ===========================================================================

  // Open while a beat is folded, a segment is in flight or a record is shown
  logic          in_flight;

  always_comb begin
    in_flight = launch_q;
    for (int k = 1; k <= OUTPUT_STAGE; k++) begin
      in_flight = in_flight | stage_q[k];
    end
  end

  assign busy = folded_q | in_flight | seg_valid;

endmodule
