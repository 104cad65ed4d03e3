// =============================================================================
// scan_chain_bad.v
// Sixteen one-flop chains, two of them broken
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

  wire gated_clk;

  // Clock gate whose SE pin is tied low, so chain 9 does not shift
  ICGx2_ASAP7_75t_L u_gate (.CLK(clk), .ENA(1'b0), .SE(1'b0), .GCLK(gated_clk));

  SDFHx1_ASAP7_75t_R u_flop0  (.CLK(clk), .D(res_data[0]), .SE(scan_en), .SI(scan_in[0]), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R u_flop1  (.CLK(clk), .D(res_data[1]), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_R u_flop2  (.CLK(clk), .D(res_data[2]), .SE(scan_en), .SI(scan_in[2]), .QN(scan_out[2]));
  SDFHx1_ASAP7_75t_R u_flop3  (.CLK(clk), .D(res_data[3]), .SE(scan_en), .SI(scan_in[3]), .QN(scan_out[3]));
  SDFHx1_ASAP7_75t_R u_flop4  (.CLK(clk), .D(res_data[4]), .SE(scan_en), .SI(scan_in[4]), .QN(scan_out[4]));
  // Chain 5 has its scan input tied low
  SDFHx1_ASAP7_75t_R u_flop5  (.CLK(clk), .D(res_data[5]), .SE(scan_en), .SI(1'b0), .QN(scan_out[5]));
  SDFHx1_ASAP7_75t_R u_flop6  (.CLK(clk), .D(res_data[6]), .SE(scan_en), .SI(scan_in[6]), .QN(scan_out[6]));
  SDFHx1_ASAP7_75t_R u_flop7  (.CLK(clk), .D(res_data[7]), .SE(scan_en), .SI(scan_in[7]), .QN(scan_out[7]));
  SDFHx1_ASAP7_75t_R u_flop8  (.CLK(clk), .D(res_data[8]), .SE(scan_en), .SI(scan_in[8]), .QN(scan_out[8]));
  SDFHx1_ASAP7_75t_R u_flop9  (.CLK(gated_clk), .D(res_data[9]), .SE(scan_en), .SI(scan_in[9]), .QN(scan_out[9]));
  SDFHx1_ASAP7_75t_R u_flop10 (.CLK(clk), .D(res_data[10]), .SE(scan_en), .SI(scan_in[10]), .QN(scan_out[10]));
  SDFHx1_ASAP7_75t_R u_flop11 (.CLK(clk), .D(res_data[11]), .SE(scan_en), .SI(scan_in[11]), .QN(scan_out[11]));
  SDFHx1_ASAP7_75t_R u_flop12 (.CLK(clk), .D(res_data[12]), .SE(scan_en), .SI(scan_in[12]), .QN(scan_out[12]));
  SDFHx1_ASAP7_75t_R u_flop13 (.CLK(clk), .D(res_data[13]), .SE(scan_en), .SI(scan_in[13]), .QN(scan_out[13]));
  SDFHx1_ASAP7_75t_R u_flop14 (.CLK(clk), .D(res_data[14]), .SE(scan_en), .SI(scan_in[14]), .QN(scan_out[14]));
  SDFHx1_ASAP7_75t_R u_flop15 (.CLK(clk), .D(res_data[15]), .SE(scan_en), .SI(scan_in[15]), .QN(scan_out[15]));

endmodule
