// ============================================================================
// event_counter_tb.sv : Gray event counter and synchroniser testbench
// ============================================================================

`timescale 1ns / 1ps

module event_counter_tb;

  logic        clk_event = 1'b0;
  logic        clk_read  = 1'b0;
  logic        rst_n     = 1'b0;
  logic        event_pulse = 1'b0;
  logic [15:0] count_gray;
  logic [15:0] count;

  // Unrelated clocks, 60 and 37.5 MHz
  always #8.3333 clk_event = ~clk_event;
  always #13.3333 clk_read = ~clk_read;

  event_counter u_counter (
    .clk         (clk_event),
    .rst_n       (rst_n),
    .event_pulse (event_pulse),
    .count_gray  (count_gray)
  );

  gray_sync #(.WIDTH(16)) u_sync (
    .clk     (clk_read),
    .rst_n   (rst_n),
    .gray_in (count_gray),
    .binary  (count)
  );

  int errors = 0;
  int events = 0;
  int checks = 0;

  logic [15:0] gray_last = '0;
  int          count_last = 0;

  function automatic logic [15:0] to_binary(logic [15:0] gray);
    logic [15:0] b;
    b[15] = gray[15];
    for (int i = 14; i >= 0; i--) begin
      b[i] = b[i + 1] ^ gray[i];
    end
    return b;
  endfunction

  // Counter follows the events exactly, one Gray bit per step
  always @(posedge clk_event) begin
    #0.1;
    if (rst_n) begin
      checks++;
      if ($countones(count_gray ^ gray_last) > 1) begin
        errors++;
        $display("FAIL: Gray step %h to %h", gray_last, count_gray);
      end
      if (int'(to_binary(count_gray)) != (events > 65535 ? 65535 : events)) begin
        errors++;
        if (errors < 10) begin
          $display("FAIL: count %0d after %0d events", to_binary(count_gray), events);
        end
      end
    end
    gray_last = count_gray;
  end

  // The synchronised value never runs ahead and never goes back
  always @(posedge clk_read) begin
    #0.1;
    if (rst_n) begin
      if (int'(count) < count_last || int'(count) > int'(to_binary(count_gray))) begin
        errors++;
        $display("FAIL: read %0d after %0d, counter at %0d", count, count_last, to_binary(count_gray));
      end
      count_last = int'(count);
    end
  end

  initial begin
    repeat (4) @(posedge clk_event);
    @(negedge clk_event);
    rst_n = 1'b1;

    // Random events up to and beyond saturation
    while (events < 66000) begin
      @(negedge clk_event);
      event_pulse = ($urandom_range(3) != 0);
      @(posedge clk_event);
      if (event_pulse) begin
        events++;
      end
    end
    @(negedge clk_event);
    event_pulse = 1'b0;
    repeat (8) @(posedge clk_read);
    if (count != 16'hFFFF || count_gray != 16'h8000) begin
      errors++;
      $display("FAIL: saturated count %h, Gray %h", count, count_gray);
    end

    // Reset clears both sides
    @(negedge clk_event);
    rst_n = 1'b0;
    #1;
    if (count_gray != 0 || count != 0) begin
      errors++;
      $display("FAIL: reset left %h", count_gray);
    end

    $display("event_counter_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0 || checks < 66000) begin
      $fatal(1, "event_counter_tb failed");
    end
    $finish;
  end

endmodule
