// =============================================================================
// power_bad_tb.sv
// Load and idle windows around the free-running flops
// =============================================================================

module power_bad_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic [15:0]   scan_out;
  realtime       load_start;
  realtime       load_end;
  realtime       idle_start;

  nsu dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .res_valid (1'b0),
    .res_kind  (3'd0),
    .res_row   (7'd0),
    .res_col   (12'd0),
    .res_data  (64'd0),
    .res_ready (),
    .spd_valid (1'b0),
    .spd_row   (7'd0),
    .spd_col   (12'd0),
    .spd_data  (256'd0),
    .spd_ready (),
    .opd_valid (),
    .opd_row   (),
    .opd_col   (),
    .opd_data  (),
    .scan_en   (1'b0),
    .scan_in   (16'd0),
    .scan_out  (scan_out)
  );

  always #0.4545ns clk = ~clk;

  initial begin
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (16) @(negedge clk);
    load_start = $realtime;
    repeat (200) @(negedge clk);
    load_end = $realtime;
    idle_start = $realtime;
    repeat (200) @(negedge clk);
    $display("FIGURE load_start_ns %0.3f", load_start);
    $display("FIGURE load_end_ns %0.3f", load_end);
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    $display("BENCH PASS");
    $finish;
  end

endmodule
