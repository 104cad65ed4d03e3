// =============================================================================
// latency_tb.sv
// Pass-2 latency of read bursts in both modes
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

  // Row of 128 columns, read as one burst of eight beats
  localparam int           ROW_LENGTH = 128;
  localparam int           BURST      = ROW_LENGTH / 16;

  // BF16 data of 1.0 in even columns and 3.0 in odd ones, gamma of 1.0
  localparam logic [63:0]  DATA  = {16'h4040, 16'h3F80, 16'h4040, 16'h3F80};
  localparam logic [63:0]  GAMMA = {4{16'h3F80}};

  // ---------------------------------------------------------------------------
  // Result stream driver
  // ---------------------------------------------------------------------------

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

  // ---------------------------------------------------------------------------
  // Read burst driver
  // ---------------------------------------------------------------------------

  // spd_valid stays high from the first beat to the last, so each beat is
  // presented again in the cycle after the previous acceptance
  string mode = "none";

  task automatic read_burst(input string burst_mode, input logic [6:0] row);
    mode = burst_mode;
    $display("BURST %s row %0d beats %0d", burst_mode, row, BURST);
    for (int beat = 0; beat < BURST; beat++) begin
      @(negedge clk);
      spd_valid = 1'b1;
      spd_row   = row;
      spd_col   = 12'(16 * beat);
      spd_data  = {4{DATA}};
      while (spd_ready !== 1'b1) begin
        @(negedge clk);
      end
      @(posedge clk);
    end
    @(negedge clk);
    spd_valid = 1'b0;
    repeat (32) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Acceptance and operand monitor
  // ---------------------------------------------------------------------------

  // Edges are counted from the start. Inputs change at the falling edge and
  // outputs at the rising one, so the ports are read a quarter cycle after
  // the falling edge, as the next rising edge will sample them.
  int edges = 0;

  always @(posedge clk) begin
    edges++;
  end

  int    accepted_edge[$];
  int    accepted_row[$];
  int    accepted_col[$];
  int    accepted_flight[$];
  int    accepted_index[$];
  string accepted_mode[$];
  int    beat_index = 0;

  always @(negedge clk) begin
    #0.25;
    if (rst_n === 1'b1) begin
      if (spd_valid === 1'b1 && spd_ready === 1'b1) begin
        accepted_flight.push_back(accepted_edge.size());
        accepted_edge.push_back(edges + 1);
        accepted_row.push_back(spd_row);
        accepted_col.push_back(spd_col);
        accepted_mode.push_back(mode);
        accepted_index.push_back(beat_index);
        beat_index = (beat_index + 1) % BURST;
      end

      if (opd_valid === 1'b1) begin
        if (accepted_edge.size() == 0) begin
          $display("LATENCY %s opd_valid high at edge %0d with no beat in flight", mode, edges + 1);
        end
        else begin
          $display("BEAT %s %0d row %0d col %0d accepted %0d operand %0d in_flight %0d tags %0d %0d data %h",
                   accepted_mode[0], accepted_index[0], accepted_row[0], accepted_col[0],
                   accepted_edge[0], edges + 1, accepted_flight[0], opd_row, opd_col, opd_data);
          void'(accepted_edge.pop_front());
          void'(accepted_row.pop_front());
          void'(accepted_col.pop_front());
          void'(accepted_mode.pop_front());
          void'(accepted_index.pop_front());
          void'(accepted_flight.pop_front());
        end
      end
      else if (opd_valid !== 1'b0) begin
        $display("LATENCY %s opd_valid %b at edge %0d", mode, opd_valid, edges + 1);
      end

      if (accepted_edge.size() > 0 && edges + 1 - accepted_edge[0] > 64) begin
        $display("LATENCY %s beat %0d accepted at edge %0d has no operand", accepted_mode[0],
                 accepted_index[0], accepted_edge[0]);
        $finish;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    repeat (20) @(negedge clk);
    rst_n = 1'b1;

    // Row length, gamma 1.0 and beta 0
    send_result(3'd2, 7'd0, 12'd0, 64'(ROW_LENGTH));
    for (int col = 0; col < ROW_LENGTH; col += 4) begin
      send_result(3'd4, 7'd0, 12'(col), GAMMA);
      send_result(3'd5, 7'd0, 12'(col), 64'd0);
    end

    // Layer-norm row 0, softmax row 1
    send_result(3'd1, 7'd0, 12'd0, 64'd0);
    for (int col = 0; col < ROW_LENGTH; col += 4) begin
      send_result(3'd0, 7'd0, 12'(col), DATA);
    end
    send_result(3'd1, 7'd0, 12'd0, 64'd1);
    for (int col = 0; col < ROW_LENGTH; col += 4) begin
      send_result(3'd0, 7'd1, 12'(col), DATA);
    end
    @(negedge clk);
    res_valid = 1'b0;

    // Both rows finalized well within 128 cycles
    repeat (128) @(negedge clk);
    read_burst("layer_norm", 7'd0);
    read_burst("softmax", 7'd1);
    foreach (accepted_edge[beat]) begin
      $display("LATENCY %s beat %0d accepted at edge %0d has no operand", accepted_mode[beat],
               accepted_index[beat], accepted_edge[beat]);
    end
    $display("LATENCY done at edge %0d", edges);
    $finish;
  end

  initial begin
    #100000;
    $display("LATENCY watchdog");
    $finish;
  end

endmodule
