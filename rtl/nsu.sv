// =============================================================================
// nsu.sv
// Normalization statistics unit, top level
// =============================================================================

module nsu #(
  parameter int LANES = 8
) (
  input  logic          clk,
  input  logic          rst_n,

  // Result stream, west edge
  input  logic          res_valid,
  input  logic [2:0]    res_kind,
  input  logic [6:0]    res_row,
  input  logic [11:0]   res_col,
  input  logic [63:0]   res_data,
  output logic          res_ready,

  // Scratchpad read, north edge
  input  logic          spd_valid,
  input  logic [6:0]    spd_row,
  input  logic [11:0]   spd_col,
  input  logic [255:0]  spd_data,
  output logic          spd_ready,

  // Operand output, east edge
  output logic          opd_valid,
  output logic [6:0]    opd_row,
  output logic [11:0]   opd_col,
  output logic [127:0]  opd_data,

  // Scan, south edge
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // Reset register at the pin
  logic rst_n_q;
  logic reset;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = ~rst_n_q;

  // Chains are stitched after placement
  logic [15:0] unused_scan_in;

  assign scan_out       = 16'd0;
  assign unused_scan_in = scan_in;

  // Ingress to reduction
  logic          beat_valid;
  logic [6:0]    beat_row;
  logic [11:0]   beat_col;
  logic [63:0]   beat_data;
  logic          beat_mode;
  logic [12:0]   beat_length;
  logic [31:0]   beat_epsilon;

  // Reduction to merge
  logic          seg_valid;
  logic [6:0]    seg_row;
  logic [7:0]    seg_index;
  logic          seg_mode;
  logic [12:0]   seg_length;
  logic [31:0]   seg_epsilon;
  logic [4:0]    seg_count;
  logic          seg_opens;
  logic          seg_closes;
  logic [31:0]   seg_stat0;
  logic [31:0]   seg_stat1;
  logic          pass1_hold;

  // Merge to finalize
  logic          done_valid;
  logic [6:0]    done_row;
  logic          done_mode;
  logic [12:0]   done_length;
  logic [31:0]   done_epsilon;
  logic [31:0]   done_stat0;
  logic [31:0]   done_stat1;

  // Running records
  logic          run_read_en;
  logic [6:0]    run_read_row;
  logic [63:0]   run_read_data;
  logic          run_write_en;
  logic [6:0]    run_write_row;
  logic [63:0]   run_write_data;

  // Finalized records
  logic          final_write_en;
  logic [6:0]    final_write_row;
  logic [63:0]   final_write_data;
  logic          stat_read_en;
  logic [6:0]    stat_read_row;
  logic [63:0]   stat_read_data;

  // Gamma and beta
  logic [3:0]    gb_write_valid;
  logic [31:0]   gb_write_addr;
  logic [511:0]  gb_write_data;
  logic          gb_read_en;
  logic [7:0]    gb_read_addr;
  logic [511:0]  gb_read_data;

  // Units
  nsu_ingress u_ingress (
    .clk            (clk),
    .reset          (reset),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .res_valid      (res_valid),
    .res_kind       (res_kind),
    .res_row        (res_row),
    .res_col        (res_col),
    .res_data       (res_data),
    .res_ready      (res_ready),
    .beat_valid     (beat_valid),
    .beat_row       (beat_row),
    .beat_col       (beat_col),
    .beat_data      (beat_data),
    .beat_mode      (beat_mode),
    .beat_length    (beat_length),
    .beat_epsilon   (beat_epsilon),
    .pass1_hold     (pass1_hold),
    .gb_write_valid (gb_write_valid),
    .gb_write_addr  (gb_write_addr),
    .gb_write_data  (gb_write_data),
    .gb_read_slot   (gb_read_en)
  );

  nsu_segment_reduce u_reduce (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_row       (beat_row),
    .beat_col       (beat_col),
    .beat_data      (beat_data),
    .beat_mode      (beat_mode),
    .beat_length    (beat_length),
    .beat_epsilon   (beat_epsilon),
    .seg_valid      (seg_valid),
    .seg_row        (seg_row),
    .seg_index      (seg_index),
    .seg_mode       (seg_mode),
    .seg_length     (seg_length),
    .seg_epsilon    (seg_epsilon),
    .seg_count      (seg_count),
    .seg_opens      (seg_opens),
    .seg_closes     (seg_closes),
    .seg_stat0      (seg_stat0),
    .seg_stat1      (seg_stat1)
  );

  nsu_merge u_merge (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .seg_valid      (seg_valid),
    .seg_row        (seg_row),
    .seg_index      (seg_index),
    .seg_mode       (seg_mode),
    .seg_length     (seg_length),
    .seg_epsilon    (seg_epsilon),
    .seg_count      (seg_count),
    .seg_opens      (seg_opens),
    .seg_closes     (seg_closes),
    .seg_stat0      (seg_stat0),
    .seg_stat1      (seg_stat1),
    .pass1_hold     (pass1_hold),
    .run_read_en    (run_read_en),
    .run_read_row   (run_read_row),
    .run_read_data  (run_read_data),
    .run_write_en   (run_write_en),
    .run_write_row  (run_write_row),
    .run_write_data (run_write_data),
    .done_valid     (done_valid),
    .done_row       (done_row),
    .done_mode      (done_mode),
    .done_length    (done_length),
    .done_epsilon   (done_epsilon),
    .done_stat0     (done_stat0),
    .done_stat1     (done_stat1)
  );

  nsu_finalize u_finalize (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .done_valid       (done_valid),
    .done_row         (done_row),
    .done_mode        (done_mode),
    .done_length      (done_length),
    .done_epsilon     (done_epsilon),
    .done_stat0       (done_stat0),
    .done_stat1       (done_stat1),
    .final_write_en   (final_write_en),
    .final_write_row  (final_write_row),
    .final_write_data (final_write_data)
  );

  nsu_apply #(
    .LANES (LANES)
  ) u_apply (
    .clk             (clk),
    .reset           (reset),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .spd_valid       (spd_valid),
    .spd_row         (spd_row),
    .spd_col         (spd_col),
    .spd_data        (spd_data),
    .spd_ready       (spd_ready),
    .opd_valid       (opd_valid),
    .opd_row         (opd_row),
    .opd_col         (opd_col),
    .opd_data        (opd_data),
    .stat_read_en    (stat_read_en),
    .stat_read_row   (stat_read_row),
    .stat_read_data  (stat_read_data),
    .final_write_en  (final_write_en),
    .final_write_row (final_write_row),
    .gb_read_en      (gb_read_en),
    .gb_read_addr    (gb_read_addr),
    .gb_read_data    (gb_read_data)
  );

  // Record register files
  nsu_rf_128x64 u_running (
    .clk        (clk),
    .read_en    (run_read_en),
    .read_addr  (run_read_row),
    .read_data  (run_read_data),
    .write_en   (run_write_en),
    .write_addr (run_write_row),
    .write_data (run_write_data)
  );

  nsu_rf_128x64 u_final (
    .clk        (clk),
    .read_en    (stat_read_en),
    .read_addr  (stat_read_row),
    .read_data  (stat_read_data),
    .write_en   (final_write_en),
    .write_addr (final_write_row),
    .write_data (final_write_data)
  );

  // Gamma and beta SRAMs
  nsu_sram_256x128 u_gamma0 (
    .clk        (clk),
    .read_en    (gb_read_en),
    .read_addr  (gb_read_addr),
    .read_data  (gb_read_data[127:0]),
    .write_en   (gb_write_valid[0]),
    .write_addr (gb_write_addr[7:0]),
    .write_data (gb_write_data[127:0])
  );

  nsu_sram_256x128 u_gamma1 (
    .clk        (clk),
    .read_en    (gb_read_en),
    .read_addr  (gb_read_addr),
    .read_data  (gb_read_data[255:128]),
    .write_en   (gb_write_valid[1]),
    .write_addr (gb_write_addr[15:8]),
    .write_data (gb_write_data[255:128])
  );

  nsu_sram_256x128 u_beta0 (
    .clk        (clk),
    .read_en    (gb_read_en),
    .read_addr  (gb_read_addr),
    .read_data  (gb_read_data[383:256]),
    .write_en   (gb_write_valid[2]),
    .write_addr (gb_write_addr[23:16]),
    .write_data (gb_write_data[383:256])
  );

  nsu_sram_256x128 u_beta1 (
    .clk        (clk),
    .read_en    (gb_read_en),
    .read_addr  (gb_read_addr),
    .read_data  (gb_read_data[511:384]),
    .write_en   (gb_write_valid[3]),
    .write_addr (gb_write_addr[31:24]),
    .write_data (gb_write_data[511:384])
  );

endmodule
