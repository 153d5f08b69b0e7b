// ============================================================================
// clock_alternation.sv : core clock that changes in every formal step
// ============================================================================

// With multiclock on, a step may leave the clock where it is. Such steps
// change no register, and they keep k-induction from seeing history, so the
// induction task takes the clock to change in every step.
module clock_alternation (
  input wire clk
);

  reg previous;
  reg checked = 1'b0;

  always @($global_clock) begin
    previous <= clk;
    checked  <= 1'b1;
  end

  always @* begin
    if (checked) assume (clk != previous);
  end

endmodule
