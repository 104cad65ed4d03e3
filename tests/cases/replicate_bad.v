// =============================================================================
// replicate_bad.v
// Registers above the fanout limit, for flow/replicate.tcl
// =============================================================================

module replicate_bad (clk, rst_n, a, b, c, mix, broadcast_out);
  input         clk;
  input         rst_n;
  input         a;
  input         b;
  input  [3:0]  c;
  output [31:0] mix;
  output        broadcast_out;

  wire reset_active;
  wire running;
  wire broadcast_n;
  wire broadcast;
  wire broadcast_buffered;
  wire source_n;
  wire wide_n;
  wire toggle_n;
  wire toggle_next;

  // Reset register with 33 sinks, excluded from the count
  DFFHQNx1_ASAP7_75t_L u_reset (.CLK(clk), .D(rst_n), .QN(reset_active));
  INVx1_ASAP7_75t_L u_reset_inverter (.A(reset_active), .Y(running));

  // 33 sinks of both polarities through an inverter and two buffers, one of
  // them an output port
  DFFHQNx1_ASAP7_75t_L u_broadcast (.CLK(clk), .D(a), .QN(broadcast_n));
  INVx1_ASAP7_75t_L u_broadcast_inverter (.A(broadcast_n), .Y(broadcast));
  BUFx2_ASAP7_75t_L u_broadcast_buffer (.A(broadcast), .Y(broadcast_buffered));
  BUFx2_ASAP7_75t_L u_port_buffer (.A(broadcast), .Y(broadcast_out));

  // 23 sinks, one of them the D pin of u_wide, which needs a copy, so the
  // copy's D pin takes u_source over the limit
  DFFHQNx1_ASAP7_75t_L u_source (.CLK(clk), .D(b), .QN(source_n));
  DFFHQNx1_ASAP7_75t_L u_wide (.CLK(clk), .D(source_n), .QN(wide_n));

  // Toggle with synchronous reset, 33 sinks with its own next state
  DFFHQNx1_ASAP7_75t_L u_toggle (.CLK(clk), .D(toggle_next), .QN(toggle_n));
  AND2x2_ASAP7_75t_L u_toggle_and (.A(toggle_n), .B(running), .Y(toggle_next));

  // Sinks
  AO222x2_ASAP7_75t_L u_mix0 (.A1(broadcast_n), .A2(wide_n), .B1(toggle_n), .B2(source_n), .C1(running), .C2(c[1]), .Y(mix[0]));
  AO222x2_ASAP7_75t_L u_mix1 (.A1(broadcast_buffered), .A2(wide_n), .B1(toggle_n), .B2(source_n), .C1(running), .C2(c[2]), .Y(mix[1]));
  AO222x2_ASAP7_75t_L u_mix2 (.A1(broadcast_n), .A2(wide_n), .B1(toggle_n), .B2(source_n), .C1(running), .C2(c[3]), .Y(mix[2]));
  AO222x2_ASAP7_75t_L u_mix3 (.A1(broadcast_buffered), .A2(wide_n), .B1(toggle_n), .B2(source_n), .C1(running), .C2(c[0]), .Y(mix[3]));
  AO222x2_ASAP7_75t_L u_mix4 (.A1(broadcast_n), .A2(wide_n), .B1(toggle_n), .B2(source_n), .C1(running), .C2(c[1]), .Y(mix[4]));
  AO222x2_ASAP7_75t_L u_mix5 (.A1(broadcast_buffered), .A2(wide_n), .B1(toggle_n), .B2(source_n), .C1(running), .C2(c[2]), .Y(mix[5]));
  AO222x2_ASAP7_75t_L u_mix6 (.A1(broadcast_n), .A2(wide_n), .B1(toggle_n), .B2(source_n), .C1(running), .C2(c[3]), .Y(mix[6]));
  AO222x2_ASAP7_75t_L u_mix7 (.A1(broadcast_buffered), .A2(wide_n), .B1(toggle_n), .B2(source_n), .C1(running), .C2(c[0]), .Y(mix[7]));
  AO222x2_ASAP7_75t_L u_mix8 (.A1(broadcast_n), .A2(wide_n), .B1(toggle_n), .B2(source_n), .C1(running), .C2(c[1]), .Y(mix[8]));
  AO222x2_ASAP7_75t_L u_mix9 (.A1(broadcast_buffered), .A2(wide_n), .B1(toggle_n), .B2(source_n), .C1(running), .C2(c[2]), .Y(mix[9]));
  AO222x2_ASAP7_75t_L u_mix10 (.A1(broadcast_n), .A2(wide_n), .B1(toggle_n), .B2(source_n), .C1(running), .C2(c[3]), .Y(mix[10]));
  AO222x2_ASAP7_75t_L u_mix11 (.A1(broadcast_buffered), .A2(wide_n), .B1(toggle_n), .B2(source_n), .C1(running), .C2(c[0]), .Y(mix[11]));
  AO222x2_ASAP7_75t_L u_mix12 (.A1(broadcast_n), .A2(wide_n), .B1(toggle_n), .B2(source_n), .C1(running), .C2(c[1]), .Y(mix[12]));
  AO222x2_ASAP7_75t_L u_mix13 (.A1(broadcast_buffered), .A2(wide_n), .B1(toggle_n), .B2(source_n), .C1(running), .C2(c[2]), .Y(mix[13]));
  AO222x2_ASAP7_75t_L u_mix14 (.A1(broadcast_n), .A2(wide_n), .B1(toggle_n), .B2(source_n), .C1(running), .C2(c[3]), .Y(mix[14]));
  AO222x2_ASAP7_75t_L u_mix15 (.A1(broadcast_buffered), .A2(wide_n), .B1(toggle_n), .B2(source_n), .C1(running), .C2(c[0]), .Y(mix[15]));
  AO222x2_ASAP7_75t_L u_mix16 (.A1(broadcast_n), .A2(wide_n), .B1(toggle_n), .B2(source_n), .C1(running), .C2(c[1]), .Y(mix[16]));
  AO222x2_ASAP7_75t_L u_mix17 (.A1(broadcast_buffered), .A2(wide_n), .B1(toggle_n), .B2(source_n), .C1(running), .C2(c[2]), .Y(mix[17]));
  AO222x2_ASAP7_75t_L u_mix18 (.A1(broadcast_n), .A2(wide_n), .B1(toggle_n), .B2(source_n), .C1(running), .C2(c[3]), .Y(mix[18]));
  AO222x2_ASAP7_75t_L u_mix19 (.A1(broadcast_buffered), .A2(wide_n), .B1(toggle_n), .B2(source_n), .C1(running), .C2(c[0]), .Y(mix[19]));
  AO222x2_ASAP7_75t_L u_mix20 (.A1(broadcast_n), .A2(wide_n), .B1(toggle_n), .B2(source_n), .C1(running), .C2(c[1]), .Y(mix[20]));
  AO222x2_ASAP7_75t_L u_mix21 (.A1(broadcast_buffered), .A2(wide_n), .B1(toggle_n), .B2(source_n), .C1(running), .C2(c[2]), .Y(mix[21]));
  AO222x2_ASAP7_75t_L u_mix22 (.A1(broadcast_n), .A2(wide_n), .B1(toggle_n), .B2(c[2]), .C1(running), .C2(c[3]), .Y(mix[22]));
  AO222x2_ASAP7_75t_L u_mix23 (.A1(broadcast_buffered), .A2(wide_n), .B1(toggle_n), .B2(c[3]), .C1(running), .C2(c[0]), .Y(mix[23]));
  AO222x2_ASAP7_75t_L u_mix24 (.A1(broadcast_n), .A2(wide_n), .B1(toggle_n), .B2(c[0]), .C1(running), .C2(c[1]), .Y(mix[24]));
  AO222x2_ASAP7_75t_L u_mix25 (.A1(broadcast_buffered), .A2(wide_n), .B1(toggle_n), .B2(c[1]), .C1(running), .C2(c[2]), .Y(mix[25]));
  AO222x2_ASAP7_75t_L u_mix26 (.A1(broadcast_n), .A2(wide_n), .B1(toggle_n), .B2(c[2]), .C1(running), .C2(c[3]), .Y(mix[26]));
  AO222x2_ASAP7_75t_L u_mix27 (.A1(broadcast_buffered), .A2(wide_n), .B1(toggle_n), .B2(c[3]), .C1(running), .C2(c[0]), .Y(mix[27]));
  AO222x2_ASAP7_75t_L u_mix28 (.A1(broadcast_n), .A2(wide_n), .B1(toggle_n), .B2(c[0]), .C1(running), .C2(c[1]), .Y(mix[28]));
  AO222x2_ASAP7_75t_L u_mix29 (.A1(broadcast_buffered), .A2(wide_n), .B1(toggle_n), .B2(c[1]), .C1(running), .C2(c[2]), .Y(mix[29]));
  AO222x2_ASAP7_75t_L u_mix30 (.A1(broadcast_n), .A2(wide_n), .B1(toggle_n), .B2(c[2]), .C1(running), .C2(c[3]), .Y(mix[30]));
  AO222x2_ASAP7_75t_L u_mix31 (.A1(broadcast_buffered), .A2(wide_n), .B1(toggle_n), .B2(c[3]), .C1(running), .C2(c[0]), .Y(mix[31]));
endmodule
