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
  input  logic               in_valid,
  input  logic        [1:0]  in_ring,
  input  logic signed [15:0] z_i,
  input  logic signed [15:0] z_q,
  input  logic signed [13:0] direction_i,
  input  logic signed [13:0] direction_q,
  output logic        [15:0] amp,
  output logic        [33:0] threshold_apsk16,
  output logic        [33:0] threshold_apsk32_inner,
  output logic        [33:0] threshold_apsk32_outer
);

  logic               load_pending;
  logic        [2:0]  valid_pipe;
  logic signed [29:0] product_i;
  logic signed [29:0] product_q;
  logic        [1:0]  ring_1;
  logic        [1:0]  ring_2;
  logic signed [30:0] projection;
  logic signed [17:0] projection_scaled;
  logic        [15:0] projection_limited;
  logic        [15:0] radial;
  logic        [30:0] gained_outer;
  logic        [30:0] gained_apsk16_inner;
  logic        [30:0] gained_apsk32_middle;
  logic        [30:0] gained_apsk32_inner;
  logic        [30:0] gained;
  logic        [18:0] gained_scaled;
  logic        [15:0] target;
  logic signed [16:0] error;
  logic signed [16:0] error_scaled;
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
  logic               projection_clock_enable;
  logic               projection_clk;
  logic               radial_clock_enable;
  logic               radial_clk;
  logic               target_clock_enable;
  logic               target_clk;
  logic               amp_clock_enable;
  logic               amp_clk;
  logic               bound_clock_enable;
  logic               bound_clk;

  // ==========================================================================
  // Amplitude update
  // ==========================================================================

  // Stage clocks
  // Each stage loads in the cycle in which its input holds a decision, and
  // is read only behind the valid bits.
  assign projection_clock_enable = in_valid | in_reset;
  assign radial_clock_enable     = valid_pipe[0] | in_reset;
  assign target_clock_enable     = valid_pipe[1] | in_reset;

  clock_gate u_projection_gate (
    .clk         (clk),
    .enable      (projection_clock_enable),
    .scan_enable (scan_en),
    .clk_gated   (projection_clk)
  );

  clock_gate u_radial_gate (
    .clk         (clk),
    .enable      (radial_clock_enable),
    .scan_enable (scan_en),
    .clk_gated   (radial_clk)
  );

  clock_gate u_target_gate (
    .clk         (clk),
    .enable      (target_clock_enable),
    .scan_enable (scan_en),
    .clk_gated   (target_clk)
  );

  // Projection on the decided direction
  always_ff @(posedge projection_clk) begin
    product_i <= z_i * direction_i;
    product_q <= z_q * direction_q;
    ring_1    <= in_ring;
  end

  assign projection        = 31'(product_i) + 31'(product_q);
  assign projection_scaled = 18'(projection >>> 13);
  assign projection_limited = projection_scaled[17] ? 16'd0 :
                              (projection_scaled[16] ? 16'hFFFF : projection_scaled[15:0]);

  always_ff @(posedge radial_clk) begin
    radial <= projection_limited;
    ring_2 <= ring_1;
  end

  // Ring gain, products by each constant in parallel
  assign gained_outer         = 31'(radial) * 31'(RING_GAIN[RING_OUTER]);
  assign gained_apsk16_inner  = 31'(radial) * 31'(RING_GAIN[RING_APSK16_INNER]);
  assign gained_apsk32_middle = 31'(radial) * 31'(RING_GAIN[RING_APSK32_MIDDLE]);
  assign gained_apsk32_inner  = 31'(radial) * 31'(RING_GAIN[RING_APSK32_INNER]);

  always_comb begin
    case (ring_2)
      RING_OUTER:         gained = gained_outer;
      RING_APSK16_INNER:  gained = gained_apsk16_inner;
      RING_APSK32_MIDDLE: gained = gained_apsk32_middle;
      default:            gained = gained_apsk32_inner;
    endcase
  end

  assign gained_scaled = 19'(gained >> 12);

  always_ff @(posedge target_clk) begin
    target <= (gained_scaled > 19'd65535) ? 16'hFFFF : 16'(gained_scaled);
  end

  // First-order tracking
  assign error        = signed'({1'b0, target}) - signed'({1'b0, amp});
  assign error_scaled = error >>> amp_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else if (clear) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], in_valid};
    end
  end

  // A reset is followed by one clear cycle, so that amp takes the
  // programmed start value even when the receiver stays enabled.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending <= 1'b1;
    end else begin
      load_pending <= 1'b0;
    end
  end

  // The update keeps its own condition, because the gate also opens in the
  // first cycle after reset.
  assign amp_load         = clear | load_pending | valid_pipe[2];
  assign amp_clock_enable = amp_load | in_reset;

  clock_gate u_amp_gate (
    .clk         (clk),
    .enable      (amp_clock_enable),
    .scan_enable (scan_en),
    .clk_gated   (amp_clk)
  );

  always_ff @(posedge amp_clk or negedge rst_n) begin
    if (!rst_n) begin
      amp <= '0;
    end else if (clear || load_pending) begin
      amp <= amp_init;
    end else if (valid_pipe[2]) begin
      amp <= 16'(signed'({1'b0, amp}) + error_scaled);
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
