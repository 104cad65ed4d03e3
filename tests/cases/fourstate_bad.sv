// =============================================================================
// fourstate_bad.sv
// Operand valid without reset, for the four-state check
// =============================================================================

module nsu (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          res_valid,
  input  logic [2:0]    res_kind,
  input  logic [6:0]    res_row,
  input  logic [11:0]   res_col,
  input  logic [63:0]   res_data,
  output logic          res_ready,
  input  logic          spd_valid,
  input  logic [6:0]    spd_row,
  input  logic [11:0]   spd_col,
  input  logic [255:0]  spd_data,
  output logic          spd_ready,
  output logic          opd_valid,
  output logic [6:0]    opd_row,
  output logic [11:0]   opd_col,
  output logic [127:0]  opd_data,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  logic [12:0] valid;
  logic        accept;

  assign accept   = spd_valid & spd_ready;
  assign scan_out = 16'd0;

  // No reset, and the last stage feeds the first, so an unknown start stays
  always_ff @(posedge clk) begin
    res_ready <= rst_n;
    spd_ready <= rst_n & ~accept;
    valid     <= {valid[11:0], accept | valid[12]};
    if (accept) begin
      opd_row  <= spd_row;
      opd_col  <= spd_col;
      opd_data <= spd_data[127:0];
    end
  end

  assign opd_valid = valid[12];

endmodule
