// ============================================================================
// rx_fifo.sv : asynchronous sample FIFO from rx_fclk to clk_core
// ============================================================================

module rx_fifo (
  // Write side, rx_fclk
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        in_valid,
  input  logic [39:0] in_word,
  input  logic        in_framing_error,
  output logic [15:0] framing_errors_gray,
  output logic [15:0] overflows_gray,

  // Read side, clk_core
  input  logic        read_clk,
  input  logic        read_rst_n,
  output logic        out_valid,
  output logic [40:0] out_word,

  // Reset ports before synchronisation
  input  logic        rst_rx_port_n,
  input  logic        rst_core_port_n
);

  logic [40:0] memory [8];

  logic [3:0] write_binary;
  logic [3:0] write_binary_next;
  logic [3:0] write_gray;
  logic [3:0] write_gray_synced;
  logic [3:0] read_binary;
  logic [3:0] read_binary_next;
  logic [3:0] read_gray;
  logic [3:0] read_gray_synced;

  logic pointer_rst_n;
  logic full;
  logic empty;
  logic write_enable;
  logic overflow;
  logic gap_pending;

  // Pointer clear
  // The pointers and their synchronisers clear only while both ports are low,
  // so a reset of one side never moves a pointer that the other side uses.
  // The clear is released asynchronously. No pointer can move near that
  // moment, because the FIFO is empty and the rx reset still holds back
  // every write until it leaves its own synchroniser.
  assign pointer_rst_n = rst_rx_port_n | rst_core_port_n;

  // ==========================================================================
  // Write side
  // ==========================================================================

  for (genvar i = 0; i < 4; i++) begin : g_read_sync
    sync_bit u_sync (
      .clk   (write_clk),
      .rst_n (pointer_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_synced[i])
    );
  end

  assign full         = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};
  assign write_enable = in_valid & ~full;
  assign overflow     = in_valid & full;

  // Only the Gray pointer is stored, so a pointer is never inconsistent with
  // itself, even after power-up without a common reset.
  assign write_binary      = write_gray ^ (write_gray >> 1) ^ (write_gray >> 2) ^ (write_gray >> 3);
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge write_clk or negedge pointer_rst_n) begin
    if (!pointer_rst_n) begin
      write_gray <= 4'd0;
    end else if (write_enable) begin
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      memory[write_binary[2:0]] <= {gap_pending, in_word};
    end
  end

  // Gap flag for the next word written
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      gap_pending <= 1'b1;
    end else if (overflow || in_framing_error) begin
      gap_pending <= 1'b1;
    end else if (write_enable) begin
      gap_pending <= 1'b0;
    end
  end

  // Event counters
  event_counter u_framing_counter (
    .clk         (write_clk),
    .rst_n       (write_rst_n),
    .event_pulse (in_framing_error),
    .count_gray  (framing_errors_gray)
  );

  event_counter u_overflow_counter (
    .clk         (write_clk),
    .rst_n       (write_rst_n),
    .event_pulse (overflow),
    .count_gray  (overflows_gray)
  );

  // ==========================================================================
  // Read side
  // ==========================================================================

  for (genvar i = 0; i < 4; i++) begin : g_write_sync
    sync_bit u_sync (
      .clk   (read_clk),
      .rst_n (pointer_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_synced[i])
    );
  end

  assign empty = read_gray == write_gray_synced;

  assign read_binary      = read_gray ^ (read_gray >> 1) ^ (read_gray >> 2) ^ (read_gray >> 3);
  assign read_binary_next = read_binary + 4'd1;

  // The pointer keeps moving during a core reset, so the words that arrive
  // then are discarded one per cycle in Gray steps.
  always_ff @(posedge read_clk or negedge pointer_rst_n) begin
    if (!pointer_rst_n) begin
      read_gray <= 4'd0;
    end else if (!empty) begin
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Registered read output
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= ~empty;
    end
  end

  always_ff @(posedge read_clk) begin
    if (!empty) begin
      out_word <= memory[read_binary[2:0]];
    end
  end

endmodule
