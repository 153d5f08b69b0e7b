// ============================================================================
// delay_line_tb.sv : delay-line read stream, window, tags and fill count
// ============================================================================

`timescale 1ns/1ps

module delay_line_tb;

  localparam int CYCLES = 40000;
  localparam int LAG    = trk_pkg::LAG;
  localparam int MARGIN = trk_pkg::FILL_MARGIN;

  logic               clk;
  logic               rst_n;
  logic               clear;
  logic               scan_mode;
  logic        [9:0]  skew;
  logic               write_valid;
  logic        [15:0] write_index;
  logic signed [23:0] write_i;
  logic signed [23:0] write_q;
  logic               window_valid;
  logic        [15:0] window_base;
  logic signed [23:0] x_prev_i;
  logic signed [23:0] x_base_i;
  logic signed [23:0] x_next_i;
  logic signed [23:0] x_next2_i;
  logic signed [23:0] x_prev_q;
  logic signed [23:0] x_base_q;
  logic signed [23:0] x_next_q;
  logic signed [23:0] x_next2_q;
  logic               filled;

  // Reference state: memory, read pipeline, window with known flags
  logic [47:0]        model_memory [1024];
  bit                 model_known  [1024];
  logic               model_read_valid [1:2];
  logic [15:0]        model_read_base  [1:2];
  logic [47:0]        model_read_word  [1:2];
  bit                 model_read_known [1:2];
  logic [47:0]        model_window [0:3];
  bit                 model_window_known [0:3];
  int                 model_fill;
  int                 errors;
  int                 windows;
  int                 words_checked;

  initial begin
    clk = 1'b0;
    forever #6.6665 clk = !clk;
  end

  delay_line dut (
    .clk          (clk),
    .scan_en      (1'b0),
    .in_reset     (!rst_n),
    .rst_n        (rst_n),
    .clear        (clear),
    .scan_mode    (scan_mode),
    .skew         (skew),
    .write_valid  (write_valid),
    .write_index  (write_index),
    .write_i      (write_i),
    .write_q      (write_q),
    .window_valid (window_valid),
    .window_base  (window_base),
    .x_prev_i     (x_prev_i),
    .x_base_i     (x_base_i),
    .x_next_i     (x_next_i),
    .x_next2_i    (x_next2_i),
    .x_prev_q     (x_prev_q),
    .x_base_q     (x_base_q),
    .x_next_q     (x_next_q),
    .x_next2_q    (x_next2_q),
    .filled       (filled)
  );

  // Reference step with the values of the cycle that ends
  task automatic step_model();
    logic [9:0] address;
    address = write_index[9:0] - skew - 10'(LAG);
    if (model_read_valid[2]) begin
      for (int k = 0; k < 3; k++) begin
        model_window[k]       = model_window[k+1];
        model_window_known[k] = model_window_known[k+1];
      end
    end
    model_read_valid[2] = model_read_valid[1];
    model_read_base[2]  = model_read_base[1];
    model_read_word[2]  = model_read_word[1];
    model_read_known[2] = model_read_known[1];
    model_read_valid[1] = write_valid;
    model_read_base[1]  = write_index - 16'(LAG + 2);
    model_read_word[1]  = model_memory[address];
    model_read_known[1] = model_known[address] && !scan_mode;
    if (write_valid && !scan_mode) begin
      model_memory[write_index[9:0]] = {write_q, write_i};
      model_known[write_index[9:0]]  = 1'b1;
    end
    if (clear) begin
      model_fill = 0;
    end else if (write_valid && model_fill < 2047) begin
      model_fill++;
    end
  endtask

  task automatic compare_word(logic [47:0] got, int slot);
    if (model_window_known[slot]) begin
      words_checked++;
      if (got != model_window[slot]) begin
        $display("FAIL at %0t: window word %0d is %h, expected %h", $time, slot, got,
                 model_window[slot]);
        errors++;
      end
    end
  endtask

  task automatic check();
    model_window[3]       = model_read_word[2];
    model_window_known[3] = model_read_known[2];
    if (window_valid != model_read_valid[2]) begin
      $display("FAIL at %0t: window valid %0b, expected %0b", $time, window_valid,
               model_read_valid[2]);
      errors++;
    end else if (window_valid) begin
      windows++;
      if (window_base != model_read_base[2]) begin
        $display("FAIL at %0t: base %0d, expected %0d", $time, window_base, model_read_base[2]);
        errors++;
      end
      compare_word({x_prev_q, x_prev_i}, 0);
      compare_word({x_base_q, x_base_i}, 1);
      compare_word({x_next_q, x_next_i}, 2);
      compare_word({x_next2_q, x_next2_i}, 3);
    end
    if (filled != (model_fill >= int'(skew) + MARGIN)) begin
      $display("FAIL at %0t: filled %0b with fill %0d and skew %0d", $time, filled, model_fill,
               skew);
      errors++;
    end
  endtask

  initial begin
    int valid_percent;
    errors        = 0;
    windows       = 0;
    words_checked = 0;
    model_fill    = 0;
    for (int a = 0; a < 1024; a++) begin
      model_known[a] = 1'b0;
    end
    for (int k = 0; k < 4; k++) begin
      model_window_known[k] = 1'b0;
    end
    for (int s = 1; s <= 2; s++) begin
      model_read_valid[s] = 1'b0;
      model_read_known[s] = 1'b0;
    end
    rst_n       = 1'b0;
    clear       = 1'b0;
    scan_mode   = 1'b0;
    skew        = '0;
    write_valid = 1'b0;
    write_index = 16'hFF00;
    write_i     = '0;
    write_q     = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // Phases of rate, skew (ends of the range included) and scan mode
      if (cycle % 4000 == 0) begin
        valid_percent = $urandom_range(100, 20);
        case ((cycle / 4000) % 5)
          0: skew = '0;
          1: skew = 10'd1000;
          default: skew = 10'($urandom_range(1000, 0));
        endcase
        scan_mode = (cycle / 4000) == 7;
      end
      @(negedge clk);
      if (write_valid) begin
        write_index = write_index + 16'd1;
      end
      // Skew writes between phases leave the tags in sequence
      if ($urandom_range(2999, 0) == 0) begin
        skew = 10'($urandom_range(1000, 0));
      end
      case ($urandom_range(999, 0))
        0:       clear = 1'b1;
        1, 2:    clear = !clear;
        default: clear = clear && $urandom_range(3, 0) != 0;
      endcase
      write_valid = $urandom_range(99, 0) < valid_percent;
      write_i     = 24'($urandom);
      write_q     = 24'($urandom);
      @(posedge clk);
      step_model();
      #1;
      check();
    end

    $display("delay_line_tb: %0d windows, %0d words checked, %0d errors", windows,
             words_checked, errors);
    if (errors != 0 || words_checked < 10000) begin
      $fatal(1, "delay_line_tb failed");
    end
    $finish;
  end

endmodule
