// =============================================================================
// latency_tb.sv
// Directed pass-2 latency measurement in both modes
// =============================================================================

`timescale 1ns/1ps

module latency_tb;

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

  // BF16 data of 1.0 in even columns and 3.0 in odd ones, gamma of 1.0
  localparam logic [63:0]  DATA  = {16'h4040, 16'h3F80, 16'h4040, 16'h3F80};
  localparam logic [63:0]  GAMMA = {4{16'h3F80}};

  // One result beat, held until accepted
  task automatic send_result(input logic [2:0] kind, input logic [6:0] row,
                             input logic [11:0] col, input logic [63:0] data);
    @(negedge clk);
    res_valid = 1'b1;
    res_kind  = kind;
    res_row   = row;
    res_col   = col;
    res_data  = data;
    while (res_ready !== 1'b1) begin
      @(negedge clk);
    end
    @(posedge clk);
  endtask

  // One read beat, and edges from acceptance to opd_valid sampled high
  task automatic measure(input string mode, input logic [6:0] row);
    int edges;
    @(negedge clk);
    res_valid = 1'b0;
    spd_valid = 1'b1;
    spd_row   = row;
    spd_col   = 12'd0;
    spd_data  = {4{DATA}};
    while (spd_ready !== 1'b1) begin
      @(negedge clk);
    end
    @(posedge clk);
    edges = 0;
    @(negedge clk);
    spd_valid = 1'b0;
    while (opd_valid !== 1'b1 && edges < 64) begin
      if (opd_valid !== 1'b0) begin
        $display("LATENCY %s opd_valid %b at edge %0d", mode, opd_valid, edges);
      end
      edges++;
      @(negedge clk);
    end
    edges++;
    $display("LATENCY %s row %0d cycles %0d", mode, row, edges);
    $display("OPERAND %s row %0d col %0d data %h", mode, opd_row, opd_col, opd_data);
  endtask

  initial begin
    repeat (20) @(negedge clk);
    rst_n = 1'b1;

    // Row length 16, gamma 1.0 and beta 0 for columns 0 to 15
    send_result(3'd2, 7'd0, 12'd0, 64'd16);
    for (int col = 0; col < 16; col += 4) begin
      send_result(3'd4, 7'd0, 12'(col), GAMMA);
      send_result(3'd5, 7'd0, 12'(col), 64'd0);
    end

    // Layer-norm row 0, softmax row 1
    send_result(3'd1, 7'd0, 12'd0, 64'd0);
    for (int col = 0; col < 16; col += 4) begin
      send_result(3'd0, 7'd0, 12'(col), DATA);
    end
    send_result(3'd1, 7'd0, 12'd0, 64'd1);
    for (int col = 0; col < 16; col += 4) begin
      send_result(3'd0, 7'd1, 12'(col), DATA);
    end
    @(negedge clk);
    res_valid = 1'b0;

    // Both rows finalized well within 128 cycles
    repeat (128) @(negedge clk);
    measure("layer_norm", 7'd0);
    repeat (20) @(negedge clk);
    measure("softmax", 7'd1);
    $finish;
  end

  initial begin
    #100000;
    $display("LATENCY watchdog");
    $finish;
  end

endmodule
