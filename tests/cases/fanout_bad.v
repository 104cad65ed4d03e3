// =============================================================================
// fanout_bad.v
// Register driving 25 sinks through a buffer and an inverter
// =============================================================================

module fanout_bad (clk, rst_n, d, scan_en, scan_in, scan_out, q);
  input         clk;
  input         rst_n;
  input         d;
  input         scan_en;
  input         scan_in;
  output        scan_out;
  output [23:0] q;

  wire        reset_n;
  wire        broadcast;
  wire        broadcast_buffered;
  wire        broadcast_inverted;
  wire [23:0] gated;

  // Reset register, excluded from the count
  DFFHQNx1_ASAP7_75t_R u_reset (.CLK(clk), .D(rst_n), .QN(reset_n));

  // Twelve sinks behind the buffer, twelve behind the inverter, one scan input
  SDFHx1_ASAP7_75t_R u_broadcast (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in), .QN(broadcast));
  BUFx2_ASAP7_75t_R u_buffer (.A(broadcast), .Y(broadcast_buffered));
  INVx1_ASAP7_75t_R u_inverter (.A(broadcast), .Y(broadcast_inverted));
  SDFHx1_ASAP7_75t_R u_next (.CLK(clk), .D(reset_n), .SE(scan_en), .SI(broadcast), .QN(scan_out));

  AND2x2_ASAP7_75t_R u_and0 (.A(broadcast_buffered), .B(reset_n), .Y(gated[0]));
  DFFHQNx1_ASAP7_75t_R u_sink0 (.CLK(clk), .D(gated[0]), .QN(q[0]));
  AND2x2_ASAP7_75t_R u_and1 (.A(broadcast_buffered), .B(reset_n), .Y(gated[1]));
  DFFHQNx1_ASAP7_75t_R u_sink1 (.CLK(clk), .D(gated[1]), .QN(q[1]));
  AND2x2_ASAP7_75t_R u_and2 (.A(broadcast_buffered), .B(reset_n), .Y(gated[2]));
  DFFHQNx1_ASAP7_75t_R u_sink2 (.CLK(clk), .D(gated[2]), .QN(q[2]));
  AND2x2_ASAP7_75t_R u_and3 (.A(broadcast_buffered), .B(reset_n), .Y(gated[3]));
  DFFHQNx1_ASAP7_75t_R u_sink3 (.CLK(clk), .D(gated[3]), .QN(q[3]));
  AND2x2_ASAP7_75t_R u_and4 (.A(broadcast_buffered), .B(reset_n), .Y(gated[4]));
  DFFHQNx1_ASAP7_75t_R u_sink4 (.CLK(clk), .D(gated[4]), .QN(q[4]));
  AND2x2_ASAP7_75t_R u_and5 (.A(broadcast_buffered), .B(reset_n), .Y(gated[5]));
  DFFHQNx1_ASAP7_75t_R u_sink5 (.CLK(clk), .D(gated[5]), .QN(q[5]));
  AND2x2_ASAP7_75t_R u_and6 (.A(broadcast_buffered), .B(reset_n), .Y(gated[6]));
  DFFHQNx1_ASAP7_75t_R u_sink6 (.CLK(clk), .D(gated[6]), .QN(q[6]));
  AND2x2_ASAP7_75t_R u_and7 (.A(broadcast_buffered), .B(reset_n), .Y(gated[7]));
  DFFHQNx1_ASAP7_75t_R u_sink7 (.CLK(clk), .D(gated[7]), .QN(q[7]));
  AND2x2_ASAP7_75t_R u_and8 (.A(broadcast_buffered), .B(reset_n), .Y(gated[8]));
  DFFHQNx1_ASAP7_75t_R u_sink8 (.CLK(clk), .D(gated[8]), .QN(q[8]));
  AND2x2_ASAP7_75t_R u_and9 (.A(broadcast_buffered), .B(reset_n), .Y(gated[9]));
  DFFHQNx1_ASAP7_75t_R u_sink9 (.CLK(clk), .D(gated[9]), .QN(q[9]));
  AND2x2_ASAP7_75t_R u_and10 (.A(broadcast_buffered), .B(reset_n), .Y(gated[10]));
  DFFHQNx1_ASAP7_75t_R u_sink10 (.CLK(clk), .D(gated[10]), .QN(q[10]));
  AND2x2_ASAP7_75t_R u_and11 (.A(broadcast_buffered), .B(reset_n), .Y(gated[11]));
  DFFHQNx1_ASAP7_75t_R u_sink11 (.CLK(clk), .D(gated[11]), .QN(q[11]));
  AND2x2_ASAP7_75t_R u_and12 (.A(broadcast_inverted), .B(reset_n), .Y(gated[12]));
  DFFHQNx1_ASAP7_75t_R u_sink12 (.CLK(clk), .D(gated[12]), .QN(q[12]));
  AND2x2_ASAP7_75t_R u_and13 (.A(broadcast_inverted), .B(reset_n), .Y(gated[13]));
  DFFHQNx1_ASAP7_75t_R u_sink13 (.CLK(clk), .D(gated[13]), .QN(q[13]));
  AND2x2_ASAP7_75t_R u_and14 (.A(broadcast_inverted), .B(reset_n), .Y(gated[14]));
  DFFHQNx1_ASAP7_75t_R u_sink14 (.CLK(clk), .D(gated[14]), .QN(q[14]));
  AND2x2_ASAP7_75t_R u_and15 (.A(broadcast_inverted), .B(reset_n), .Y(gated[15]));
  DFFHQNx1_ASAP7_75t_R u_sink15 (.CLK(clk), .D(gated[15]), .QN(q[15]));
  AND2x2_ASAP7_75t_R u_and16 (.A(broadcast_inverted), .B(reset_n), .Y(gated[16]));
  DFFHQNx1_ASAP7_75t_R u_sink16 (.CLK(clk), .D(gated[16]), .QN(q[16]));
  AND2x2_ASAP7_75t_R u_and17 (.A(broadcast_inverted), .B(reset_n), .Y(gated[17]));
  DFFHQNx1_ASAP7_75t_R u_sink17 (.CLK(clk), .D(gated[17]), .QN(q[17]));
  AND2x2_ASAP7_75t_R u_and18 (.A(broadcast_inverted), .B(reset_n), .Y(gated[18]));
  DFFHQNx1_ASAP7_75t_R u_sink18 (.CLK(clk), .D(gated[18]), .QN(q[18]));
  AND2x2_ASAP7_75t_R u_and19 (.A(broadcast_inverted), .B(reset_n), .Y(gated[19]));
  DFFHQNx1_ASAP7_75t_R u_sink19 (.CLK(clk), .D(gated[19]), .QN(q[19]));
  AND2x2_ASAP7_75t_R u_and20 (.A(broadcast_inverted), .B(reset_n), .Y(gated[20]));
  DFFHQNx1_ASAP7_75t_R u_sink20 (.CLK(clk), .D(gated[20]), .QN(q[20]));
  AND2x2_ASAP7_75t_R u_and21 (.A(broadcast_inverted), .B(reset_n), .Y(gated[21]));
  DFFHQNx1_ASAP7_75t_R u_sink21 (.CLK(clk), .D(gated[21]), .QN(q[21]));
  AND2x2_ASAP7_75t_R u_and22 (.A(broadcast_inverted), .B(reset_n), .Y(gated[22]));
  DFFHQNx1_ASAP7_75t_R u_sink22 (.CLK(clk), .D(gated[22]), .QN(q[22]));
  AND2x2_ASAP7_75t_R u_and23 (.A(broadcast_inverted), .B(reset_n), .Y(gated[23]));
  DFFHQNx1_ASAP7_75t_R u_sink23 (.CLK(clk), .D(gated[23]), .QN(q[23]));

endmodule
