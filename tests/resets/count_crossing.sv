// ============================================================================
// count_crossing.sv : rx event count read in clk_cfg across an rx reset
// ============================================================================

// Every register runs on the formal step and loads on its domain's edge.
// rx_fclk rises at free times, at least STEPS_RX steps apart, and clk_cfg
// exactly every STEPS_CFG steps from a free phase, so with 5 and 8 a step is
// a fifth of the fastest rx_fclk period. A bit that changes at step t may be
// taken either way by a clk_cfg edge at steps t to t + DELAY - 1, and is
// taken new from the step at which its free delay ends, t + DELAY at the
// latest. An asynchronous clear acts in the step in which its source changes.
module count_crossing #(
  parameter int WIDTH     = 4,
  parameter int STEPS_RX  = 5,
  parameter int STEPS_CFG = 8,
  parameter int DELAY     = 5,
  parameter int QUIET     = 24
) (
  input  logic           step,
  input  logic           rx_edge,
  input  logic           rst_rx_port_n,
  input  logic           event_in,
  input  logic [WIDTH:0] arrival,
  input  logic [WIDTH:0] settle
);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic       started = 1'b0;
  logic [3:0] cfg_phase;
  logic [3:0] rx_since = 4'd15;
  logic       cfg_edge;

  always_ff @(posedge step) begin
    started   <= 1'b1;
    cfg_phase <= (cfg_phase == STEPS_CFG - 1) ? 4'd0 : cfg_phase + 4'd1;
    rx_since  <= rx_edge ? 4'd0 : (rx_since == 4'd15 ? rx_since : rx_since + 4'd1);
  end

  assign cfg_edge = cfg_phase == 4'd0;

  always_comb begin
    if (!started) assume (cfg_phase < STEPS_CFG);
    if (rx_edge) assume (rx_since >= STEPS_RX - 1);
  end

  // ==========================================================================
  // rx domain
  // ==========================================================================

  // Reset synchroniser, and the framing check register that it clears
  logic [1:0]       rx_reset_stages = 2'b11;
  logic             rx_rst_n;
  logic             event_register = 1'b0;
  logic             event_pulse;
  logic [WIDTH-1:0] count;
  logic [WIDTH:0]   crossing;

  always_ff @(posedge step) begin
    if (rx_edge) begin
      rx_reset_stages <= {rx_reset_stages[0], rst_rx_port_n};
      event_register  <= rx_rst_n & event_in;
    end
  end

  assign rx_rst_n    = rx_reset_stages[1];
  assign event_pulse = rx_rst_n & event_register;

  count_rx #(.WIDTH(WIDTH)) u_rx (
    .step        (step),
    .edge_now    (rx_edge),
    .rst_n       (rx_rst_n),
    .event_pulse (event_pulse),
    .count       (count),
    .crossing    (crossing)
  );

  // ==========================================================================
  // Crossing with a free delay per bit
  // ==========================================================================

  logic [WIDTH:0]      landed = '0;
  logic [WIDTH:0]      seen;
  logic [WIDTH:0][2:0] flight = '0;

  for (genvar i = 0; i <= WIDTH; i++) begin : g_bit
    always_ff @(posedge step) begin
      if (crossing[i] == landed[i]) begin
        flight[i] <= 3'd0;
      end else if (settle[i] || flight[i] == DELAY - 1) begin
        landed[i] <= crossing[i];
        flight[i] <= 3'd0;
      end else begin
        flight[i] <= flight[i] + 3'd1;
      end
    end

    assign seen[i] = (crossing[i] == landed[i]) ? landed[i] : arrival[i];
  end

  // ==========================================================================
  // clk_cfg domain
  // ==========================================================================

  logic [WIDTH-1:0] read_value;

  count_cfg #(.WIDTH(WIDTH)) u_cfg (
    .step       (step),
    .edge_now   (cfg_edge),
    .crossing   (seen),
    .read_value (read_value)
  );

  // ==========================================================================
  // Environment
  // ==========================================================================

  // The port is held low for four rx_fclk rising edges at least, and falls
  // only QUIET steps after the last event was counted. No event is offered
  // while it is low. The run starts out of reset with every count at 0.
  logic       port_previous = 1'b1;
  logic [2:0] low_edges = 3'd0;
  logic [5:0] quiet = 6'd0;

  always_ff @(posedge step) begin
    port_previous <= rst_rx_port_n;
    if (rst_rx_port_n) low_edges <= 3'd0;
    else if (rx_edge && low_edges != 3'd7) low_edges <= low_edges + 3'd1;
    if (event_pulse) quiet <= 6'd0;
    else if (quiet != 6'd63) quiet <= quiet + 6'd1;
  end

  always_comb begin
    if (!started) assume (count == '0 && crossing == '0);
    if (port_previous && !rst_rx_port_n) assume (quiet >= QUIET && !event_pulse);
    if (!port_previous && rst_rx_port_n) assume (low_edges >= 3'd4);
    if (!rst_rx_port_n) assume (!event_in);
  end

  // ==========================================================================
  // Properties
  // ==========================================================================

  // Count when the port falls, kept until the next event. A fall that
  // follows another with no event between them keeps the first count, since
  // the clear may not have been reached.
  logic [WIDTH-1:0] count_before = '0;
  logic             after_reset = 1'b0;
  logic [WIDTH-1:0] count_max = '0;
  logic [WIDTH-1:0] count_max_now;

  always_ff @(posedge step) begin
    if (port_previous && !rst_rx_port_n && !after_reset) begin
      count_before <= count;
      after_reset  <= 1'b1;
    end else if (event_pulse) begin
      after_reset  <= 1'b0;
    end
    count_max <= count_max_now;
  end

  assign count_max_now = (count > count_max) ? count : count_max;

  // Never above the highest count held, and after a reset that follows the
  // last event, the count before the clear or 0
  always_comb begin
    if (started) begin
      assert (read_value <= count_max_now);
      if (after_reset) assert (read_value == count_before || read_value == '0);
    end
  end

endmodule
