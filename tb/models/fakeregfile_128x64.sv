// =============================================================================
// fakeregfile_128x64.sv
// Simulation model of the 128x64 register file
// =============================================================================

module fakeregfile_128x64 (
  input  logic          rclk,
  input  logic          ren_in,
  input  logic [6:0]    raddr_in,
  output logic [63:0]   rdata_out,
  input  logic          wclk,
  input  logic          wen_in,
  input  logic [6:0]    waddr_in,
  input  logic [63:0]   wdata_in,
  input  logic [63:0]   wmask_in
);

  logic [63:0] memory [128];

  // Read port, old data when the row is written at the same edge
  always_ff @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      if ($isunknown(raddr_in)) begin
        rdata_out <= 'x;
      end
      else begin
        rdata_out <= memory[raddr_in];
      end
    end
    else begin
      rdata_out <= 'x;
    end
  end

  // Write port, bit mask
  always_ff @(posedge wclk) begin
    if (wen_in !== 1'b0) begin
      if ($isunknown(wen_in) || $isunknown(waddr_in)) begin
        for (int row = 0; row < 128; row++) begin
          memory[row] <= 'x;
        end
      end
      else begin
        for (int bit_index = 0; bit_index < 64; bit_index++) begin
          if (wmask_in[bit_index] !== 1'b0) begin
            memory[waddr_in][bit_index] <= wmask_in[bit_index] ? wdata_in[bit_index] : 1'bx;
          end
        end
      end
    end
  end

endmodule
