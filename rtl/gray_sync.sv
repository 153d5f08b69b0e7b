// ============================================================================
// gray_sync.sv : Gray-coded count synchroniser with binary output
// ============================================================================

module gray_sync #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] gray_in,
  output logic [WIDTH-1:0] binary
);

  logic [WIDTH-1:0] gray_synced;

  // One synchroniser per bit
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sync_bit u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (gray_in[i]),
      .q     (gray_synced[i])
    );
  end

  // Gray to binary
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      binary[i] = ^(gray_synced >> i);
    end
  end

endmodule
