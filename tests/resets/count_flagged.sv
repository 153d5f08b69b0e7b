// ============================================================================
// count_flagged.sv : event count crossing with a delayed clear and a flag
// ============================================================================

// The design's event counter, with the clear and flag logic of rx_fifo and
// the count reader of cfg_regs in operation. The harness clocks every
// register on the formal step, so the domain's edge enables each load.
module count_rx #(
  parameter int WIDTH = 16
) (
  input  logic             step,
  input  logic             edge_now,
  input  logic             rst_n,
  input  logic             event_pulse,
  output logic [WIDTH-1:0] count,
  output logic [WIDTH:0]   crossing
);

  logic [2:0]       reset_delay = 3'b111;
  logic             counts_cleared = 1'b0;
  logic             count_clear;
  logic [WIDTH-1:0] count_gray;

  always_ff @(posedge step) begin
    if (edge_now) begin
      reset_delay    <= {reset_delay[1:0], rst_n};
      counts_cleared <= ~(rst_n & (&reset_delay));
    end
  end

`ifdef FLAG_ONLY
  assign count_clear = ~rst_n;
`else
  assign count_clear = ~rst_n & ~reset_delay[2];
`endif

`ifdef NARROW
  event_counter_narrow #(.WIDTH(WIDTH)) u_counter (
`else
  event_counter u_counter (
`endif
    .clk         (step),
    .rst_n       (1'b1),
    .clear       (edge_now & count_clear),
    .event_pulse (edge_now & event_pulse),
    .count_gray  (count_gray)
  );

  always_comb begin
    for (int i = 0; i < WIDTH; i++) count[i] = ^(count_gray >> i);
  end

  // The counter's binary count starts at 0 with its Gray copy
  logic first = 1'b1;

  always_ff @(posedge step) first <= 1'b0;

  always_comb begin
    if (first) assume (u_counter.count == '0);
  end

  assign crossing = {counts_cleared, count_gray};

endmodule

module count_cfg #(
  parameter int WIDTH = 16
) (
  input  logic             step,
  input  logic             edge_now,
  input  logic [WIDTH:0]   crossing,
  output logic [WIDTH-1:0] read_value
);

  logic [WIDTH:0]   meta = '0;
  logic [WIDTH:0]   synced = '0;
  logic [WIDTH-1:0] binary;

  always_ff @(posedge step) begin
    if (edge_now) begin
      meta   <= crossing;
      synced <= meta;
    end
  end

  always_comb begin
    for (int i = 0; i < WIDTH; i++) binary[i] = ^(synced[WIDTH-1:0] >> i);
  end

  assign read_value = synced[WIDTH] ? '0 : binary;

endmodule

// The design's event counter at a width of its choice
module event_counter_narrow #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             event_pulse,
  output logic [WIDTH-1:0] count_gray
);

  logic [WIDTH-1:0] count;
  logic [WIDTH-1:0] count_next;

  assign count_next = count + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count      <= '0;
      count_gray <= '0;
    end else if (clear) begin
      count      <= '0;
      count_gray <= '0;
    end else if (event_pulse && count != '1) begin
      count      <= count_next;
      count_gray <= count_next ^ (count_next >> 1);
    end
  end

endmodule
