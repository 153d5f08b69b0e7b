// ============================================================================
// fir_channel.sv : one real matched-filter FIR
// ============================================================================

module fir_channel #(
  parameter int TAPS = trk_pkg::MF_TAPS
) (
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     in_reset,
  input  logic                     rst_n,
  input  logic                     shift,
  input  logic                     product_valid,
  input  logic                     total_valid,
  input  logic signed [9:0]        sample,
  input  logic        [TAPS*12-1:0] coef,
  output logic signed [23:0]       y
);

  localparam int SUM_WIDTH = 22 + $clog2(TAPS);

  logic                        tap_clock_enable;
  logic                        tap_clk;
  logic                        product_clock_enable;
  logic                        product_clk;
  logic                        output_clock_enable;
  logic                        output_clk;
  logic signed [9:0]           taps     [TAPS];
  logic signed [21:0]          products [TAPS];
  logic signed [SUM_WIDTH-1:0] total;

  // Stage clocks
  // The products and the output load only in the cycle after their inputs
  // took a new sample. Nothing reads them in between, and a coefficient write
  // reaches the next sample in its product cycle as it did before.
  assign tap_clock_enable     = shift | in_reset;
  assign product_clock_enable = product_valid | in_reset;
  assign output_clock_enable  = total_valid | in_reset;

  clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (tap_clock_enable),
    .scan_enable (scan_en),
    .clk_gated   (tap_clk)
  );

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_clock_enable),
    .scan_enable (scan_en),
    .clk_gated   (product_clk)
  );

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_clock_enable),
    .scan_enable (scan_en),
    .clk_gated   (output_clk)
  );

  // Tap line, newest sample in taps[0]
  // The shift condition stays, because the gate also opens in the first
  // cycle after reset, when the taps must hold.
  always_ff @(posedge tap_clk or negedge rst_n) begin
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
  always_ff @(posedge product_clk) begin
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

  always_ff @(posedge output_clk) begin
    y <= 24'(total >>> 1);
  end

endmodule
