// ============================================================================
// gray_sync.sv : Gray-coded count synchroniser with binary output
// ============================================================================

// The two registers have no reset. They follow the count in every cycle, so
// a reset of the reading domain alone leaves the value read intact.
module gray_sync #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] gray_in,
  output logic [WIDTH-1:0] binary
);

  logic [WIDTH-1:0] gray_meta;
  logic [WIDTH-1:0] gray_synced;

  // Two registers per bit
  always_ff @(posedge clk) begin
    gray_meta   <= gray_in;
    gray_synced <= gray_meta;
  end

  // Gray to binary
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      binary[i] = ^(gray_synced >> i);
    end
  end

endmodule
