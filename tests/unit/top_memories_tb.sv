// =============================================================================
// top_memories_tb.sv
// Unit testbench of the SRAM and register-file wrappers
// =============================================================================

`timescale 1ns/1ps

module top_memories_tb;

  logic          clk = 1'b0;

  always #5 clk = ~clk;

  // ===========================================================================
  // Wrappers under test
  // ===========================================================================

  logic          sram_read_en;
  logic [7:0]    sram_read_addr;
  logic [127:0]  sram_read_data;
  logic          sram_write_en;
  logic [7:0]    sram_write_addr;
  logic [127:0]  sram_write_data;

  logic          rf_read_en;
  logic [6:0]    rf_read_addr;
  logic [63:0]   rf_read_data;
  logic          rf_write_en;
  logic [6:0]    rf_write_addr;
  logic [63:0]   rf_write_data;

  nsu_sram_256x128 u_sram (
    .clk        (clk),
    .read_en    (sram_read_en),
    .read_addr  (sram_read_addr),
    .read_data  (sram_read_data),
    .write_en   (sram_write_en),
    .write_addr (sram_write_addr),
    .write_data (sram_write_data)
  );

  nsu_rf_128x64 u_rf (
    .clk        (clk),
    .read_en    (rf_read_en),
    .read_addr  (rf_read_addr),
    .read_data  (rf_read_data),
    .write_en   (rf_write_en),
    .write_addr (rf_write_addr),
    .write_data (rf_write_data)
  );

  // ===========================================================================
  // Reference contents
  // ===========================================================================

  logic [127:0]  sram_reference [256];
  logic [63:0]   rf_reference   [128];
  logic          sram_written   [256];
  logic          rf_written     [128];

  logic          sram_expect_valid;
  logic          sram_expect_known;
  logic [127:0]  sram_expect;
  logic          rf_expect_valid;
  logic          rf_expect_known;
  logic [63:0]   rf_expect;

  int            errors = 0;
  int            sram_reads = 0;
  int            sram_collisions = 0;
  int            rf_collisions = 0;
  bit            four_state;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // Check the read data of the previous edge, then model this edge
  always @(posedge clk) begin
    if (sram_expect_valid && sram_expect_known && sram_read_data !== sram_expect) begin
      fail($sformatf("SRAM read %h, expected %h", sram_read_data, sram_expect));
    end

    if (!sram_expect_valid && four_state && !$isunknown(sram_read_data)) begin
      fail("SRAM read data known after a cycle without a read");
    end

    if (rf_expect_valid && rf_expect_known && rf_read_data !== rf_expect) begin
      fail($sformatf("register file read %h, expected %h", rf_read_data, rf_expect));
    end

    if (!rf_expect_valid && four_state && !$isunknown(rf_read_data)) begin
      fail("register file read data known after a cycle without a read");
    end

    // The read wins, and a write at the same edge is dropped
    sram_expect_valid = sram_read_en;
    sram_expect_known = sram_written[sram_read_addr];
    sram_expect       = sram_reference[sram_read_addr];
    if (sram_read_en) begin
      sram_reads++;
    end
    if (sram_write_en && sram_read_en) begin
      sram_collisions++;
    end
    else if (sram_write_en) begin
      sram_reference[sram_write_addr] = sram_write_data;
      sram_written[sram_write_addr]   = 1'b1;
    end

    // Both ports act, and a read of the row written returns the old record
    rf_expect_valid = rf_read_en;
    rf_expect_known = rf_written[rf_read_addr];
    rf_expect       = rf_reference[rf_read_addr];
    if (rf_read_en && rf_write_en && rf_read_addr == rf_write_addr) begin
      rf_collisions++;
    end
    if (rf_write_en) begin
      rf_reference[rf_write_addr] = rf_write_data;
      rf_written[rf_write_addr]   = 1'b1;
    end
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  task automatic drive(input int read_percent, input int write_percent, input int narrow);
    sram_read_en    <= ($urandom_range(99) < read_percent);
    sram_write_en   <= ($urandom_range(99) < write_percent);
    sram_read_addr  <= 8'($urandom_range(narrow));
    sram_write_addr <= 8'($urandom_range(narrow));
    sram_write_data <= {$urandom, $urandom, $urandom, $urandom};
    rf_read_en      <= ($urandom_range(99) < read_percent);
    rf_write_en     <= ($urandom_range(99) < write_percent);
    rf_read_addr    <= 7'($urandom_range(narrow));
    rf_write_addr   <= 7'($urandom_range(narrow));
    rf_write_data   <= {$urandom, $urandom};
  endtask

  initial begin
    // Four-state simulators show an unknown bit, two-state ones do not
    logic probe;
    probe      = 1'bx;
    four_state = $isunknown(probe);

    for (int index = 0; index < 256; index++) begin
      sram_written[index] = 1'b0;
    end
    for (int index = 0; index < 128; index++) begin
      rf_written[index] = 1'b0;
    end
    sram_expect_valid = 1'b0;
    rf_expect_valid   = 1'b0;
    sram_read_en      = 1'b0;
    sram_write_en     = 1'b0;
    rf_read_en        = 1'b0;
    rf_write_en       = 1'b0;
    sram_read_addr    = 8'd0;
    sram_write_addr   = 8'd0;
    sram_write_data   = 128'd0;
    rf_read_addr      = 7'd0;
    rf_write_addr     = 7'd0;
    rf_write_data     = 64'd0;

    // Fill every word
    for (int index = 0; index < 256; index++) begin
      @(posedge clk);
      sram_write_en   <= 1'b1;
      sram_write_addr <= 8'(index);
      sram_write_data <= {$urandom, $urandom, $urandom, $urandom};
      rf_write_en     <= 1'b1;
      rf_write_addr   <= 7'(index);
      rf_write_data   <= {$urandom, $urandom};
    end

    // Collisions on a few addresses, then open traffic
    for (int count = 0; count < 20000; count++) begin
      @(posedge clk);
      drive(50, 60, (count < 10000) ? 3 : 255);
    end

    @(posedge clk);
    sram_read_en  <= 1'b0;
    sram_write_en <= 1'b0;
    rf_read_en    <= 1'b0;
    rf_write_en   <= 1'b0;
    repeat (3) @(posedge clk);

    $display("%0d SRAM reads, %0d dropped writes, %0d register-file collisions, four-state %0d",
             sram_reads, sram_collisions, rf_collisions, four_state);
    if (sram_collisions == 0 || rf_collisions == 0) begin
      fail("no collisions exercised");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
