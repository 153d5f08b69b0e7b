// ============================================================================
// event_counter_tb.sv : Gray event counter and synchroniser testbench
// ============================================================================

`timescale 1ns / 1ps

module event_counter_tb;

  logic        clk_event   = 1'b0;
  logic        clk_read    = 1'b0;
  logic        rst_n       = 1'b0;
  logic        clear       = 1'b0;
  logic        event_pulse = 1'b0;
  logic [15:0] count_gray;
  logic [15:0] count;

  // Unrelated clocks, 60 and 37.5 MHz
  always #8.3333 clk_event = ~clk_event;
  always #13.3333 clk_read = ~clk_read;

  event_counter u_counter (
    .clk         (clk_event),
    .rst_n       (rst_n),
    .clear       (clear),
    .event_pulse (event_pulse),
    .count_gray  (count_gray)
  );

  gray_sync #(.WIDTH(16)) u_sync (
    .clk     (clk_read),
    .gray_in (count_gray),
    .binary  (count)
  );

  int errors = 0;
  int events = 0;
  int checks = 0;

  logic [15:0] gray_last  = '0;
  int          count_last = 0;

  // Read edges to pass after a clear before the synchronised value is
  // checked again, since it may still show the count before the clear
  int          settling   = 0;

  function automatic logic [15:0] to_binary(logic [15:0] gray);
    logic [15:0] b;
    b[15] = gray[15];
    for (int i = 14; i >= 0; i--) begin
      b[i] = b[i + 1] ^ gray[i];
    end
    return b;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL %0t: %s", $realtime, message);
    end
  endtask

  // Counter follows the events exactly, one Gray bit per step, and a clear
  // takes it to 0 at the edge, counting no event there
  always @(posedge clk_event) begin
    #0.1;
    if (rst_n) begin
      checks++;
      if (clear) begin
        events = 0;
        settling = 3;
        if (count_gray != 16'h0000) begin
          fail($sformatf("clear at an edge left Gray %h", count_gray));
        end
      end else if ($countones(count_gray ^ gray_last) > 1) begin
        fail($sformatf("Gray step %h to %h", gray_last, count_gray));
      end
      if (int'(to_binary(count_gray)) != (events > 65535 ? 65535 : events)) begin
        fail($sformatf("count %0d after %0d events", to_binary(count_gray), events));
      end
    end
    gray_last = count_gray;
  end

  // The synchronised value never runs ahead and never goes back, except to
  // follow a clear
  always @(posedge clk_read) begin
    #0.1;
    if (settling > 0) begin
      settling--;
      count_last = 0;
    end else if (rst_n) begin
      if (int'(count) < count_last || int'(count) > int'(to_binary(count_gray))) begin
        fail($sformatf("read %0d after %0d, counter at %0d", count, count_last, to_binary(count_gray)));
      end
      count_last = int'(count);
    end
  end

  // Random events, each cycle with the given chance in four
  task automatic random_events(int target, int chance);
    while (events < target) begin
      @(negedge clk_event);
      event_pulse = ($urandom_range(3) < chance);
      @(posedge clk_event);
      if (event_pulse && !clear) begin
        events++;
      end
    end
    @(negedge clk_event);
    event_pulse = 1'b0;
  endtask

  initial begin
    logic [15:0] held;

    repeat (4) @(posedge clk_event);
    @(negedge clk_event);
    rst_n = 1'b1;

    // Random events up to and beyond saturation
    random_events(66000, 3);
    repeat (8) @(posedge clk_read);
    if (count != 16'hFFFF || count_gray != 16'h8000) begin
      fail($sformatf("saturated count %h, Gray %h", count, count_gray));
    end

    // Synchronous clear, with an event at every edge
    for (int n = 0; n < 20; n++) begin
      random_events(int'($urandom_range(1, 3000)), 2);
      repeat (3) @(posedge clk_read);
      @(negedge clk_event);
      event_pulse = 1'b1;
      held        = count_gray;
      clear       = 1'b1;
      #1;
      checks++;
      if (count_gray != held) begin
        fail($sformatf("clear acted before the clock edge, Gray %h to %h", held, count_gray));
      end
      repeat (int'($urandom_range(1, 4))) @(posedge clk_event);
      @(negedge clk_event);
      clear       = 1'b0;
      event_pulse = 1'b0;

      // The synchroniser follows the clear within two read edges
      repeat (2) @(posedge clk_read);
      #0.2;
      checks++;
      if (count != 16'd0) begin
        fail($sformatf("synchronised count %0d two read edges after a clear", count));
      end
      events = 0;
    end

    // The asynchronous reset clears the counter at once. The synchroniser
    // has no reset, so it follows the cleared count at its own edges.
    random_events(events + 500, 3);
    repeat (3) @(posedge clk_read);
    @(posedge clk_read);
    #0.5;
    held  = count;
    rst_n = 1'b0;
    #1;
    checks++;
    if (count_gray != 0) begin
      fail($sformatf("reset left Gray %h", count_gray));
    end
    if (count != held) begin
      fail($sformatf("reset changed the synchronised count from %0d to %0d", held, count));
    end
    repeat (2) @(posedge clk_read);
    #0.2;
    if (count != 16'd0) begin
      fail($sformatf("synchronised count %0d two read edges after the reset", count));
    end

    $display("event_counter_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0 || checks < 66000) begin
      $fatal(1, "event_counter_tb failed");
    end
    $finish;
  end

endmodule
