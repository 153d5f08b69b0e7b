// ============================================================================
// err_stream.sv : result stream register, waiting slot and overruns
// ============================================================================

module err_stream (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        in_reset,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [39:0] in_data,
  output logic [39:0] err_tdata,
  output logic        err_tvalid,
  input  logic        err_tready,
  output logic        waiting,
  output logic [15:0] overruns
);

  logic [39:0] waiting_data;
  logic        taken;
  logic        replace;
  logic        offered_clock_enable;
  logic        offered_clk;
  logic        waiting_clock_enable;
  logic        waiting_clk;

  assign taken   = err_tvalid && err_tready;
  assign replace = in_valid && waiting && !taken;

  // Offered beat and waiting slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_tvalid <= 1'b0;
      waiting    <= 1'b0;
    end else if (taken) begin
      err_tvalid <= waiting || in_valid;
      waiting    <= waiting && in_valid;
    end else if (err_tvalid) begin
      waiting <= waiting || in_valid;
    end else begin
      err_tvalid <= in_valid;
    end
  end

  // Data clocks
  // The offered beat changes only while it is offered or a result arrives,
  // and the waiting slot and the overrun count only when a result arrives.
  assign offered_clock_enable = err_tvalid || in_valid || in_reset;
  assign waiting_clock_enable = in_valid || in_reset;

  clock_gate u_offered_gate (
    .clk         (clk),
    .enable      (offered_clock_enable),
    .scan_enable (scan_en),
    .clk_gated   (offered_clk)
  );

  clock_gate u_waiting_gate (
    .clk         (clk),
    .enable      (waiting_clock_enable),
    .scan_enable (scan_en),
    .clk_gated   (waiting_clk)
  );

  always_ff @(posedge offered_clk) begin
    if (taken) begin
      if (waiting) begin
        err_tdata <= waiting_data;
      end else if (in_valid) begin
        err_tdata <= in_data;
      end
    end else if (!err_tvalid && in_valid) begin
      err_tdata <= in_data;
    end
  end

  // The slot takes every result. It is read only while waiting is set, and
  // waiting rises only in a cycle in which the slot loads.
  always_ff @(posedge waiting_clk) begin
    waiting_data <= in_data;
  end

  // Overrun counter
  always_ff @(posedge waiting_clk or negedge rst_n) begin
    if (!rst_n) begin
      overruns <= '0;
    end else if (replace && overruns != '1) begin
      overruns <= overruns + 16'd1;
    end
  end

endmodule
