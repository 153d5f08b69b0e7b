// ============================================================================
// amp_tracker.sv : symbol amplitude tracker and ring thresholds
// ============================================================================

module amp_tracker
  import trk_tables_pkg::*;
(
  input  logic               clk,
  input  logic               scan_en,
  input  logic               in_reset,
  input  logic               rst_n,
  input  logic               clear,
  input  logic        [15:0] amp_init,
  input  logic        [3:0]  amp_shift,
  input  logic        [1:0]  modulation,
  input  logic               in_valid,
  input  logic        [30:0] in_m2,
  output logic        [15:0] amp,
  output logic        [33:0] threshold_apsk16,
  output logic        [33:0] threshold_apsk32_inner,
  output logic        [33:0] threshold_apsk32_outer
);

  logic               load_pending;
  logic               restart;
  logic        [46:0] scaled [4];
  logic        [32:0] scaled_limited;
  logic        [31:0] sample;
  logic               sample_valid;
  logic        [31:0] init_square;
  logic        [31:0] ring_square;
  logic signed [32:0] square_error;
  logic signed [32:0] square_step;
  logic signed [33:0] square_sum;
  logic        [3:0]  round_phase;
  logic               round_end;
  logic        [31:0] radicand;
  logic        [1:0]  radicand_pair;
  logic        [16:0] remainder;
  logic        [15:0] root;
  logic        [18:0] remainder_shifted;
  logic        [17:0] subtrahend;
  logic               root_bit;
  logic        [16:0] remainder_next;
  logic        [27:0] bound_product_apsk16;
  logic        [27:0] bound_product_apsk32_inner;
  logic        [27:0] bound_product_apsk32_outer;
  logic        [15:0] bound_apsk16;
  logic        [14:0] bound_apsk32_inner;
  logic        [15:0] bound_apsk32_outer;
  logic signed [33:0] square_apsk16;
  logic signed [33:0] square_apsk32_inner;
  logic signed [33:0] square_apsk32_outer;
  logic               amp_load;
  logic        [2:0]  amp_moved;
  logic               sample_clock_enable;
  logic               sample_clk;
  logic               square_load;
  logic               square_clock_enable;
  logic               square_clk;
  logic               amp_clock_enable;
  logic               amp_clk;
  logic               bound_clock_enable;
  logic               bound_clk;

  // A reset is followed by one clear cycle, so that amp takes the
  // programmed start value even when the receiver stays enabled.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending <= 1'b1;
    end else begin
      load_pending <= 1'b0;
    end
  end

  assign restart     = clear | load_pending;
  assign init_square = amp_init * amp_init;

  // ==========================================================================
  // Outer-ring square from the symbol energy
  // ==========================================================================

  // Energy scaled by the constellation's outer square over its mean energy
  for (genvar k = 0; k < 4; k++) begin : g_scale
    assign scaled[k] = 47'(in_m2) * 47'(ENERGY_SCALE[k]);
  end

  assign scaled_limited = 33'(scaled[modulation] >> 14);

  assign sample_clock_enable = in_valid | in_reset;

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample_clock_enable),
    .scan_enable (scan_en),
    .clk_gated   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample <= scaled_limited[32] ? 32'hFFFF_FFFF : scaled_limited[31:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else if (clear) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= in_valid;
    end
  end

  // First-order average
  // The sum lies between the old square and the sample, so it never leaves
  // the 32-bit range. The limit only guards the arithmetic.
  assign square_error = signed'({1'b0, sample}) - signed'({1'b0, ring_square});
  assign square_step  = square_error >>> amp_shift;
  assign square_sum   = signed'({2'b0, ring_square}) + 34'(square_step);

  assign square_load         = restart | sample_valid;
  assign square_clock_enable = square_load | in_reset;

  clock_gate u_square_gate (
    .clk         (clk),
    .enable      (square_clock_enable),
    .scan_enable (scan_en),
    .clk_gated   (square_clk)
  );

  always_ff @(posedge square_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_square <= '0;
    end else if (restart) begin
      ring_square <= init_square;
    end else if (sample_valid) begin
      ring_square <= square_sum[33] ? 32'd0 : (square_sum[32] ? 32'hFFFF_FFFF : square_sum[31:0]);
    end
  end

  // ==========================================================================
  // Square root, one bit per cycle in rounds of 16 cycles
  // ==========================================================================

  // A clear starts a round with the square of the start value, so the first
  // round after it gives amp = AMP_CTRL.INIT again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_phase <= '0;
    end else if (restart) begin
      round_phase <= '0;
    end else begin
      round_phase <= round_phase + 4'd1;
    end
  end

  assign round_end = (round_phase == 4'd15);

  // Restoring step on the next two radicand bits
  assign radicand_pair     = radicand[5'(30 - 2 * round_phase) +: 2];
  assign remainder_shifted = {remainder, radicand_pair};
  assign subtrahend        = {root, 2'b01};
  assign root_bit          = remainder_shifted >= 19'(subtrahend);
  assign remainder_next    = root_bit ? 17'(remainder_shifted - 19'(subtrahend)) : 17'(remainder_shifted);

  always_ff @(posedge clk) begin
    if (restart || round_end) begin
      remainder <= '0;
      root      <= '0;
    end else begin
      remainder <= remainder_next;
      root      <= {root[14:0], root_bit};
    end
  end

  // amp and the next radicand load together at the end of a round
  assign amp_load         = restart | round_end;
  assign amp_clock_enable = amp_load | in_reset;

  clock_gate u_amp_gate (
    .clk         (clk),
    .enable      (amp_clock_enable),
    .scan_enable (scan_en),
    .clk_gated   (amp_clk)
  );

  always_ff @(posedge amp_clk or negedge rst_n) begin
    if (!rst_n) begin
      amp      <= '0;
      radicand <= '0;
    end else if (restart) begin
      amp      <= amp_init;
      radicand <= init_square;
    end else if (round_end) begin
      amp      <= {root[14:0], root_bit};
      radicand <= ring_square;
    end
  end

  // ==========================================================================
  // Ring thresholds, three cycles behind amp
  // ==========================================================================

  // The slicer reads the thresholds in every cycle, so each stage loads in
  // the cycle after its input may have changed, and holds exactly what a
  // free-running stage would. The bits start set so that every stage also
  // loads in the first cycles after reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      amp_moved <= '1;
    end else begin
      amp_moved <= {amp_moved[1:0], amp_load};
    end
  end

  assign bound_clock_enable = amp_moved[0] | in_reset;

  clock_gate u_bound_gate (
    .clk         (clk),
    .enable      (bound_clock_enable),
    .scan_enable (scan_en),
    .clk_gated   (bound_clk)
  );

  assign bound_product_apsk16       = 28'(amp) * 28'(BOUNDARY_APSK16);
  assign bound_product_apsk32_inner = 28'(amp) * 28'(BOUNDARY_APSK32_INNER);
  assign bound_product_apsk32_outer = 28'(amp) * 28'(BOUNDARY_APSK32_OUTER);

  always_ff @(posedge bound_clk) begin
    bound_apsk16       <= 16'(bound_product_apsk16 >> 12);
    bound_apsk32_inner <= 15'(bound_product_apsk32_inner >> 12);
    bound_apsk32_outer <= 16'(bound_product_apsk32_outer >> 12);
  end

  mult_2stage #(.A_WIDTH(17), .B_WIDTH(17)) u_square_apsk16 (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_reset  (in_reset),
    .part_load (amp_moved[1]),
    .sum_load  (amp_moved[2]),
    .a         ({1'b0, bound_apsk16}),
    .b         ({1'b0, bound_apsk16}),
    .p         (square_apsk16)
  );

  mult_2stage #(.A_WIDTH(17), .B_WIDTH(17)) u_square_apsk32_inner (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_reset  (in_reset),
    .part_load (amp_moved[1]),
    .sum_load  (amp_moved[2]),
    .a         ({2'b0, bound_apsk32_inner}),
    .b         ({2'b0, bound_apsk32_inner}),
    .p         (square_apsk32_inner)
  );

  mult_2stage #(.A_WIDTH(17), .B_WIDTH(17)) u_square_apsk32_outer (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_reset  (in_reset),
    .part_load (amp_moved[1]),
    .sum_load  (amp_moved[2]),
    .a         ({1'b0, bound_apsk32_outer}),
    .b         ({1'b0, bound_apsk32_outer}),
    .p         (square_apsk32_outer)
  );

  assign threshold_apsk16       = unsigned'(square_apsk16);
  assign threshold_apsk32_inner = unsigned'(square_apsk32_inner);
  assign threshold_apsk32_outer = unsigned'(square_apsk32_outer);

endmodule
