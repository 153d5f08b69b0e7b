// ============================================================================
// fir_channel.sv : one real matched-filter FIR
// ============================================================================

module fir_channel #(
  parameter int TAPS = trk_pkg::MF_TAPS
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     shift,
  input  logic signed [9:0]        sample,
  input  logic        [TAPS*12-1:0] coef,
  output logic signed [23:0]       y
);

  localparam int SUM_WIDTH = 22 + $clog2(TAPS);

  logic signed [9:0]           taps     [TAPS];
  logic signed [21:0]          products [TAPS];
  logic signed [SUM_WIDTH-1:0] total;

  // Tap line, newest sample in taps[0]
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < TAPS; k++) begin
        taps[k] <= '0;
      end
    end else if (shift) begin
      taps[0] <= sample;
      for (int k = 1; k < TAPS; k++) begin
        taps[k] <= taps[k-1];
      end
    end
  end

  // Products
  always_ff @(posedge clk) begin
    for (int k = 0; k < TAPS; k++) begin
      products[k] <= taps[k] * $signed(coef[12*k +: 12]);
    end
  end

  // Sum
  always_comb begin
    total = '0;
    for (int k = 0; k < TAPS; k++) begin
      total = total + SUM_WIDTH'(products[k]);
    end
  end

  always_ff @(posedge clk) begin
    y <= 24'(total >>> 1);
  end

endmodule
