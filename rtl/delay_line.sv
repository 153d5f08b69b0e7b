// ============================================================================
// delay_line.sv : difference-channel delay line, read window and fill count
// ============================================================================

module delay_line (
  input  logic               clk,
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

  always_ff @(posedge clk) begin
    pending_base <= write_index - 16'(trk_pkg::LAG) - 16'd2;
    window_base  <= pending_base;
  end

  // The read register is loaded from the macro pins every cycle, with no logic
  // in front of it, because read data arrives only after the falling edge.
  always_ff @(posedge clk) begin
    read_word <= read_data;
  end

  // Window of the three previous reads
  always_ff @(posedge clk) begin
    if (window_valid) begin
      window_1 <= read_word;
      window_2 <= window_1;
      window_3 <= window_2;
    end
  end

  assign x_prev_i  = window_3[23:0];
  assign x_base_i  = window_2[23:0];
  assign x_next_i  = window_1[23:0];
  assign x_next2_i = read_word[23:0];
  assign x_prev_q  = window_3[47:24];
  assign x_base_q  = window_2[47:24];
  assign x_next_q  = window_1[47:24];
  assign x_next2_q = read_word[47:24];

  // Fill counter
  always_ff @(posedge clk or negedge rst_n) begin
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
