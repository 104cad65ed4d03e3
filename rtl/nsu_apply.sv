// =============================================================================
// nsu_apply.sv
// Pass-2 read, statistics broadcast and apply lanes
// =============================================================================

module nsu_apply #(
  parameter int LANES = 8
) (
  input  logic          clk,
  input  logic          reset,
  input  logic          rst_n,
  input  logic          scan_en,

  // Scratchpad read pins
  input  logic          spd_valid,
  input  logic [6:0]    spd_row,
  input  logic [11:0]   spd_col,
  input  logic [255:0]  spd_data,
  output logic          spd_ready,

  // Operand pins
  output logic          opd_valid,
  output logic [6:0]    opd_row,
  output logic [11:0]   opd_col,
  output logic [127:0]  opd_data,

  // Finalized-record register file read
  output logic          stat_read_en,
  output logic [6:0]    stat_read_row,
  input  logic [63:0]   stat_read_data,

  // Finalize writes, for the row valid flags
  input  logic          final_write_en,
  input  logic [6:0]    final_write_row,

  // Gamma/beta SRAM reads: 0 gamma0, 1 gamma1, 2 beta0, 3 beta1
  output logic          gb_read_en,
  output logic [7:0]    gb_read_addr,
  input  logic [511:0]  gb_read_data
);

  localparam int PAIRS    = LANES / 2;
  localparam int ELEMENTS = 2 * LANES;

  if (LANES != 8) begin : g_lanes_check
    $error("nsu_apply is built for LANES = 8 only");
  end

  // ---------------------------------------------------------------------------
  // Ready and capture, edge 0
  // ---------------------------------------------------------------------------

  // The ready register loads the rst_n pin, so that it falls at the first
  // edge at which reset is sampled. Each capture group has its own copy of
  // ready, which with spd_valid forms its load enable.
  (* keep *) logic [ELEMENTS:0] capture_enable;

  always_ff @(posedge clk) begin
    spd_ready <= rst_n & ~(spd_valid & spd_ready);
  end

  for (genvar group = 0; group <= ELEMENTS; group++) begin : g_capture_enable
    always_ff @(posedge clk) begin
      capture_enable[group] <= rst_n & ~(spd_valid & capture_enable[group]);
    end
  end

  // Beat registers at the north edge, loaded at acceptance only, so that
  // they stay unclocked while no beat arrives. The register file and SRAM
  // read enables are copies of the beat's valid bit, because the SRAM
  // wrappers load theirs heavily.
  (* keep *) logic capture_valid;
  (* keep *) logic stat_read_valid;
  (* keep *) logic gb_read_valid;
  logic [255:0] capture_data;
  logic [6:0]   capture_row;
  logic [11:0]  capture_col;
  logic [7:0]   capture_row_low;
  logic [15:0]  capture_row_high;

  always_ff @(posedge clk) begin
    capture_valid <= spd_valid & spd_ready;
  end

  always_ff @(posedge clk) begin
    stat_read_valid <= spd_valid & spd_ready;
  end

  always_ff @(posedge clk) begin
    gb_read_valid <= spd_valid & spd_ready;
  end

  for (genvar element = 0; element < ELEMENTS; element++) begin : g_capture
    always_ff @(posedge clk) begin
      if (capture_enable[element] && spd_valid) begin
        capture_data[16 * element +: 16] <= spd_data[16 * element +: 16];
      end
    end
  end

  // The row is also captured as two one-hot halves for the flag read, so
  // that no row bit selects among all 128 flags
  always_ff @(posedge clk) begin
    if (capture_enable[ELEMENTS] && spd_valid) begin
      capture_row      <= spd_row;
      capture_col      <= spd_col;
      capture_row_low  <= 8'd1 << spd_row[2:0];
      capture_row_high <= 16'd1 << spd_row[6:3];
    end
  end

  // ---------------------------------------------------------------------------
  // Record, flag and gamma/beta reads, edge 1
  // ---------------------------------------------------------------------------

  // Macro reads straight from the capture registers
  assign stat_read_en  = stat_read_valid;
  assign gb_read_en    = gb_read_valid;
  assign stat_read_row = capture_row;
  assign gb_read_addr  = capture_col[11:4];

  // Row valid flags. A read and a finalize write of one row at the same edge
  // return the old flag, as the register file does. The write row is decoded
  // in two halves, so that the finalize registers see a short load.
  logic [127:0] row_valid;
  logic         row_valid_read;
  logic [7:0]   write_low;
  logic [15:0]  write_high;

  assign write_low  = final_write_en ? 8'd1 << final_write_row[2:0] : 8'd0;
  assign write_high = 16'd1 << final_write_row[6:3];

  always_ff @(posedge clk) begin
    for (int row = 0; row < 128; row++) begin
      if (reset) begin
        row_valid[row] <= 1'b0;
      end
      else if (write_high[row / 8] && write_low[row % 8]) begin
        row_valid[row] <= 1'b1;
      end
    end
  end

  logic [15:0]  row_valid_group;

  always_comb begin
    for (int high = 0; high < 16; high++) begin
      row_valid_group[high] = capture_row_high[high] & (|(row_valid[8 * high +: 8] & capture_row_low));
    end
  end

  always_ff @(posedge clk) begin
    row_valid_read <= |row_valid_group;
  end

  // ---------------------------------------------------------------------------
  // Statistics to BF16, registered in the lanes at edge 2
  // ---------------------------------------------------------------------------

  logic [15:0]  mean;
  logic [15:0]  scale;
  logic         mode;

  nsu_fp32_to_bf16 u_mean (
    .value  (stat_read_data[31:0]),
    .result (mean)
  );

  nsu_fp32_to_bf16 u_scale (
    .value  ({1'b0, stat_read_data[62:32]}),
    .result (scale)
  );

  assign mode = stat_read_data[63];

  // ---------------------------------------------------------------------------
  // Beat progress and tags
  // ---------------------------------------------------------------------------

  // beat_age[j] is high j edges after an acceptance. It needs no reset,
  // because a 16-cycle reset flushes it from capture_valid.
  logic [12:1]  beat_age;

  always_ff @(posedge clk) begin
    beat_age <= {beat_age[11:1], capture_valid};
  end

  // Row and column tags, stepped every second edge from 2 to 12
  logic [18:0]  tag [1:6];

  always_ff @(posedge clk) begin
    if (beat_age[1]) begin
      tag[1] <= {capture_row, capture_col};
    end
    for (int stage = 2; stage <= 6; stage++) begin
      if (beat_age[2 * stage - 1]) begin
        tag[stage] <= tag[stage - 1];
      end
    end
  end

  // Operand tags and valid at edge 13
  always_ff @(posedge clk) begin
    opd_valid <= beat_age[12];
    if (beat_age[12]) begin
      {opd_row, opd_col} <= tag[6];
    end
  end

  // ---------------------------------------------------------------------------
  // Lane clocks and controls
  // ---------------------------------------------------------------------------

  // A lane pair is clocked at edges 2 to 13 after an acceptance, and
  // throughout reset so that its control copies settle.
  logic                       lanes_busy;
  (* keep *) logic [PAIRS-1:0] lane_clock_enable;
  (* keep *) logic [PAIRS-1:0] pair_first_half;
  (* keep *) logic [PAIRS-1:0] pair_output_next;
  logic [PAIRS-1:0]           lane_clock;

  assign lanes_busy = capture_valid | (|beat_age[11:1]);

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_gate
    always_ff @(posedge clk) begin
      lane_clock_enable[pair] <= lanes_busy | reset;
      pair_first_half[pair]   <= capture_valid;
      pair_output_next[pair]  <= beat_age[10];
    end

    nsu_clock_gate u_gate (
      .clk       (clk),
      .enable    (lane_clock_enable[pair]),
      .scan_en   (scan_en),
      .gated_clk (lane_clock[pair])
    );
  end

  // ---------------------------------------------------------------------------
  // Lanes, element i and element i + LANES
  // ---------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [15:0] operand;

    nsu_apply_lane u_lane (
      .clk         (lane_clock[lane / 2]),
      .first_half  (pair_first_half[lane / 2]),
      .output_next (pair_output_next[lane / 2]),
      .x_low       (capture_data[16 * lane +: 16]),
      .x_high      (capture_data[16 * (lane + LANES) +: 16]),
      .mean        (mean),
      .scale       (scale),
      .mode        (mode),
      .row_valid   (row_valid_read),
      .gamma_low   (gb_read_data[16 * lane +: 16]),
      .gamma_high  (gb_read_data[128 + 16 * lane +: 16]),
      .beta_low    (gb_read_data[256 + 16 * lane +: 16]),
      .beta_high   (gb_read_data[384 + 16 * lane +: 16]),
      .operand     (operand)
    );

    assign opd_data[8 * lane +: 8]           = operand[7:0];
    assign opd_data[8 * (lane + LANES) +: 8] = operand[15:8];
  end

endmodule
