// ============================================================================
// event_counter.sv : 16-bit saturating event counter in Gray code
// ============================================================================

// The binary count steps the Gray register, which alone is read from other
// clock domains. It changes one bit per event, so a reader sees either the
// old or the new count.
module event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        event_pulse,
  output logic [15:0] count_gray
);

  logic [15:0] count;
  logic [15:0] count_next;

  assign count_next = count + 16'd1;

  // Count and saturate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count      <= 16'h0000;
      count_gray <= 16'h0000;
    end else if (clear) begin
      count      <= 16'h0000;
      count_gray <= 16'h0000;
    end else if (event_pulse && count != 16'hFFFF) begin
      count      <= count_next;
      count_gray <= count_next ^ (count_next >> 1);
    end
  end

endmodule
