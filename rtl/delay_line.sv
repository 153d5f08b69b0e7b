// ============================================================================
// delay_line.sv : difference-channel delay line, read window and fill count
// ============================================================================

module delay_line (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               in_reset,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               scan_mode,
  input  logic        [9:0]  skew,
  input  logic               write_valid,
  input  logic        [15:0] write_index,
  input  logic signed [23:0] write_i,
  input  logic signed [23:0] write_q,
  output logic               window_valid,
  output logic        [15:0] window_base,
  output logic signed [23:0] x_prev_i,
  output logic signed [23:0] x_base_i,
  output logic signed [23:0] x_next_i,
  output logic signed [23:0] x_next2_i,
  output logic signed [23:0] x_prev_q,
  output logic signed [23:0] x_base_q,
  output logic signed [23:0] x_next_q,
  output logic signed [23:0] x_next2_q,
  output logic               filled
);

  localparam int FILL_MAX = 2047;

  logic [47:0] write_word;
  logic [9:0]  read_address;
  logic [47:0] read_data;
  logic        read_pending;
  logic [15:0] pending_base;
  logic [47:0] read_word;
  logic [47:0] window_1;
  logic [47:0] window_2;
  logic [47:0] window_3;
  logic [10:0] fill;
  logic [10:0] fill_needed;
  logic        pending_clock_enable;
  logic        pending_clk;
  logic        base_clock_enable;
  logic        base_clk;
  logic        window_clock_enable;
  logic        window_clk;
  logic        fill_clock_enable;
  logic        fill_clk;

  assign write_word   = {write_q, write_i};
  assign read_address = write_index[9:0] - skew - 10'(trk_pkg::LAG);

  // Six macros, one byte lane each
  for (genvar lane = 0; lane < 6; lane++) begin : g_lane
    sram_1024x8 u_sram (
      .clk           (clk),
      .scan_mode     (scan_mode),
      .write_enable  (write_valid),
      .write_address (write_index[9:0]),
      .write_data    (write_word[8*lane +: 8]),
      .read_enable   (write_valid),
      .read_address  (read_address),
      .read_data     (read_data[8*lane +: 8])
    );
  end

  // Read valid and base tag, which is the read tag less two
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      window_valid <= 1'b0;
    end else begin
      read_pending <= write_valid;
      window_valid <= read_pending;
    end
  end

  // Tag clocks
  // Each tag loads with the read that its valid bit follows, and is read only
  // beside that bit.
  assign pending_clock_enable = write_valid || in_reset;
  assign base_clock_enable    = read_pending || in_reset;

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pending_clock_enable),
    .scan_enable (scan_en),
    .clk_gated   (pending_clk)
  );

  clock_gate u_base_gate (
    .clk         (clk),
    .enable      (base_clock_enable),
    .scan_enable (scan_en),
    .clk_gated   (base_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_base <= write_index - 16'(trk_pkg::LAG) - 16'd2;
  end

  always_ff @(posedge base_clk) begin
    window_base <= pending_base;
  end

  // The read register is loaded from the macro pins every cycle, with no logic
  // in front of it, because read data arrives only after the falling edge.
  // It stays on the free clock: its bytes sit beside six macros, too far apart
  // for one gate.
  always_ff @(posedge clk) begin
    read_word <= read_data;
  end

  // Window of the three previous reads
  // Nothing reads the window before the fill count passes the skew again, so
  // the shifts that the gate lets through in reset are harmless.
  assign window_clock_enable = window_valid || in_reset;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_clock_enable),
    .scan_enable (scan_en),
    .clk_gated   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_1 <= read_word;
    window_2 <= window_1;
    window_3 <= window_2;
  end

  assign x_prev_i  = window_3[23:0];
  assign x_base_i  = window_2[23:0];
  assign x_next_i  = window_1[23:0];
  assign x_next2_i = read_word[23:0];
  assign x_prev_q  = window_3[47:24];
  assign x_base_q  = window_2[47:24];
  assign x_next_q  = window_1[47:24];
  assign x_next2_q = read_word[47:24];

  // Fill counter, clocked until it saturates
  assign fill_clock_enable = clear || (write_valid && fill != 11'(FILL_MAX)) || in_reset;

  clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_clock_enable),
    .scan_enable (scan_en),
    .clk_gated   (fill_clk)
  );

  always_ff @(posedge fill_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
    end else if (clear) begin
      fill <= '0;
    end else if (write_valid && fill != 11'(FILL_MAX)) begin
      fill <= fill + 11'd1;
    end
  end

  assign fill_needed = 11'(skew) + 11'(trk_pkg::FILL_MARGIN);
  assign filled      = fill >= fill_needed;

endmodule
