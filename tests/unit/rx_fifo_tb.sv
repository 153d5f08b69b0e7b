// ============================================================================
// rx_fifo_tb.sv : lane capture and sample FIFO unit testbench
// ============================================================================

`timescale 1ns / 1ps

module rx_fifo_tb;

  localparam int MAX_SEQ = 1 << 18;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real rx_half   = 8.3333;
  real core_half = 6.6666;
  bit  rx_run    = 1'b1;
  bit  core_run  = 1'b1;

  logic rx_fclk  = 1'b0;
  logic clk_core = 1'b0;

  // A stopped clock stays low
  initial begin
    #1.3;
    forever begin
      #(rx_half);
      if (rx_run || rx_fclk) begin
        rx_fclk = ~rx_fclk;
      end
    end
  end

  initial begin
    forever begin
      #(core_half);
      if (core_run || clk_core) begin
        clk_core = ~clk_core;
      end
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        rst_rx_n   = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rx_rst_n;
  logic        core_rst_n;
  logic [19:0] rx_d = '0;
  logic        rx_v = 1'b0;

  logic        capture_valid;
  logic [39:0] capture_word;
  logic        capture_framing_error;
  logic [15:0] framing_errors_gray;
  logic [15:0] overflows_gray;
  logic        counts_cleared;
  logic        read_hold;
  logic        out_valid;
  logic [40:0] out_word;
  logic [15:0] framing_errors;
  logic [15:0] overflows;

  reset_sync u_rx_reset_sync (
    .clk        (rx_fclk),
    .rst_port_n (rst_rx_n),
    .scan_mode  (1'b0),
    .hold       (1'b0),
    .rst_n      (rx_rst_n)
  );

  reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .rst_port_n (rst_core_n),
    .scan_mode  (1'b0),
    .hold       (read_hold),
    .rst_n      (core_rst_n)
  );

  rx_capture u_capture (
    .clk           (rx_fclk),
    .rst_n         (rx_rst_n),
    .scan_mode     (1'b0),
    .rx_d          (rx_d),
    .rx_v          (rx_v),
    .word_valid    (capture_valid),
    .word          (capture_word),
    .framing_error (capture_framing_error)
  );

  rx_fifo u_fifo (
    .write_clk           (rx_fclk),
    .write_rst_n         (rx_rst_n),
    .in_valid            (capture_valid),
    .in_word             (capture_word),
    .in_framing_error    (capture_framing_error),
    .framing_errors_gray (framing_errors_gray),
    .overflows_gray      (overflows_gray),
    .counts_cleared      (counts_cleared),
    .read_clk            (clk_core),
    .read_rst_n          (core_rst_n),
    .read_hold           (read_hold),
    .out_valid           (out_valid),
    .out_word            (out_word),
    .rst_rx_port_n       (rst_rx_n),
    .rst_core_port_n     (rst_core_n),
    .scan_mode           (1'b0)
  );

  // Counters seen from the core clock
  gray_sync u_framing_sync (
    .clk     (clk_core),
    .gray_in (framing_errors_gray),
    .binary  (framing_errors)
  );

  gray_sync u_overflow_sync (
    .clk     (clk_core),
    .gray_in (overflows_gray),
    .binary  (overflows)
  );

  // ==========================================================================
  // Checking state
  // ==========================================================================

  int errors = 0;
  int checks = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL %0t: %s", $realtime, message);
    end
  endtask

  function automatic logic [39:0] pattern(int seq);
    logic [19:0] s;
    logic [9:0]  hash;
    s    = 20'(seq);
    hash = 10'(seq * 37) ^ 10'h155;
    return {s[9:0] ^ s[19:10] ^ 10'h2AA, hash, s[19:10], s[9:0]};
  endfunction

  real sent_time   [MAX_SEQ];
  bit  sent_gap    [MAX_SEQ];
  int  write_edge  [MAX_SEQ];
  real write_time  [MAX_SEQ];
  bit  write_seen  [MAX_SEQ];

  int  next_seq          = 1;
  bit  gap_expected      = 1'b1;
  int  framing_sent      = 0;
  int  valid_sent        = 0;
  int  words_read        = 0;
  int  last_seq          = 0;
  int  core_edges        = 0;
  real core_edge_time    = -1.0;
  real last_write_time   = -1.0;
  int  last_write_seq    = 0;

  // Registers start from any value, so checking begins once the first
  // reset has reached both domains.
  bit  monitor_on        = 1'b0;

  // Strict checking holds while no reset or overflow can drop a word
  bit  strict            = 1'b0;
  bit  check_latency     = 1'b0;
  bit  rx_reset_seen     = 1'b0;
  real rx_release_time   = 0.0;
  bit  core_reset_seen   = 1'b0;
  real core_release_time = 0.0;

  // ==========================================================================
  // Lane driver
  // ==========================================================================

  // Each rx_fclk cycle is idle, a sample, or a framing error with rx_v high
  // in one half only. Data change a quarter period after each edge, so they
  // are centred on the next edge.
  int valid_percent   = 70;
  int framing_percent = 10;

  logic [39:0] cycle_word;
  logic        cycle_v_rise;
  logic        cycle_v_fall;

  always @(negedge rx_fclk) begin
    int roll;
    #(rx_half / 2.0);
    roll         = int'($urandom_range(99));
    cycle_word   = 40'($urandom) ^ {8'($urandom), 32'($urandom)};
    cycle_v_rise = 1'b0;
    cycle_v_fall = 1'b0;
    if (roll < valid_percent) begin
      cycle_word             = pattern(next_seq);
      cycle_v_rise           = 1'b1;
      cycle_v_fall           = 1'b1;
      sent_time[next_seq]    = $realtime;
      sent_gap[next_seq]     = gap_expected;
      write_seen[next_seq]   = 1'b0;
      gap_expected           = 1'b0;
      next_seq++;
      valid_sent++;
    end else if (roll < valid_percent + framing_percent) begin
      cycle_v_rise = roll[0];
      cycle_v_fall = ~roll[0];
      gap_expected = 1'b1;
      framing_sent++;
    end
    rx_d = {cycle_word[29:20], cycle_word[9:0]};
    rx_v = cycle_v_rise;
  end

  always @(posedge rx_fclk) begin
    #(rx_half / 2.0);
    rx_d = {cycle_word[39:30], cycle_word[19:10]};
    rx_v = cycle_v_fall;
  end

  // ==========================================================================
  // Monitors
  // ==========================================================================

  logic [15:0] framing_gray_last  = '0;
  logic [15:0] overflow_gray_last = '0;

  // Write edge (E2) of every sample, counted in core edges
  always @(posedge rx_fclk) begin
    int seq;
    if (u_fifo.write_enable) begin
      seq = int'(u_fifo.in_word[9:0]) | (int'(u_fifo.in_word[19:10]) << 10);
      if (seq > 0 && seq < MAX_SEQ) begin
        write_edge[seq] = core_edges;
        write_time[seq] = $realtime;
        write_seen[seq] = core_edge_time != $realtime;
        last_write_time = $realtime;
        last_write_seq  = seq;
      end
    end

  end

  // Write side edge by edge: the cleared flag F, the count clear and the
  // write pointer clear, each against the values before the edge
  int reset_edges   = 0;
  int release_edges = 4;
  int write_clears  = 0;
  int read_clears   = 0;
  int words_blocked = 0;
  bit gap_owed      = 1'b0;
  int refused_seq   = 0;

  always @(posedge rx_fclk) begin
    bit          reset_sampled;
    bit          request_before;
    bit          refused_before;
    int          refused_word;
    bit          writing;
    logic [2:0]  write_index;
    logic [3:0]  write_before;
    logic [15:0] framing_before;
    logic [15:0] overflow_before;
    reset_sampled   = !rx_rst_n;
    request_before  = u_fifo.request_synced;
    refused_before  = u_fifo.in_valid && (u_fifo.request_synced || u_fifo.blocked);
    refused_word    = int'(u_fifo.in_word[9:0]) | (int'(u_fifo.in_word[19:10]) << 10);
    writing         = u_fifo.write_enable;
    write_index     = u_fifo.write_binary[2:0];
    write_before    = u_fifo.write_gray;
    framing_before  = framing_errors_gray;
    overflow_before = overflows_gray;
    reset_edges     = reset_sampled ? reset_edges + 1 : 0;
    release_edges   = reset_sampled ? 0 : release_edges + 1;
    #0.1;
    if (monitor_on) begin
      // F is 1 from the first edge that samples the reset to the fourth
      // edge after the release
      if (counts_cleared != (reset_edges > 0 || release_edges < 4)) begin
        fail($sformatf("cleared flag %0b, %0d edges in reset, %0d after the release", counts_cleared,
                       reset_edges, release_edges));
      end

      // The counts clear at the third edge after F rises, and hold before it
      if (reset_edges >= 4) begin
        if (framing_errors_gray != 0 || overflows_gray != 0) begin
          fail($sformatf("counts %h and %h not cleared at reset edge %0d", framing_errors_gray, overflows_gray,
                         reset_edges));
        end
      end else if (reset_edges > 0) begin
        if (framing_errors_gray != framing_gray_last || overflows_gray != overflow_gray_last) begin
          fail($sformatf("counts changed from %h and %h to %h and %h at reset edge %0d, before the clear",
                         framing_gray_last, overflow_gray_last, framing_errors_gray, overflows_gray, reset_edges));
        end
      end else begin
        if ($countones(framing_errors_gray ^ framing_before) > 1) begin
          fail("framing counter changed more than one bit");
        end
        if ($countones(overflows_gray ^ overflow_before) > 1) begin
          fail("overflow counter changed more than one bit");
        end
        framing_gray_last  = framing_errors_gray;
        overflow_gray_last = overflows_gray;
      end

      // The write pointer steps in Gray code, and is set to 0 with no word
      // written only while the clear request is seen
      if (request_before) begin
        write_clears++;
        if (u_fifo.write_gray != 0) begin
          fail($sformatf("write pointer %h after an edge with the clear request", u_fifo.write_gray));
        end
      end else if ($countones(u_fifo.write_gray ^ write_before) > 1) begin
        fail($sformatf("write pointer changed from %h to %h without a clear request", write_before,
                       u_fifo.write_gray));
      end
      // The next word written after a refused one carries the gap flag
      if (writing && gap_owed) begin
        if (!u_fifo.memory[write_index][40]) begin
          fail($sformatf("word written after refused word %0d without the gap flag", refused_seq));
        end
        gap_owed = 1'b0;
      end
      if (refused_before) begin
        words_blocked++;
        gap_owed    = 1'b1;
        refused_seq = refused_word;
      end
    end
  end

  // Read side
  always @(posedge clk_core) begin
    int seq;
    core_edges++;
    core_edge_time = $realtime;

    // A core edge at the very time of a write edge could count either way
    if (last_write_time == $realtime) begin
      write_seen[last_write_seq] = 1'b0;
    end

    if (!core_rst_n && out_valid) begin
      fail("read output valid during core reset");
    end

    if (out_valid && monitor_on) begin
      checks++;
      words_read++;
      seq = int'(out_word[9:0]) | (int'(out_word[19:10]) << 10);

      if (out_word[39:0] != pattern(seq) || seq <= 0 || seq >= next_seq) begin
        fail($sformatf("corrupt word %h", out_word));
      end else begin
        if (seq <= last_seq) begin
          fail($sformatf("stale or repeated word %0d after %0d", seq, last_seq));
        end

        if (strict && !rx_reset_seen && !core_reset_seen) begin
          if (seq != last_seq + 1 && !out_word[40]) begin
            fail($sformatf("word %0d follows %0d without the gap flag", seq, last_seq));
          end
          if (seq == last_seq + 1 && out_word[40] != sent_gap[seq]) begin
            fail($sformatf("word %0d gap flag %0b, expected %0b", seq, out_word[40], sent_gap[seq]));
          end
        end


        if (sent_gap[seq] && !out_word[40]) begin
          fail($sformatf("word %0d after a framing error without the gap flag", seq));
        end

        // First word sent after an rx reset carries the gap flag
        if (rx_reset_seen && sent_time[seq] > rx_release_time) begin
          if (!out_word[40]) begin
            fail($sformatf("first word %0d after rx reset without the gap flag", seq));
          end
          rx_reset_seen = 1'b0;
        end

        // Nothing older than the reset reaches the core
        if (core_reset_seen) begin
          if (write_time[seq] < core_release_time - 3.0 * 2.0 * core_half) begin
            fail($sformatf("word %0d written at %0.1f ns read after core reset released at %0.1f ns",
                           seq, write_time[seq], core_release_time));
          end
          core_reset_seen = 1'b0;
        end

        // K1, K2 and K3 after the write edge E2
        if (check_latency && write_seen[seq] && (core_edges - 1) - write_edge[seq] != 3) begin
          fail($sformatf("word %0d loaded %0d core edges after its write edge",
                         seq, (core_edges - 1) - write_edge[seq]));
        end

        last_seq = seq;
      end
    end
  end

  // Read side edge by edge: the read pointer clear and the core's wait for it
  bit expect_clear = 1'b0;

  always @(posedge clk_core) begin
    bit         clear_before;
    bit         ack_before;
    bit         core_reset_before;
    logic [3:0] read_before;
    clear_before      = u_fifo.clear_request && u_fifo.ack_synced;
    ack_before        = u_fifo.ack_synced;
    core_reset_before = !core_rst_n;
    read_before       = u_fifo.read_gray;
    #0.1;
    if (monitor_on) begin
      if (clear_before) begin
        read_clears++;
        if (u_fifo.read_gray != 0 || out_valid) begin
          fail($sformatf("read pointer %h, output valid %0b after an edge that clears the pointer",
                         u_fifo.read_gray, out_valid));
        end
      end else if ($countones(u_fifo.read_gray ^ read_before) > 1) begin
        fail($sformatf("read pointer changed from %h to %h without a clear", read_before, u_fifo.read_gray));
      end

      // The core stays in reset while a clear is pending
      if (u_fifo.clear_request && !ack_before && core_rst_n) begin
        fail("core out of reset while a pointer clear is pending");
      end

      // A core that waited for a clear leaves reset with both pointers at 0
      if (core_reset_before && core_rst_n && (expect_clear || clear_before)) begin
        if (u_fifo.read_gray != 0 || u_fifo.write_gray != 0 || u_fifo.write_gray_synced != 0) begin
          fail($sformatf("core left reset with pointers %h, %h and %h", u_fifo.read_gray, u_fifo.write_gray,
                         u_fifo.write_gray_synced));
        end
      end
      if (clear_before) begin
        expect_clear = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Scenario tasks
  // ==========================================================================

  task automatic rx_cycles(int n);
    repeat (n) @(posedge rx_fclk);
  endtask

  task automatic core_cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic drain();
    int stable;
    stable = 0;
    while (stable < 20) begin
      @(posedge clk_core);
      stable = (u_fifo.empty && !u_capture.word_valid) ? stable + 1 : 0;
    end
    core_cycles(4);
  endtask

  // The core leaves reset once the pointer clear is done
  task automatic wait_for_clear();
    int cycles;
    cycles = 0;
    while (expect_clear && cycles < 200) begin
      core_cycles(1);
      cycles++;
    end
    if (expect_clear) begin
      fail("no pointer clear after both resets");
      expect_clear = 1'b0;
    end
  endtask

  task automatic random_delay(real max_ns);
    #($urandom_range(int'(max_ns * 1000.0)) / 1000.0);
  endtask

  task automatic rx_reset_pulse(int length);
    rst_rx_n = 1'b0;
    rx_cycles(length);
    random_delay(2.0 * rx_half);
    rst_rx_n        = 1'b1;
    rx_release_time = $realtime;
    rx_reset_seen   = 1'b1;
    gap_expected    = 1'b1;
  endtask

  task automatic core_reset_pulse(int length);
    rst_core_n = 1'b0;
    core_cycles(length);
    random_delay(2.0 * core_half);
    rst_core_n        = 1'b1;
    core_release_time = $realtime;
    core_reset_seen   = 1'b1;
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  int framing_start;
  int sent_start;
  int read_start;
  int dropped;
  int words_before;
  int clears_before;
  int blocked_before;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 0);

    // Both resets at their minimum length
    valid_percent   = 0;
    framing_percent = 0;
    rx_cycles(2);
    core_cycles(16);
    rx_cycles(4);
    monitor_on   = 1'b1;
    expect_clear = 1'b1;
    rst_rx_n     = 1'b1;
    rst_core_n   = 1'b1;
    wait_for_clear();
    core_cycles(8);
    if (u_fifo.write_binary != 0 || u_fifo.read_binary != 0) begin
      fail("pointers not cleared by both resets");
    end

    // --------------------------------------------------------------------
    // Mixed traffic, strict order, gap flags and the K3 latency
    // --------------------------------------------------------------------
    $display("phase: mixed traffic");
    strict          = 1'b1;
    check_latency   = 1'b1;
    framing_start   = framing_sent;
    valid_percent   = 70;
    framing_percent = 10;
    rx_cycles(4000);
    valid_percent   = 0;
    framing_percent = 0;
    drain();
    if (int'(framing_errors) != framing_sent - framing_start) begin
      fail($sformatf("framing count %0d, expected %0d", framing_errors, framing_sent - framing_start));
    end
    if (overflows != 0) begin
      fail($sformatf("overflow count %0d without overflow", overflows));
    end
    if (last_seq != next_seq - 1) begin
      fail($sformatf("last word %0d, expected %0d", last_seq, next_seq - 1));
    end

    // One thousand framing errors after an rx reset
    $display("phase: 1000 framing errors");
    rx_reset_pulse(4);
    rx_cycles(8);
    framing_start = framing_sent;
    valid_percent = 50;
    framing_percent = 50;
    while (framing_sent - framing_start < 1000) begin
      rx_cycles(1);
    end
    valid_percent   = 0;
    framing_percent = 0;
    drain();
    if (framing_sent - framing_start != 1000 || framing_errors != 16'd1000) begin
      fail($sformatf("framing count %0d after %0d framing errors", framing_errors, framing_sent - framing_start));
    end

    // Every sample at full rate, and at a core clock just faster than rx
    $display("phase: sustained rate");
    valid_percent = 100;
    rx_cycles(2000);
    core_half = 8.2;
    rx_cycles(2000);
    core_half = 6.6666;
    valid_percent = 0;
    drain();
    if (last_seq != next_seq - 1) begin
      fail($sformatf("sustained rate lost words, last %0d of %0d", last_seq, next_seq - 1));
    end

    // --------------------------------------------------------------------
    // Overflow: core clock stopped, then slower than rx
    // --------------------------------------------------------------------
    $display("phase: overflow");
    check_latency = 1'b0;
    rx_reset_pulse(4);
    rx_cycles(10);
    drain();
    sent_start    = valid_sent;
    read_start    = words_read;
    valid_percent = 100;
    core_run      = 1'b0;
    rx_cycles(40);
    core_run      = 1'b1;
    rx_cycles(100);
    core_half     = 11.0;
    rx_cycles(500);
    core_half     = 6.6666;
    valid_percent = 0;
    drain();
    dropped = (valid_sent - sent_start) - (words_read - read_start);
    if (dropped <= 32 || int'(overflows) != dropped) begin
      fail($sformatf("overflow count %0d, dropped %0d", overflows, dropped));
    end
    if (last_seq != next_seq - 1) begin
      fail("last word lost after overflow");
    end

    // --------------------------------------------------------------------
    // rx reset alone in mid-traffic, at random phases
    // --------------------------------------------------------------------
    $display("phase: rx resets");
    clears_before   = write_clears + read_clears;
    strict          = 1'b0;
    valid_percent   = 80;
    framing_percent = 5;
    for (int i = 0; i < 60; i++) begin
      rx_cycles(int'($urandom_range(6, 30)));
      random_delay(4.0 * rx_half);
      words_before = words_read;
      rx_reset_pulse(int'($urandom_range(4, 6)));
      rx_cycles(20);
      if (rx_reset_seen) begin
        fail("no word after rx reset");
      end
      if (words_read == words_before) begin
        fail("traffic stopped across rx reset");
      end
    end

    // --------------------------------------------------------------------
    // Core reset alone in mid-traffic, at random phases
    // --------------------------------------------------------------------
    $display("phase: core resets");
    for (int i = 0; i < 60; i++) begin
      core_cycles(int'($urandom_range(6, 40)));
      random_delay(4.0 * core_half);
      core_reset_pulse(int'($urandom_range(16, 20)));
      core_cycles(20);
      if (core_reset_seen) begin
        fail("no word after core reset");
      end
    end

    // Core reset while the core clock had fallen behind and words wait
    for (int i = 0; i < 20; i++) begin
      core_run = 1'b0;
      rx_cycles(int'($urandom_range(2, 12)));
      core_run = 1'b1;
      random_delay(2.0 * core_half);
      core_reset_pulse(16);
      core_cycles(20);
      if (core_reset_seen) begin
        fail("no word after core reset with a full FIFO");
      end
    end

    // --------------------------------------------------------------------
    // Core reset with rx_fclk stopped
    // --------------------------------------------------------------------
    $display("phase: core reset with rx_fclk stopped");
    for (int i = 0; i < 20; i++) begin
      valid_percent = 100;
      rx_cycles(int'($urandom_range(3, 9)));
      if (i[0]) begin
        core_run = 1'b0;
        rx_cycles(int'($urandom_range(2, 7)));
      end
      rx_run   = 1'b0;
      core_run = 1'b1;
      random_delay(2.0 * core_half);
      core_reset_pulse(16);
      core_cycles(30);
      if (out_valid || !u_fifo.empty) begin
        fail("words left after core reset with rx_fclk stopped");
      end
      random_delay(3.0 * rx_half);
      rx_run = 1'b1;
      rx_cycles(20);
      if (core_reset_seen) begin
        fail("no word after rx_fclk restarted");
      end
    end

    // A reset of one domain alone moves no pointer
    if (write_clears + read_clears != clears_before) begin
      fail($sformatf("%0d pointer clears with one domain in reset", write_clears + read_clears - clears_before));
    end

    // --------------------------------------------------------------------
    // Both resets together, released in either order
    // --------------------------------------------------------------------
    $display("phase: both resets");
    blocked_before = words_blocked;
    for (int i = 0; i < 30; i++) begin
      rx_cycles(int'($urandom_range(4, 20)));
      random_delay(2.0 * rx_half);
      rst_rx_n = 1'b0;
      random_delay(2.0 * core_half);
      rst_core_n = 1'b0;
      core_cycles(16);
      #1;

      // The write side has seen the request while both are low, and the
      // read pointer waits for the acknowledge after the rx release
      if (u_fifo.write_binary != 0 || u_fifo.write_gray_synced != 0 || !u_fifo.clear_request || core_rst_n) begin
        fail($sformatf("write pointer %h, synchronised %h, request %0b, core reset %0b while both resets are low",
                       u_fifo.write_gray, u_fifo.write_gray_synced, u_fifo.clear_request, !core_rst_n));
      end
      expect_clear = 1'b1;
      if (i[0]) begin
        rst_rx_n     = 1'b1;
        gap_expected = 1'b1;
        random_delay(4.0 * core_half);
        rst_core_n   = 1'b1;
      end else begin
        rst_core_n   = 1'b1;
        random_delay(4.0 * rx_half);
        rst_rx_n     = 1'b1;
        gap_expected = 1'b1;
      end
      // With rx released first, the flagged word can fall in the core reset
      // and be discarded, which the core reset makes harmless.
      rx_release_time   = $realtime;
      rx_reset_seen     = !i[0];
      core_release_time = $realtime;
      core_reset_seen   = 1'b1;
      wait_for_clear();
      rx_cycles(20);
      if (rx_reset_seen || core_reset_seen) begin
        fail("no word after both resets");
      end
    end

    valid_percent   = 0;
    framing_percent = 0;
    drain();

    // Words refused during the clears are dropped without an overflow count
    if (words_blocked == blocked_before || overflows != 0) begin
      fail($sformatf("%0d words refused during the clears, overflow count %0d", words_blocked - blocked_before,
                     overflows));
    end

    // --------------------------------------------------------------------
    // Short overlaps: one reset falls less than two edges before the other
    // rises, so only one side may see both in reset
    // --------------------------------------------------------------------
    $display("phase: short overlaps");
    clears_before   = read_clears;
    valid_percent   = 80;
    framing_percent = 5;
    for (int i = 0; i < 80; i++) begin
      rx_cycles(int'($urandom_range(6, 30)));
      random_delay(2.0 * rx_half);
      if (i[0]) begin
        rst_core_n = 1'b0;
        core_cycles(16);
        random_delay(2.0 * core_half);
        rst_rx_n = 1'b0;
        random_delay(4.0 * rx_half);
        rst_core_n        = 1'b1;
        core_release_time = $realtime;
        core_reset_seen   = 1'b1;
        rx_cycles(int'($urandom_range(4, 6)));
        random_delay(2.0 * rx_half);
        rst_rx_n     = 1'b1;
        gap_expected = 1'b1;
      end else begin
        rst_rx_n = 1'b0;
        rx_cycles(int'($urandom_range(4, 6)));
        random_delay(2.0 * rx_half);
        rst_core_n = 1'b0;
        random_delay(4.0 * rx_half);
        rst_rx_n     = 1'b1;
        gap_expected = 1'b1;
        core_cycles(16);
        random_delay(2.0 * core_half);
        rst_core_n        = 1'b1;
        core_release_time = $realtime;
        core_reset_seen   = 1'b1;
      end
      // With rx released first, the flagged word can fall in the core reset
      rx_release_time = $realtime;
      rx_reset_seen   = i[0];
      rx_cycles(60);
      if (core_reset_seen) begin
        fail("no word after a short overlap");
      end
    end
    if (read_clears == clears_before) begin
      fail("no pointer clear after any short overlap");
    end

    $display("rx_fifo_tb: %0d words checked, %0d errors", checks, errors);
    if (errors != 0 || checks < 10000) begin
      $fatal(1, "rx_fifo_tb failed");
    end
    $finish;
  end

  // Time-out
  initial begin
    #5ms;
    $fatal(1, "rx_fifo_tb timed out");
  end

endmodule
