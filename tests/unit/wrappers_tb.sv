// ============================================================================
// wrappers_tb.sv : clock mux, clock gate and reset synchroniser testbench
// ============================================================================

`timescale 1ns / 1ps

module wrappers_tb;

  logic clk      = 1'b0;
  logic scan_clk = 1'b0;

  always #5 clk = ~clk;
  always #17 scan_clk = ~scan_clk;

  int errors = 0;
  int checks = 0;

  task automatic check(bit condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $realtime, message);
    end
  endtask

  // ==========================================================================
  // Clock mux
  // ==========================================================================

  logic scan_mode = 1'b0;
  logic muxed_clk;

  clock_mux u_mux (
    .clk_func (clk),
    .clk_test (scan_clk),
    .sel      (scan_mode),
    .clk_out  (muxed_clk)
  );

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic gate_enable = 1'b0;
  logic scan_en     = 1'b0;
  logic gated_clk;
  int   gated_edges = 0;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .scan_enable (scan_en),
    .clk_gated   (gated_clk)
  );

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  // The gated clock is never high while the clock is low
  always @(gated_clk) begin
    #0.01;
    if (gated_clk && !clk) begin
      errors++;
      $display("FAIL %0t: gated clock high while the clock is low", $realtime);
    end
  end

  // ==========================================================================
  // Reset synchroniser
  // ==========================================================================

  logic rst_port_n = 1'b1;
  logic rst_n;

  reset_sync u_reset_sync (
    .clk        (muxed_clk),
    .rst_port_n (rst_port_n),
    .scan_mode  (scan_mode),
    .rst_n      (rst_n)
  );

  // ==========================================================================
  // Tests
  // ==========================================================================

  initial begin
    int edges;

    // Functional clock selected
    repeat (3) @(posedge clk);
    #1;
    check(muxed_clk == clk, "mux does not pass the functional clock");
    #5;
    check(muxed_clk == clk, "mux does not pass the functional clock");

    // Reset enters and leaves on the second clock edge
    for (int n = 0; n < 20; n++) begin
      @(posedge clk);
      #($urandom_range(1, 9));
      rst_port_n = 1'b0;
      @(posedge clk);
      #0.1;
      check(rst_n == 1'b1, "reset asserted at the first edge");
      @(posedge clk);
      #0.1;
      check(rst_n == 1'b0, "reset not asserted at the second edge");
      repeat (int'($urandom_range(2, 5))) @(posedge clk);
      #($urandom_range(1, 9));
      rst_port_n = 1'b1;
      @(posedge clk);
      #0.1;
      check(rst_n == 1'b0, "reset released at the first edge");
      @(posedge clk);
      #0.1;
      check(rst_n == 1'b1, "reset not released at the second edge");
    end

    // Clock gate passes whole pulses only when enabled
    edges = gated_edges;
    repeat (10) @(posedge clk);
    check(gated_edges == edges, "gated clock ran while disabled");
    for (int n = 0; n < 200; n++) begin
      @(posedge clk);
      #($urandom_range(1, 9));
      gate_enable = 1'($urandom);
    end
    @(posedge clk);
    #1;
    gate_enable = 1'b0;
    edges = gated_edges;
    repeat (4) @(posedge clk);
    #1;
    gate_enable = 1'b1;
    repeat (5) @(posedge clk);
    #1;
    gate_enable = 1'b0;
    repeat (3) @(posedge clk);
    check(gated_edges - edges == 5, "gated clock edge count wrong when enabled for five cycles");

    // Scan enable opens the gate
    edges = gated_edges;
    scan_en = 1'b1;
    repeat (6) @(posedge clk);
    #1;
    scan_en = 1'b0;
    repeat (3) @(posedge clk);
    check(gated_edges - edges == 6, "scan enable does not open the clock gate");

    // Scan mode: scan clock selected, reset port passes straight through
    scan_mode = 1'b1;
    #1;
    for (int n = 0; n < 10; n++) begin
      #($urandom_range(1, 30));
      check(muxed_clk == scan_clk, "mux does not pass the scan clock");
      rst_port_n = 1'($urandom);
      #0.1;
      check(rst_n == rst_port_n, "scan mode does not bypass the reset synchroniser");
    end

    $display("wrappers_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "wrappers_tb failed");
    end
    $finish;
  end

endmodule
