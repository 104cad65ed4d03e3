// =============================================================================
// top_clock_gate_tb.sv
// Unit testbench of the clock gate wrapper
// =============================================================================

`timescale 1ns/1ps

module top_clock_gate_tb;

  logic          clk = 1'b0;
  logic          enable = 1'b0;
  logic          scan_en = 1'b0;
  logic          gated_clk;

  always #5 clk = ~clk;

  nsu_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ===========================================================================
  // Checks
  // ===========================================================================

  realtime       clk_rise;
  realtime       clk_fall;
  int            errors = 0;
  int            gated_edges = 0;
  int            expected_edges = 0;
  int            counter = 0;
  int            expected_counter = 0;

  always @(posedge clk) begin
    clk_rise = $realtime;
    if (enable || scan_en) begin
      expected_edges++;
    end
  end

  always @(negedge clk) begin
    clk_fall = $realtime;
  end

  // Every edge of the gated clock comes with an edge of the clock
  always @(posedge gated_clk) begin
    gated_edges++;
    if ($realtime != clk_rise) begin
      errors++;
      $display("ERROR %0t: gated clock rose while the clock was high", $time);
    end
  end

  always @(negedge gated_clk) begin
    if ($realtime != clk_fall) begin
      errors++;
      $display("ERROR %0t: gated clock fell while the clock was high", $time);
    end
  end

  // A register behind the gate sees the value of one behind the clock
  logic [7:0] source = 8'd0;
  logic [7:0] captured;

  always @(posedge clk) begin
    source <= source + 8'd1;
  end

  always @(posedge gated_clk) begin
    captured <= source;
    counter++;
  end

  always @(posedge clk) begin
    if (enable || scan_en) begin
      expected_counter++;
      #1;
      if (captured !== source - 8'd1) begin
        errors++;
        $display("ERROR %0t: gated register captured %0d, expected %0d", $time, captured, source - 8'd1);
      end
    end
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  // Enable from a register, as in the design
  bit registered_enable = 1'b0;

  always @(posedge clk) begin
    if (registered_enable) begin
      enable  <= ($urandom_range(1) == 1);
      scan_en <= ($urandom_range(7) == 0);
    end
  end

  initial begin
    repeat (3) @(posedge clk);
    registered_enable = 1'b1;
    repeat (400) @(posedge clk);
    registered_enable = 1'b0;

    // Enable changing in the high and the low phase
    #1;
    scan_en = 1'b0;
    for (int count = 0; count < 400; count++) begin
      @(posedge clk);
      #($urandom_range(9) + 0.5);
      enable = ($urandom_range(1) == 1);
    end

    @(posedge clk);
    #1;
    enable  = 1'b0;
    scan_en = 1'b0;
    repeat (3) @(posedge clk);

    $display("%0d gated edges, %0d expected", gated_edges, expected_edges);
    if (gated_edges != expected_edges || counter != expected_counter) begin
      errors++;
      $display("ERROR edge count");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
