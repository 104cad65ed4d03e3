// =============================================================================
// apply_lane_tb.sv
// One apply lane against model lane vectors
// =============================================================================

module apply_lane_tb;

  localparam int MAXIMUM = 1 << 17;

  // Vectors of both modes, x and the result once for each half
  logic [15:0]   norm_x [MAXIMUM];
  logic [31:0]   norm_mean [MAXIMUM];
  logic [31:0]   norm_rstd [MAXIMUM];
  logic [15:0]   norm_gamma [MAXIMUM];
  logic [15:0]   norm_beta [MAXIMUM];
  logic [7:0]    norm_result [MAXIMUM];
  logic [15:0]   soft_x [MAXIMUM];
  logic [31:0]   soft_max [MAXIMUM];
  logic [31:0]   soft_rinv [MAXIMUM];
  logic [7:0]    soft_result [MAXIMUM];
  int            norm_count;
  int            soft_count;

  // Lane with the statistics conversion in front, as in the apply unit
  logic          clk;
  logic          first_half = 1'b0;
  logic          output_next = 1'b0;
  logic [15:0]   x_low;
  logic [15:0]   x_high;
  logic [31:0]   mean_word;
  logic [31:0]   scale_word;
  logic          mode;
  logic          row_valid;
  logic [15:0]   gamma_low;
  logic [15:0]   gamma_high;
  logic [15:0]   beta_low;
  logic [15:0]   beta_high;
  logic [15:0]   mean;
  logic [15:0]   scale;
  logic [15:0]   operand;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  nsu_fp32_to_bf16 u_mean (
    .value  (mean_word),
    .result (mean)
  );

  nsu_fp32_to_bf16 u_scale (
    .value  (scale_word),
    .result (scale)
  );

  nsu_apply_lane u_lane (
    .clk         (clk),
    .first_half  (first_half),
    .output_next (output_next),
    .x_low       (x_low),
    .x_high      (x_high),
    .mean        (mean),
    .scale       (scale),
    .mode        (mode),
    .row_valid   (row_valid),
    .gamma_low   (gamma_low),
    .gamma_high  (gamma_high),
    .beta_low    (beta_low),
    .beta_high   (beta_high),
    .operand     (operand)
  );

  // Vector files
  task automatic load(input string path, input logic softmax, output int count);
    int file;
    int fields;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    count = 0;
    while (!$feof(file) && count < MAXIMUM) begin
      if (softmax) begin
        fields = $fscanf(file, "%h %h %h %h\n", soft_x[count], soft_max[count], soft_rinv[count], soft_result[count]);
        fields = (fields == 4) ? 6 : fields;
      end
      else begin
        fields = $fscanf(file, "%h %h %h %h %h %h\n", norm_x[count], norm_mean[count], norm_rstd[count],
                         norm_gamma[count], norm_beta[count], norm_result[count]);
      end
      if (fields == 6) begin
        count++;
      end
      else if (fields != -1) begin
        $fatal(1, "bad line %0d in %s", count + 1, path);
      end
    end
    $fclose(file);
    if (count == 0) begin
      $fatal(1, "no vectors in %s", path);
    end
  endtask

  // Beats in flight, by the cycle of their acceptance
  typedef struct {
    int          accepted;
    logic        softmax;
    logic        valid;
    int          index;
  } beat_t;

  beat_t         beats [$];
  int            cycle = 0;
  int            errors = 0;
  int            checked = 0;
  int            invalid = 0;

  // Random operands while no beat is presented, so that a missing hold shows
  task automatic scramble();
    x_low      = 16'($urandom);
    x_high     = 16'($urandom);
    mean_word  = $urandom;
    scale_word = $urandom;
    mode       = 1'($urandom);
    row_valid  = 1'($urandom);
    gamma_low  = 16'($urandom);
    gamma_high = 16'($urandom);
    beta_low   = 16'($urandom);
    beta_high  = 16'($urandom);
  endtask

  task automatic present(input beat_t beat);
    mode      = beat.softmax;
    row_valid = beat.valid;
    if (beat.softmax) begin
      x_low      = soft_x[beat.index];
      x_high     = soft_x[beat.index];
      mean_word  = soft_max[beat.index];
      scale_word = soft_rinv[beat.index];
    end
    else begin
      x_low      = norm_x[beat.index];
      x_high     = norm_x[beat.index];
      mean_word  = norm_mean[beat.index];
      scale_word = norm_rstd[beat.index];
      gamma_low  = norm_gamma[beat.index];
      gamma_high = norm_gamma[beat.index];
      beta_low   = norm_beta[beat.index];
      beta_high  = norm_beta[beat.index];
    end
  endtask

  task automatic check(input beat_t beat);
    logic [7:0] wanted;
    wanted = beat.softmax ? soft_result[beat.index] : norm_result[beat.index];
    if (!beat.valid) begin
      wanted = 8'h00;
    end
    checked++;
    if (operand !== {wanted, wanted}) begin
      errors++;
      if (errors <= 10) begin
        $display("mismatch %s vector %0d valid %0d got %04h expected %02h in both halves",
                 beat.softmax ? "softmax" : "layernorm", beat.index, beat.valid, operand, wanted);
      end
    end
  endtask

  // Main loop, one pass over every vector of both files
  string         norm_path;
  string         soft_path;
  int            norm_next = 0;
  int            soft_next = 0;
  int            next_accept = 2;

  initial begin
    if (!$value$plusargs("layernorm=%s", norm_path) || !$value$plusargs("softmax=%s", soft_path)) begin
      $fatal(1, "usage: +layernorm=FILE +softmax=FILE");
    end
    load(norm_path, 1'b0, norm_count);
    load(soft_path, 1'b1, soft_count);
    scramble();

    while (norm_next < norm_count || soft_next < soft_count || beats.size() != 0) begin
      @(posedge clk);
      #0.5;
      cycle++;

      // Acceptance of the next beat, two to four cycles apart
      if (cycle == next_accept && (norm_next < norm_count || soft_next < soft_count)) begin
        beat_t beat;
        beat.accepted = cycle;
        beat.softmax  = (norm_next >= norm_count) || (soft_next < soft_count && $urandom_range(1) == 1);
        beat.valid    = $urandom_range(15) != 0;
        beat.index    = beat.softmax ? soft_next : norm_next;

        // A beat of a row without a record reuses the vector, which the next
        // beat then checks against the model
        if (!beat.valid) begin
          invalid++;
        end
        else if (beat.softmax) begin
          soft_next++;
        end
        else begin
          norm_next++;
        end
        beats.push_back(beat);
        next_accept = cycle + 2 + (($urandom_range(3) == 0) ? int'($urandom_range(2)) : 0);
      end

      // Controls and operands for the coming edge
      scramble();
      first_half  = 1'b0;
      output_next = 1'b0;
      foreach (beats[n]) begin
        if (cycle == beats[n].accepted + 1) begin
          present(beats[n]);
          first_half = 1'b1;
        end
        if (cycle == beats[n].accepted + 11) begin
          output_next = 1'b1;
        end
      end

      // Operands of the beat accepted 13 edges ago
      if (beats.size() != 0 && cycle == beats[0].accepted + 13) begin
        check(beats[0]);
        void'(beats.pop_front());
      end
    end

    if (errors != 0) begin
      $fatal(1, "FAIL lane %0d of %0d beats", errors, checked);
    end
    $display("PASS lane %0d beats, %0d layer norm and %0d softmax vectors, %0d more beats of rows without a record",
             checked, norm_count, soft_count, invalid);
    $finish;
  end

endmodule
