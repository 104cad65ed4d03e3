// =============================================================================
// fourstate_tb.sv
// Control outputs known after reset from an unknown start
// =============================================================================

`timescale 1ns/1ps

module fourstate_tb;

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

  // Every control output, at every cycle after reset
  int cycle = 0;
  int unknown = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      cycle++;
      if ($isunknown(res_ready) || $isunknown(spd_ready) || $isunknown(opd_valid)) begin
        unknown++;
        $display("FOURSTATE cycle %0d res_ready %b spd_ready %b opd_valid %b",
                 cycle, res_ready, spd_ready, opd_valid);
      end
    end
  end

  // One beat on each port, then idle
  initial begin
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
    res_valid = 1'b1;
    res_kind  = 3'd0;
    res_data  = {4{16'h3F80}};
    spd_valid = 1'b1;
    spd_data  = {16{16'h3F80}};
    @(negedge clk);
    res_valid = 1'b0;
    spd_valid = 1'b0;
    repeat (64) @(negedge clk);
    $display("FOURSTATE checked %0d cycles, %0d with an unknown control output", cycle, unknown);
    $finish;
  end

endmodule
