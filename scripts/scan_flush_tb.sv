// =============================================================================
// scan_flush_tb.sv
// Sparse random pattern shifted through all sixteen scan chains
// =============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          res_valid = 1'b0;
  logic [2:0]    res_kind = '0;
  logic [6:0]    res_row = '0;
  logic [11:0]   res_col = '0;
  logic [63:0]   res_data = '0;
  logic          res_ready;
  logic          spd_valid = 1'b0;
  logic [6:0]    spd_row = '0;
  logic [11:0]   spd_col = '0;
  logic [255:0]  spd_data = '0;
  logic          spd_ready;
  logic          opd_valid;
  logic [6:0]    opd_row;
  logic [11:0]   opd_col;
  logic [127:0]  opd_data;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;

  nsu dut (.*);

  always #0.5 clk = ~clk;

  // Reset first, so that every unit clock gate is closed when shifting starts
  // and only scan_en can open it
  int cycles = 1024;
  int seed = 1;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    scan_en = 1'b1;

    // scan_out before the edge, and the scan_in that the next edge shifts in.
    // One bit in sixteen is set, which keeps the logic behind the flops
    // quieter and the simulation several times faster.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = 16'($random(seed) & $random(seed) & $random(seed) & $random(seed));
      $display("SHIFT %b %b", scan_in, scan_out);
      @(negedge clk);
    end
    $finish;
  end

endmodule
