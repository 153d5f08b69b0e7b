// ============================================================================
// scan_shift_tb.sv : shift test of every scan chain on the netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam HALF_PERIOD = 20;

  logic        clk_core;
  logic        clk_cfg;
  logic        rst_core_n;
  logic        rst_cfg_n;
  logic        rst_rx_n;
  logic        rx_fclk;
  logic [19:0] rx_d;
  logic        rx_v;
  logic [7:0]  s_axil_awaddr;
  logic [2:0]  s_axil_awprot;
  logic        s_axil_awvalid;
  wire         s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  logic        s_axil_bready;
  logic [7:0]  s_axil_araddr;
  logic [2:0]  s_axil_arprot;
  logic        s_axil_arvalid;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  logic        s_axil_rready;
  wire  [39:0] err_tdata;
  wire         err_tvalid;
  logic        err_tready;
  logic        scan_clk;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  carnlough_trk dut (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .rst_rx_n       (rst_rx_n),
    .rx_fclk        (rx_fclk),
    .rx_d           (rx_d),
    .rx_v           (rx_v),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .err_tdata      (err_tdata),
    .err_tvalid     (err_tvalid),
    .err_tready     (err_tready),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Written from the chain-order file: CHAIN_COUNT, MAX_LENGTH, CODE_BITS,
  // chain_length() and the wire probe, bit chain * MAX_LENGTH + register
  // index, on the Q pin of every scan register in chain order.
  `include "scan_chains.svh"

  integer errors;
  integer pattern;
  integer cycle;
  integer chain;
  integer index;
  integer length;
  integer seed;
  logic   expected;
  logic   seen;
  logic   stream [0:CHAIN_COUNT * (MAX_LENGTH + 64) - 1];

  // Position code: bit b of the register index, then its complement, so that
  // every register of a chain gets its own code and holds both values.
  function automatic logic code_bit(input integer code, input integer position);
    if (code < CODE_BITS) begin
      code_bit = (position >> code) & 1;
    end else begin
      code_bit = ~(position >> (code - CODE_BITS)) & 1;
    end
  endfunction

  // scan_in changes and scan_out is read in the middle of the low phase, away
  // from the falling edge that clocks any falling-edge register at a chain head
  task shift_cycle;
    begin
      #(HALF_PERIOD / 2);
      scan_clk = 1'b1;
      #(HALF_PERIOD);
      scan_clk = 1'b0;
      #(HALF_PERIOD / 2);
    end
  endtask

  task report_mismatch(input integer where_chain, input integer where_index, input logic value,
                       input logic wanted, input integer where_cycle);
    begin
      errors = errors + 1;
      if (errors <= 20) begin
        if (where_cycle < 0) begin
          $display("scan_shift: mismatch chain %0d register %0d holds %b, expected %b",
                   where_chain, where_index, value, wanted);
        end else begin
          $display("scan_shift: mismatch chain %0d scan_out at shift %0d is %b, expected %b",
                   where_chain, where_cycle, value, wanted);
        end
      end
    end
  endtask

  initial begin
    errors = 0;
    seed = 1;

    // Shift mode, functional clocks stopped, resets released
    clk_core       = 1'b0;
    clk_cfg        = 1'b0;
    rx_fclk        = 1'b0;
    rst_core_n     = 1'b1;
    rst_cfg_n      = 1'b1;
    rst_rx_n       = 1'b1;
    rx_d           = '0;
    rx_v           = 1'b0;
    s_axil_awaddr  = '0;
    s_axil_awprot  = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
    s_axil_araddr  = '0;
    s_axil_arprot  = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;
    err_tready     = 1'b0;
    scan_clk       = 1'b0;
    scan_mode      = 1'b1;
    scan_en        = 1'b1;
    scan_in        = '0;
    #(4 * HALF_PERIOD);

    // Order: load each position code, then read every register
    for (pattern = 0; pattern < 2 * CODE_BITS; pattern = pattern + 1) begin
      for (cycle = 0; cycle < MAX_LENGTH; cycle = cycle + 1) begin
        index = MAX_LENGTH - 1 - cycle;
        for (chain = 0; chain < CHAIN_COUNT; chain = chain + 1) begin
          scan_in[chain] = index < chain_length(chain) ? code_bit(pattern, index) : 1'b0;
        end
        shift_cycle;
      end
      for (chain = 0; chain < CHAIN_COUNT; chain = chain + 1) begin
        for (index = 0; index < chain_length(chain); index = index + 1) begin
          seen = probe[chain * MAX_LENGTH + index];
          if (seen !== code_bit(pattern, index)) begin
            report_mismatch(chain, index, seen, code_bit(pattern, index), -1);
          end
        end
      end
    end

    // Length: the last code leaves first, then a random stream follows it
    // after exactly the chain's length
    for (index = 0; index < CHAIN_COUNT * (MAX_LENGTH + 64); index = index + 1) begin
      stream[index] = $random(seed) & 1;
    end
    for (cycle = 0; cycle < MAX_LENGTH + 64; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAIN_COUNT; chain = chain + 1) begin
        length = chain_length(chain);
        scan_in[chain] = stream[chain * (MAX_LENGTH + 64) + cycle];
        if (cycle < length) begin
          expected = code_bit(2 * CODE_BITS - 1, length - 1 - cycle);
        end else begin
          expected = stream[chain * (MAX_LENGTH + 64) + cycle - length];
        end
        if (cycle < length + 64 && scan_out[chain] !== expected) begin
          report_mismatch(chain, length - 1, scan_out[chain], expected, cycle);
        end
      end
      shift_cycle;
    end

    for (chain = 0; chain < CHAIN_COUNT; chain = chain + 1) begin
      $display("scan_shift: chain %0d, %0d registers", chain, chain_length(chain));
    end
    if (errors != 0) begin
      $display("scan_shift: FAIL, %0d mismatches", errors);
    end else begin
      $display("scan_shift: PASS, %0d chains, %0d codes and a random stream each",
               CHAIN_COUNT, 2 * CODE_BITS);
    end
    $finish;
  end

endmodule
