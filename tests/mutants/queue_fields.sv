// ============================================================================
// queue_fields.sv : decision queue, decision fields free behind a low valid
// ============================================================================

// Two decision queues on the same control inputs. The decision fields of
// the two copies are equal while dec_valid is 1 and free otherwise, as
// carrier_flags.sby leaves them, and the window bases are equal while
// window_valid is 1 and free otherwise, as index_flags.sby leaves them. Both
// copies must give the same fire and drop count in every cycle, and the same
// head fields whenever fire is 1. The FREE task drops both assumptions and
// must fail.
module queue_fields (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               dec_valid,
  input  logic        [15:0] rtl_base,
  input  logic        [9:0]  rtl_mu,
  input  logic signed [13:0] rtl_cos,
  input  logic signed [13:0] rtl_sin,
  input  logic signed [16:0] rtl_q_i,
  input  logic signed [16:0] rtl_q_q,
  input  logic        [30:0] rtl_m2,
  input  logic        [15:0] other_base,
  input  logic        [9:0]  other_mu,
  input  logic signed [13:0] other_cos,
  input  logic signed [13:0] other_sin,
  input  logic signed [16:0] other_q_i,
  input  logic signed [16:0] other_q_q,
  input  logic        [30:0] other_m2,
  input  logic               window_valid,
  input  logic        [15:0] rtl_window_base,
  input  logic        [15:0] other_window_base
);
  logic active;
  logic in_reset;

  // Domain state for the clock gates, as in trk_core
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) active <= 1'b0;
    else active <= 1'b1;
  end

  assign in_reset = !active;

  logic               rtl_fire;
  logic        [9:0]  rtl_head_mu;
  logic signed [13:0] rtl_head_cos;
  logic signed [13:0] rtl_head_sin;
  logic signed [16:0] rtl_head_q_i;
  logic signed [16:0] rtl_head_q_q;
  logic        [30:0] rtl_head_m2;
  logic        [15:0] rtl_drops;
  logic               other_fire;
  logic        [9:0]  other_head_mu;
  logic signed [13:0] other_head_cos;
  logic signed [13:0] other_head_sin;
  logic signed [16:0] other_head_q_i;
  logic signed [16:0] other_head_q_q;
  logic        [30:0] other_head_m2;
  logic        [15:0] other_drops;

  decision_queue u_rtl (
    .clk, .scan_en (1'b0), .in_reset, .rst_n, .clear, .dec_valid, .dec_base (rtl_base), .dec_mu (rtl_mu),
    .dec_cos (rtl_cos), .dec_sin (rtl_sin), .dec_q_i (rtl_q_i), .dec_q_q (rtl_q_q), .dec_m2 (rtl_m2),
    .window_valid, .window_base (rtl_window_base), .fire (rtl_fire), .head_mu (rtl_head_mu), .head_cos (rtl_head_cos),
    .head_sin (rtl_head_sin), .head_q_i (rtl_head_q_i), .head_q_q (rtl_head_q_q), .head_m2 (rtl_head_m2),
    .align_drops (rtl_drops)
  );

  decision_queue u_other (
    .clk, .scan_en (1'b0), .in_reset, .rst_n, .clear, .dec_valid, .dec_base (other_base), .dec_mu (other_mu),
    .dec_cos (other_cos), .dec_sin (other_sin), .dec_q_i (other_q_i), .dec_q_q (other_q_q), .dec_m2 (other_m2),
    .window_valid, .window_base (other_window_base), .fire (other_fire), .head_mu (other_head_mu), .head_cos (other_head_cos),
    .head_sin (other_head_sin), .head_q_i (other_head_q_i), .head_q_q (other_head_q_q),
    .head_m2 (other_head_m2), .align_drops (other_drops)
  );

  logic fields_equal;
  logic head_equal;

  assign fields_equal = rtl_base == other_base && rtl_mu == other_mu && rtl_cos == other_cos
                        && rtl_sin == other_sin && rtl_q_i == other_q_i && rtl_q_q == other_q_q
                        && rtl_m2 == other_m2;
  assign head_equal   = rtl_head_mu == other_head_mu && rtl_head_cos == other_head_cos
                        && rtl_head_sin == other_head_sin && rtl_head_q_i == other_head_q_i
                        && rtl_head_q_q == other_head_q_q && rtl_head_m2 == other_head_m2;

  // Induction helpers: equal control state and gated clocks, and equal
  // fields in every stored slot from the read pointer on, count slots in all
  logic                             state_equal;
  logic [trk_pkg::QUEUE_DEPTH-1:0] live;
  logic [trk_pkg::QUEUE_DEPTH-1:0] slot_equal;
  logic [trk_pkg::QUEUE_DEPTH-1:0] gate_equal;

  assign state_equal = u_rtl.read_pointer == u_other.read_pointer && u_rtl.write_pointer == u_other.write_pointer
                       && u_rtl.count == u_other.count && u_rtl.cleared == u_other.cleared;

  for (genvar k = 0; k < trk_pkg::QUEUE_DEPTH; k++) begin : g_slot
    logic [$clog2(trk_pkg::QUEUE_DEPTH)-1:0] offset;
    assign offset        = $clog2(trk_pkg::QUEUE_DEPTH)'(k) - u_rtl.read_pointer;
    assign live[k]       = ($clog2(trk_pkg::QUEUE_DEPTH)+1)'(offset) < u_rtl.count;
    assign slot_equal[k] = u_rtl.entries[k] == u_other.entries[k];
    assign gate_equal[k] = u_rtl.g_entry[k].entry_clk == u_other.g_entry[k].entry_clk;
  end

  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_n);
`ifndef FREE
    if (dec_valid) assume (fields_equal);
    if (window_valid) assume (rtl_window_base == other_window_base);
`endif
    if (started) begin
      assert (rtl_fire == other_fire && rtl_drops == other_drops);
      assert (!rtl_fire || head_equal);
      assert (state_equal && u_rtl.count <= ($clog2(trk_pkg::QUEUE_DEPTH)+1)'(trk_pkg::QUEUE_DEPTH));
      assert (u_rtl.write_pointer == u_rtl.read_pointer + $clog2(trk_pkg::QUEUE_DEPTH)'(u_rtl.count));
      assert (!in_reset || u_rtl.count == '0);
      assert (gate_equal == '1);
      assert ((live & ~slot_equal) == '0);
    end
  end
endmodule
