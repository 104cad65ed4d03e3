// =============================================================================
// apply_tb.sv
// Apply unit with register-file and SRAM models
// =============================================================================

module apply_tb;

  localparam int ROWS      = 128;
  localparam int ADDRESSES = 256;
  localparam int MAXIMUM   = 1 << 14;
  localparam int LATENCY   = 14;

  // ---------------------------------------------------------------------------
  // Unit under test
  // ---------------------------------------------------------------------------

  logic          clk;
  logic          rst_n;
  logic          reset;
  logic          spd_valid;
  logic [6:0]    spd_row;
  logic [11:0]   spd_col;
  logic [255:0]  spd_data;
  logic          spd_ready;
  logic          opd_valid;
  logic [6:0]    opd_row;
  logic [11:0]   opd_col;
  logic [127:0]  opd_data;
  logic          stat_read_en;
  logic [6:0]    stat_read_row;
  logic [63:0]   stat_read_data;
  logic          final_write_en;
  logic [6:0]    final_write_row;
  logic          gb_read_en;
  logic [7:0]    gb_read_addr;
  logic [511:0]  gb_read_data;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // Registered reset, as at the top level
  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  nsu_apply #(
    .LANES (8)
  ) u_apply (
    .clk             (clk),
    .reset           (reset),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .spd_valid       (spd_valid),
    .spd_row         (spd_row),
    .spd_col         (spd_col),
    .spd_data        (spd_data),
    .spd_ready       (spd_ready),
    .opd_valid       (opd_valid),
    .opd_row         (opd_row),
    .opd_col         (opd_col),
    .opd_data        (opd_data),
    .stat_read_en    (stat_read_en),
    .stat_read_row   (stat_read_row),
    .stat_read_data  (stat_read_data),
    .final_write_en  (final_write_en),
    .final_write_row (final_write_row),
    .gb_read_en      (gb_read_en),
    .gb_read_addr    (gb_read_addr),
    .gb_read_data    (gb_read_data)
  );

  // ---------------------------------------------------------------------------
  // Memory models: registered reads, unknown data after an edge without a read
  // ---------------------------------------------------------------------------

  logic [63:0]   records [ROWS];
  logic [511:0]  gamma_beta [ADDRESSES];

  // The bench rewrites a row with its own record, so only the flag changes
  always_ff @(posedge clk) begin
    if (stat_read_en) begin
      stat_read_data <= records[stat_read_row];
    end
    else begin
      stat_read_data <= 'x;
    end
    if (gb_read_en) begin
      gb_read_data <= gamma_beta[gb_read_addr];
    end
    else begin
      gb_read_data <= 'x;
    end
  end

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  logic [6:0]    beat_row [MAXIMUM];
  logic [11:0]   beat_col [MAXIMUM];
  logic [255:0]  beat_data [MAXIMUM];
  logic [127:0]  beat_expected [MAXIMUM];
  int            beat_count;

  task automatic load(input string directory);
    int file;
    int fields;
    logic [127:0] words [4];

    file = $fopen({directory, "/records.hex"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/records.hex", directory);
    end
    for (int row = 0; row < ROWS; row++) begin
      fields = $fscanf(file, "%h\n", records[row]);
      if (fields != 1) begin
        $fatal(1, "bad record %0d", row);
      end
    end
    $fclose(file);

    file = $fopen({directory, "/gamma.hex"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/gamma.hex", directory);
    end
    for (int address = 0; address < ADDRESSES; address++) begin
      fields = $fscanf(file, "%h %h %h %h\n", words[0], words[1], words[2], words[3]);
      if (fields != 4) begin
        $fatal(1, "bad gamma/beta word %0d", address);
      end
      gamma_beta[address] = {words[3], words[2], words[1], words[0]};
    end
    $fclose(file);

    file = $fopen({directory, "/beats.hex"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/beats.hex", directory);
    end
    beat_count = 0;
    while (!$feof(file) && beat_count < MAXIMUM) begin
      fields = $fscanf(file, "%h %h %h %h\n", beat_row[beat_count], beat_col[beat_count],
                       beat_data[beat_count], beat_expected[beat_count]);
      if (fields == 4) begin
        beat_count++;
      end
      else if (fields != -1) begin
        $fatal(1, "bad beat %0d", beat_count + 1);
      end
    end
    $fclose(file);
    if (beat_count == 0) begin
      $fatal(1, "no beats");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------

  // Beats in flight: vector index, acceptance cycle and the flag they read
  int            flight_beat [$];
  int            flight_accepted [$];
  logic          flight_valid [$];

  logic [ROWS-1:0] flags;
  int            cycle;
  int            errors;
  int            source;
  int            accepted_count;
  int            checked_count;
  int            zero_count;
  int            softmax_count;
  int            hold_count;
  int            same_edge_count;
  int            reset_beats;
  int            reset_edge_beats;
  logic          previous_rst_n;
  logic          read_pending;
  logic          power_up;
  logic          seen_operand;
  logic [6:0]    last_row;
  logic [11:0]   last_col;
  logic [127:0]  last_data;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endtask

  // One clock cycle. Inputs set before the call are seen by the edge, and
  // every output is checked after it.
  task automatic step();
    logic         edge_accept;
    logic         edge_rst_n;
    logic         edge_reset;
    logic         edge_write;
    logic [6:0]   edge_write_row;
    int           edge_beat;
    logic [127:0] wanted;

    edge_accept    = spd_valid && spd_ready;
    edge_rst_n     = rst_n;
    edge_reset     = reset;
    edge_write     = final_write_en;
    edge_write_row = final_write_row;
    edge_beat      = source;

    @(posedge clk);
    #0.5;
    cycle++;

    // Flag read by the beat accepted one edge earlier, before this edge's
    // write or clear
    if (read_pending) begin
      flight_valid[flight_valid.size() - 1] = flags[beat_row[flight_beat[flight_beat.size() - 1]]];
    end
    read_pending = edge_accept;
    if (edge_reset) begin
      flags = '0;
    end
    else if (edge_write) begin
      flags[edge_write_row] = 1'b1;
    end

    if (edge_accept) begin
      flight_beat.push_back(edge_beat);
      flight_accepted.push_back(cycle);
      flight_valid.push_back(1'b0);
      accepted_count++;
      if (!edge_rst_n && !previous_rst_n) begin
        reset_beats++;
      end
      else if (!edge_rst_n) begin
        reset_edge_beats++;
      end
    end

    previous_rst_n = edge_rst_n;

    // Ready and macro reads
    if (spd_ready !== (edge_rst_n && !edge_accept)) begin
      fail($sformatf("spd_ready %b, rst_n %b, accepted %b", spd_ready, edge_rst_n, edge_accept));
    end
    if (stat_read_en !== edge_accept || gb_read_en !== edge_accept) begin
      fail($sformatf("read enables %b %b, accepted %b", stat_read_en, gb_read_en, edge_accept));
    end
    if (edge_accept && (stat_read_row !== beat_row[edge_beat] || gb_read_addr !== beat_col[edge_beat][11:4])) begin
      fail("read addresses");
    end

    // Operand beat exactly at the latency, held otherwise
    if (flight_beat.size() != 0 && flight_accepted[0] + LATENCY - 1 == cycle) begin
      wanted = flight_valid[0] ? beat_expected[flight_beat[0]] : 128'd0;
      if (opd_valid !== 1'b1) begin
        fail($sformatf("no operand for beat %0d accepted at %0d", flight_beat[0], flight_accepted[0]));
      end
      else if (opd_row !== beat_row[flight_beat[0]] || opd_col !== beat_col[flight_beat[0]]) begin
        fail($sformatf("tags %h %h for beat %0d", opd_row, opd_col, flight_beat[0]));
      end
      else if (opd_data !== wanted) begin
        fail($sformatf("beat %0d valid %b got %h expected %h", flight_beat[0], flight_valid[0], opd_data, wanted));
      end
      checked_count++;
      if (!flight_valid[0]) begin
        zero_count++;
      end
      else if (records[beat_row[flight_beat[0]]][63]) begin
        softmax_count++;
      end
      seen_operand = 1'b1;
      last_row     = opd_row;
      last_col     = opd_col;
      last_data    = opd_data;
      void'(flight_beat.pop_front());
      void'(flight_accepted.pop_front());
      void'(flight_valid.pop_front());
    end
    else if (!power_up) begin
      if (opd_valid !== 1'b0) begin
        fail($sformatf("opd_valid %b with no beat due", opd_valid));
      end
      if (seen_operand) begin
        hold_count++;
        if (opd_row !== last_row || opd_col !== last_col || opd_data !== last_data) begin
          fail("operand not held");
        end
      end
    end

    // Next beat after an acceptance, presented from the next drive
    if (edge_accept) begin
      source++;
      spd_valid = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  // Scratchpad source: a presented beat stays until accepted, and the pins
  // carry noise while spd_valid is low
  task automatic drive(input int gap_percent);
    if (source >= beat_count) begin
      spd_valid = 1'b0;
    end
    else if (!spd_valid) begin
      spd_valid = int'($urandom_range(99)) >= gap_percent;
    end
    if (spd_valid) begin
      spd_row  = beat_row[source];
      spd_col  = beat_col[source];
      spd_data = beat_data[source];
    end
    else begin
      spd_row  = 7'($urandom);
      spd_col  = 12'($urandom);
      spd_data = {8{$urandom}};
    end
  endtask

  // Cycles of traffic with random finalize writes. A write lands on the edge
  // that reads the flag of a just-accepted invalid row now and then.
  task automatic traffic(input int cycles, input int gap_percent, input int write_percent);
    for (int n = 0; n < cycles; n++) begin
      drive(gap_percent);
      final_write_en  = 1'b0;
      final_write_row = 7'($urandom);
      if (read_pending && !flags[beat_row[flight_beat[flight_beat.size() - 1]]] && $urandom_range(3) == 0) begin
        final_write_en  = 1'b1;
        final_write_row = beat_row[flight_beat[flight_beat.size() - 1]];
        same_edge_count++;
      end
      else if (int'($urandom_range(99)) < write_percent) begin
        final_write_en = 1'b1;
      end
      step();
    end
  endtask

  // Reset of at least 16 cycles while the source keeps presenting beats. A
  // beat may be accepted at the first edge of reset, while ready is still
  // high, and must still leave as an operand.
  task automatic hold_reset(input int cycles, input logic accept_first);
    final_write_en = 1'b0;
    if (accept_first) begin
      drive(0);
      if (spd_ready !== 1'b1) begin
        step();
        drive(0);
      end
    end
    rst_n = 1'b0;
    for (int n = 0; n < cycles; n++) begin
      drive(0);
      final_write_en = 1'b0;
      step();
    end
    rst_n = 1'b1;
  endtask

  string directory;

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "usage: +vectors=DIRECTORY");
    end
    load(directory);

    cycle            = 0;
    errors           = 0;
    source           = 0;
    accepted_count   = 0;
    checked_count    = 0;
    zero_count       = 0;
    softmax_count    = 0;
    hold_count       = 0;
    same_edge_count  = 0;
    reset_beats      = 0;
    reset_edge_beats = 0;
    previous_rst_n   = 1'b0;
    read_pending     = 1'b0;
    seen_operand     = 1'b0;
    flags            = '0;
    final_write_en   = 1'b0;
    final_write_row  = 7'd0;
    spd_valid        = 1'b0;
    spd_row          = 7'd0;
    spd_col          = 12'd0;
    spd_data         = 256'd0;

    // Power-up reset. The apply pipeline starts in an unknown state and is
    // flushed by the reset, so operands are checked from its end on. Ready is
    // unknown before the first edge, so the source waits for it.
    power_up = 1'b1;
    rst_n    = 1'b0;
    @(posedge clk);
    #0.5;
    for (int n = 0; n < 15; n++) begin
      drive(0);
      step();
    end
    if ($isunknown({opd_valid, spd_ready, stat_read_en, gb_read_en})) begin
      fail("control output unknown after reset");
    end
    power_up = 1'b0;
    rst_n    = 1'b1;

    // Flags come up while beats stream, first at full rate
    traffic(400, 0, 30);
    traffic(800, 40, 5);

    // Reset in mid-traffic, then an access in the first cycle after it
    hold_reset(16, 1'b1);
    traffic(600, 0, 10);
    hold_reset(20, 1'b0);
    traffic(1200, 20, 8);

    // Drain
    while (flight_beat.size() != 0 || source < beat_count) begin
      traffic(1, 30, 8);
    end
    spd_valid = 1'b0;
    for (int n = 0; n < 4; n++) begin
      step();
    end

    if (reset_beats != 0) begin
      fail($sformatf("%0d beats accepted in reset", reset_beats));
    end
    if (reset_edge_beats == 0) begin
      fail("no beat accepted at the first edge of a reset");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL apply %0d errors", errors);
    end
    $display("PASS apply %0d beats, %0d with zero operands, %0d softmax, %0d hold cycles, %0d same-edge flag writes, %0d accepted as reset began",
             checked_count, zero_count, softmax_count, hold_count, same_edge_count, reset_edge_beats);
    $finish;
  end

endmodule
