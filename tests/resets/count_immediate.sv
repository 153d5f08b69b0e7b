// ============================================================================
// count_immediate.sv : event count crossing cleared in one step
// ============================================================================

// The count and its Gray copy clear on the synchronised rx reset, and clk_cfg
// reads the Gray copy through two registers per bit.
module count_rx #(
  parameter int WIDTH = 4
) (
  input  logic             step,
  input  logic             edge_now,
  input  logic             rst_n,
  input  logic             event_pulse,
  output logic [WIDTH-1:0] count,
  output logic [WIDTH:0]   crossing
);

  logic [WIDTH-1:0] count_register = '0;
  logic [WIDTH-1:0] gray_register = '0;
  logic [WIDTH-1:0] count_next;

  assign count      = rst_n ? count_register : '0;
  assign count_next = count + 1'b1;

  always_ff @(posedge step) begin
    if (!rst_n) begin
      count_register <= '0;
      gray_register  <= '0;
    end else if (edge_now && event_pulse && count != '1) begin
      count_register <= count_next;
      gray_register  <= count_next ^ (count_next >> 1);
    end
  end

  assign crossing = {1'b0, rst_n ? gray_register : '0};

endmodule

module count_cfg #(
  parameter int WIDTH = 4
) (
  input  logic             step,
  input  logic             edge_now,
  input  logic [WIDTH:0]   crossing,
  output logic [WIDTH-1:0] read_value
);

  logic [WIDTH-1:0] meta = '0;
  logic [WIDTH-1:0] synced = '0;

  always_ff @(posedge step) begin
    if (edge_now) begin
      meta   <= crossing[WIDTH-1:0];
      synced <= meta;
    end
  end

  always_comb begin
    for (int i = 0; i < WIDTH; i++) read_value[i] = ^(synced >> i);
  end

endmodule
