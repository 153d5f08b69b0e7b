// ============================================================================
// cfg_regs_tb.sv : AXI4-Lite register file unit testbench
// ============================================================================

`timescale 1ns / 1ps

module cfg_regs_tb;

  localparam int TAPS     = trk_pkg::MF_TAPS;
  localparam int REVISION = 2;

  localparam int INDEX_ERROR_I = 14;
  localparam int INDEX_ERROR_Q = 15;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic clk       = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic rst_n;
  logic scan_en   = 1'b0;

  always #13.3333 clk = ~clk;

  logic [7:0]  awaddr  = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata   = '0;
  logic [3:0]  wstrb   = '0;
  logic        wvalid  = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready  = 1'b0;
  logic [7:0]  araddr  = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready  = 1'b0;

  logic                    cfg_enable;
  logic [1:0]              cfg_modulation;
  logic [9:0]              cfg_skew;
  logic [4:0]              cfg_int_len;
  logic [26:0]             cfg_timing_step;
  logic [4:0]              cfg_timing_kp;
  logic [4:0]              cfg_timing_ki;
  logic [4:0]              cfg_carrier_kp;
  logic [4:0]              cfg_carrier_ki;
  logic [15:0]             cfg_amp_init;
  logic [3:0]              cfg_amp_shift;
  logic [TAPS*12-1:0]      cfg_coef;
  logic                    cfg_restart;

  logic [3:0]  status       = 4'b0101;
  logic [31:0] samples      = 32'hDEAD_BEEF;
  logic [15:0] overruns     = 16'h1234;
  logic [15:0] align_drops  = 16'hABCD;
  logic [15:0] framing_gray = '0;
  logic [15:0] overflow_gray = '0;
  logic        counts_cleared = 1'b0;

  // Newest result of the normalizer, clk_core
  logic        result_held = 1'b0;
  logic [19:0] result_i    = 20'h5A5A5;
  logic [19:0] result_q    = 20'hA5A5A;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_port_n (rst_cfg_n),
    .scan_mode  (1'b0),
    .hold       (1'b0),
    .rst_n      (rst_n)
  );

  cfg_regs u_dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .rst_port_n          (rst_cfg_n),
    .scan_en             (scan_en),
    .s_axil_awaddr       (awaddr),
    .s_axil_awvalid      (awvalid),
    .s_axil_awready      (awready),
    .s_axil_wdata        (wdata),
    .s_axil_wstrb        (wstrb),
    .s_axil_wvalid       (wvalid),
    .s_axil_wready       (wready),
    .s_axil_bresp        (bresp),
    .s_axil_bvalid       (bvalid),
    .s_axil_bready       (bready),
    .s_axil_araddr       (araddr),
    .s_axil_arvalid      (arvalid),
    .s_axil_arready      (arready),
    .s_axil_rdata        (rdata),
    .s_axil_rresp        (rresp),
    .s_axil_rvalid       (rvalid),
    .s_axil_rready       (rready),
    .cfg_enable          (cfg_enable),
    .cfg_modulation      (cfg_modulation),
    .cfg_skew            (cfg_skew),
    .cfg_int_len         (cfg_int_len),
    .cfg_timing_step     (cfg_timing_step),
    .cfg_timing_kp       (cfg_timing_kp),
    .cfg_timing_ki       (cfg_timing_ki),
    .cfg_carrier_kp      (cfg_carrier_kp),
    .cfg_carrier_ki      (cfg_carrier_ki),
    .cfg_amp_init        (cfg_amp_init),
    .cfg_amp_shift       (cfg_amp_shift),
    .cfg_coef            (cfg_coef),
    .cfg_restart         (cfg_restart),
    .status_filled       (status[0]),
    .status_zero_power   (status[1]),
    .status_offered      (status[2]),
    .status_waiting      (status[3]),
    .samples             (samples),
    .overruns            (overruns),
    .align_drops         (align_drops),
    .result_held         (result_held),
    .result_i            (result_i),
    .result_q            (result_q),
    .framing_errors_gray (framing_gray),
    .overflows_gray      (overflow_gray),
    .counts_cleared      (counts_cleared)
  );

  // ==========================================================================
  // Register model
  // ==========================================================================

  int errors = 0;
  int checks = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL %0t: %s", $realtime, message);
    end
  endtask

  logic [31:0] model [64];
  logic [15:0] framing_value  = '0;
  logic [15:0] overflow_value = '0;
  logic [19:0] stored_q       = '0;

  function automatic bit writable(int index);
    return index == 0 || (index >= 2 && index <= 7) || (index >= 16 && index < 16 + TAPS);
  endfunction

  function automatic bit restarts(int index);
    return index == 0 || index == 2 || index == 3 || (index >= 16 && index < 16 + TAPS);
  endfunction

  function automatic logic [31:0] field_mask(int index);
    case (index)
      0:       return 32'h0000_0007;
      2:       return 32'h0000_03FF;
      3:       return 32'h0000_001F;
      4:       return 32'h07FF_FFFF;
      5, 6:    return 32'h0000_1F1F;
      7:       return 32'h000F_FFFF;
      default: return (index >= 16 && index < 16 + TAPS) ? 32'h0000_0FFF : 32'h0;
    endcase
  endfunction

  task automatic model_reset();
    for (int i = 0; i < 64; i++) begin
      model[i] = '0;
    end
    model[3] = 32'h0000_000A;
    model[4] = 32'h0100_0000;
    model[5] = 32'h0000_120A;
    model[6] = 32'h0000_0E08;
    model[7] = 32'h0006_2000;
    stored_q = '0;
  endtask

  task automatic model_write(int index, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] merged;
    if (!writable(index)) begin
      return;
    end
    for (int b = 0; b < 4; b++) begin
      merged[8*b+:8] = strobe[b] ? data[8*b+:8] : model[index][8*b+:8];
    end
    if (index == 2 && merged > 1000) begin
      merged = 1000;
    end
    if (index == 3) begin
      merged = merged < 10 ? 10 : (merged > 20 ? 20 : merged);
    end
    model[index] = merged & field_mask(index);
  endtask

  function automatic logic [31:0] sign_extend(logic [19:0] value);
    return {{12{value[19]}}, value};
  endfunction

  // With no result since the core reset, both halves count as 0
  function automatic logic [31:0] newest_i();
    return result_held ? sign_extend(result_i) : 32'd0;
  endfunction

  function automatic logic [19:0] newest_q();
    return result_held ? result_q : 20'd0;
  endfunction

  function automatic logic [31:0] model_read(int index);
    case (index)
      1:             return {28'd0, status};
      8:             return counts_cleared ? 32'd0 : {16'd0, framing_value};
      9:             return counts_cleared ? 32'd0 : {16'd0, overflow_value};
      10:            return {16'd0, overruns};
      11:            return samples;
      12:            return {16'd0, align_drops};
      13:            return {8'd0, 8'(REVISION), 8'(trk_pkg::LAG), 8'(TAPS)};
      INDEX_ERROR_I: return newest_i();
      INDEX_ERROR_Q: return sign_extend(stored_q);
      default:       return model[index];
    endcase
  endfunction

  // Configuration outputs match the model
  task automatic check_outputs();
    logic [TAPS*12-1:0] coef;
    for (int k = 0; k < TAPS; k++) begin
      coef[12*k+:12] = model[16 + k][11:0];
    end
    checks++;
    if ({cfg_modulation, cfg_enable} != model[0][2:0] ||
        cfg_skew != model[2][9:0] ||
        cfg_int_len != model[3][4:0] ||
        cfg_timing_step != model[4][26:0] ||
        {cfg_timing_ki, cfg_timing_kp} != {model[5][12:8], model[5][4:0]} ||
        {cfg_carrier_ki, cfg_carrier_kp} != {model[6][12:8], model[6][4:0]} ||
        {cfg_amp_shift, cfg_amp_init} != model[7][19:0] ||
        cfg_coef != coef) begin
      fail("configuration outputs differ from the register model");
    end
  endtask

  // ==========================================================================
  // Protocol monitor
  // ==========================================================================

  int          restart_pulses   = 0;
  int          gated_edges      = 0;
  logic        rvalid_last      = 1'b0;
  logic        rready_last      = 1'b0;
  logic [31:0] rdata_last;
  logic        bvalid_last      = 1'b0;
  logic        bready_last      = 1'b0;
  int          reset_cycles     = 0;

  always @(posedge clk) begin
    if (awready != wready) begin
      fail("awready and wready differ");
    end
    if (awready && !(awvalid && wvalid)) begin
      fail("write accepted without both valids");
    end
    if (awready && bvalid) begin
      fail("write accepted with a response pending");
    end
    if (rvalid_last && !rready_last && (!rvalid || rdata != rdata_last) && rst_cfg_n) begin
      fail("read data changed before it was taken");
    end
    if (bvalid_last && !bready_last && !bvalid && rst_cfg_n) begin
      fail("write response withdrawn before it was taken");
    end
    if (bresp != 2'b00 || rresp != 2'b00) begin
      fail("response not OKAY");
    end

    // Nothing handshakes while the reset port is low or the reset is held
    if (!rst_cfg_n || !rst_n) begin
      reset_cycles++;
      if (awready || wready || arready || bvalid || rvalid) begin
        fail("ready or valid output high during reset");
      end
    end

    if (cfg_restart) begin
      restart_pulses++;
    end

    // An ERROR_I read stores the Q of the result that it returns
    if (arvalid && arready && araddr[7:2] == 6'(INDEX_ERROR_I)) begin
      stored_q = newest_q();
    end

    rvalid_last = rvalid;
    rready_last = rready;
    rdata_last  = rdata;
    bvalid_last = bvalid;
    bready_last = bready;
  end

  always @(posedge u_dut.coef_clk) begin
    gated_edges++;
  end

  // ==========================================================================
  // AXI master
  // ==========================================================================

  // Address and data may arrive apart, and the response can be held off
  task automatic axi_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                           int skew = 0, int response_delay = 0);
    @(posedge clk);
    #1;
    if (skew >= 0) begin
      awaddr  = address;
      awvalid = 1'b1;
    end
    if (skew <= 0) begin
      wdata  = data;
      wstrb  = strobe;
      wvalid = 1'b1;
    end
    repeat (skew < 0 ? -skew : skew) begin
      @(posedge clk);
      if (awready) begin
        fail("write accepted with one valid only");
      end
      #1;
    end
    awaddr  = address;
    awvalid = 1'b1;
    wdata   = data;
    wstrb   = strobe;
    wvalid  = 1'b1;
    do begin
      @(posedge clk);
    end while (!(awready && wready));
    #1;
    awvalid = 1'b0;
    wvalid  = 1'b0;
    awaddr  = 8'($urandom);
    wdata   = $urandom;
    repeat (response_delay) begin
      @(posedge clk);
      #1;
    end
    bready = 1'b1;
    do begin
      @(posedge clk);
    end while (!bvalid);
    #1;
    bready = 1'b0;
  endtask

  task automatic axi_read(logic [7:0] address, output logic [31:0] data, input int response_delay = 0);
    @(posedge clk);
    #1;
    araddr  = address;
    arvalid = 1'b1;
    do begin
      @(posedge clk);
    end while (!arready);
    #1;
    arvalid = 1'b0;
    araddr  = 8'($urandom);
    repeat (response_delay) begin
      @(posedge clk);
      #1;
    end
    rready = 1'b1;
    do begin
      @(posedge clk);
    end while (!rvalid);
    data = rdata;
    #1;
    rready = 1'b0;
  endtask

  task automatic check_read(int index);
    logic [31:0] data;
    axi_read(8'(4 * index) | 8'($urandom_range(3)), data, int'($urandom_range(2)));
    checks++;
    if (data !== model_read(index)) begin
      fail($sformatf("read 0x%02h gave %h, expected %h", 4 * index, data, model_read(index)));
    end
  endtask

  task automatic check_all();
    for (int i = 0; i < 64; i++) begin
      check_read(i);
    end
    check_outputs();
  endtask

  task automatic write_checked(int index, logic [31:0] data, logic [3:0] strobe);
    int pulses;
    pulses = restart_pulses;
    axi_write(8'(4 * index) | 8'($urandom_range(3)), data, strobe, int'($urandom_range(4)) - 2,
              int'($urandom_range(3)));
    model_write(index, data, strobe);
    @(posedge clk);
    #1;
    checks++;
    if (restart_pulses - pulses != (restarts(index) ? 1 : 0)) begin
      fail($sformatf("write to 0x%02h gave %0d restart pulses", 4 * index, restart_pulses - pulses));
    end
    check_outputs();
  endtask

  task automatic reset_pulse(int cycles);
    @(posedge clk);
    #2;
    rst_cfg_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #2;
    rst_cfg_n = 1'b1;
    model_reset();
  endtask

  // ==========================================================================
  // Core results
  // ==========================================================================

  // clk_core rises at every clk_cfg edge, so the normalizer's result register
  // loads at a rising edge of clk or at the falling edge between two. The
  // loads use nonblocking assignments in clocked blocks, so a register that
  // samples the result at the same edge takes the value before it.
  logic        next_held;
  logic [19:0] next_i;
  logic [19:0] next_q;
  bit          load_pending = 1'b0;
  bit          load_falling = 1'b0;

  always @(clk) begin
    if (load_pending && clk != load_falling) begin
      result_held <= next_held;
      result_i    <= next_i;
      result_q    <= next_q;
      load_pending = 1'b0;
    end
  end

  // Called away from the clock edges
  task automatic request_result(logic held, logic [19:0] error_i, logic [19:0] error_q, bit falling_edge);
    next_held    = held;
    next_i       = error_i;
    next_q       = error_q;
    load_falling = falling_edge;
    load_pending = 1'b1;
  endtask

  task automatic complete_result(logic [19:0] error_i, logic [19:0] error_q, bit falling_edge = 1'b1);
    #1;
    request_result(1'b1, error_i, error_q, falling_edge);
    wait (!load_pending);
  endtask

  // The core reset leaves no result held, and the normalizer's result
  // registers keep stale values
  task automatic core_reset();
    #1;
    request_result(1'b0, 20'($urandom), 20'($urandom), 1'b1);
    wait (!load_pending);
  endtask

  task automatic check_value(int index, logic [31:0] expected, string label);
    logic [31:0] data;
    axi_read(8'(4 * index) | 8'($urandom_range(3)), data, int'($urandom_range(2)));
    checks++;
    if (data !== expected) begin
      fail($sformatf("%s: read 0x%02h gave %h, expected %h", label, 4 * index, data, expected));
    end
  endtask

  // ERROR_I read whose handshake edge is also a completion edge. With
  // at_edge clear, the result completes half a cycle before the handshake.
  task automatic read_error_i_around(logic [19:0] error_i, logic [19:0] error_q, bit at_edge,
                                     output logic [31:0] data);
    @(posedge clk);
    #1;
    araddr  = 8'(4 * INDEX_ERROR_I);
    arvalid = 1'b1;
    request_result(1'b1, error_i, error_q, !at_edge);
    @(posedge clk);
    if (!arready) begin
      fail("ERROR_I read not accepted at the first edge");
    end
    #1;
    if (result_i !== error_i || result_q !== error_q) begin
      fail("result not loaded by the ERROR_I handshake edge");
    end
    arvalid = 1'b0;
    araddr  = 8'($urandom);
    rready  = 1'b1;
    do begin
      @(posedge clk);
    end while (!rvalid);
    data = rdata;
    #1;
    rready = 1'b0;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  initial begin
    logic [31:0] data;
    int          edges;
    int          pulses;

    $timeformat(-9, 1, " ns", 0);
    model_reset();
    repeat (4) @(posedge clk);
    #2;
    rst_cfg_n = 1'b1;

    // Reset values, INFO and unmapped addresses
    $display("phase: reset values");
    check_value(INDEX_ERROR_Q, 32'd0, "ERROR_Q first after reset");
    check_all();
    complete_result(20'($urandom), 20'($urandom));

    // Full writes to every address, then everything read back
    $display("phase: full writes");
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 64; i++) begin
        write_checked(i, $urandom, 4'hF);
      end
      check_all();
    end

    // Byte strobes
    $display("phase: byte strobes");
    for (int n = 0; n < 400; n++) begin
      write_checked(int'($urandom_range(31)), $urandom, 4'($urandom));
      check_read(int'($urandom_range(31)));
    end
    check_all();

    // Clamps, including upper bytes and partial strobes
    $display("phase: clamps");
    write_checked(2, 1000, 4'hF);
    check_read(2);
    write_checked(2, 1001, 4'hF);
    check_read(2);
    write_checked(2, 32'h0000_0400, 4'hF);
    check_read(2);
    write_checked(2, 32'h8000_0005, 4'hF);
    check_read(2);
    write_checked(2, 999, 4'hF);
    check_read(2);
    write_checked(2, 32'h0000_03FF, 4'h1);
    check_read(2);
    write_checked(3, 0, 4'hF);
    check_read(3);
    write_checked(3, 9, 4'hF);
    check_read(3);
    write_checked(3, 21, 4'hF);
    check_read(3);
    write_checked(3, 32'h0000_0110, 4'hF);
    check_read(3);
    write_checked(3, 32'h0000_0110, 4'h1);
    check_read(3);
    write_checked(3, 15, 4'hF);
    check_read(3);
    write_checked(3, 32'h0100_0000, 4'h8);
    check_read(3);

    // The coefficient clock runs only for coefficient writes
    $display("phase: coefficient clock gate");
    edges = gated_edges;
    for (int n = 0; n < 100; n++) begin
      write_checked(int'($urandom_range(15)), $urandom, 4'($urandom));
    end
    check_read(0);
    if (gated_edges != edges) begin
      fail($sformatf("coefficient clock ran %0d times without a coefficient write", gated_edges - edges));
    end
    for (int k = 0; k < 13; k++) begin
      write_checked(16 + k, $urandom, 4'hF);
    end
    if (gated_edges - edges != TAPS) begin
      fail($sformatf("coefficient clock ran %0d times for %0d coefficient writes", gated_edges - edges, TAPS));
    end
    check_all();

    // Write and read of one register at the same edge
    $display("phase: read before write");
    for (int n = 0; n < 40; n++) begin
      int          index;
      logic [31:0] value;
      logic [31:0] previous;
      index  = (n % 2 == 0) ? int'($urandom_range(7)) : 16 + int'($urandom_range(TAPS - 1));
      value  = $urandom;
      previous = model_read(index);
      @(posedge clk);
      #1;
      awaddr  = 8'(4 * index);
      wdata   = value;
      wstrb   = 4'hF;
      awvalid = 1'b1;
      wvalid  = 1'b1;
      araddr  = 8'(4 * index);
      arvalid = 1'b1;
      @(posedge clk);
      if (!(awready && arready)) begin
        fail("simultaneous write and read not both accepted");
      end
      #1;
      awvalid = 1'b0;
      wvalid  = 1'b0;
      arvalid = 1'b0;
      bready  = 1'b1;
      rready  = 1'b1;
      @(posedge clk);
      checks++;
      if (rdata !== previous) begin
        fail($sformatf("read at the write edge of 0x%02h gave %h, expected %h", 4 * index, rdata, previous));
      end
      #1;
      bready = 1'b0;
      rready = 1'b0;
      model_write(index, value, 4'hF);
      check_read(index);
    end

    // Responses held off: no second write or read is taken
    $display("phase: held responses");
    fork
      axi_write(8'h08, 32'd123, 4'hF, 0, 6);
      begin
        repeat (3) @(posedge clk);
        #1;
        awaddr  = 8'h08;
        wdata   = 32'd456;
        wstrb   = 4'hF;
        awvalid = 1'b1;
        wvalid  = 1'b1;
        repeat (4) @(posedge clk);
        #1;
        awvalid = 1'b0;
        wvalid  = 1'b0;
      end
    join
    model_write(2, 123, 4'hF);
    check_read(2);
    axi_read(8'h0C, data, 8);
    checks++;
    if (data != model[3]) begin
      fail("held read returned the wrong value");
    end

    // Counters: direct from the core, Gray-coded from the rx domain, and the
    // rx counts read as 0 while their cleared flag is seen
    $display("phase: counters");
    for (int n = 0; n < 50; n++) begin
      @(posedge clk);
      #1;
      framing_value  = 16'($urandom);
      overflow_value = 16'($urandom);
      framing_gray   = framing_value ^ (framing_value >> 1);
      overflow_gray  = overflow_value ^ (overflow_value >> 1);
      counts_cleared = ($urandom_range(3) == 0);
      samples        = $urandom;
      overruns       = 16'($urandom);
      align_drops    = 16'($urandom);
      status         = 4'($urandom);
      complete_result(20'($urandom), 20'($urandom), n % 2 == 0);
      repeat (2) @(posedge clk);
      for (int i = 1; i < 16; i++) begin
        check_read(i);
      end
    end
    counts_cleared = 1'b0;

    // The rx count synchronisers have no reset, so a read held from before
    // a configuration reset and taken in the first cycle after it returns
    // the count
    $display("phase: rx counts across a configuration reset");
    for (int n = 0; n < 8; n++) begin
      framing_value  = 16'($urandom_range(1, 65535));
      overflow_value = 16'($urandom_range(1, 65535));
      framing_gray   = framing_value ^ (framing_value >> 1);
      overflow_gray  = overflow_value ^ (overflow_value >> 1);
      repeat (3) @(posedge clk);
      #2;
      rst_cfg_n = 1'b0;
      fork
        axi_read(n[0] ? 8'h24 : 8'h20, data);
        begin
          repeat (4 + n % 3) @(posedge clk);
          #2;
          rst_cfg_n = 1'b1;
        end
      join
      model_reset();
      checks++;
      if (data != {16'd0, n[0] ? overflow_value : framing_value}) begin
        fail($sformatf("read 0x%02h first after a configuration reset gave %h, expected %h", n[0] ? 8'h24 : 8'h20,
                       data, n[0] ? overflow_value : framing_value));
      end
    end
    check_all();

    // Error read-back
    $display("phase: error registers");
    for (int n = 0; n < 40; n++) begin
      logic [19:0] first_i;
      logic [19:0] first_q;
      logic [19:0] second_i;
      logic [19:0] second_q;
      first_i  = n == 0 ? 20'h80000 : (n == 1 ? 20'h7FFFF : 20'($urandom));
      first_q  = n == 0 ? 20'h7FFFF : (n == 1 ? 20'h80000 : 20'($urandom));
      second_i = 20'($urandom);
      second_q = 20'($urandom);

      // One pair, one result
      complete_result(first_i, first_q, n % 2 == 0);
      check_value(INDEX_ERROR_I, sign_extend(first_i), "pair, ERROR_I");
      check_value(INDEX_ERROR_Q, sign_extend(first_q), "pair, ERROR_Q");
      check_value(INDEX_ERROR_Q, sign_extend(first_q), "second ERROR_Q read");

      // A newer result between the reads of a pair, and other accesses
      check_value(INDEX_ERROR_I, sign_extend(first_i), "pair spanning a result, ERROR_I");
      complete_result(second_i, second_q, n % 2 == 1);
      check_value(INDEX_ERROR_Q, sign_extend(first_q), "pair spanning a result, ERROR_Q");
      for (int k = 0; k < 3; k++) begin
        check_read(int'($urandom_range(13)));
      end
      check_read(16 + int'($urandom_range(TAPS - 1)));
      check_value(INDEX_ERROR_Q, sign_extend(first_q), "ERROR_Q after other reads");
      check_value(INDEX_ERROR_I, sign_extend(second_i), "next pair, ERROR_I");
      check_value(INDEX_ERROR_Q, sign_extend(second_q), "next pair, ERROR_Q");

      // Two ERROR_I reads around a result, then ERROR_Q
      complete_result(first_i, first_q);
      check_value(INDEX_ERROR_I, sign_extend(first_i), "first of two ERROR_I reads");
      complete_result(second_i, second_q, 1'b0);
      check_value(INDEX_ERROR_I, sign_extend(second_i), "second of two ERROR_I reads");
      check_value(INDEX_ERROR_Q, sign_extend(second_q), "ERROR_Q after two ERROR_I reads");

      // A result at the handshake edge is not yet the newest, half a cycle
      // earlier it is
      complete_result(first_i, first_q);
      read_error_i_around(second_i, second_q, 1'b1, data);
      checks++;
      if (data !== sign_extend(first_i)) begin
        fail($sformatf("ERROR_I read at a completion edge gave %h, expected %h", data, sign_extend(first_i)));
      end
      check_value(INDEX_ERROR_Q, sign_extend(first_q), "ERROR_Q after a read at a completion edge");
      check_value(INDEX_ERROR_I, sign_extend(second_i), "ERROR_I after a read at a completion edge");
      read_error_i_around(first_i, first_q, 1'b0, data);
      checks++;
      if (data !== sign_extend(first_i)) begin
        fail($sformatf("ERROR_I read half a cycle after a completion gave %h, expected %h", data,
                       sign_extend(first_i)));
      end
      check_value(INDEX_ERROR_Q, sign_extend(first_q), "ERROR_Q after a read half a cycle after a completion");

      // Writes to the read-only pair change nothing, and a write to ERROR_I stores no Q
      complete_result(second_i, second_q);
      for (int k = 0; k < 4; k++) begin
        write_checked(INDEX_ERROR_I + k % 2, $urandom, 4'($urandom));
      end
      check_value(INDEX_ERROR_Q, sign_extend(first_q), "ERROR_Q after writes to 0x38 and 0x3C");
      check_value(INDEX_ERROR_I, sign_extend(second_i), "ERROR_I after writes to 0x38 and 0x3C");
      check_value(INDEX_ERROR_Q, sign_extend(second_q), "ERROR_Q read after writes");
    end
    check_all();

    // Core reset alone: ERROR_I is 0 until a result, ERROR_Q keeps its Q
    $display("phase: error registers and resets");
    for (int n = 0; n < 10; n++) begin
      logic [19:0] first_i;
      logic [19:0] first_q;
      first_i = 20'($urandom);
      first_q = 20'($urandom);
      complete_result(first_i, first_q);
      check_value(INDEX_ERROR_I, sign_extend(first_i), "ERROR_I before a core reset");
      core_reset();
      check_value(INDEX_ERROR_Q, sign_extend(first_q), "ERROR_Q after a core reset");
      check_value(INDEX_ERROR_I, 32'd0, "ERROR_I after a core reset");
      check_value(INDEX_ERROR_Q, 32'd0, "ERROR_Q after an ERROR_I read with no result");
      complete_result(first_q, first_i, n % 2 == 0);
      check_value(INDEX_ERROR_Q, 32'd0, "ERROR_Q after a result, before its ERROR_I read");
      check_value(INDEX_ERROR_I, sign_extend(first_q), "ERROR_I of the first result after a core reset");
      check_value(INDEX_ERROR_Q, sign_extend(first_i), "ERROR_Q of the first result after a core reset");
    end

    // Configuration reset alone: ERROR_Q is 0 until an ERROR_I read, ERROR_I keeps the result
    for (int n = 0; n < 10; n++) begin
      logic [19:0] first_i;
      logic [19:0] first_q;
      first_i = 20'($urandom);
      first_q = 20'($urandom);
      complete_result(first_i, first_q);
      check_value(INDEX_ERROR_I, sign_extend(first_i), "ERROR_I before a configuration reset");
      reset_pulse(4 + int'($urandom_range(2)));
      check_value(INDEX_ERROR_Q, 32'd0, "ERROR_Q first after a configuration reset");
      check_value(INDEX_ERROR_I, sign_extend(first_i), "ERROR_I after a configuration reset");
      check_value(INDEX_ERROR_Q, sign_extend(first_q), "ERROR_Q after a configuration reset and ERROR_I");
    end

    // Both resets
    for (int n = 0; n < 10; n++) begin
      complete_result(20'($urandom), 20'($urandom));
      check_read(INDEX_ERROR_I);
      fork
        core_reset();
        reset_pulse(4 + int'($urandom_range(2)));
      join
      check_value(INDEX_ERROR_Q, 32'd0, "ERROR_Q first after both resets");
      check_value(INDEX_ERROR_I, 32'd0, "ERROR_I after both resets");
      check_value(INDEX_ERROR_Q, 32'd0, "ERROR_Q after both resets and ERROR_I");
      complete_result(20'($urandom), 20'($urandom), n % 2 == 0);
      check_read(INDEX_ERROR_I);
      check_read(INDEX_ERROR_Q);
    end

    // Reset in mid-transfer, and an access in the first cycle after it
    $display("phase: resets");
    for (int n = 0; n < 20; n++) begin
      for (int i = 0; i < 8; i++) begin
        write_checked(i, $urandom, 4'hF);
      end
      complete_result(20'($urandom), 20'($urandom), n % 2 == 0);
      check_read(INDEX_ERROR_I);
      fork
        axi_write(8'h00, 32'h7, 4'hF, 0, 20);
        begin
          repeat (int'($urandom_range(1, 4))) @(posedge clk);
          reset_pulse(4 + int'($urandom_range(2)));
        end
      join_any
      disable fork;
      awvalid = 1'b0;
      wvalid  = 1'b0;
      bready  = 1'b0;
      pulses  = restart_pulses;
      check_value(INDEX_ERROR_Q, 32'd0, "ERROR_Q first after a reset in mid-transfer");
      check_all();
      if (restart_pulses != pulses) begin
        fail("restart pulse without a write");
      end
    end
    for (int n = 0; n < 10; n++) begin
      reset_pulse(4);
      write_checked(0, 32'h3, 4'hF);
      check_read(0);
    end
    for (int n = 0; n < 4; n++) begin
      check_read(INDEX_ERROR_I);
      reset_pulse(4);
      check_read(n % 2 == 0 ? INDEX_ERROR_Q : INDEX_ERROR_I);
    end

    // Reads in the reset window are answered only after it
    reset_pulse(4);
    check_read(3);

    $display("cfg_regs_tb: %0d checks, %0d errors, %0d reset cycles", checks, errors, reset_cycles);
    if (errors != 0 || checks < 2000) begin
      $fatal(1, "cfg_regs_tb failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "cfg_regs_tb timed out");
  end

endmodule
