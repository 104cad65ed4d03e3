// =============================================================================
// top_lvt_cells.sv
// LVT clock gate on the kit's RVT simulation model
// =============================================================================

// The kit ships Verilog only for its RVT cells. The LVT gate has the same
// function, so our own simulations map it onto the RVT model, which is read
// from the installed kit at run time.
module ICGx2_ASAP7_75t_L (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  ICGx2_ASAP7_75t_R u_cell (
    .GCLK (GCLK),
    .CLK  (CLK),
    .ENA  (ENA),
    .SE   (SE)
  );

endmodule
