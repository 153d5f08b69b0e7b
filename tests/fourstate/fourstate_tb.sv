// ============================================================================
// fourstate_tb.sv : control outputs known after reset from X
// ============================================================================

`timescale 1ns / 1ps

module fourstate_tb;

  localparam real CORE_HALF = 6.667;
  localparam real RX_HALF   = 8.333;
  localparam real SCAN_HALF = 20.0;
  localparam real START     = 5.0;

  // Minimum reset lengths, in cycles of the domain's own clock
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CFG_RESET_CYCLES  = 4;
  localparam int RX_RESET_CYCLES   = 4;

  localparam int ERROR_LIMIT      = 50;
  localparam int HANDSHAKE_CYCLES = 32;

  // Every port starts unknown, like every register behind it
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

  integer errors = 0;
  integer checks = 0;
  integer gates  = 0;
  integer seed   = 7;
  logic   checking = 1'b0;

  // ==========================================================================
  // Clocks and lanes
  // ==========================================================================

  // clk_cfg toggles in the same step as each clk_core rise, so their rising
  // edges coincide and neither domain sees the other's new values early.
  initial begin
    #(START);
    clk_core = 1'b0;
    clk_cfg  = 1'b0;
    forever begin
      #(CORE_HALF);
      clk_core = 1'b1;
      clk_cfg  = ~clk_cfg;
      #(CORE_HALF);
      clk_core = 1'b0;
    end
  end

  initial begin
    #(START);
    rx_fclk = 1'b0;
    #3.1;
    forever begin
      rx_fclk = 1'b1;
      #(RX_HALF);
      rx_fclk = 1'b0;
      #(RX_HALF);
    end
  end

  initial begin
    #(START);
    forever begin
      scan_clk = 1'b0;
      #(SCAN_HALF);
      scan_clk = 1'b1;
      #(SCAN_HALF);
    end
  end

  // The ADC streams from power-up, centre-aligned DDR, one sample a cycle
  always @(rx_fclk) begin
    if (rx_fclk === 1'b1 || rx_fclk === 1'b0) begin
      #(RX_HALF / 2);
      rx_v = 1'b1;
      rx_d = 20'($random(seed));
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic report(input string text);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("fourstate: %s at %0.3f ns", text, $realtime);
    end
    if (errors >= ERROR_LIMIT) begin
      $fatal(1, "fourstate: FAIL, stopped after %0d errors", errors);
    end
  endtask

  task automatic check_known(input string name, input logic [63:0] value);
    checks = checks + 1;
    if ($isunknown(value)) begin
      report($sformatf("unknown %s = %0b", name, value));
    end
  endtask

  task automatic check_low(input string name, input logic value);
    checks = checks + 1;
    if (value !== 1'b0) begin
      report($sformatf("%s is %b during its reset, expected 0", name, value));
    end
  endtask

  // Control outputs, on both clk_core edges
  always @(clk_core) begin
    if (checking) begin
      check_known("s_axil_awready", s_axil_awready);
      check_known("s_axil_wready", s_axil_wready);
      check_known("s_axil_bvalid", s_axil_bvalid);
      check_known("s_axil_bresp", s_axil_bresp);
      check_known("s_axil_arready", s_axil_arready);
      check_known("s_axil_rvalid", s_axil_rvalid);
      check_known("s_axil_rresp", s_axil_rresp);
      check_known("err_tvalid", err_tvalid);
      // A routed netlist ends its chains on data registers without a
      // reset, so scan_out is unknown in operation until a shift; the scan
      // shift simulation checks it there.
`ifndef ROUTED_NETLIST
      check_known("scan_out", scan_out);
`endif
    end
  end

  // Clock gate enables, at each rising edge of the gate's clock. The RTL
  // wrapper holds the same cell as the netlist, so one bind covers both runs.
  bind sky130_fd_sc_hd__sdlclkp_1 gate_enable_check u_enable_check (.clock(CLK), .enable(GATE));

  // The tree builder sizes every gate of a routed netlist up to drive 4
`ifdef ROUTED_NETLIST
  bind sky130_fd_sc_hd__sdlclkp_4 gate_enable_check u_enable_check (.clock(CLK), .enable(GATE));
