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
  // Skid buffer
  // ===========================================================================

  // Four entries cover the beats in flight while the registered ready falls
  localparam int BUFFER_DEPTH = 4;

  logic [2:0]    buffer_kind [BUFFER_DEPTH];
  logic [6:0]    buffer_row  [BUFFER_DEPTH];
  logic [11:0]   buffer_col  [BUFFER_DEPTH];
  logic [63:0]   buffer_data [BUFFER_DEPTH];
  logic [1:0]    buffer_write_pointer;
  logic [1:0]    buffer_read_pointer;
  logic [2:0]    buffer_count;
  logic          buffer_empty;
  logic          buffer_push;
  logic          buffer_pop;

  // Head of the stream
  logic          head_valid;
  logic [2:0]    head_kind;
  logic [6:0]    head_row;
  logic [11:0]   head_col;
  logic [63:0]   head_data;
  logic          head_taken;
  logic          head_allowed;

  assign buffer_empty = (buffer_count == 3'd0);

  // The beat captured at the first reset edge is dropped here
  assign head_valid = ~buffer_empty | (capture_valid & ~reset);
  assign head_kind  = buffer_empty ? capture_kind : buffer_kind[buffer_read_pointer];
  assign head_row   = buffer_empty ? capture_row  : buffer_row[buffer_read_pointer];
  assign head_col   = buffer_empty ? capture_col  : buffer_col[buffer_read_pointer];
  assign head_data  = buffer_empty ? capture_data : buffer_data[buffer_read_pointer];

  assign head_taken  = head_valid & head_allowed;
  assign buffer_pop  = ~buffer_empty & head_taken;
  assign buffer_push = capture_valid & ~reset & ~(buffer_empty & head_taken);

  always_ff @(posedge clk) begin
    if (flush) begin
      buffer_write_pointer <= 2'd0;
      buffer_read_pointer  <= 2'd0;
      buffer_count         <= 3'd0;
    end
    else begin
      if (buffer_push) begin
        buffer_write_pointer <= buffer_write_pointer + 2'd1;
      end

      if (buffer_pop) begin
        buffer_read_pointer <= buffer_read_pointer + 2'd1;
      end

      if (buffer_push & ~buffer_pop) begin
        buffer_count <= buffer_count + 3'd1;
      end
      else if (buffer_pop & ~buffer_push) begin
        buffer_count <= buffer_count - 3'd1;
      end
    end
  end

  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_buffer
    always_ff @(posedge clk) begin
      if (buffer_push && (buffer_write_pointer == 2'(entry))) begin
        buffer_kind[entry] <= capture_kind;
        buffer_row[entry]  <= capture_row;
        buffer_col[entry]  <= capture_col;
        buffer_data[entry] <= capture_data;
      end
    end
  end

  // ===========================================================================
  // Ready
  // ===========================================================================

  // Ready falls with a second waiting beat, which leaves room for the two
  // beats that can still arrive after the decision.
  logic ready_next;

  assign ready_next = ~pass1_hold & (buffer_count <= 3'd1);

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
  logic          head_is_table;
  logic [1:0]    head_sram;
  logic [7:0]    head_address;
  logic          head_upper;
  logic [3:0]    queue_room;

  assign head_is_data    = (head_kind == KIND_DATA);
  assign head_is_mode    = (head_kind == KIND_MODE);
  assign head_is_length  = (head_kind == KIND_LENGTH);
  assign head_is_epsilon = (head_kind == KIND_EPSILON);
  assign head_is_table   = (head_kind == KIND_GAMMA) | (head_kind == KIND_BETA);

  // SRAM select, word address and half of a gamma or beta beat
  assign head_sram    = {head_kind == KIND_BETA, head_col[3]};
  assign head_address = head_col[11:4];
  assign head_upper   = head_col[2];

  // Data beats wait for the merge, table beats for their write queue, and
  // during reset every beat but a table beat is dropped at once.
  always_comb begin
    if (head_is_data) begin
      head_allowed = reset | ~pass1_hold;
    end
    else if (head_is_table) begin
      head_allowed = queue_room[head_sram];
    end
    else begin
      head_allowed = 1'b1;
    end
  end

  // ===========================================================================
  // Data beats to reduction
  // ===========================================================================

  logic beat_load;

  assign beat_load = head_taken & head_is_data & ~reset;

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
      beat_row  <= head_row;
      beat_col  <= head_col;
      beat_data <= head_data;
    end
  end

  // ===========================================================================
  // Configuration registers
  // ===========================================================================

  logic          config_load;
  logic          length_in_range;

  assign config_load     = head_taken & ~reset;
  assign length_in_range = (head_data[12:0] != 13'd0) & (head_data[12:0] <= 13'(COLUMNS));

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_mode    <= 1'b0;
      beat_length  <= DEFAULT_LENGTH;
      beat_epsilon <= DEFAULT_EPSILON;
    end
    else if (config_load) begin
      if (head_is_mode) begin
        beat_mode <= head_data[0];
      end

      if (head_is_length & length_in_range) begin
        beat_length <= head_data[12:0];
      end

      if (head_is_epsilon) begin
        beat_epsilon <= head_data[31:0];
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

    assign push       = head_taken & head_is_table & (head_sram == 2'(sram));
    assign pop        = kept_pending & ~gb_read_slot;
    assign move_older = push & kept_pending & ~pop;

    // Merge with the kept word of the same address
    assign same_address = kept_valid & (kept_address == head_address);
    assign partner      = same_address ? (head_upper ? kept_word[63:0] : kept_word[127:64]) : 64'd0;
    assign word         = head_upper ? {head_data, partner} : {partner, head_data};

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
