// ============================================================================
// decision_queue.sv : decision queue and head alignment against the window
// ============================================================================

module decision_queue (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               in_reset,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               dec_valid,
  input  logic        [15:0] dec_base,
  input  logic        [9:0]  dec_mu,
  input  logic signed [13:0] dec_cos,
  input  logic signed [13:0] dec_sin,
  input  logic signed [16:0] dec_q_i,
  input  logic signed [16:0] dec_q_q,
  input  logic        [30:0] dec_m2,
  input  logic               window_valid,
  input  logic        [15:0] window_base,
  output logic               fire,
  output logic        [9:0]  head_mu,
  output logic signed [13:0] head_cos,
  output logic signed [13:0] head_sin,
  output logic signed [16:0] head_q_i,
  output logic signed [16:0] head_q_q,
  output logic        [30:0] head_m2,
  output logic        [15:0] align_drops
);

  localparam int DEPTH   = trk_pkg::QUEUE_DEPTH;
  localparam int POINTER = $clog2(DEPTH);

  typedef struct packed {
    logic        [15:0] base;
    logic        [9:0]  mu;
    logic signed [13:0] cos_value;
    logic signed [13:0] sin_value;
    logic signed [16:0] q_i;
    logic signed [16:0] q_q;
    logic        [30:0] m2;
  } entry_t;

  entry_t             entries [DEPTH];
  entry_t             incoming_entry;
  entry_t             head;
  logic [POINTER-1:0] read_pointer;
  logic [POINTER-1:0] write_pointer;
  logic [POINTER:0]   count;
  logic               cleared;
  logic               incoming;
  logic               stored_full;
  logic               full_drop;
  logic               accepted;
  logic               head_stored;
  logic               head_valid;
  logic signed [15:0] delta;
  logic               compare;
  logic               discard;
  logic               pop;
  logic               pop_stored;
  logic               push_stored;
  logic        [16:0] drops_sum;

  assign incoming_entry = '{
    base:      dec_base,
    mu:        dec_mu,
    cos_value: dec_cos,
    sin_value: dec_sin,
    q_i:       dec_q_i,
    q_q:       dec_q_q,
    m2:        dec_m2
  };

  // The carrier loop's output register is the entry written at the end of d + 1.
  // An entry presented after a clear cycle belongs to the flushed contents.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cleared <= 1'b0;
    end else begin
      cleared <= clear;
    end
  end

  // The stored count already shows the head that left at the entry's edge, so
  // that slot is free for the entry.
  assign incoming    = dec_valid && !cleared;
  assign stored_full = count == (POINTER+1)'(DEPTH);
  assign full_drop   = incoming && stored_full;
  assign accepted    = incoming && !stored_full;

  // Head, taken from the incoming entry while nothing is stored
  assign head_stored = count != '0;
  assign head_valid  = head_stored || accepted;
  assign head        = head_stored ? entries[read_pointer] : incoming_entry;

  assign head_mu  = head.mu;
  assign head_cos = head.cos_value;
  assign head_sin = head.sin_value;
  assign head_q_i = head.q_i;
  assign head_q_q = head.q_q;
  assign head_m2  = head.m2;

  // Head against the window base
  assign delta   = head.base - window_base;
  assign compare = window_valid && head_valid;
  assign fire    = compare && delta == '0;
  assign discard = compare && delta < 0;
  assign pop     = fire || discard;

  assign pop_stored  = pop && head_stored;
  assign push_stored = accepted && !(pop && !head_stored);

  // Storage
  // Entry clocks
  // Each entry has a gate of its own, open for an accepted decision while the
  // write pointer is on it. An entry also loads when the decision is accepted
  // and fired in the same cycle with the queue empty, and the pointer does
  // not move: that slot is free and is not read until it is written again.
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic entry_clock_enable;
    logic entry_clk;

    assign entry_clock_enable = (accepted && write_pointer == POINTER'(k)) || in_reset;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_clock_enable),
      .scan_enable (scan_en),
      .clk_gated   (entry_clk)
    );

    entry_t stored;

    always_ff @(posedge entry_clk) begin
      stored <= incoming_entry;
    end

    assign entries[k] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else if (clear) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      read_pointer  <= read_pointer + POINTER'(pop_stored);
      write_pointer <= write_pointer + POINTER'(push_stored);
      count         <= count + (POINTER+1)'(push_stored) - (POINTER+1)'(pop_stored);
    end
  end

  // Drop counter
  assign drops_sum = 17'(align_drops) + 17'(discard) + 17'(full_drop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_drops <= '0;
    end else if (drops_sum[16]) begin
      align_drops <= '1;
    end else begin
      align_drops <= drops_sum[15:0];
    end
  end

endmodule
