// =============================================================================
// nsu_ingress.sv
// Result stream capture, packet decode and gamma/beta writes
// =============================================================================

module nsu_ingress
  import nsu_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          rst_n,
  input  logic          scan_en,

  // Result stream pins
  input  logic          res_valid,
  input  logic [2:0]    res_kind,
  input  logic [6:0]    res_row,
  input  logic [11:0]   res_col,
  input  logic [63:0]   res_data,
  output logic          res_ready,

  // Data beats to segment reduction, one per cycle at most
  output logic          beat_valid,
  output logic [6:0]    beat_row,
  output logic [11:0]   beat_col,
  output logic [63:0]   beat_data,
  output logic          beat_mode,
  output logic [12:0]   beat_length,
  output logic [31:0]   beat_epsilon,

  // Merge input queue cannot take the segments still in flight
  input  logic          pass1_hold,

  // Gamma/beta SRAM writes: 0 gamma0, 1 gamma1, 2 beta0, 3 beta1
  output logic [3:0]    gb_write_valid,
  output logic [31:0]   gb_write_addr,
  output logic [511:0]  gb_write_data,
  input  logic          gb_read_slot
);

  // ===========================================================================
  // Capture at the pins
  // ===========================================================================

  logic          accept;
  logic          capture_valid;
  logic [2:0]    capture_kind;
  logic [6:0]    capture_row;
  logic [11:0]   capture_col;
  logic [63:0]   capture_data;

  assign accept = res_valid & res_ready;

  always_ff @(posedge clk) begin
    capture_valid <= accept;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      capture_kind <= res_kind;
      capture_row  <= res_row;
      capture_col  <= res_col;
      capture_data <= res_data;
    end
  end

  // ===========================================================================
  // Reset drain
  // ===========================================================================

  // Beats accepted before reset still drain through the buffer and the
  // write queues in the first reset cycles, so that no gamma or beta beat
  // accepted before reset is lost. The buffer, the queues and the kept words
  // are cleared once reset has lasted RESET_DRAIN cycles, which also brings
  // them out of their unknown power-up state.
  localparam int RESET_DRAIN = 10;

  logic [RESET_DRAIN-1:0] reset_history;
  logic                   flush;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[RESET_DRAIN-2:0], reset};
  end

  assign flush = reset & (&reset_history);

  // ===========================================================================
  // Skid buffers
  // ===========================================================================

  // Table beats wait apart from data beats and configuration packets, so
  // that a merge hold on a data beat never delays a gamma or beta write.
  // Each buffer keeps its own order. Four entries cover the beats in flight
  // while the registered ready falls, since ready counts both buffers.
  localparam int BUFFER_DEPTH = 4;
  localparam int TABLE        = 0;
  localparam int STREAM       = 1;

  logic          capture_is_table;

  assign capture_is_table = (capture_kind == KIND_GAMMA) | (capture_kind == KIND_BETA);

  // Heads of the two buffers
  logic          head_valid   [2];
  logic [2:0]    head_kind    [2];
  logic [6:0]    head_row     [2];
  logic [11:0]   head_col     [2];
  logic [63:0]   head_data    [2];
  logic          head_allowed [2];
  logic          head_taken   [2];
  logic [2:0]    buffer_count [2];

  for (genvar queue = 0; queue < 2; queue++) begin : g_skid
    logic [2:0]    entry_kind [BUFFER_DEPTH];
    logic [6:0]    entry_row  [BUFFER_DEPTH];
    logic [11:0]   entry_col  [BUFFER_DEPTH];
    logic [63:0]   entry_data [BUFFER_DEPTH];
    logic [1:0]    write_pointer;
    logic [1:0]    read_pointer;
    logic [2:0]    count;
    logic          empty;
    logic          arrive;
    logic          push;
    logic          pop;

    assign buffer_count[queue] = count;
    assign empty               = (count == 3'd0);

    // The beat captured at the first reset edge is dropped here
    assign arrive = capture_valid & ~reset & (capture_is_table == (queue == TABLE));

    assign head_valid[queue] = ~empty | arrive;
    assign head_kind[queue]  = empty ? capture_kind : entry_kind[read_pointer];
    assign head_row[queue]   = empty ? capture_row  : entry_row[read_pointer];
    assign head_col[queue]   = empty ? capture_col  : entry_col[read_pointer];
    assign head_data[queue]  = empty ? capture_data : entry_data[read_pointer];

    assign head_taken[queue] = head_valid[queue] & head_allowed[queue];
    assign pop               = ~empty & head_taken[queue];
    assign push              = arrive & ~(empty & head_taken[queue]);

    always_ff @(posedge clk) begin
      if (flush) begin
        write_pointer <= 2'd0;
        read_pointer  <= 2'd0;
        count         <= 3'd0;
      end
      else begin
        if (push) begin
          write_pointer <= write_pointer + 2'd1;
        end

        if (pop) begin
          read_pointer <= read_pointer + 2'd1;
        end

        if (push & ~pop) begin
          count <= count + 3'd1;
        end
        else if (pop & ~push) begin
          count <= count - 3'd1;
        end
      end
    end

    for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_entry
      always_ff @(posedge clk) begin
        if (push && (write_pointer == 2'(entry))) begin
          entry_kind[entry] <= capture_kind;
          entry_row[entry]  <= capture_row;
          entry_col[entry]  <= capture_col;
          entry_data[entry] <= capture_data;
        end
      end
    end
  end

  // ===========================================================================
  // Ready
  // ===========================================================================

  // Ready falls with a second waiting beat in either buffer, which leaves
  // room for the two beats that can still arrive after the decision.
  logic [3:0]    waiting_count;
  logic          ready_next;

  assign waiting_count = 4'(buffer_count[TABLE]) + 4'(buffer_count[STREAM]);
  assign ready_next    = ~pass1_hold & (waiting_count <= 4'd1);

  always_ff @(posedge clk) begin
    res_ready <= rst_n & ready_next;
  end

  // ===========================================================================
  // Head decode
  // ===========================================================================

  logic          head_is_data;
  logic          head_is_mode;
  logic          head_is_length;
  logic          head_is_epsilon;
  logic [1:0]    head_sram;
  logic [7:0]    head_address;
  logic          head_upper;
  logic [3:0]    queue_room;

  assign head_is_data    = (head_kind[STREAM] == KIND_DATA);
  assign head_is_mode    = (head_kind[STREAM] == KIND_MODE);
  assign head_is_length  = (head_kind[STREAM] == KIND_LENGTH);
  assign head_is_epsilon = (head_kind[STREAM] == KIND_EPSILON);

  // SRAM select, word address and half of a gamma or beta beat
  assign head_sram    = {head_kind[TABLE] == KIND_BETA, head_col[TABLE][3]};
  assign head_address = head_col[TABLE][11:4];
  assign head_upper   = head_col[TABLE][2];

  // Data beats wait for the merge and table beats for their write queue.
  // During reset every beat but a table beat is dropped at once.
  assign head_allowed[STREAM] = ~head_is_data | reset | ~pass1_hold;
  assign head_allowed[TABLE]  = queue_room[head_sram];

  // ===========================================================================
  // Data beats to reduction
  // ===========================================================================

  logic beat_load;

  assign beat_load = head_taken[STREAM] & head_is_data & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end
    else begin
      beat_valid <= beat_load;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_load) begin
      beat_row  <= head_row[STREAM];
      beat_col  <= head_col[STREAM];
      beat_data <= head_data[STREAM];
    end
  end

  // ===========================================================================
  // Configuration registers
  // ===========================================================================

  logic          config_load;
  logic          length_in_range;

  assign config_load     = head_taken[STREAM] & ~reset;
  assign length_in_range = (head_data[STREAM][12:0] != 13'd0) & (head_data[STREAM][12:0] <= 13'(COLUMNS));

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_mode    <= 1'b0;
      beat_length  <= DEFAULT_LENGTH;
      beat_epsilon <= DEFAULT_EPSILON;
    end
    else if (config_load) begin
      if (head_is_mode) begin
        beat_mode <= head_data[STREAM][0];
      end

      if (head_is_length & length_in_range) begin
        beat_length <= head_data[STREAM][12:0];
      end

      if (head_is_epsilon) begin
        beat_epsilon <= head_data[STREAM][31:0];
      end
    end
  end

  // ===========================================================================
  // Gamma and beta write queues
  // ===========================================================================

  // Each SRAM keeps its last written word, which is also the newest entry
  // of its write queue. An older entry holds the word before it while both
  // wait for a write slot.
  for (genvar sram = 0; sram < 4; sram++) begin : g_queue
    logic          push;
    logic          pop;
    logic          move_older;
    logic          same_address;
    logic [63:0]   partner;
    logic [127:0]  word;
    logic          kept_valid;
    logic          kept_pending;
    logic [7:0]    kept_address;
    logic [127:0]  kept_word;
    logic          older_pending;
    logic [7:0]    older_address;
    logic [127:0]  older_word;

    assign queue_room[sram] = ~older_pending;

    assign push       = head_taken[TABLE] & (head_sram == 2'(sram));
    assign pop        = kept_pending & ~gb_read_slot;
    assign move_older = push & kept_pending & ~pop;

    // Merge with the kept word of the same address
    assign same_address = kept_valid & (kept_address == head_address);
    assign partner      = same_address ? (head_upper ? kept_word[63:0] : kept_word[127:64]) : 64'd0;
    assign word         = head_upper ? {head_data[TABLE], partner} : {partner, head_data[TABLE]};

    always_ff @(posedge clk) begin
      if (flush) begin
        kept_valid    <= 1'b0;
        kept_pending  <= 1'b0;
        older_pending <= 1'b0;
      end
      else begin
        if (push) begin
          kept_valid   <= 1'b1;
          kept_pending <= 1'b1;
        end
        else if (pop & ~older_pending) begin
          kept_pending <= 1'b0;
        end

        if (move_older) begin
          older_pending <= 1'b1;
        end
        else if (pop) begin
          older_pending <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        kept_address <= head_address;
        kept_word    <= word;
      end
    end

    always_ff @(posedge clk) begin
      if (move_older) begin
        older_address <= kept_address;
        older_word    <= kept_word;
      end
    end

    // Oldest waiting word to the SRAM
    assign gb_write_valid[sram]                 = pop;
    assign gb_write_addr[8*sram+7:8*sram]       = older_pending ? older_address : kept_address;
    assign gb_write_data[128*sram+127:128*sram] = older_pending ? older_word : kept_word;
  end

  // No clock gate in this unit
  logic unused_scan_en;

  assign unused_scan_en = scan_en;

endmodule
