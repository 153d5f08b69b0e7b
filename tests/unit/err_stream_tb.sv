// ============================================================================
// err_stream_tb.sv : result stream slot, stability and overrun count
// ============================================================================

`timescale 1ns/1ps

module err_stream_tb;

  localparam int CYCLES = 270000;

  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic [39:0] in_data;
  logic [39:0] err_tdata;
  logic        err_tvalid;
  logic        err_tready;
  logic        waiting;
  logic [15:0] overruns;
  logic [39:0] model_offered_data;
  logic        model_offered;
  logic [39:0] model_waiting_data;
  logic        model_waiting;
  int          model_overruns;
  logic [39:0] held_data;
  logic        held;
  int          errors;
  int          beats;

  initial begin
    clk = 1'b0;
    forever #6.6665 clk = !clk;
  end

  err_stream dut (
    .clk        (clk),
    .scan_en    (1'b0),
    .in_reset   (!rst_n),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .err_tdata  (err_tdata),
    .err_tvalid (err_tvalid),
    .err_tready (err_tready),
    .waiting    (waiting),
    .overruns   (overruns)
  );

  // Compare with the stream rules after every edge
  task automatic check();
    if (err_tvalid != model_offered || waiting != model_waiting
        || (model_offered && err_tdata != model_offered_data)
        || 32'(overruns) != (model_overruns > 65535 ? 65535 : model_overruns)) begin
      $display("FAIL at %0t: valid %0b/%0b waiting %0b/%0b data %h/%h overruns %0d/%0d", $time,
               err_tvalid, model_offered, waiting, model_waiting, err_tdata, model_offered_data,
               overruns, model_overruns);
      errors++;
    end
    if (held && (!err_tvalid || err_tdata != held_data)) begin
      $display("FAIL at %0t: offered beat changed before it was taken", $time);
      errors++;
    end
  endtask

  // Reference of the slot rules, evaluated with the values before the edge
  task automatic step_model();
    logic taken;
    taken = model_offered && err_tready;
    if (taken) begin
      beats++;
    end
    held      = model_offered && !err_tready;
    held_data = model_offered_data;
    if (taken) begin
      if (model_waiting) begin
        model_offered_data = model_waiting_data;
        model_waiting      = in_valid;
        model_waiting_data = in_data;
      end else begin
        model_offered      = in_valid;
        model_offered_data = in_data;
      end
    end else if (model_offered) begin
      if (in_valid) begin
        if (model_waiting) begin
          model_overruns++;
        end
        model_waiting      = 1'b1;
        model_waiting_data = in_data;
      end
    end else if (in_valid) begin
      model_offered      = 1'b1;
      model_offered_data = in_data;
    end
  endtask

  initial begin
    int ready_percent;
    int result_percent;
    errors         = 0;
    beats          = 0;
    model_offered  = 1'b0;
    model_waiting  = 1'b0;
    model_overruns = 0;
    held           = 1'b0;
    rst_n          = 1'b0;
    in_valid       = 1'b0;
    in_data        = '0;
    err_tready     = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // Phases with a slow, a fast and a stalled sink
      if (cycle % 20000 == 0) begin
        ready_percent  = $urandom_range(100, 0);
        result_percent = $urandom_range(60, 1);
        if (cycle / 20000 == 3) begin
          ready_percent = 0;
        end
        // Long stall with a result every cycle, past the counter's limit
        if (cycle >= 180000 && cycle < 260000) begin
          ready_percent  = 0;
          result_percent = 100;
        end
      end
      @(negedge clk);
      in_valid   = $urandom_range(99, 0) < result_percent;
      in_data    = 40'({$urandom, $urandom});
      err_tready = $urandom_range(99, 0) < ready_percent;
      @(posedge clk);
      step_model();
      #1;
      check();
    end

    $display("err_stream_tb: %0d cycles, %0d beats, %0d overruns, %0d errors",
             CYCLES, beats, model_overruns, errors);
    if (errors != 0) begin
      $fatal(1, "err_stream_tb failed");
    end
    $finish;
  end

endmodule
