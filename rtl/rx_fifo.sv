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
  output logic        counts_cleared,

  // Read side, clk_core
  input  logic        read_clk,
  input  logic        read_rst_n,
  output logic        read_hold,
  output logic        out_valid,
  output logic [40:0] out_word,

  // Reset ports before synchronisation, and test mode
  input  logic        rst_rx_port_n,
  input  logic        rst_core_port_n,
  input  logic        scan_mode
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
  logic refuse;
  logic write_enable;
  logic overflow;
  logic dropped;
  logic gap_pending;

  logic       count_test_rst_n;
  logic [2:0] reset_delay;
  logic       count_clear;

  logic request_meta;
  logic request_synced;
  logic write_clear;
  logic blocked;
  logic clear_ack;

  logic rx_running_meta;
  logic rx_running_synced;
  logic ack_meta;
  logic ack_synced;
  logic overlap;
  logic clear_request;
  logic request_next;
  logic read_clear;

  // Pointer clear
  // In operation the pointers are cleared by a handshake, which the read side
  // starts when it sees both domains in reset, so a reset of one side alone
  // moves no pointer. In test mode every domain runs on scan_clk, and the
  // pointers and their synchronisers clear while both reset ports are low.
  assign pointer_rst_n = ~(scan_mode & ~rst_rx_port_n & ~rst_core_port_n);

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

  // Clear request from the read side, no reset
  always_ff @(posedge write_clk) begin
    request_meta   <= clear_request;
    request_synced <= request_meta;
  end

  assign write_clear = request_synced & ~scan_mode;

  // Writes stop from the clear until the read pointer is seen at 0. The rx
  // reset clears both flags, so that no state left by power-up or a scan test
  // can hold them, and they stay clear for four edges after the reset, by
  // which time the request's synchroniser has settled.
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      blocked   <= 1'b0;
      clear_ack <= 1'b0;
    end else begin
      blocked   <= (write_clear | (blocked & (read_gray_synced != 4'd0))) & ~counts_cleared;
      clear_ack <= blocked;
    end
  end

  assign full         = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};
  assign refuse       = write_clear | (blocked & ~scan_mode);
  assign write_enable = in_valid & ~full & ~refuse;
  assign overflow     = in_valid & full & ~refuse;
  assign dropped      = in_valid & refuse;

  // Only the Gray pointer is stored, so a pointer is never inconsistent with
  // itself, even after power-up without a common reset.
  assign write_binary      = write_gray ^ (write_gray >> 1) ^ (write_gray >> 2) ^ (write_gray >> 3);
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge write_clk or negedge pointer_rst_n) begin
    if (!pointer_rst_n) begin
      write_gray <= 4'd0;
    end else if (write_clear) begin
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
    end else if (overflow || dropped || in_framing_error) begin
      gap_pending <= 1'b1;
    end else if (write_enable) begin
      gap_pending <= 1'b0;
    end
  end

  // ==========================================================================
  // Event counters
  // ==========================================================================

  // Count clear and cleared flag
  // In operation both are plain rx_fclk logic, so that their changes leave
  // a clock edge and the rx_fclk to clk_cfg bound holds on them. The flag F
  // rises at the first edge that samples the synchronised reset low and
  // falls four edges after the release. The counts clear three edges after
  // F rises, while F already reads them as 0, and still inside the minimum
  // rx reset. Their set Gray bits then change at one edge that F brackets,
  // so no clk_cfg read takes a mixture of the old and the cleared count. In
  // test mode every domain runs on scan_clk, and the reset port clears both
  // at once.
  assign count_test_rst_n = write_rst_n | ~scan_mode;

  always_ff @(posedge write_clk or negedge count_test_rst_n) begin
    if (!count_test_rst_n) begin
      reset_delay    <= 3'b000;
      counts_cleared <= 1'b1;
    end else begin
      reset_delay    <= {reset_delay[1:0], write_rst_n};
      counts_cleared <= ~(write_rst_n & (&reset_delay));
    end
  end

  assign count_clear = ~write_rst_n & ~reset_delay[2];

  event_counter u_framing_counter (
    .clk         (write_clk),
    .rst_n       (count_test_rst_n),
    .clear       (count_clear),
    .event_pulse (in_framing_error),
    .count_gray  (framing_errors_gray)
  );

  event_counter u_overflow_counter (
    .clk         (write_clk),
    .rst_n       (count_test_rst_n),
    .clear       (count_clear),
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

  // rx reset and clear acknowledge, no reset
  always_ff @(posedge read_clk) begin
    rx_running_meta   <= write_rst_n;
    rx_running_synced <= rx_running_meta;
    ack_meta          <= clear_ack;
    ack_synced        <= ack_meta;
  end

  // The core reset also holds while a clear is pending. The request ignores
  // the overlap until the acknowledge arrives, and an rx reset seen then keeps
  // the request, so that a new clear follows at once.
  assign overlap = ~read_rst_n & ~rx_running_synced & ~scan_mode;

  // Clear request
  // A new request waits until the acknowledge of the previous one has gone,
  // so that an acknowledge is never taken for a request that the write side
  // has not seen. A request lasts while both domains stay in reset.
  assign request_next = (overlap & ~ack_synced) | (clear_request & (overlap | ~ack_synced));

  always_ff @(posedge read_clk) begin
    clear_request <= request_next;
  end

  assign read_clear = clear_request & ack_synced & ~scan_mode;

  // The core's reset synchroniser holds the core in reset at the next edge
  // while a clear is pending, so that one register drives the core's clears
  assign read_hold = request_next & ~ack_synced & ~scan_mode;

  assign empty = read_gray == write_gray_synced;

  assign read_binary      = read_gray ^ (read_gray >> 1) ^ (read_gray >> 2) ^ (read_gray >> 3);
  assign read_binary_next = read_binary + 4'd1;

  // The pointer keeps moving during a core reset, so the words that arrive
  // then are discarded one per cycle in Gray steps.
  always_ff @(posedge read_clk or negedge pointer_rst_n) begin
    if (!pointer_rst_n) begin
      read_gray <= 4'd0;
    end else if (read_clear) begin
      read_gray <= 4'd0;
    end else if (!empty) begin
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Registered read output
  // The core leaves its wait at the edge that clears the read pointer, and
  // the word at the old pointer is not passed on then.
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= ~empty & ~read_clear;
    end
  end

  always_ff @(posedge read_clk) begin
    if (!empty) begin
      out_word <= memory[read_binary[2:0]];
    end
  end

endmodule
