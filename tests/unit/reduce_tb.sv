// =============================================================================
// reduce_tb.sv
// Segment reduction unit against model records
// =============================================================================

module reduce_tb;

  import nsu_pkg::*;

  localparam int CYCLES  = 1 << 18;
  localparam int RECORDS = 1 << 15;

  logic          clk;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // ===========================================================================
  // Unit under test
  // ===========================================================================

  logic          reset;
  logic          beat_valid;
  logic [6:0]    beat_row;
  logic [11:0]   beat_col;
  logic [63:0]   beat_data;
  logic          beat_mode;
  logic [12:0]   beat_length;
  logic [31:0]   beat_epsilon;
  logic          seg_valid;
  logic [6:0]    seg_row;
  logic [7:0]    seg_index;
  logic          seg_mode;
  logic [12:0]   seg_length;
  logic [31:0]   seg_epsilon;
  logic [4:0]    seg_count;
  logic          seg_opens;
  logic          seg_closes;
  logic [31:0]   seg_stat0;
  logic [31:0]   seg_stat1;

  nsu_segment_reduce u_reduce (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (1'b0),
    .beat_valid   (beat_valid),
    .beat_row     (beat_row),
    .beat_col     (beat_col),
    .beat_data    (beat_data),
    .beat_mode    (beat_mode),
    .beat_length  (beat_length),
    .beat_epsilon (beat_epsilon),
    .seg_valid    (seg_valid),
    .seg_row      (seg_row),
    .seg_index    (seg_index),
    .seg_mode     (seg_mode),
    .seg_length   (seg_length),
    .seg_epsilon  (seg_epsilon),
    .seg_count    (seg_count),
    .seg_opens    (seg_opens),
    .seg_closes   (seg_closes),
    .seg_stat0    (seg_stat0),
    .seg_stat1    (seg_stat1)
  );

  // ===========================================================================
  // Stimulus and expected records
  // ===========================================================================

  logic          in_reset [CYCLES];
  logic          in_valid [CYCLES];
  logic [6:0]    in_row [CYCLES];
  logic [11:0]   in_col [CYCLES];
  logic [63:0]   in_data [CYCLES];
  logic          in_mode [CYCLES];
  logic [12:0]   in_length [CYCLES];
  logic [31:0]   in_epsilon [CYCLES];
  int            cycles;

  int            due [RECORDS];
  logic [131:0]  record [RECORDS];
  int            records;

  // Record fields in port order
  function automatic logic [131:0] observed();
    return {seg_row, seg_index, seg_mode, seg_length, seg_epsilon, seg_count,
            seg_opens, seg_closes, seg_stat0, seg_stat1};
  endfunction

  task automatic load(input string stimulus_path, input string expected_path);
    int file;
    int fields;
    int last;
    string line;
    logic [6:0]  row;
    logic [7:0]  index;
    logic        mode;
    logic [12:0] length;
    logic [31:0] epsilon;
    logic [4:0]  count;
    logic        opens;
    logic        closes;
    logic [31:0] stat0;
    logic [31:0] stat1;

    file = $fopen(stimulus_path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", stimulus_path);
    end
    cycles = 0;
    while (cycles < CYCLES && $fgets(line, file) > 0) begin
      fields = $sscanf(line, "%h %h %h %h %h %h %h %h", in_reset[cycles], in_valid[cycles],
                       in_row[cycles], in_col[cycles], in_data[cycles], in_mode[cycles],
                       in_length[cycles], in_epsilon[cycles]);
      if (fields != 8) begin
        $fatal(1, "bad stimulus line %0d", cycles + 1);
      end
      cycles++;
    end
    $fclose(file);

    // A record is due REDUCE_LATENCY cycles after its last beat, unless a
    // reset comes before it leaves
    file = $fopen(expected_path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", expected_path);
    end
    records = 0;
    while (records < RECORDS && $fgets(line, file) > 0) begin
      fields = $sscanf(line, "%d %h %h %h %h %h %h %h %h %h %h", last, row, index, mode, length,
                       epsilon, count, opens, closes, stat0, stat1);
      if (fields != 11) begin
        $fatal(1, "bad expected line %0d", records + 1);
      end
      due[records]    = last + REDUCE_LATENCY - 1;
      record[records] = {row, index, mode, length, epsilon, count, opens, closes, stat0, stat1};
      for (int n = last + 1; n <= due[records] && n < cycles; n++) begin
        if (in_reset[n]) begin
          due[records] = -1;
        end
      end
      if (due[records] >= 0) begin
        records++;
      end
    end
    $fclose(file);
    if (cycles == 0 || records == 0) begin
      $fatal(1, "empty stimulus or no records");
    end
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  string         stimulus_path;
  string         expected_path;
  int            errors;
  int            next;
  int            last_valid;
  int            closed;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("expected=%s", expected_path)) begin
      $fatal(1, "usage: +stimulus=FILE +expected=FILE");
    end
    load(stimulus_path, expected_path);

    errors     = 0;
    next       = 0;
    last_valid = -8;
    closed     = 0;
    for (int n = 0; n < cycles; n++) begin
      reset        = in_reset[n];
      beat_valid   = in_valid[n];
      beat_row     = in_row[n];
      beat_col     = in_col[n];
      beat_data    = in_data[n];
      beat_mode    = in_mode[n];
      beat_length  = in_length[n];
      beat_epsilon = in_epsilon[n];
      @(posedge clk);
      #0.5;

      // Records leave in order, each at its due edge
      if (seg_valid) begin
        if (n - last_valid < 4) begin
          errors++;
          $display("edge %0d: records %0d cycles apart", n, n - last_valid);
        end
        last_valid = n;
        if (next >= records || due[next] != n) begin
          errors++;
          $display("edge %0d: unexpected record %h", n, observed());
        end else begin
          if (observed() !== record[next]) begin
            errors++;
            if (errors <= 20) begin
              $display("edge %0d: record %0d\n  got      %h\n  expected %h", n, next, observed(), record[next]);
            end
          end
          next++;
        end
      end
      if (next < records && due[next] < n) begin
        errors++;
        $display("edge %0d: record %0d due at edge %0d is missing", n, next, due[next]);
        next++;
      end

      // The root gate closes once the unit is idle
      if (!u_reduce.u_clock_gate.enable) begin
        closed++;
      end
    end

    if (next != records) begin
      errors++;
      $display("%0d records never left", records - next);
    end
    if (u_reduce.u_clock_gate.enable) begin
      errors++;
      $display("root clock gate still open after the idle tail");
    end
    if (errors == 0) begin
      $display("PASS reduce %0d records, %0d cycles, gate closed %0d cycles", records, cycles, closed);
    end else begin
      $display("FAIL reduce %0d errors, %0d records", errors, records);
    end
    $finish;
  end

endmodule
