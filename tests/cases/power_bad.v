// =============================================================================
// power_bad.v
// Free-running flops that draw the same power idle as loaded
// =============================================================================

module nsu (clk, rst_n, res_valid, res_kind, res_row, res_col, res_data, res_ready,
            spd_valid, spd_row, spd_col, spd_data, spd_ready,
            opd_valid, opd_row, opd_col, opd_data, scan_en, scan_in, scan_out);
  input          clk;
  input          rst_n;
  input          res_valid;
  input  [2:0]   res_kind;
  input  [6:0]   res_row;
  input  [11:0]  res_col;
  input  [63:0]  res_data;
  output         res_ready;
  input          spd_valid;
  input  [6:0]   spd_row;
  input  [11:0]  spd_col;
  input  [255:0] spd_data;
  output         spd_ready;
  output         opd_valid;
  output [6:0]   opd_row;
  output [11:0]  opd_col;
  output [127:0] opd_data;
  input          scan_en;
  input  [15:0]  scan_in;
  output [15:0]  scan_out;

  wire [15:0] toggle;

  // Each flop loads its own inverse, traffic or not
  DFFHQNx1_ASAP7_75t_L u_toggle0  (.CLK(clk), .D(toggle[0]), .QN(toggle[0]));
  DFFHQNx1_ASAP7_75t_L u_toggle1  (.CLK(clk), .D(toggle[1]), .QN(toggle[1]));
  DFFHQNx1_ASAP7_75t_L u_toggle2  (.CLK(clk), .D(toggle[2]), .QN(toggle[2]));
  DFFHQNx1_ASAP7_75t_L u_toggle3  (.CLK(clk), .D(toggle[3]), .QN(toggle[3]));
  DFFHQNx1_ASAP7_75t_L u_toggle4  (.CLK(clk), .D(toggle[4]), .QN(toggle[4]));
  DFFHQNx1_ASAP7_75t_L u_toggle5  (.CLK(clk), .D(toggle[5]), .QN(toggle[5]));
  DFFHQNx1_ASAP7_75t_L u_toggle6  (.CLK(clk), .D(toggle[6]), .QN(toggle[6]));
  DFFHQNx1_ASAP7_75t_L u_toggle7  (.CLK(clk), .D(toggle[7]), .QN(toggle[7]));
  DFFHQNx1_ASAP7_75t_L u_toggle8  (.CLK(clk), .D(toggle[8]), .QN(toggle[8]));
  DFFHQNx1_ASAP7_75t_L u_toggle9  (.CLK(clk), .D(toggle[9]), .QN(toggle[9]));
  DFFHQNx1_ASAP7_75t_L u_toggle10 (.CLK(clk), .D(toggle[10]), .QN(toggle[10]));
  DFFHQNx1_ASAP7_75t_L u_toggle11 (.CLK(clk), .D(toggle[11]), .QN(toggle[11]));
  DFFHQNx1_ASAP7_75t_L u_toggle12 (.CLK(clk), .D(toggle[12]), .QN(toggle[12]));
  DFFHQNx1_ASAP7_75t_L u_toggle13 (.CLK(clk), .D(toggle[13]), .QN(toggle[13]));
  DFFHQNx1_ASAP7_75t_L u_toggle14 (.CLK(clk), .D(toggle[14]), .QN(toggle[14]));
  DFFHQNx1_ASAP7_75t_L u_toggle15 (.CLK(clk), .D(toggle[15]), .QN(toggle[15]));

  assign scan_out = toggle;

endmodule
