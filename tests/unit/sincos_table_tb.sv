// ============================================================================
// sincos_table_tb.sv : every table angle against the sine formula
// ============================================================================

`timescale 1ns/1ps

module sincos_table_tb;

  localparam real PI = 3.14159265358979323846;

  logic               clk;
  logic        [9:0]  angle;
  logic signed [13:0] cos_value;
  logic signed [13:0] sin_value;
  int                 errors;

  initial begin
    clk = 1'b0;
    forever #6.6665 clk = !clk;
  end

  sincos_table dut (
    .clk       (clk),
    .angle     (angle),
    .cos_value (cos_value),
    .sin_value (sin_value)
  );

  function automatic int quarter(input int i);
    return int'(8191.0 * $sin(PI * i / 512.0));
  endfunction

  function automatic int table_sine(input int a);
    if (a <= 256) begin
      return quarter(a);
    end else if (a <= 512) begin
      return quarter(512 - a);
    end else if (a <= 768) begin
      return -quarter(a - 512);
    end else begin
      return -quarter(1024 - a);
    end
  endfunction

  initial begin
    int previous;
    errors = 0;

    // Spot values of the quarter wave
    if (quarter(0) != 0 || quarter(256) != 8191 || quarter(128) != 5792) begin
      $display("ERROR quarter wave reference %0d %0d %0d", quarter(0), quarter(256), quarter(128));
      errors++;
    end

    previous = -1;
    for (int step = 0; step <= 1024; step++) begin
      @(negedge clk);
      if (previous >= 0) begin
        if (int'(sin_value) != table_sine(previous) ||
            int'(cos_value) != table_sine((previous + 256) % 1024)) begin
          errors++;
          if (errors <= 10) begin
            $display("ERROR angle %0d: cos %0d sin %0d, expected %0d %0d", previous,
                     cos_value, sin_value, table_sine((previous + 256) % 1024), table_sine(previous));
          end
        end
      end
      if (step < 1024) begin
        angle    = 10'(step);
        previous = step;
      end
    end

    $display("sincos_table_tb: 1024 angles, %0d errors", errors);
    if (errors != 0) begin
      $fatal(1, "sincos_table_tb failed");
    end
    $finish;
  end

endmodule
