// =============================================================================
// nsu_tb.sv
// Self-checking top-level testbench of the statistics unit
// =============================================================================

module nsu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int RESULT_DEPTH  = 32768;
  localparam int READ_DEPTH    = 8192;
  localparam int RESET_DEPTH   = 256;
  localparam int LATENCY       = 14;
  localparam int POWER_UP      = 20;
  localparam int DRAIN         = 256;
  localparam int STALL_LIMIT   = 5000;
  localparam int CYCLE_LIMIT   = 400000;

  // Entry opcodes
  localparam logic [3:0] OP_ENTRY = 4'd1;
  localparam logic [3:0] OP_WAIT  = 4'd2;
  localparam logic [3:0] OP_END   = 4'd3;
  localparam logic [3:0] OP_OTHER = 4'd4;

  // Wait sources
  localparam logic [1:0] SOURCE_RESULT = 2'd0;
  localparam logic [1:0] SOURCE_READ   = 2'd1;
  localparam logic [1:0] SOURCE_RESET  = 2'd2;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic          clk;
  logic          rst_n;

  logic          res_valid;
  logic [2:0]    res_kind;
  logic [6:0]    res_row;
  logic [11:0]   res_col;
  logic [63:0]   res_data;
  logic          res_ready;

  logic          spd_valid;
  logic [6:0]    spd_row;
  logic [11:0]   spd_col;
  logic [255:0]  spd_data;
  logic          spd_ready;

  logic          opd_valid;
  logic [6:0]    opd_row;
  logic [11:0]   opd_col;
  logic [127:0]  opd_data;

  logic          scan_en;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  nsu dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .res_valid (res_valid),
    .res_kind  (res_kind),
    .res_row   (res_row),
    .res_col   (res_col),
    .res_data  (res_data),
    .res_ready (res_ready),
    .spd_valid (spd_valid),
    .spd_row   (spd_row),
    .spd_col   (spd_col),
    .spd_data  (spd_data),
    .spd_ready (spd_ready),
    .opd_valid (opd_valid),
    .opd_row   (opd_row),
    .opd_col   (opd_col),
    .opd_data  (opd_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ===========================================================================
  // Clock and vector files
  // ===========================================================================

  real    period_ns;
  int     high_ps;
  int     low_ps;
  string  test_name;
  string  case_directory;
  int     error_limit;

  logic [127:0] result_memory [RESULT_DEPTH];
  logic [415:0] read_memory   [READ_DEPTH];
  logic [63:0]  reset_memory  [RESET_DEPTH];

  // Cases of the run
  string  run_cases [$];
  int     case_index;
  int     played_cycles;

  task automatic load_case(string name);
    foreach (result_memory[i]) result_memory[i] = '0;
    foreach (read_memory[i]) read_memory[i] = '0;
    foreach (reset_memory[i]) reset_memory[i] = '0;
    $readmemh({case_directory, "/", name, "_res.hex"}, result_memory);
    $readmemh({case_directory, "/", name, "_spd.hex"}, read_memory);
    $readmemh({case_directory, "/", name, "_rst.hex"}, reset_memory);
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "lengths";
    end
    if (!$value$plusargs("cases=%s", case_directory)) begin
      case_directory = "tests/cases";
    end
    if (!$value$plusargs("max_errors=%d", error_limit)) begin
      error_limit = 10;
    end
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;

    // Sign-off allows twelve runs and all are taken, so a further case is
    // played in the run of its subject, from its own power-up reset.
    run_cases.push_back(test_name);
    if (test_name == "gamma_beta") begin
      run_cases.push_back("reset_gamma_beta");
      run_cases.push_back("gamma_beta_merge_hold");
    end
    if (test_name == "config") begin
      run_cases.push_back("mixed_rows");
    end
    case_index = 0;
    played_cycles = 0;

    load_case(test_name);
    $display("nsu_tb: test %s, period %0.3f ns", test_name, period_ns);
  end

  initial begin
    clk = 1'b0;
    #1ns;
    forever begin
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
      #(low_ps * 1ps);
    end
  end

  // ===========================================================================
  // Bench state
  // ===========================================================================

  int     cycle;
  int     errors;
  int     last_progress;
  bit     finished;

  // Reset schedule, index 0 is the power-up reset
  int     reset_start [RESET_DEPTH];
  int     reset_end   [RESET_DEPTH];
  int     reset_pointer;
  int     reset_index;
  bit     reset_active;
  bit     reset_done;
  int     idle_cycles;

  // Result driver
  int     result_accept [RESULT_DEPTH];
  int     result_pointer;
  int     result_beats;
  int     result_earliest;
  int     result_reset_wait;
  int     result_reset_cycles;
  bit     result_presenting;
  bit     result_done;
  int     result_stalls;

  // Read driver
  int     read_accept [READ_DEPTH];
  int     read_entry  [READ_DEPTH];
  int     read_pointer;
  int     read_beats;
  int     read_earliest;
  int     read_reset_wait;
  int     read_reset_cycles;
  bit     read_presenting;
  bit     read_done;

  // Operand checker
  int     operand_count;
  bit     operand_seen;
  logic [6:0]   last_row;
  logic [11:0]  last_col;
  logic [127:0] last_data;

  // Sampled history
  bit     rst_before;
  bit     spd_fire_before;

  // Throughput windows
  int     result_measured;
  int     result_first;
  int     result_last;
  realtime result_first_time;
  realtime result_last_time;
  int     read_measured;
  int     read_first;
  int     read_last;
  realtime read_first_time;
  realtime read_last_time;
  int     drain_start;
  int     idle_start;
  realtime idle_start_time;

  // ===========================================================================
  // Helpers
  // ===========================================================================

  function automatic void fail(string reason);
    errors++;
    if (errors <= error_limit) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, reason);
    end
    if (errors >= error_limit) begin
      $display("BENCH FAIL %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  // Wait entry check for acceptance at next_edge; reset waits report their index
  function automatic bit wait_met(logic [63:0] entry, int next_edge, output int bound,
                                  output int reset_wait, output int reset_cycles);
    logic [1:0] source;
    int index;
    int cycles;

    source = entry[49:48];
    index = int'(entry[47:32]);
    cycles = int'(entry[31:0]);
    bound = 0;
    reset_wait = -1;
    reset_cycles = 0;

    case (source)
      SOURCE_RESULT: begin
        if (index >= result_beats) begin
          return 1'b0;
        end
        bound = result_accept[index] + cycles;
        return next_edge >= bound;
      end
      SOURCE_READ: begin
        if (index >= read_beats) begin
          return 1'b0;
        end
        bound = read_accept[index] + cycles;
        return next_edge >= bound;
      end
      SOURCE_RESET: begin
        if (index >= RESET_DEPTH || reset_start[index] < 0 || next_edge <= reset_start[index]) begin
          return 1'b0;
        end
        reset_wait = index;
        reset_cycles = (cycles < 1) ? 1 : cycles;
        if (reset_cycles == 1) begin
          return 1'b1;
        end
        if (reset_end[index] < 0 || reset_end[index] > cycle) begin
          return 1'b0;
        end
        bound = reset_end[index] + reset_cycles;
        reset_wait = -1;
        return next_edge >= bound;
      end
      default: begin
        fail("wait entry with an unknown source");
        return 1'b0;
      end
    endcase
  endfunction

  // ===========================================================================
  // Initial state
  // ===========================================================================

  // State of one case
  task automatic start_case();
    cycle = -1;
    last_progress = 0;

    foreach (reset_start[i]) reset_start[i] = -1;
    foreach (reset_end[i]) reset_end[i] = -1;
    reset_start[0] = 0;
    reset_end[0] = POWER_UP;
    reset_pointer = 0;
    reset_index = 1;
    reset_active = 1'b0;
    reset_done = 1'b0;
    idle_cycles = 0;

    foreach (result_accept[i]) result_accept[i] = -1;
    result_pointer = 0;
    result_beats = 0;
    result_earliest = 0;
    result_reset_wait = -1;
    result_reset_cycles = 0;
    result_presenting = 1'b0;
    result_done = 1'b0;
    result_stalls = 0;

    foreach (read_accept[i]) read_accept[i] = -1;
    foreach (read_entry[i]) read_entry[i] = -1;
    read_pointer = 0;
    read_beats = 0;
    read_earliest = 0;
    read_reset_wait = -1;
    read_reset_cycles = 0;
    read_presenting = 1'b0;
    read_done = 1'b0;

    operand_count = 0;

    result_measured = 0;
    result_first = 0;
    result_last = 0;
    read_measured = 0;
    read_first = 0;
    read_last = 0;
    drain_start = -1;
    idle_start = -1;
  endtask

  initial begin
    rst_n = 1'b0;
    res_valid = 1'b0;
    res_kind = '0;
    res_row = '0;
    res_col = '0;
    res_data = '0;
    spd_valid = 1'b0;
    spd_row = '0;
    spd_col = '0;
    spd_data = '0;
    scan_en = 1'b0;
    scan_in = '0;

    errors = 0;
    finished = 1'b0;
    operand_seen = 1'b0;
    last_row = '0;
    last_col = '0;
    last_data = '0;
    rst_before = 1'b1;
    spd_fire_before = 1'b0;

    start_case();
  end

  // ===========================================================================
  // Functional mode
  // ===========================================================================

  always @(posedge clk) begin
    scan_low: assert (scan_en === 1'b0)
      else fail($sformatf("scan_en %b in functional operation", scan_en));
  end

  // ===========================================================================
  // Edge process: sample, check, then drive the next cycle
  // ===========================================================================

  always @(posedge clk) begin
    bit rst_sampled;
    bit res_fire;
    bit spd_fire;
    bit expect_ready;
    int head;
    int entry_index;
    logic [415:0] read_word;
    logic [415:0] other_word;
    logic [127:0] expected;
    bit           other_valid;
    string        also;
    int bound;
    int wait_reset;
    int wait_cycles;
    bit blocked;

    cycle++;
    rst_sampled = rst_n;
    res_fire = res_valid && res_ready;
    spd_fire = spd_valid && spd_ready;

    // Power-up reset release
    if (cycle == POWER_UP - 1) begin
      rst_n <= 1'b1;
    end

    // Ready contract: low after any edge that sampled rst_n low
    if (cycle >= 1 && !rst_before) begin
      if (res_ready !== 1'b0) begin
        fail("res_ready high in the cycle after rst_n was sampled low");
      end
      if (spd_ready !== 1'b0) begin
        fail("spd_ready high in the cycle after rst_n was sampled low");
      end
    end

    // spd_ready is low only in reset and after an acceptance
    if (cycle >= 1) begin
      expect_ready = rst_before && !spd_fire_before;
      if (spd_ready !== expect_ready) begin
        fail($sformatf("spd_ready %b, expected %b (rst_n before %b, acceptance before %b)",
                       spd_ready, expect_ready, rst_before, spd_fire_before));
      end
    end

    // ---------------------------------------------------------------------------
    // Result acceptance
    // ---------------------------------------------------------------------------

    if (res_valid && !res_ready && rst_before) begin
      result_stalls++;
    end

    if (res_fire) begin
      if (!result_presenting) begin
        fail("result handshake with no beat presented");
      end
      else begin
        result_accept[result_beats] = cycle;
        if (result_memory[result_pointer][119] && cycle != result_earliest) begin
          fail($sformatf("result beat %0d accepted at cycle %0d, expected at %0d",
                         result_beats, cycle, result_earliest));
        end
        if (result_memory[result_pointer][118]) begin
          if (result_measured == 0) begin
            result_first = cycle;
            result_first_time = $realtime;
          end
          result_measured++;
          result_last = cycle;
          result_last_time = $realtime;
        end
        result_beats++;
        result_pointer++;
        result_presenting = 1'b0;
        last_progress = cycle;
      end
    end

    // ---------------------------------------------------------------------------
    // Read acceptance
    // ---------------------------------------------------------------------------

    if (spd_fire) begin
      if (!read_presenting) begin
        fail("scratchpad handshake with no beat presented");
      end
      else begin
        read_accept[read_beats] = cycle;
        read_entry[read_beats] = read_pointer;
        if (read_memory[read_pointer][407] && cycle != read_earliest) begin
          fail($sformatf("read beat %0d accepted at cycle %0d, expected at %0d",
                         read_beats, cycle, read_earliest));
        end
        if (read_memory[read_pointer][406]) begin
          if (read_measured == 0) begin
            read_first = cycle;
            read_first_time = $realtime;
          end
          read_measured++;
          read_last = cycle;
          read_last_time = $realtime;
        end
        read_beats++;
        read_pointer++;
        if (read_memory[read_pointer][415:412] == OP_OTHER) begin
          read_pointer++;
        end
        read_presenting = 1'b0;
        last_progress = cycle;
      end
    end

    // ---------------------------------------------------------------------------
    // Operand and latency checks
    // ---------------------------------------------------------------------------

    if (cycle >= POWER_UP) begin
      head = operand_count;
      if (head < read_beats && read_accept[head] + LATENCY == cycle) begin
        read_word = read_memory[read_entry[head]];
        other_word = read_memory[read_entry[head] + 1];
        expected = read_word[127:0];
        other_valid = other_word[415:412] == OP_OTHER;
        if (opd_valid !== 1'b1) begin
          fail($sformatf("read beat %0d (row %0d col %0d) accepted at %0d: no opd_valid after %0d cycles",
                         head, read_word[402:396], read_word[395:384], read_accept[head], LATENCY));
        end
        else begin
          if (opd_row !== read_word[402:396] || opd_col !== read_word[395:384]) begin
            fail($sformatf("operand %0d tags row %0d col %0d, expected row %0d col %0d",
                           head, opd_row, opd_col, read_word[402:396], read_word[395:384]));
          end
          if (opd_data !== expected && !(read_word[405] && opd_data === '0)
              && !(other_valid && opd_data === other_word[127:0])) begin
            also = "";
            if (read_word[405]) begin
              also = " or zero";
            end
            if (other_valid) begin
              also = {also, $sformatf(" or %h", other_word[127:0])};
            end
            fail($sformatf("operand %0d row %0d col %0d accepted at %0d: data %h, expected %h%s",
                           head, opd_row, opd_col, read_accept[head], opd_data, expected, also));
          end
        end
        operand_count++;
        operand_seen = 1'b1;
        last_row = opd_row;
        last_col = opd_col;
        last_data = opd_data;
        last_progress = cycle;
      end
      else begin
        if (opd_valid !== 1'b0) begin
          fail($sformatf("opd_valid %b with no read beat accepted %0d cycles before", opd_valid, LATENCY));
        end
        if (operand_seen && (opd_row !== last_row || opd_col !== last_col || opd_data !== last_data)) begin
          fail("opd_row, opd_col or opd_data changed while opd_valid was low");
        end
      end
      if (head < read_beats && read_accept[head] + LATENCY < cycle) begin
        fail("operand queue out of step");
      end
    end

    // ---------------------------------------------------------------------------
    // Reset driver
    // ---------------------------------------------------------------------------

    if (reset_active) begin
      if (cycle == reset_end[reset_index] - 1) begin
        rst_n <= 1'b1;
        reset_active = 1'b0;
        reset_index++;
        reset_pointer++;
      end
    end
    else if (!reset_done && cycle >= POWER_UP) begin
      blocked = 1'b0;
      while (!blocked && reset_memory[reset_pointer][63:60] == OP_WAIT) begin
        if (wait_met(reset_memory[reset_pointer], cycle + 1, bound, wait_reset, wait_cycles) && wait_reset < 0) begin
          reset_pointer++;
        end
        else begin
          blocked = 1'b1;
        end
      end
      if (!blocked) begin
        case (reset_memory[reset_pointer][63:60])
          OP_ENTRY: begin
            rst_n <= 1'b0;
            reset_start[reset_index] = cycle + 1;
            reset_end[reset_index] = cycle + 1 + int'(reset_memory[reset_pointer][31:0]);
            reset_active = 1'b1;
            last_progress = cycle;
          end
          OP_END: begin
            reset_done = 1'b1;
            idle_cycles = int'(reset_memory[reset_pointer][31:0]);
          end
          default: begin
            fail($sformatf("reset schedule entry %0d has no valid opcode", reset_pointer));
            reset_done = 1'b1;
          end
        endcase
      end
    end

    // ---------------------------------------------------------------------------
    // Result driver
    // ---------------------------------------------------------------------------

    if (!result_presenting && !result_done) begin
      blocked = 1'b0;
      while (!blocked && result_memory[result_pointer][127:124] == OP_WAIT) begin
        if (wait_met(result_memory[result_pointer][63:0], cycle + 1, bound, wait_reset, wait_cycles)) begin
          if (wait_reset >= 0) begin
            result_reset_wait = wait_reset;
            result_reset_cycles = wait_cycles;
          end
          else if (bound > result_earliest) begin
            result_earliest = bound;
          end
          result_pointer++;
        end
        else begin
          blocked = 1'b1;
        end
      end
      if (!blocked) begin
        case (result_memory[result_pointer][127:124])
          OP_ENTRY: begin
            bound = ((result_beats > 0) ? result_accept[result_beats - 1] : 0)
                    + int'(result_memory[result_pointer][123:120]);
            if (cycle + 1 >= bound) begin
              if (bound > result_earliest) begin
                result_earliest = bound;
              end
              res_valid <= 1'b1;
              res_kind <= result_memory[result_pointer][114:112];
              res_row <= result_memory[result_pointer][110:104];
              res_col <= result_memory[result_pointer][99:88];
              res_data <= result_memory[result_pointer][63:0];
              result_presenting = 1'b1;
            end
            else begin
              res_valid <= 1'b0;
            end
          end
          OP_END: begin
            res_valid <= 1'b0;
            result_done = 1'b1;
          end
          default: begin
            fail($sformatf("result file entry %0d has no valid opcode", result_pointer));
            res_valid <= 1'b0;
            result_done = 1'b1;
          end
        endcase
      end
      else begin
        res_valid <= 1'b0;
      end
    end

    // A reset wait resolves its bound once that reset has ended
    if (result_reset_wait >= 0 && reset_end[result_reset_wait] >= 0 && reset_end[result_reset_wait] <= cycle + 1) begin
      if (reset_end[result_reset_wait] + result_reset_cycles > result_earliest) begin
        result_earliest = reset_end[result_reset_wait] + result_reset_cycles;
      end
      result_reset_wait = -1;
    end

    // ---------------------------------------------------------------------------
    // Read driver
    // ---------------------------------------------------------------------------

    if (!read_presenting && !read_done) begin
      blocked = 1'b0;
      while (!blocked && read_memory[read_pointer][415:412] == OP_WAIT) begin
        if (wait_met(read_memory[read_pointer][63:0], cycle + 1, bound, wait_reset, wait_cycles)) begin
          if (wait_reset >= 0) begin
            read_reset_wait = wait_reset;
            read_reset_cycles = wait_cycles;
          end
          else if (bound > read_earliest) begin
            read_earliest = bound;
          end
          read_pointer++;
        end
        else begin
          blocked = 1'b1;
        end
      end
      if (!blocked) begin
        case (read_memory[read_pointer][415:412])
          OP_ENTRY: begin
            bound = ((read_beats > 0) ? read_accept[read_beats - 1] : 0)
                    + int'(read_memory[read_pointer][411:408]);
            if (cycle + 1 >= bound) begin
              if (bound > read_earliest) begin
                read_earliest = bound;
              end
              spd_valid <= 1'b1;
              spd_row <= read_memory[read_pointer][402:396];
              spd_col <= read_memory[read_pointer][395:384];
              spd_data <= read_memory[read_pointer][383:128];
              read_presenting = 1'b1;
            end
            else begin
              spd_valid <= 1'b0;
            end
          end
          OP_END: begin
            spd_valid <= 1'b0;
            read_done = 1'b1;
          end
          default: begin
            fail($sformatf("read file entry %0d has no valid opcode", read_pointer));
            spd_valid <= 1'b0;
            read_done = 1'b1;
          end
        endcase
      end
      else begin
        spd_valid <= 1'b0;
      end
    end

    if (read_reset_wait >= 0 && reset_end[read_reset_wait] >= 0 && reset_end[read_reset_wait] <= cycle + 1) begin
      if (reset_end[read_reset_wait] + read_reset_cycles > read_earliest) begin
        read_earliest = reset_end[read_reset_wait] + read_reset_cycles;
      end
      read_reset_wait = -1;
    end

    // ---------------------------------------------------------------------------
    // Completion, drain and idle window
    // ---------------------------------------------------------------------------

    if (result_done && read_done && reset_done && !reset_active && operand_count == read_beats
        && drain_start < 0) begin
      drain_start = cycle;
    end
    if (drain_start >= 0 && idle_start < 0 && cycle == drain_start + DRAIN) begin
      idle_start = cycle;
      idle_start_time = $realtime;
    end
    if (idle_start >= 0 && cycle == idle_start + idle_cycles && !finished) begin
      if (case_index + 1 < run_cases.size()) begin
        next_case();
        rst_n <= 1'b0;
      end
      else begin
        finished = 1'b1;
        report();
      end
    end

    // Watchdog
    if (!finished && drain_start < 0 && cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("no transfer for %0d cycles: %0d result beats, %0d read beats, %0d operands, reset entry %0d",
                     STALL_LIMIT, result_beats, read_beats, operand_count, reset_pointer));
      $display("BENCH FAIL watchdog");
      $finish;
    end
    if (!finished && cycle >= CYCLE_LIMIT) begin
      $display("BENCH FAIL cycle limit %0d reached", CYCLE_LIMIT);
      $finish;
    end

    rst_before = rst_sampled;
    spd_fire_before = spd_fire;
  end

  // ===========================================================================
  // Case change and final report
  // ===========================================================================

  task automatic case_summary();
    $display("nsu_tb: %0d result beats, %0d read beats, %0d operands checked, %0d cycles",
             result_beats, read_beats, operand_count, cycle);
    $display("nsu_tb: res_ready low for %0d cycles with a beat waiting outside reset", result_stalls);
  endtask

  task automatic next_case();
    case_summary();
    if (operand_count != read_beats || read_beats == 0) begin
      fail($sformatf("case %s: %0d operands for %0d read beats", run_cases[case_index], operand_count, read_beats));
    end
    played_cycles += cycle + 1;
    case_index++;
    load_case(run_cases[case_index]);
    $display("nsu_tb: case %s from cycle %0d of the run", run_cases[case_index], played_cycles);
    start_case();
  endtask

  task automatic report();
    real pass1_rate;
    real pass2_rate;
    realtime load_start;
    realtime load_end;

    case_summary();
    $display("FIGURE cycles %0d", played_cycles + cycle);

    if (result_measured >= 2 && read_measured >= 2) begin
      pass1_rate = 4.0 * real'(result_measured - 1) / (real'(result_last - result_first) * period_ns);
      pass2_rate = 16.0 * real'(read_measured - 1) / (real'(read_last - read_first) * period_ns);
      load_start = (result_first_time > read_first_time) ? result_first_time : read_first_time;
      load_end = (result_last_time < read_last_time) ? result_last_time : read_last_time;
      $display("FIGURE pass1_gelem_per_s %0.4f", pass1_rate);
      $display("FIGURE pass2_gelem_per_s %0.4f", pass2_rate);
      $display("FIGURE load_start_ns %0.3f", load_start);
      $display("FIGURE load_end_ns %0.3f", load_end);
    end
    if (idle_cycles > 0) begin
      $display("FIGURE idle_start_ns %0.3f", idle_start_time);
      $display("FIGURE idle_end_ns %0.3f", $realtime);
    end

    if (errors > 0) begin
      $display("BENCH FAIL %0d errors", errors);
    end
    else if (operand_count != read_beats || read_beats == 0) begin
      $display("BENCH FAIL %0d operands for %0d read beats", operand_count, read_beats);
    end
    else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

endmodule
