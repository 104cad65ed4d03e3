// =============================================================================
// nsu_sram_256x128.sv
// Gamma/beta SRAM wrapper, read before write
// =============================================================================

module nsu_sram_256x128 (
  input  logic          clk,
  input  logic          read_en,
  input  logic [7:0]    read_addr,
  output logic [127:0]  read_data,
  input  logic          write_en,
  input  logic [7:0]    write_addr,
  input  logic [127:0]  write_data
);

  // Single port, the read wins and a write at the same edge is dropped
  logic       select;
  logic       write;
  logic [7:0] address;

  assign select  = read_en | write_en;
  assign write   = write_en & ~read_en;
  assign address = read_en ? read_addr : write_addr;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (select),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
