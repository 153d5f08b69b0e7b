// ============================================================================
// reset_sync.sv : reset synchroniser with scan bypass
// ============================================================================

// Both registers sample the port level, so the domain enters and leaves reset
// on its own clock edges. The clock must run for the reset to take effect.
// While hold is 1 in operation, the domain stays in reset at the next edge.
module reset_sync (
  input  logic clk,
  input  logic rst_port_n,
  input  logic scan_mode,
  input  logic hold,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_port_n;
    stage2 <= stage1 & ~hold;
  end

  assign rst_n = scan_mode ? rst_port_n : stage2;

endmodule
