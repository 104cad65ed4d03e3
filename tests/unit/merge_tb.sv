// =============================================================================
// merge_tb.sv
// Merge and finalize against model records
// =============================================================================

module merge_tb;

  import nsu_pkg::*;

  localparam int MAXIMUM = 1 << 18;

  // Segments that may still arrive once pass1_hold is seen high
  localparam int ALLOWANCE = REDUCE_SEGMENTS_IN_FLIGHT + 2;

  // Cycles from seg_valid to final_write_en in hold-free traffic: 20 in the
  // merge, up to 3 waiting for an issue slot, and 21 in finalize
  localparam int BOUND = 44;

  logic          clk = 1'b0;
  logic          reset = 1'b1;

  always #1 clk = ~clk;

  // ===========================================================================
  // Units under test and register files
  // ===========================================================================

  logic          seg_valid = 1'b0;
  logic [6:0]    seg_row = '0;
  logic [7:0]    seg_index = '0;
  logic          seg_mode = 1'b0;
  logic [12:0]   seg_length = '0;
  logic [31:0]   seg_epsilon = '0;
  logic [4:0]    seg_count = '0;
  logic          seg_opens = 1'b0;
  logic          seg_closes = 1'b0;
  logic [31:0]   seg_stat0 = '0;
  logic [31:0]   seg_stat1 = '0;
  logic          pass1_hold;

  logic          run_read_en;
  logic [6:0]    run_read_row;
  logic [63:0]   run_read_data;
  logic          run_write_en;
  logic [6:0]    run_write_row;
  logic [63:0]   run_write_data;

  logic          done_valid;
  logic [6:0]    done_row;
  logic          done_mode;
  logic [12:0]   done_length;
  logic [31:0]   done_epsilon;
  logic [31:0]   done_stat0;
  logic [31:0]   done_stat1;

  logic          final_write_en;
  logic [6:0]    final_write_row;
  logic [63:0]   final_write_data;
  logic [63:0]   final_read_data;

  nsu_merge u_merge (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (1'b0),
    .seg_valid      (seg_valid),
    .seg_row        (seg_row),
    .seg_index      (seg_index),
    .seg_mode       (seg_mode),
    .seg_length     (seg_length),
    .seg_epsilon    (seg_epsilon),
    .seg_count      (seg_count),
    .seg_opens      (seg_opens),
    .seg_closes     (seg_closes),
    .seg_stat0      (seg_stat0),
    .seg_stat1      (seg_stat1),
    .pass1_hold     (pass1_hold),
    .run_read_en    (run_read_en),
    .run_read_row   (run_read_row),
    .run_read_data  (run_read_data),
    .run_write_en   (run_write_en),
    .run_write_row  (run_write_row),
    .run_write_data (run_write_data),
    .done_valid     (done_valid),
    .done_row       (done_row),
    .done_mode      (done_mode),
    .done_length    (done_length),
    .done_epsilon   (done_epsilon),
    .done_stat0     (done_stat0),
    .done_stat1     (done_stat1)
  );

  nsu_finalize u_finalize (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (1'b0),
    .done_valid       (done_valid),
    .done_row         (done_row),
    .done_mode        (done_mode),
    .done_length      (done_length),
    .done_epsilon     (done_epsilon),
    .done_stat0       (done_stat0),
    .done_stat1       (done_stat1),
    .final_write_en   (final_write_en),
    .final_write_row  (final_write_row),
    .final_write_data (final_write_data)
  );

  nsu_rf_128x64 u_running (
    .clk        (clk),
    .read_en    (run_read_en),
    .read_addr  (run_read_row),
    .read_data  (run_read_data),
    .write_en   (run_write_en),
    .write_addr (run_write_row),
    .write_data (run_write_data)
  );

  nsu_rf_128x64 u_final (
    .clk        (clk),
    .read_en    (1'b0),
    .read_addr  (7'd0),
    .read_data  (final_read_data),
    .write_en   (final_write_en),
    .write_addr (final_write_row),
    .write_data (final_write_data)
  );

  // ===========================================================================
  // Files
  // ===========================================================================

  string         stimulus_path;
  string         expected_path;
  string         line;
  string         kind [$];
  logic [6:0]    expected_row [$];
  logic [63:0]   expected_data [$];
  logic          expected_timed [$];
  int            file;

  initial begin
    logic [6:0]  row;
    logic [63:0] data;
    int          timed;
    string       tag;

    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("expected=%s", expected_path)) begin
      $fatal(1, "usage: +stimulus=FILE +expected=FILE");
    end
    file = $fopen(expected_path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", expected_path);
    end
    while ($fgets(line, file) > 0) begin
      timed = 0;
      if (line[0] == "X") begin
        kind.push_back("X");
        expected_row.push_back('0);
        expected_data.push_back('0);
        expected_timed.push_back(1'b0);
      end else if ($sscanf(line, "%s %h %h", tag, row, data) == 3) begin
        if (tag == "F" && $sscanf(line, "%s %h %h %h", tag, row, data, timed) != 4) begin
          $fatal(1, "bad line in %s: %s", expected_path, line);
        end
        kind.push_back(tag);
        expected_row.push_back(row);
        expected_data.push_back(data);
        expected_timed.push_back(timed == 1);
      end else begin
        $fatal(1, "bad line in %s: %s", expected_path, line);
      end
    end
    $fclose(file);
  end

  // ===========================================================================
  // Write checks
  // ===========================================================================

  int            cycle = 0;
  int            errors = 0;
  int            running_writes = 0;
  int            final_writes = 0;
  int            timed_sent [$];
  int            timed_count = 0;
  int            latency_low = 1 << 30;
  int            latency_high = 0;
  int            hold_cycles = 0;
  int            queue_peak = 0;

  // Expected writes are checked in order, one list for both files
  function automatic void drop_expected(input int position);
    kind.delete(position);
    expected_row.delete(position);
    expected_data.delete(position);
    expected_timed.delete(position);
  endfunction

  task automatic expect_write(input string tag, input logic [6:0] row, input logic [63:0] data, output logic timed);
    int position;

    timed    = 1'b0;
    position = -1;
    for (int n = 0; n < kind.size(); n++) begin
      if (kind[n] == "X") begin
        break;
      end
      if (kind[n] == tag) begin
        position = n;
        break;
      end
    end
    if (position < 0) begin
      errors++;
      if (errors <= 10) begin
        $display("cycle %0d unexpected %s write row %0d data %016h", cycle, tag, row, data);
      end
      return;
    end
    if (expected_row[position] !== row || expected_data[position] !== data) begin
      errors++;
      if (errors <= 10) begin
        $display("cycle %0d %s write row %0d data %016h, expected row %0d data %016h",
                 cycle, tag, row, data, expected_row[position], expected_data[position]);
      end
    end
    timed = expected_timed[position];
    drop_expected(position);
  endtask

  logic          timed;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (pass1_hold) begin
      hold_cycles <= hold_cycles + 1;
    end
    if (u_merge.queue_level > queue_peak) begin
      queue_peak <= u_merge.queue_level;
    end

    // Nothing is written or passed on while reset is high
    if (reset && (run_write_en || final_write_en || done_valid)) begin
      errors++;
      $display("cycle %0d write during reset", cycle);
    end
    if (seg_valid && (u_merge.queue_level == u_merge.QUEUE_DEPTH)) begin
      errors++;
      $display("cycle %0d segment into a full queue", cycle);
    end

    if (run_write_en) begin
      running_writes++;
      expect_write("W", run_write_row, run_write_data, timed);
    end
    if (final_write_en) begin
      final_writes++;
      expect_write("F", final_write_row, final_write_data, timed);
      if (timed && timed_sent.size() > 0) begin
        int latency;

        latency = cycle - timed_sent.pop_front();
        latency_low  = (latency < latency_low) ? latency : latency_low;
        latency_high = (latency > latency_high) ? latency : latency_high;
        if (latency > BOUND) begin
          errors++;
          $display("cycle %0d row %0d finalized %0d cycles after its last segment", cycle, final_write_row, latency);
        end
      end
    end
  end

  // ===========================================================================
  // Segment driver with the pass1_hold allowance
  // ===========================================================================

  int            credit = ALLOWANCE;
  int            since_segment = 100;
  int            segments = 0;

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(negedge clk);
      seg_valid = 1'b0;
      since_segment++;
      if (!pass1_hold) begin
        credit = ALLOWANCE;
      end
    end
  endtask

  initial begin
    string       command;
    string       name;
    int          gap;
    int          cycles;
    int          values [12];
    logic [31:0] epsilon;
    logic [31:0] stat0;
    logic [31:0] stat1;

    wait_cycles(20);
    reset = 1'b0;
    wait_cycles(4);

    file = $fopen(stimulus_path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", stimulus_path);
    end
    while ($fgets(line, file) > 0) begin
      void'($sscanf(line, "%s", command));
      if (command == "E") begin
        void'($sscanf(line, "%s %s", command, name));
        $display("cycle %0d section %s", cycle, name);
      end else if (command == "R") begin
        void'($sscanf(line, "%s %h %h", command, gap, cycles));
        wait_cycles(gap);
        reset = 1'b1;
        wait_cycles(cycles);
        @(negedge clk);
        reset = 1'b0;
        timed_sent.delete();

        // Writes not yet seen before the reset are cancelled
        while (kind.size() > 0 && kind[0] != "X") begin
          drop_expected(0);
        end
        if (kind.size() > 0) begin
          drop_expected(0);
        end
        since_segment = 100;
        credit = ALLOWANCE;
      end else begin
        if ($sscanf(line, "%s %h %h %h %h %h %h %h %h %h %h %h %h", command, gap, values[0], values[1],
                    values[2], values[3], epsilon, values[4], values[5], values[6], stat0, stat1,
                    values[7]) != 13) begin
          $fatal(1, "bad line in %s: %s", stimulus_path, line);
        end
        wait_cycles((gap > 1) ? gap - 1 : 0);
        while (since_segment < 4) begin
          wait_cycles(1);
        end

        // Once the allowance is used, wait for pass1_hold to fall
        while (pass1_hold && credit == 0) begin
          wait_cycles(1);
        end
        if (pass1_hold) begin
          credit--;
        end

        seg_valid   = 1'b1;
        seg_row     = values[0][6:0];
        seg_index   = values[1][7:0];
        seg_mode    = values[2][0];
        seg_length  = values[3][12:0];
        seg_epsilon = epsilon;
        seg_count   = values[4][4:0];
        seg_opens   = values[5][0];
        seg_closes  = values[6][0];
        seg_stat0   = stat0;
        seg_stat1   = stat1;
        segments++;
        if (values[7] == 1 && values[6] == 1) begin
          timed_sent.push_back(cycle);
          timed_count++;
        end
        since_segment = 0;
        @(negedge clk);
        seg_valid = 1'b0;
        since_segment++;
        if (!pass1_hold) begin
          credit = ALLOWANCE;
        end
      end
    end
    $fclose(file);

    wait_cycles(200);
    if (kind.size() != 0) begin
      errors++;
      $display("%0d expected writes never happened, next %s row %0d", kind.size(), kind[0], expected_row[0]);
    end
    $display("segments %0d, running writes %0d, final writes %0d", segments, running_writes, final_writes);
    $display("timed rows %0d, seg_valid to final_write_en %0d to %0d cycles", timed_count, latency_low, latency_high);
    $display("pass1_hold high %0d cycles, queue peak %0d of %0d", hold_cycles, queue_peak, u_merge.QUEUE_DEPTH);
    if (errors == 0) begin
      $display("PASS merge and finalize");
    end else begin
      $display("FAIL merge and finalize, %0d errors", errors);
    end
    $finish;
  end

endmodule