`endif

  // Ready and valid outputs held at 0 from the fall of their reset port
  always @(clk_core) begin
    if ($realtime > START && rst_cfg_n === 1'b0) begin
      check_low("s_axil_awready", s_axil_awready);
      check_low("s_axil_wready", s_axil_wready);
      check_low("s_axil_bvalid", s_axil_bvalid);
      check_low("s_axil_arready", s_axil_arready);
      check_low("s_axil_rvalid", s_axil_rvalid);
    end
    if ($realtime > START && rst_core_n === 1'b0) begin
      check_low("err_tvalid", err_tvalid);
    end
  end

  // ==========================================================================
  // Resets and register access
  // ==========================================================================

  task automatic pulse_core_reset;
    rst_core_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_cfg_reset;
    rst_cfg_n = 1'b0;
    repeat (CFG_RESET_CYCLES) @(posedge clk_cfg);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
  endtask

  task automatic pulse_rx_reset;
    rst_rx_n = 1'b0;
    repeat (RX_RESET_CYCLES) @(posedge rx_fclk);
    @(negedge rx_fclk);
    rst_rx_n = 1'b1;
  endtask

  // A handshake output, sampled at clk_cfg edges until it is 1
  task automatic wait_high(input string name);
    logic seen;
    int   edges;
    edges = 0;
    do begin
      @(posedge clk_cfg);
      edges = edges + 1;
      case (name)
        "s_axil_awready": seen = s_axil_awready;
        "s_axil_arready": seen = s_axil_arready;
        "s_axil_bvalid":  seen = s_axil_bvalid;
        default:          seen = s_axil_rvalid;
      endcase
    end while (seen !== 1'b1 && edges < HANDSHAKE_CYCLES);
    if (seen !== 1'b1) begin
      report($sformatf("no %s within %0d clk_cfg cycles", name, HANDSHAKE_CYCLES));
    end
  endtask

  // Inputs change 1 ns after a clk_cfg edge, and outputs are sampled at it.
  // bready and rready stay low while no response is due, so a response
  // register that was never reset keeps its unknown value and is seen.
  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    @(posedge clk_cfg);
    #1;
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    wait_high("s_axil_arready");
    #1;
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = 8'd0;
    s_axil_rready  = 1'b1;
    wait_high("s_axil_rvalid");
    value = s_axil_rdata;
    check_known($sformatf("s_axil_rdata of 0x%02h", address), value);
    #1;
    s_axil_rready = 1'b0;
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] wanted);
    logic [31:0] value;
    read_register(address, value);
    checks = checks + 1;
    if (value !== wanted) begin
      report($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h", address, value, wanted));
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    @(posedge clk_cfg);
    #1;
    s_axil_awaddr  = address;
    s_axil_wdata   = value;
    s_axil_wstrb   = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid  = 1'b1;
    wait_high("s_axil_awready");
    #1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b1;
    wait_high("s_axil_bvalid");
    #1;
    s_axil_bready = 1'b0;
  endtask

  // INFO comes from constants and the revision tie cells, with no register
  // behind it, so it must read known from the first read after any reset
  task automatic check_info(input string after);
    logic [31:0] value;
    read_register(8'h34, value);
    checks = checks + 1;
    if ($isunknown(value)) begin
      report($sformatf("unknown INFO = %b after the %s", value, after));
    end else if (value[31:24] !== 8'd0 || value[23:16] !== 8'd2 || value[15:8] !== 8'd16 || value[7:0] < 8'd7
                 || value[7:0] > 8'd13) begin
      report($sformatf("INFO reads 0x%08h after the %s", value, after));
    end
  endtask

  // Every other register known, reset values where they are constant
  task automatic read_all;
    logic [31:0] value;
    expect_register(8'h00, 32'h0);
    read_register(8'h04, value);
    expect_register(8'h08, 32'h0);
    expect_register(8'h0C, 32'hA);
    expect_register(8'h10, 32'h1000000);
    expect_register(8'h14, 32'h120A);
    expect_register(8'h18, 32'h0E08);
    expect_register(8'h1C, 32'h62000);
    for (int offset = 8'h20; offset <= 8'h30; offset += 4) begin
      read_register(8'(offset), value);
    end
    expect_register(8'h38, 32'h0);
    expect_register(8'h3C, 32'h0);
    for (int offset = 8'h40; offset <= 8'h70; offset += 4) begin
      expect_register(8'(offset), 32'h0);
    end
  endtask

  task automatic run_core_cycles(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] samples_before;
    logic [31:0] samples_after;
    logic [31:0] value;

    // Power-up: all three resets fall together, so rst_rx_n and rst_core_n
    // overlap, and each rises after its own minimum length
    #(START);
    rst_core_n     = 1'b0;
    rst_cfg_n      = 1'b0;
    rst_rx_n       = 1'b0;
    rx_v           = 1'b0;
    rx_d           = 20'd0;
    s_axil_awaddr  = 8'd0;
    s_axil_awprot  = 3'd0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata   = 32'd0;
    s_axil_wstrb   = 4'd0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
    s_axil_araddr  = 8'd0;
    s_axil_arprot  = 3'd0;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;
    err_tready     = 1'b1;
    scan_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = 8'd0;
    fork
      pulse_core_reset;
      pulse_cfg_reset;
      pulse_rx_reset;
    join
    checking = 1'b1;
    $display("fourstate: resets released at %0.3f ns", $realtime);

    // Registers from the first clk_cfg cycle after release
    check_info("power-up resets");
    read_all;
    read_register(8'h2C, samples_before);

    // Receiver enabled, samples flowing
    write_register(8'h08, 32'd1000);
    expect_register(8'h08, 32'd1000);
    write_register(8'h40, 32'h100);
    write_register(8'h00, 32'h1);
    run_core_cycles(600);
    read_register(8'h04, value);
    read_register(8'h2C, samples_after);
    $display("fourstate: SAMPLES reads %0d after release, %0d after 600 enabled cycles",
             samples_before, samples_after);
    checks = checks + 1;
    if (samples_after <= samples_before) begin
      report($sformatf("SAMPLES did not advance, 0x%08h then 0x%08h", samples_before, samples_after));
    end

    // Each reset alone at its minimum length, in traffic, asserted off the
    // clock edges
    #3;
    pulse_core_reset;
    check_info("core reset");
    run_core_cycles(40);
    read_register(8'h04, value);
    read_register(8'h2C, value);
    #3;
    pulse_rx_reset;
    check_info("rx reset");
    run_core_cycles(40);
    read_register(8'h20, value);
    read_register(8'h2C, value);
    #3;
    pulse_cfg_reset;
    check_info("configuration reset");
    read_all;
    run_core_cycles(40);

    $display("fourstate: %0d clock gate enables checked", gates);
    if (gates == 0) begin
      report("no clock gate enable checked");
    end
    if (errors != 0) begin
      $fatal(1, "fourstate: FAIL, %0d errors in %0d checks", errors, checks);
    end
    $display("fourstate: PASS, %0d checks from %0.3f to %0.3f ns", checks, START, $realtime);
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "fourstate: FAIL, no end by 200 us");
  end

endmodule

// Enable of one clock gate, known at every rising edge of its clock
module gate_enable_check (
  input logic clock,
  input logic enable
);

  string name;
  logic  sampled = 1'b0;

  // Gate path, without the checker's level
  initial begin
    name = $sformatf("%m");
    for (int index = name.len() - 1; index > 0; index--) begin
      if (name[index] == ".") begin
        name = {name.substr(0, index - 1), " enable"};
        break;
      end
    end
  end

  always @(posedge clock) begin
    if (fourstate_tb.checking) begin
      if (!sampled) begin
        sampled = 1'b1;
        fourstate_tb.gates = fourstate_tb.gates + 1;
      end
      fourstate_tb.check_known(name, enable);
    end
  end

endmodule
