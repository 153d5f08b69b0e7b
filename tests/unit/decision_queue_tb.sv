// ============================================================================
// decision_queue_tb.sv : queue order, firing, discards, drops and clears
// ============================================================================

`timescale 1ns/1ps

module decision_queue_tb;

  localparam int CYCLES = 100000;
  localparam int DEPTH  = trk_pkg::QUEUE_DEPTH;

  typedef struct packed {
    logic        [15:0] base;
    logic        [9:0]  mu;
    logic signed [13:0] cos_value;
    logic signed [13:0] sin_value;
    logic signed [16:0] q_i;
    logic signed [16:0] q_q;
    logic        [30:0] m2;
  } entry_t;

  logic               clk;
  logic               rst_n;
  logic               clear;
  logic               dec_valid;
  entry_t             dec;
  logic               window_valid;
  logic        [15:0] window_base;
  logic               fire;
  logic        [9:0]  head_mu;
  logic signed [13:0] head_cos;
  logic signed [13:0] head_sin;
  logic signed [16:0] head_q_i;
  logic signed [16:0] head_q_q;
  logic        [30:0] head_m2;
  logic        [15:0] align_drops;

  // Reference state
  entry_t             model_stored [$];
  logic               model_cleared;
  int                 model_drops;
  logic               model_fire;
  entry_t             model_head;
  int                 errors;
  int                 fires;
  int                 discards;
  int                 full_drops;

  initial begin
    clk = 1'b0;
    forever #6.6665 clk = !clk;
  end

  decision_queue dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .dec_valid    (dec_valid),
    .dec_base     (dec.base),
    .dec_mu       (dec.mu),
    .dec_cos      (dec.cos_value),
    .dec_sin      (dec.sin_value),
    .dec_q_i      (dec.q_i),
    .dec_q_q      (dec.q_q),
    .dec_m2       (dec.m2),
    .window_valid (window_valid),
    .window_base  (window_base),
    .fire         (fire),
    .head_mu      (head_mu),
    .head_cos     (head_cos),
    .head_sin     (head_sin),
    .head_q_i     (head_q_i),
    .head_q_q     (head_q_q),
    .head_m2      (head_m2),
    .align_drops  (align_drops)
  );

  // Reference of the cycle in progress: the entry presented by the carrier
  // loop was written at the previous edge, so a slot freed at that edge counts.
  task automatic evaluate_model(output logic pop, output logic accepted);
    logic             incoming;
    logic             head_valid;
    logic signed [15:0] delta;
    incoming   = dec_valid && !model_cleared;
    accepted   = incoming && model_stored.size() < DEPTH;
    head_valid = model_stored.size() != 0 || accepted;
    model_head = model_stored.size() != 0 ? model_stored[0] : dec;
    delta      = model_head.base - window_base;
    model_fire = window_valid && head_valid && delta == 0;
    pop        = window_valid && head_valid && delta < 0;
    if (incoming && !accepted) begin
      full_drops++;
      model_drops++;
    end
    if (pop) begin
      discards++;
      model_drops++;
    end
    pop = pop || model_fire;
  endtask

  task automatic step_model(logic pop, logic accepted);
    if (pop && model_stored.size() != 0) begin
      void'(model_stored.pop_front());
    end else if (pop) begin
      accepted = 1'b0;
    end
    if (accepted) begin
      model_stored.push_back(dec);
    end
    if (clear) begin
      model_stored.delete();
    end
    model_cleared = clear;
  endtask

  task automatic check();
    if (fire != model_fire) begin
      $display("FAIL at %0t: fire %0b, expected %0b", $time, fire, model_fire);
      errors++;
    end else if (fire) begin
      fires++;
      if (head_mu != model_head.mu || head_cos != model_head.cos_value
          || head_sin != model_head.sin_value || head_q_i != model_head.q_i
          || head_q_q != model_head.q_q || head_m2 != model_head.m2) begin
        $display("FAIL at %0t: fired entry differs", $time);
        errors++;
      end
    end
  endtask

  initial begin
    int   window_percent;
    int   decision_percent;
    logic pop;
    logic accepted;
    logic [15:0] next_base;
    errors        = 0;
    fires         = 0;
    discards      = 0;
    full_drops    = 0;
    model_drops   = 0;
    model_cleared = 1'b0;
    rst_n         = 1'b0;
    clear         = 1'b0;
    dec_valid     = 1'b0;
    dec           = '0;
    window_valid  = 1'b0;
    window_base   = 16'hFF80;
    next_base     = 16'hFF90;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // Phases: steady flow, stalled windows that fill the queue, late decisions
      if (cycle % 2500 == 0) begin
        window_percent   = (cycle / 2500) % 4 == 1 ? 3 : $urandom_range(100, 40);
        decision_percent = $urandom_range(60, 10);
      end
      @(negedge clk);
      if (window_valid) begin
        window_base = window_base + 16'd1;
      end
      window_valid = $urandom_range(99, 0) < window_percent;
      dec_valid    = $urandom_range(99, 0) < decision_percent;
      if (dec_valid) begin
        // Bases mostly ahead of the window and increasing, sometimes behind it
        if ($urandom_range(49, 0) == 0) begin
          next_base = window_base - 16'($urandom_range(5, 1));
        end else if (signed'(next_base - window_base) < 0) begin
          next_base = window_base + 16'($urandom_range(12, 0));
        end else begin
          next_base = next_base + 16'($urandom_range(3, 0));
        end
        dec.base      = next_base;
        dec.mu        = 10'($urandom);
        dec.cos_value = 14'($urandom);
        dec.sin_value = 14'($urandom);
        dec.q_i       = 17'($urandom);
        dec.q_q       = 17'($urandom);
        dec.m2        = 31'($urandom);
      end else begin
        dec = entry_t'({$urandom, $urandom, $urandom, $urandom});
      end
      clear = $urandom_range(1499, 0) < 2;
      #1;
      evaluate_model(pop, accepted);
      check();
      @(posedge clk);
      step_model(pop, accepted);
      #1;
      if (32'(align_drops) != model_drops) begin
        $display("FAIL at %0t: drops %0d, expected %0d", $time, align_drops, model_drops);
        errors++;
      end
    end

    $display("decision_queue_tb: %0d fires, %0d discards, %0d full drops, %0d errors", fires,
             discards, full_drops, errors);
    if (errors != 0 || fires < 1000 || discards < 100 || full_drops < 100) begin
      $fatal(1, "decision_queue_tb failed");
    end
    $finish;
  end

endmodule
