// ============================================================================
// slicer.sv : decision-directed slicer, QPSK to 32APSK
// ============================================================================

module slicer
  import trk_tables_pkg::*;
(
  input  logic               clk,
  input  logic               scan_en,
  input  logic               in_reset,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               in_valid,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  input  logic        [1:0]  modulation,
  input  logic        [33:0] threshold_apsk16,
  input  logic        [33:0] threshold_apsk32_inner,
  input  logic        [33:0] threshold_apsk32_outer,
  output logic               entry_valid,
  output logic               fold_valid,
  output logic               out_valid,
  output logic signed [13:0] point_i,
  output logic signed [13:0] point_q,
  output logic signed [15:0] z_i,
  output logic signed [15:0] z_q,
  output logic        [30:0] m2
);

  localparam logic [1:0] MOD_QPSK   = 2'd0;
  localparam logic [1:0] MOD_8PSK   = 2'd1;
  localparam logic [1:0] MOD_APSK16 = 2'd2;

  // Stage clocks
  logic               entry_clock_enable;
  logic               entry_clk;
  logic               fold_clock_enable;
  logic               fold_clk;
  logic               point_clock_enable;
  logic               point_clk;

  // Entry register
  logic signed [15:0] entry_i;
  logic signed [15:0] entry_q;
  logic        [14:0] entry_abs_i;
  logic        [14:0] entry_abs_q;

  // Stage 1
  logic               swap_next;
  logic        [29:0] square_i;
  logic        [29:0] square_q;
  logic        [3:0]  above_i;
  logic        [3:0]  above_q;
  logic signed [15:0] fold_i;
  logic signed [15:0] fold_q;
  logic               fold_swap;
  logic        [3:0]  fold_above;
  logic        [30:0] fold_m2;

  // Stage 2
  logic        [12:0] quadrant_i [4][16];
  logic        [12:0] quadrant_q [4][16];
  logic               beyond_apsk16;
  logic               beyond_apsk32_inner;
  logic               beyond_apsk32_outer;
  logic        [1:0]  ring;
  logic        [2:0]  outer_fold;
  logic        [2:0]  middle_fold;
  logic        [3:0]  outer_angle;
  logic        [3:0]  middle_angle;
  logic        [1:0]  inner_ring;
  logic        [12:0] point_abs_i;
  logic        [12:0] point_abs_q;

  // ==========================================================================
  // Stage clocks
  // ==========================================================================

  // Each stage loads in the cycle in which its input holds a symbol. The
  // stage registers are read only behind their valid bits.
  assign entry_clock_enable = in_valid | in_reset;
  assign fold_clock_enable  = entry_valid | in_reset;
  assign point_clock_enable = fold_valid | in_reset;

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (entry_clock_enable),
    .scan_enable (scan_en),
    .clk_gated   (entry_clk)
  );

  clock_gate u_fold_gate (
    .clk         (clk),
    .enable      (fold_clock_enable),
    .scan_enable (scan_en),
    .clk_gated   (fold_clk)
  );

  clock_gate u_point_gate (
    .clk         (clk),
    .enable      (point_clock_enable),
    .scan_enable (scan_en),
    .clk_gated   (point_clk)
  );

  // ==========================================================================
  // Entry: magnitudes limited to 15 bits
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else if (clear) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= in_valid;
    end
  end

  always_ff @(posedge entry_clk) begin
    entry_i      <= in_i;
    entry_q      <= in_q;
    entry_abs_i  <= magnitude15(in_i);
    entry_abs_q  <= magnitude15(in_q);
  end

  // ==========================================================================
  // Stage 1: octant fold, energy and angle comparisons
  // ==========================================================================

  assign swap_next = entry_abs_q > entry_abs_i;
  assign square_i  = entry_abs_i * entry_abs_i;
  assign square_q  = entry_abs_q * entry_abs_q;

  // Both orientations are compared at once, and the swap only selects.
  for (genvar b = 0; b < 4; b++) begin : g_fold
    assign above_i[b] = {1'b0, entry_abs_q, 16'b0} >= 32'(entry_abs_i) * 32'(ANGLE_THRESHOLD[b]);
    assign above_q[b] = {1'b0, entry_abs_i, 16'b0} >= 32'(entry_abs_q) * 32'(ANGLE_THRESHOLD[b]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_valid <= 1'b0;
    end else if (clear) begin
      fold_valid <= 1'b0;
    end else begin
      fold_valid <= entry_valid;
    end
  end

  always_ff @(posedge fold_clk) begin
    fold_i      <= entry_i;
    fold_q      <= entry_q;
    fold_swap   <= swap_next;
    fold_above  <= swap_next ? above_q : above_i;
    fold_m2     <= 31'(square_i) + 31'(square_q);
  end

  // ==========================================================================
  // Stage 2: ring, folded index and unit point
  // ==========================================================================

  // First-quadrant points, mirrored into the other quadrants by sign
  // The folded angle runs 0 .. 12. Entries 13 .. 15 are never read and are
  // tied to zero so that the index range is a power of two.
  for (genvar a = 0; a < 16; a++) begin : g_point
    for (genvar r = 0; r < 4; r++) begin : g_ring
      assign quadrant_i[r][a] = (a < 13) ? UNIT_I[r][a][12:0] : 13'd0;
      assign quadrant_q[r][a] = (a < 13) ? UNIT_Q[r][a][12:0] : 13'd0;
    end
  end

  // Ring against the amplitude thresholds
  assign beyond_apsk16       = {3'b0, fold_m2} >= threshold_apsk16;
  assign beyond_apsk32_inner = {3'b0, fold_m2} >= threshold_apsk32_inner;
  assign beyond_apsk32_outer = {3'b0, fold_m2} >= threshold_apsk32_outer;

  always_comb begin
    case (modulation)
      MOD_QPSK, MOD_8PSK: ring = RING_OUTER;
      MOD_APSK16:         ring = beyond_apsk16 ? RING_OUTER : RING_APSK16_INNER;
      default: begin
        if (beyond_apsk32_outer) begin
          ring = RING_OUTER;
        end else if (beyond_apsk32_inner) begin
          ring = RING_APSK32_MIDDLE;
        end else begin
          ring = RING_APSK32_INNER;
        end
      end
    endcase
  end

  // Folded index of each candidate ring
  // fold_above holds the comparisons at 11.25, 22.5, 30 and 33.75 degrees.
  always_comb begin
    case (modulation)
      MOD_QPSK:   outer_fold = 3'd6;
      MOD_8PSK:   outer_fold = fold_above[1] ? 3'd6 : 3'd0;
      MOD_APSK16: outer_fold = fold_above[2] ? 3'd6 : 3'd2;
      default:    outer_fold = fold_above[3] ? 3'd6 : (fold_above[0] ? 3'd3 : 3'd0);
    endcase
  end

  assign middle_fold  = fold_above[2] ? 3'd6 : 3'd2;
  assign outer_angle  = fold_swap ? 4'd12 - 4'(outer_fold) : 4'(outer_fold);
  assign middle_angle = fold_swap ? 4'd12 - 4'(middle_fold) : 4'(middle_fold);
  assign inner_ring   = (modulation == MOD_APSK16) ? RING_APSK16_INNER : RING_APSK32_INNER;

  always_comb begin
    case (ring)
      RING_OUTER: begin
        point_abs_i = quadrant_i[RING_OUTER][outer_angle];
        point_abs_q = quadrant_q[RING_OUTER][outer_angle];
      end
      RING_APSK32_MIDDLE: begin
        point_abs_i = quadrant_i[RING_APSK32_MIDDLE][middle_angle];
        point_abs_q = quadrant_q[RING_APSK32_MIDDLE][middle_angle];
      end
      default: begin
        point_abs_i = quadrant_i[inner_ring][6];
        point_abs_q = quadrant_q[inner_ring][6];
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (clear) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= fold_valid;
    end
  end

  always_ff @(posedge point_clk) begin
    point_i <= apply_sign(point_abs_i, fold_i[15]);
    point_q <= apply_sign(point_abs_q, fold_q[15]);
    z_i     <= fold_i;
    z_q     <= fold_q;
    m2      <= fold_m2;
  end

  // ==========================================================================
  // Functions
  // ==========================================================================

  function automatic logic [14:0] magnitude15(input logic signed [15:0] value);
    if (value == 16'sh8000) begin
      return 15'h7FFF;
    end else if (value[15]) begin
      return 15'(-value);
    end else begin
      return value[14:0];
    end
  endfunction

  function automatic logic signed [13:0] apply_sign(input logic [12:0] magnitude, input logic negative);
    logic signed [13:0] wide;
    wide = signed'({1'b0, magnitude});
    return negative ? -wide : wide;
  endfunction

endmodule
