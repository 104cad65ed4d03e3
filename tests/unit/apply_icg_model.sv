// =============================================================================
// apply_icg_model.sv
// Simulation model of the kit's clock gate cell
// =============================================================================

// verilator lint_off DECLFILENAME
module ICGx2_ASAP7_75t_L (
  input  logic          CLK,
  input  logic          ENA,
  input  logic          SE,
  output logic          GCLK
);

  // Enable latched while the clock is low
  logic open;

  always_latch begin
    if (!CLK) begin
      open = ENA | SE;
    end
  end

  assign GCLK = CLK & open;

endmodule
