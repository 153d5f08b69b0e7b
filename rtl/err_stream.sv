// ============================================================================
// err_stream.sv : result stream register, waiting slot and overruns
// ============================================================================

module err_stream (
  input  logic        clk,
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

  always_ff @(posedge clk) begin
    if (taken) begin
      if (waiting) begin
        err_tdata <= waiting_data;
      end else if (in_valid) begin
        err_tdata <= in_data;
      end
    end else if (!err_tvalid && in_valid) begin
      err_tdata <= in_data;
    end

    if (in_valid && err_tvalid && (waiting || !taken)) begin
      waiting_data <= in_data;
    end
  end

  // Overrun counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overruns <= '0;
    end else if (replace && overruns != '1) begin
      overruns <= overruns + 16'd1;
    end
  end

endmodule
