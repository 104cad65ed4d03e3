// =============================================================================
// ingress_tb.sv
// Directed and random unit testbench of nsu_ingress
// =============================================================================

`timescale 1ns/1ps

module ingress_tb;

  // Beat kinds and defaults of the specification
  localparam logic [2:0]  KIND_DATA       = 3'd0;
  localparam logic [2:0]  KIND_MODE       = 3'd1;
  localparam logic [2:0]  KIND_LENGTH     = 3'd2;
  localparam logic [2:0]  KIND_EPSILON    = 3'd3;
  localparam logic [2:0]  KIND_GAMMA      = 3'd4;
  localparam logic [2:0]  KIND_BETA       = 3'd5;
  localparam logic [12:0] DEFAULT_LENGTH  = 13'd4096;
  localparam logic [31:0] DEFAULT_EPSILON = 32'h3727C5AC;

  // ===========================================================================
  // Clock, reset and the unit
  // ===========================================================================

  logic          clk = 1'b0;
  logic          rst_n;
  logic          rst_n_q;
  logic          reset;

  logic          res_valid;
  logic [2:0]    res_kind;
  logic [6:0]    res_row;
  logic [11:0]   res_col;
  logic [63:0]   res_data;
  logic          res_ready;

  logic          beat_valid;
  logic [6:0]    beat_row;
  logic [11:0]   beat_col;
  logic [63:0]   beat_data;
  logic          beat_mode;
  logic [12:0]   beat_length;
  logic [31:0]   beat_epsilon;

  logic          pass1_hold;
  logic [3:0]    gb_write_valid;
  logic [31:0]   gb_write_addr;
  logic [511:0]  gb_write_data;
  logic          gb_read_slot;

  always #5 clk = ~clk;

  // Reset register as at the top level
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = ~rst_n_q;

  nsu_ingress dut (
    .clk            (clk),
    .reset          (reset),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .res_valid      (res_valid),
    .res_kind       (res_kind),
    .res_row        (res_row),
    .res_col        (res_col),
    .res_data       (res_data),
    .res_ready      (res_ready),
    .beat_valid     (beat_valid),
    .beat_row       (beat_row),
    .beat_col       (beat_col),
    .beat_data      (beat_data),
    .beat_mode      (beat_mode),
    .beat_length    (beat_length),
    .beat_epsilon   (beat_epsilon),
    .pass1_hold     (pass1_hold),
    .gb_write_valid (gb_write_valid),
    .gb_write_addr  (gb_write_addr),
    .gb_write_data  (gb_write_data),
    .gb_read_slot   (gb_read_slot)
  );

  // ===========================================================================
  // Reference of the specification
  // ===========================================================================

  typedef struct packed {
    logic [2:0]   kind;
    logic [6:0]   row;
    logic [11:0]  col;
    logic [63:0]  data;
  } beat_t;

  typedef struct packed {
    logic [6:0]   row;
    logic [11:0]  col;
    logic [63:0]  data;
    logic         mode;
    logic [12:0]  length;
    logic [31:0]  epsilon;
  } data_beat_t;

  typedef struct packed {
    logic [7:0]   address;
    logic [127:0] word;
    int           accepted;
  } write_t;

  logic          model_mode;
  logic [12:0]   model_length;
  logic [31:0]   model_epsilon;
  logic          model_kept_valid   [4];
  logic [7:0]    model_kept_address [4];
  logic [127:0]  model_kept_word    [4];

  data_beat_t    expected_beats[$];
  write_t        expected_writes0[$];
  write_t        expected_writes1[$];
  write_t        expected_writes2[$];
  write_t        expected_writes3[$];

  // Contents written by the unit, as the SRAMs would hold them
  logic [127:0]  image [4][256];

  int            cycle = 0;
  int            errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic model_defaults();
    model_mode    = 1'b0;
    model_length  = DEFAULT_LENGTH;
    model_epsilon = DEFAULT_EPSILON;
    for (int sram = 0; sram < 4; sram++) begin
      model_kept_valid[sram] = 1'b0;
    end
  endtask

  task automatic push_write(input int sram, input write_t entry);
    case (sram)
      0: expected_writes0.push_back(entry);
      1: expected_writes1.push_back(entry);
      2: expected_writes2.push_back(entry);
      default: expected_writes3.push_back(entry);
    endcase
  endtask

  function automatic int writes_waiting();
    return expected_writes0.size() + expected_writes1.size()
         + expected_writes2.size() + expected_writes3.size();
  endfunction

  // One accepted beat, in stream order
  task automatic model_accept(input beat_t beat);
    data_beat_t   data_beat;
    write_t       entry;
    int           sram;
    logic [63:0]  partner;

    case (beat.kind)
      KIND_DATA: begin
        data_beat.row     = beat.row;
        data_beat.col     = beat.col;
        data_beat.data    = beat.data;
        data_beat.mode    = model_mode;
        data_beat.length  = model_length;
        data_beat.epsilon = model_epsilon;
        expected_beats.push_back(data_beat);
      end
      KIND_MODE: begin
        model_mode = beat.data[0];
      end
      KIND_LENGTH: begin
        if (beat.data[12:0] >= 13'd1 && beat.data[12:0] <= 13'd4096) begin
          model_length = beat.data[12:0];
        end
      end
      KIND_EPSILON: begin
        model_epsilon = beat.data[31:0];
      end
      KIND_GAMMA, KIND_BETA: begin
        sram = 2 * int'(beat.kind == KIND_BETA) + int'(beat.col[3]);
        partner = 64'd0;
        if (model_kept_valid[sram] && model_kept_address[sram] == beat.col[11:4]) begin
          partner = beat.col[2] ? model_kept_word[sram][63:0] : model_kept_word[sram][127:64];
        end
        entry.address  = beat.col[11:4];
        entry.word     = beat.col[2] ? {beat.data, partner} : {partner, beat.data};
        entry.accepted = cycle;
        model_kept_valid[sram]   = 1'b1;
        model_kept_address[sram] = entry.address;
        model_kept_word[sram]    = entry.word;
        push_write(sram, entry);
      end
      default: begin
      end
    endcase
  endtask

  // ===========================================================================
  // Stimulus controls
  // ===========================================================================

  beat_t         stimulus[$];
  int            valid_percent   = 100;
  int            read_mode       = 0;
  int            hold_percent    = 0;
  int            hold_length     = 1;
  bit            hold_forced     = 1'b0;

  // Statistics of a phase
  int            ready_low_cycles;
  int            max_write_wait;
  int            accepted_beats;
  int            accepted_in_reset;
  int            accept_edge_after_reset;
  int            first_high_edge;
  logic [7:0]    discarded_kinds = 8'd0;

  // Driver state
  int            hold_left = 0;
  bit            last_read = 1'b0;
  bit            hold_previous = 1'b0;
  bit            rst_n_previous = 1'b0;
  bit            reset_previous = 1'b1;
  bit            in_reset_window = 1'b1;

  // ===========================================================================
  // Monitor and driver, at each rising edge
  // ===========================================================================

  always @(posedge clk) begin
    beat_t        beat;
    data_beat_t   expected;
    write_t       written;
    bit           found;
    int           wait_cycles;

    cycle++;

    // Ready from the first edge at which rst_n is sampled low
    if (!rst_n_previous && res_ready === 1'b1) begin
      fail("res_ready high after an edge that sampled rst_n low");
    end

    if (res_ready !== 1'b1 && rst_n_previous && !in_reset_window) begin
      ready_low_cycles++;
    end

    // Acceptance
    if (res_valid && res_ready === 1'b1) begin
      beat.kind = res_kind;
      beat.row  = res_row;
      beat.col  = res_col;
      beat.data = res_data;
      void'(stimulus.pop_front());
      if (!rst_n) begin
        // Accepted at the first edge that samples rst_n low: discarded
        accepted_in_reset++;
        discarded_kinds[beat.kind] = 1'b1;
      end
      else begin
        accepted_beats++;
        if (accept_edge_after_reset < 0) begin
          accept_edge_after_reset = cycle;
        end
        model_accept(beat);
      end
    end

    // First edge at which rst_n is sampled high after a reset
    if (rst_n && !rst_n_previous) begin
      first_high_edge = cycle;
    end

    // Reset effects at the first edge that samples rst_n low
    if (!rst_n && rst_n_previous) begin
      model_defaults();
    end

    // Data beats to reduction
    if (beat_valid === 1'b1 && hold_previous) begin
      fail("data beat issued at an edge with pass1_hold high");
    end

    if (reset) begin
      expected_beats.delete();
      if (beat_valid === 1'b1 && reset_previous) begin
        fail("data beat after the first reset cycle");
      end
    end
    else if (beat_valid === 1'b1) begin
      if (expected_beats.size() == 0) begin
        fail($sformatf("unexpected data beat row %0d col %0d", beat_row, beat_col));
      end
      else begin
        expected = expected_beats.pop_front();
        if (beat_row !== expected.row || beat_col !== expected.col || beat_data !== expected.data) begin
          fail($sformatf("data beat row %0d col %0d data %h, expected row %0d col %0d data %h",
                         beat_row, beat_col, beat_data, expected.row, expected.col, expected.data));
        end
        if (beat_mode !== expected.mode || beat_length !== expected.length || beat_epsilon !== expected.epsilon) begin
          fail($sformatf("configuration mode %0d length %0d epsilon %h, expected %0d %0d %h",
                         beat_mode, beat_length, beat_epsilon,
                         expected.mode, expected.length, expected.epsilon));
        end
      end
    end
    else if (beat_valid !== 1'b0) begin
      fail("beat_valid unknown out of reset");
    end

    // Gamma and beta writes
    for (int sram = 0; sram < 4; sram++) begin
      if (gb_write_valid[sram] === 1'b1) begin
        if (gb_read_slot) begin
          fail($sformatf("write to SRAM %0d in a read slot", sram));
        end
        found = 1'b1;
        case (sram)
          0: if (expected_writes0.size() > 0) written = expected_writes0.pop_front(); else found = 1'b0;
          1: if (expected_writes1.size() > 0) written = expected_writes1.pop_front(); else found = 1'b0;
          2: if (expected_writes2.size() > 0) written = expected_writes2.pop_front(); else found = 1'b0;
          default: if (expected_writes3.size() > 0) written = expected_writes3.pop_front(); else found = 1'b0;
        endcase
        if (!found) begin
          fail($sformatf("unexpected write to SRAM %0d address %0d", sram, gb_write_addr[8*sram+:8]));
        end
        else begin
          if (gb_write_addr[8*sram+:8] !== written.address || gb_write_data[128*sram+:128] !== written.word) begin
            fail($sformatf("SRAM %0d write address %0d word %h, expected address %0d word %h",
                           sram, gb_write_addr[8*sram+:8], gb_write_data[128*sram+:128],
                           written.address, written.word));
          end
          wait_cycles = cycle - written.accepted;
          if (wait_cycles > max_write_wait) begin
            max_write_wait = wait_cycles;
          end
        end
        image[sram][gb_write_addr[8*sram+:8]] = gb_write_data[128*sram+:128];
      end
      else if (gb_write_valid[sram] !== 1'b0 && !in_reset_window) begin
        fail($sformatf("gb_write_valid[%0d] unknown", sram));
      end
    end

    hold_previous  = pass1_hold;
    rst_n_previous = rst_n;
    reset_previous = reset;

    // Next beat on the stream, held while not accepted
    if (!(res_valid && res_ready !== 1'b1)) begin
      if (stimulus.size() > 0 && ($urandom_range(99) < valid_percent)) begin
        res_valid <= 1'b1;
        res_kind  <= stimulus[0].kind;
        res_row   <= stimulus[0].row;
        res_col   <= stimulus[0].col;
        res_data  <= stimulus[0].data;
      end
      else begin
        res_valid <= 1'b0;
        res_kind  <= 3'($urandom);
        res_row   <= 7'($urandom);
        res_col   <= 12'($urandom);
        res_data  <= {$urandom, $urandom};
      end
    end

    // Pass-2 read slots, never two in a row
    case (read_mode)
      0: last_read = 1'b0;
      1: last_read = (cycle % 2 == 0);
      2: last_read = (cycle % 2 == 1);
      default: last_read = !last_read && ($urandom_range(1) == 1);
    endcase
    gb_read_slot <= last_read;

    // Merge hold
    if (hold_forced) begin
      pass1_hold <= 1'b1;
    end
    else if (hold_left > 0) begin
      hold_left--;
      pass1_hold <= 1'b1;
    end
    else if ($urandom_range(99) < hold_percent) begin
      hold_left = $urandom_range(hold_length) - 1;
      pass1_hold <= 1'b1;
    end
    else begin
      pass1_hold <= 1'b0;
    end
  end

  // ===========================================================================
  // Sequences
  // ===========================================================================

  function automatic beat_t make_beat(input logic [2:0] kind, input int col, input logic [63:0] data);
    beat_t beat;
    beat.kind = kind;
    beat.row  = 7'($urandom);
    beat.col  = 12'(col);
    beat.data = data;
    return beat;
  endfunction

  function automatic logic [63:0] random_data();
    return {$urandom, $urandom};
  endfunction

  // Length packets with random bits above the field
  localparam logic [12*13-1:0] LENGTHS = {13'd5000, 13'd2, 13'd0, 13'd4095, 13'd15, 13'd16,
                                          13'd17, 13'd8191, 13'd4097, 13'd4096, 13'd0, 13'd1};

  function automatic logic [63:0] length_packet(input logic [12:0] length);
    logic [63:0] data;
    data       = {$urandom, $urandom};
    data[12:0] = length;
    return data;
  endfunction

  task automatic start_phase(input string name);
    $display("phase %s", name);
    ready_low_cycles        = 0;
    max_write_wait          = 0;
    accepted_beats          = 0;
    accepted_in_reset       = 0;
  endtask

  task automatic drain(input int limit);
    int waited = 0;
    while ((stimulus.size() > 0 || expected_beats.size() > 0 || writes_waiting() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (4) @(posedge clk);
    if (stimulus.size() > 0 || expected_beats.size() > 0 || writes_waiting() > 0) begin
      fail($sformatf("not drained: %0d to send, %0d beats and %0d writes outstanding",
                     stimulus.size(), expected_beats.size(), writes_waiting()));
      stimulus.delete();
      expected_beats.delete();
      expected_writes0.delete();
      expected_writes1.delete();
      expected_writes2.delete();
      expected_writes3.delete();
    end
  endtask

  task automatic apply_reset(input int cycles);
    @(posedge clk);
    rst_n <= 1'b0;
    in_reset_window = 1'b1;
    repeat (cycles) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    @(posedge clk);
    in_reset_window = 1'b0;
  endtask

  // Every order of a set of table beats, data beats and packets
  beat_t permutation_set[6];
  int    permutation_order[6];
  int    permutation_count;

  task automatic check_permutation();
    int   position_lower = -1;
    int   position_upper = -1;
    int   position_other = -1;
    logic [127:0] stored;

    for (int index = 0; index < 6; index++) begin
      permutation_set[index].data = random_data();
    end

    for (int index = 0; index < 6; index++) begin
      stimulus.push_back(permutation_set[permutation_order[index]]);
      if (permutation_order[index] == 0) position_lower = index;
      if (permutation_order[index] == 1) position_upper = index;
      if (permutation_order[index] == 2) position_other = index;
    end
    drain(200);

    // Both halves stored unless another address of the SRAM came between
    stored = image[0][permutation_set[0].col[11:4]];
    if (!(position_other > position_lower && position_other < position_upper) &&
        !(position_other > position_upper && position_other < position_lower)) begin
      if (stored !== {permutation_set[1].data, permutation_set[0].data}) begin
        fail($sformatf("word %h after order %0d%0d%0d%0d%0d%0d does not hold both halves", stored,
                       permutation_order[0], permutation_order[1], permutation_order[2],
                       permutation_order[3], permutation_order[4], permutation_order[5]));
      end
    end
    else if (position_lower > position_upper) begin
      if (stored !== {64'd0, permutation_set[0].data}) begin
        fail("lower half after an interleaved other address is not written with a zero upper half");
      end
    end
    else if (stored !== {permutation_set[1].data, 64'd0}) begin
      fail("upper half after an interleaved other address is not written with a zero lower half");
    end
    permutation_count++;
  endtask

  task automatic permute(input int depth);
    int swap;
    if (depth == 6) begin
      check_permutation();
      return;
    end
    for (int index = depth; index < 6; index++) begin
      swap = permutation_order[depth];
      permutation_order[depth] = permutation_order[index];
      permutation_order[index] = swap;
      permute(depth + 1);
      swap = permutation_order[depth];
      permutation_order[depth] = permutation_order[index];
      permutation_order[index] = swap;
    end
  endtask

  // ===========================================================================
  // Test program
  // ===========================================================================

  int column;
  int reset_edge;

  // Reference model vectors
  string         vector_directory;
  int            vector_beats;
  int            compared_words;
  logic [79:0]   stream_memory [20000];
  logic [131:0]  image_memory  [1024];

  initial begin
    rst_n        = 1'b0;
    res_valid    = 1'b0;
    res_kind     = 3'd0;
    res_row      = 7'd0;
    res_col      = 12'd0;
    res_data     = 64'd0;
    pass1_hold   = 1'b0;
    gb_read_slot = 1'b0;
    accept_edge_after_reset = 0;
    model_defaults();
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    in_reset_window = 1'b0;

    // Defaults and packet decode
    start_phase("packet decode");
    stimulus.push_back(make_beat(KIND_DATA, 0, random_data()));
    stimulus.push_back(make_beat(KIND_MODE, 0, 64'hFFFF_FFFF_FFFF_FFFF));
    stimulus.push_back(make_beat(KIND_DATA, 4, random_data()));
    stimulus.push_back(make_beat(KIND_MODE, 0, 64'hFFFF_FFFF_FFFF_FFFE));
    stimulus.push_back(make_beat(KIND_DATA, 8, random_data()));
    for (int value = 0; value < 12; value++) begin
      stimulus.push_back(make_beat(KIND_LENGTH, 0, length_packet(LENGTHS[13*value+:13])));
      stimulus.push_back(make_beat(KIND_DATA, 16 * value, random_data()));
    end
    stimulus.push_back(make_beat(KIND_EPSILON, 0, random_data()));
    stimulus.push_back(make_beat(KIND_DATA, 12, random_data()));
    stimulus.push_back(make_beat(3'd6, 0, random_data()));
    stimulus.push_back(make_beat(KIND_DATA, 0, random_data()));
    stimulus.push_back(make_beat(3'd7, 0, random_data()));
    stimulus.push_back(make_beat(KIND_DATA, 4, random_data()));
    stimulus.push_back(make_beat(KIND_EPSILON, 0, 64'hFFFF_FFFF_0000_0001));
    stimulus.push_back(make_beat(KIND_DATA, 8, random_data()));
    drain(200);
    if (ready_low_cycles != 0) fail("res_ready fell in the packet phase");

    // Defaults and cleared kept words after reset
    start_phase("defaults after reset");
    stimulus.push_back(make_beat(KIND_GAMMA, 80, random_data()));
    stimulus.push_back(make_beat(KIND_BETA, 92, random_data()));
    stimulus.push_back(make_beat(KIND_MODE, 0, 64'd1));
    stimulus.push_back(make_beat(KIND_LENGTH, 0, 64'd100));
    stimulus.push_back(make_beat(KIND_EPSILON, 0, 64'd7));
    drain(50);
    apply_reset(16);
    stimulus.push_back(make_beat(KIND_DATA, 0, random_data()));
    stimulus.push_back(make_beat(KIND_GAMMA, 84, random_data()));
    stimulus.push_back(make_beat(KIND_BETA, 88, random_data()));
    drain(50);
    if (image[0][5][63:0] !== 64'd0 || image[3][5][127:64] !== 64'd0) begin
      fail("a half written before reset was merged after it");
    end

    // Interleaved halves in every order
    start_phase("gamma and beta orders");
    permutation_count = 0;
    for (int round = 0; round < 4; round++) begin
      read_mode = round;
      permutation_set[0] = make_beat(KIND_GAMMA, 16 * (2 * round + 1), random_data());
      permutation_set[1] = make_beat(KIND_GAMMA, 16 * (2 * round + 1) + 4, random_data());
      permutation_set[2] = make_beat(KIND_GAMMA, 16 * (2 * round + 2), random_data());
      permutation_set[3] = make_beat(KIND_BETA, 16 * (2 * round + 1) + 4 * round, random_data());
      permutation_set[4] = make_beat(KIND_DATA, 4 * round, random_data());
      permutation_set[5] = make_beat(3'(1 + round % 3), 0, random_data());
      for (int index = 0; index < 6; index++) begin
        permutation_order[index] = index;
      end
      permute(0);
    end
    $display("  %0d orders checked", permutation_count);

    // Halves of every SRAM, interleaved at random
    start_phase("random table beats");
    read_mode = 3;
    for (int count = 0; count < 4000; count++) begin
      stimulus.push_back(make_beat(3'($urandom_range(5, 4)), 4 * $urandom_range(15) + 16 * $urandom_range(3),
                                   random_data()));
      if ($urandom_range(3) == 0) begin
        stimulus.push_back(make_beat(3'($urandom_range(3)), 4 * $urandom_range(1023), random_data()));
      end
    end
    drain(20000);
    $display("  longest write wait %0d cycles", max_write_wait);

    // Full loads in column order against every-other-cycle reads
    for (int phase = 1; phase <= 2; phase++) begin
      start_phase($sformatf("column-order load, read phase %0d", phase));
      read_mode = phase;
      for (column = 0; column < 4096; column += 4) begin
        stimulus.push_back(make_beat(KIND_GAMMA, column, random_data()));
      end
      for (column = 0; column < 4096; column += 4) begin
        stimulus.push_back(make_beat(KIND_BETA, column, random_data()));
      end
      for (column = 0; column < 4096; column += 4) begin
        stimulus.push_back(make_beat(KIND_GAMMA, column, random_data()));
        stimulus.push_back(make_beat(KIND_BETA, column, random_data()));
      end
      drain(20000);
      if (ready_low_cycles != 0) fail($sformatf("res_ready low for %0d cycles in a column-order load", ready_low_cycles));
      if (max_write_wait > 4) fail($sformatf("write waited %0d cycles", max_write_wait));
      $display("  longest write wait %0d cycles, ready low %0d cycles", max_write_wait, ready_low_cycles);
      for (column = 0; column < 4096; column += 16) begin
        if (image[0][column / 16][63:0] === 64'd0 && image[1][column / 16][127:64] === 64'd0) begin
          fail("column-order load left a zero half");
        end
      end
    end

    // Data at full rate, no hold
    start_phase("data stream");
    read_mode = 3;
    for (int count = 0; count < 2000; count++) begin
      stimulus.push_back(make_beat(KIND_DATA, 4 * count, random_data()));
    end
    drain(4000);
    if (ready_low_cycles != 0) fail("res_ready fell in a data stream");

    // One SRAM at full rate fills its queue
    start_phase("single SRAM overload");
    read_mode = 1;
    for (int count = 0; count < 400; count++) begin
      stimulus.push_back(make_beat(KIND_GAMMA, 16 * (count % 256) + 4 * (count % 2), random_data()));
    end
    drain(4000);
    $display("  ready low %0d cycles, longest write wait %0d cycles", ready_low_cycles, max_write_wait);
    if (ready_low_cycles == 0) fail("res_ready never fell while one SRAM was overloaded");

    // Skid buffer under merge holds
    start_phase("merge holds");
    read_mode = 3;
    hold_percent = 10;
    hold_length  = 8;
    for (int count = 0; count < 6000; count++) begin
      stimulus.push_back(make_beat(3'($urandom_range(5)), 4 * $urandom_range(1023), random_data()));
    end
    drain(40000);
    hold_percent = 0;
    $display("  ready low %0d cycles", ready_low_cycles);
    if (ready_low_cycles == 0) fail("res_ready never fell under merge holds");

    // Ready timing against one long hold
    start_phase("long hold");
    hold_forced = 1'b1;
    for (int count = 0; count < 20; count++) begin
      stimulus.push_back(make_beat(KIND_DATA, 4 * count, random_data()));
    end
    repeat (30) @(posedge clk);
    if (accepted_beats > 3) fail($sformatf("%0d beats accepted under a hold", accepted_beats));
    hold_forced = 1'b0;
    drain(200);

    // Reset in mid-traffic, then an access in the first cycle after it
    for (int kind = 0; kind < 6; kind++) begin
      start_phase($sformatf("reset in traffic, kind %0d around the reset edge", kind));
      read_mode    = 1 + kind % 2;
      hold_percent = (kind >= 3) ? 20 : 0;
      hold_length  = 4;
      for (int count = 0; count < 10; count++) begin
        stimulus.push_back(make_beat(3'($urandom_range(5)), 4 * $urandom_range(1023), random_data()));
      end
      for (int count = 0; count < 80; count++) begin
        stimulus.push_back(make_beat(3'(kind), 4 * count, random_data()));
      end
      repeat (35) @(posedge clk);
      hold_percent = 0;
      repeat (5) @(posedge clk);
      apply_reset(16);
      if (accepted_in_reset != 1) fail($sformatf("%0d beats accepted at the reset edge", accepted_in_reset));
      drain(400);

      // Stream waiting when reset ends
      @(posedge clk);
      rst_n <= 1'b0;
      in_reset_window = 1'b1;
      repeat (2) @(posedge clk);
      stimulus.push_back(make_beat(KIND_LENGTH, 0, 64'd17));
      stimulus.push_back(make_beat(KIND_DATA, 0, random_data()));
      stimulus.push_back(make_beat(3'(kind), 32, random_data()));
      accept_edge_after_reset = -1;
      repeat (14) @(posedge clk);
      rst_n <= 1'b1;
      repeat (3) @(posedge clk);
      in_reset_window = 1'b0;
      reset_edge = first_high_edge;
      drain(100);
      if (accept_edge_after_reset != reset_edge + 1) begin
        fail($sformatf("first beat after reset accepted at edge %0d, reset ended at edge %0d",
                       accept_edge_after_reset, reset_edge));
      end
    end
    if (discarded_kinds[5:0] != 6'b111111) begin
      fail($sformatf("kinds discarded at a reset edge %b, all six expected", discarded_kinds));
    end

    // Everything at random, with resets
    start_phase("random traffic");
    for (int round = 0; round < 20; round++) begin
      valid_percent = $urandom_range(100, 30);
      read_mode     = $urandom_range(3);
      hold_percent  = $urandom_range(3) * 5;
      hold_length   = $urandom_range(12, 1);
      for (int count = 0; count < 500; count++) begin
        stimulus.push_back(make_beat(3'($urandom), 4 * $urandom_range(1023), random_data()));
      end
      repeat ($urandom_range(600, 100)) @(posedge clk);
      if (round % 3 == 2) begin
        hold_percent = 0;
        apply_reset(16 + $urandom_range(8));
      end
      hold_percent = 0;
      drain(20000);
    end
    valid_percent = 100;

    // Gamma and beta contents against the reference model
    start_phase("model stream");
    if (!$value$plusargs("vectors=%s", vector_directory) || !$value$plusargs("vector_beats=%d", vector_beats)) begin
      fail("no +vectors and +vector_beats, the model check cannot run");
    end
    else begin
      $readmemh({vector_directory, "/ingress_stream.hex"}, stream_memory, 0, vector_beats - 1);
      $readmemh({vector_directory, "/ingress_image.hex"}, image_memory);
      read_mode    = 3;
      hold_percent = 5;
      hold_length  = 6;
      for (int index = 0; index < vector_beats; index++) begin
        if (stream_memory[index][79]) begin
          hold_percent = 0;
          drain(20000);
          apply_reset(16);
          hold_percent = 5;
        end
        stimulus.push_back(make_beat(stream_memory[index][78:76], int'(stream_memory[index][75:64]),
                                     stream_memory[index][63:0]));
      end
      hold_percent = 0;
      drain(40000);
      compared_words = 0;
      for (int sram = 0; sram < 4; sram++) begin
        for (int address = 0; address < 256; address++) begin
          if (image_memory[256 * sram + address][128]) begin
            compared_words++;
            if (image[sram][address] !== image_memory[256 * sram + address][127:0]) begin
              fail($sformatf("SRAM %0d address %0d holds %h, the model %h", sram, address,
                             image[sram][address], image_memory[256 * sram + address][127:0]));
            end
          end
        end
      end
      $display("  %0d beats, %0d words compared with the model", vector_beats, compared_words);
      if (compared_words == 0) fail("no words compared with the model");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #50ms;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
