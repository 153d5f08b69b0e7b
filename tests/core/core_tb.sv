// ============================================================================
// core_tb.sv : core-level testbench for trk_core, latencies and rate
// ============================================================================

`timescale 1ns/1ps

module core_tb;

  localparam int MAX_POOL    = 1 << 16;
  localparam int MAX_RECORDS = 1 << 13;
  localparam int MAX_BEATS   = 4096;
  localparam logic [31:0] MAGIC = 32'hCA21_0001;
  localparam int TAPS = trk_pkg::MF_TAPS;

  localparam logic [7:0] T_PARAM   = 8'h01;
  localparam logic [7:0] T_BEAT    = 8'h07;
  localparam logic [7:0] T_CFG     = 8'h10;
  localparam logic [7:0] T_COEF    = 8'h11;
  localparam logic [7:0] T_RESTART = 8'h12;
  localparam logic [7:0] T_IDLE    = 8'h13;
  localparam logic [7:0] T_SAMPLES = 8'h14;
  localparam logic [7:0] T_TREADY  = 8'h15;
  localparam logic [7:0] T_RESET   = 8'h16;
  localparam logic [7:0] T_CHECK   = 8'h17;
  localparam logic [7:0] T_HASH    = 8'h18;
  localparam logic [7:0] T_MARK    = 8'h19;
  localparam logic [7:0] T_RATE    = 8'h1A;
  localparam logic [7:0] T_RESTART_HASH = 8'h1B;
  localparam logic [7:0] T_END     = 8'hFF;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [40:0] in_word = '0;
  logic        cfg_enable = 1'b0;
  logic [1:0]  cfg_modulation = '0;
  logic [9:0]  cfg_skew = '0;
  logic [4:0]  cfg_int_len = 5'd10;
  logic [26:0] cfg_timing_step = 27'h1000000;
  logic [4:0]  cfg_timing_kp = 5'd10;
  logic [4:0]  cfg_timing_ki = 5'd18;
  logic [4:0]  cfg_carrier_kp = 5'd8;
  logic [4:0]  cfg_carrier_ki = 5'd14;
  logic [15:0] cfg_amp_init = 16'h2000;
  logic [3:0]  cfg_amp_shift = 4'd6;
  logic [TAPS*12-1:0] cfg_coef = '0;
  logic        cfg_restart = 1'b0;
  logic [39:0] err_tdata;
  logic        err_tvalid;
  logic        err_tready = 1'b1;
  logic        status_filled;
  logic        status_zero_power;
  logic        status_offered;
  logic        status_waiting;
  logic [31:0] samples;
  logic [15:0] overruns;
  logic [15:0] align_drops;
  logic        probe_sym_valid;
  logic [15:0] probe_sym_base;
  logic        probe_dec_valid;
  logic [15:0] probe_dec_base;
  logic        probe_queue_valid;
  logic [15:0] probe_queue_base;
  logic signed [13:0] probe_queue_cos;
  logic signed [13:0] probe_queue_sin;

  trk_core dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .in_valid          (in_valid),
    .in_word           (in_word),
    .cfg_enable        (cfg_enable),
    .cfg_modulation    (cfg_modulation),
    .cfg_skew          (cfg_skew),
    .cfg_int_len       (cfg_int_len),
    .cfg_timing_step   (cfg_timing_step),
    .cfg_timing_kp     (cfg_timing_kp),
    .cfg_timing_ki     (cfg_timing_ki),
    .cfg_carrier_kp    (cfg_carrier_kp),
    .cfg_carrier_ki    (cfg_carrier_ki),
    .cfg_amp_init      (cfg_amp_init),
    .cfg_amp_shift     (cfg_amp_shift),
    .cfg_coef          (cfg_coef),
    .cfg_restart       (cfg_restart),
    .err_tdata         (err_tdata),
    .err_tvalid        (err_tvalid),
    .err_tready        (err_tready),
    .status_filled     (status_filled),
    .status_zero_power (status_zero_power),
    .status_offered    (status_offered),
    .status_waiting    (status_waiting),
    .samples           (samples),
    .overruns          (overruns),
    .align_drops       (align_drops),
    .probe_sym_valid   (probe_sym_valid),
    .probe_sym_base    (probe_sym_base),
    .probe_dec_valid   (probe_dec_valid),
    .probe_dec_base    (probe_dec_base),
    .probe_queue_valid (probe_queue_valid),
    .probe_queue_base  (probe_queue_base),
    .probe_queue_cos   (probe_queue_cos),
    .probe_queue_sin   (probe_queue_sin)
  );

  always #6.66665 clk = ~clk;

  // ==========================================================================
  // Case
  // ==========================================================================

  string        test_name;
  logic [191:0] ctl [MAX_RECORDS];
  logic [40:0]  pool [MAX_POOL];
  bit           failed = 1'b0;
  bit           trace = 1'b0;

  int          beat_count = 0;
  logic [39:0] beat_expect [MAX_BEATS];
  longint      beat_earliest [MAX_BEATS];
  longint      beat_latest [MAX_BEATS];
  longint      beat_acc [MAX_BEATS];
  longint      watchdog_cycles = 0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: %s", test_name, reason);
      $fatal(1, "%s", reason);
    end
  endtask

  function automatic logic [31:0] field(input logic [191:0] r, input int index);
    return r[159 - 32 * (index - 1) -: 32];
  endfunction

  // ==========================================================================
  // Observation of each cycle, at its falling edge
  // ==========================================================================

  longint      edge_count = -1;
  int          beat_index = 0;
  logic [31:0] sym_hash = 32'h811C9DC5;
  logic [31:0] dec_hash = 32'h811C9DC5;
  logic [31:0] queue_hash = 32'h811C9DC5;
  int          sym_total = 0;
  int          dec_total = 0;

  // Decision latency
  longint      sample_cycle [65536];
  int          sample_index = 0;
  int          latency_max = -1;
  int          latency_min = 1000;

  // Latency budgets in core cycles, lowered by +decision_budget= and
  // +loop_budget= only to show that the checks fail
  int          decision_budget = 12;
  int          loop_budget = 9;

  // Carrier loop latency
  longint      sym_cycle [65536];
  bit          mark_set = 1'b0;
  logic [15:0] mark_base = '0;
  bit          mark_seen = 1'b0;
  logic [27:0] mark_phase = '0;
  longint      mark_cycle = 0;
  int          loop_latency = -1;

  // Sample rate
  longint      rate_cycles = 0;
  longint      rate_samples = 0;
  bit          rate_on = 1'b0;

  logic [31:0] last_samples = '0;
  logic [31:0] seen_samples = '0;
  logic [15:0] seen_overruns = '0;
  logic [15:0] seen_drops = '0;
  logic [3:0]  seen_status = '0;

  function automatic logic [31:0] hash_step(input logic [31:0] h, input logic [15:0] chunk);
    return (h ^ {16'h0, chunk}) * 32'h01000193;
  endfunction

  task automatic observe(input longint c);
    logic [31:0] c32;
    c32 = c[31:0];
    if (in_valid && cfg_enable) begin
      sample_cycle[sample_index[15:0]] = c;
      sample_index++;
    end
    if (!cfg_enable || !rst_n)
      sample_index = 0;
    if (trace && samples != last_samples) $display("trace %0d samples %0d", c, samples);
    last_samples = samples;
    seen_samples = samples;
    seen_overruns = overruns;
    seen_drops = align_drops;
    seen_status = {status_waiting, status_offered, status_zero_power, status_filled};
    if (rate_on) begin
      rate_cycles++;
      if (in_valid) rate_samples++;
    end
    if (probe_sym_valid) begin
      sym_hash = hash_step(hash_step(hash_step(sym_hash, c32[15:0]), c32[31:16]), probe_sym_base);
      sym_total++;
      sym_cycle[probe_sym_base] = c;
      if (trace) $display("trace %0d sym %0d", c, probe_sym_base);
    end
    if (probe_dec_valid) begin
      int latency;
      dec_hash = hash_step(hash_step(hash_step(dec_hash, c32[15:0]), c32[31:16]), probe_dec_base);
      dec_total++;
      latency = int'(c - sample_cycle[probe_dec_base + 16'd2]);
      if (trace) $display("trace %0d dec %0d", c, probe_dec_base);
      if (latency > latency_max) latency_max = latency;
      if (latency < latency_min) latency_min = latency;
    end
    if (probe_queue_valid) begin
      queue_hash = hash_step(hash_step(hash_step(hash_step(hash_step(queue_hash, c32[15:0]), c32[31:16]),
                                                 probe_queue_base), 16'(probe_queue_cos)), 16'(probe_queue_sin));
      if (trace) $display("trace %0d queue %0d %0d %0d", c, probe_queue_base, probe_queue_cos, probe_queue_sin);
      if (mark_set) begin
        if (probe_queue_base == mark_base) begin
          mark_seen = 1'b1;
          mark_phase = {probe_queue_cos, probe_queue_sin};
          mark_cycle = sym_cycle[mark_base];
        end else if (mark_seen && loop_latency < 0 && {probe_queue_cos, probe_queue_sin} != mark_phase) begin
          loop_latency = int'(sym_cycle[probe_queue_base] - mark_cycle);
        end
      end
    end
    if (err_tvalid && err_tready) begin
      if (beat_index >= beat_count)
        fail($sformatf("unexpected result 0x%010h in cycle %0d", err_tdata, c));
      else if (err_tdata !== beat_expect[beat_index])
        fail($sformatf("result %0d in cycle %0d: 0x%010h, expected 0x%010h", beat_index, c, err_tdata,
                       beat_expect[beat_index]));
      else if (c < beat_earliest[beat_index] || c > beat_latest[beat_index])
        fail($sformatf("result %0d taken in cycle %0d, outside %0d to %0d (accumulated in %0d)", beat_index, c,
                       beat_earliest[beat_index], beat_latest[beat_index], beat_acc[beat_index]));
      if (trace) $display("trace %0d beat %010h", c, err_tdata);
      beat_index++;
    end
  endtask

  // ==========================================================================
  // Schedule
  // ==========================================================================

  int          pc = 0;
  int          remaining = 0;
  int          restart_left = 0;
  int          mode = 0;          // 0 idle, 1 samples, 2 reset
  int          pool_start = 0;
  int          pool_count = 0;
  int          pool_period = 1;
  int          pool_reps = 0;
  int          pool_position = 0;
  int          pool_phase = 0;
  int          checks = 0;
  bit          loaded = 1'b0;

  initial begin : load
    int i;
    logic [191:0] r;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "latency";
    if ($test$plusargs("trace"))
      trace = 1'b1;
    void'($value$plusargs("decision_budget=%d", decision_budget));
    void'($value$plusargs("loop_budget=%d", loop_budget));
    for (i = 0; i < MAX_RECORDS; i++) ctl[i] = '0;
    $readmemh({"tests/cases/core_", test_name, ".ctl.hex"}, ctl);
    $readmemh({"tests/cases/core_", test_name, ".pool.hex"}, pool);
    if (ctl[0][191:184] != T_PARAM || field(ctl[0], 1) != MAGIC)
      fail({"no case file tests/cases/core_", test_name, ".ctl.hex"});
    for (i = 0; i < MAX_RECORDS && ctl[i][191:184] != T_END; i++) begin
      r = ctl[i];
      if (r[191:184] == T_PARAM && r[183:160] == 24'd1 && int'(field(r, 1)) != TAPS)
        fail($sformatf("case made for %0d taps, design has %0d", field(r, 1), TAPS));
      if (r[191:184] == T_PARAM && r[183:160] == 24'd2)
        watchdog_cycles = longint'(field(r, 1));
      if (r[191:184] == T_BEAT) begin
        beat_acc[beat_count] = longint'(field(r, 1));
        beat_expect[beat_count] = {field(r, 2)[7:0], field(r, 3)};
        beat_earliest[beat_count] = longint'(field(r, 4));
        beat_latest[beat_count] = longint'(field(r, 5));
        beat_count++;
      end
    end
    loaded = 1'b1;
  end

  // Outputs of each cycle, taken at its falling edge
  always @(negedge clk) begin
    if (loaded && !failed && edge_count >= 0)
      observe(edge_count);
  end

  // Inputs of cycle edge_count, from the schedule
  always @(posedge clk) begin : drive
    logic [191:0] r;
    logic [7:0]  kind;
    if (loaded && !failed) begin
      edge_count++;
      if (edge_count > watchdog_cycles)
        fail("watchdog: schedule did not finish");

      // next duration record
      while (remaining == 0) begin
        r = ctl[pc];
        kind = r[191:184];
        pc++;
        case (kind)
          T_PARAM, T_BEAT: ;
          T_CFG: begin
            case (r[183:160])
              0: cfg_enable <= field(r, 1)[0];
              1: cfg_modulation <= field(r, 1)[1:0];
              2: cfg_skew <= field(r, 1)[9:0];
              3: cfg_int_len <= field(r, 1)[4:0];
              4: cfg_timing_step <= field(r, 1)[26:0];
              5: cfg_timing_kp <= field(r, 1)[4:0];
              6: cfg_timing_ki <= field(r, 1)[4:0];
              7: cfg_carrier_kp <= field(r, 1)[4:0];
              8: cfg_carrier_ki <= field(r, 1)[4:0];
              9: cfg_amp_init <= field(r, 1)[15:0];
              10: cfg_amp_shift <= field(r, 1)[3:0];
              default: fail("unknown configuration field");
            endcase
          end
          T_COEF: cfg_coef[12 * r[183:160] +: 12] <= field(r, 1)[11:0];
          T_RESTART: restart_left = 2;
          T_TREADY: err_tready <= field(r, 1)[0];
          T_IDLE: begin
            mode = 0;
            remaining = int'(field(r, 1));
          end
          T_RESET: begin
            mode = 2;
            remaining = int'(field(r, 1));
          end
          T_SAMPLES: begin
            mode = 1;
            pool_start = int'(field(r, 1));
            pool_count = int'(field(r, 2));
            pool_period = int'(field(r, 3));
            pool_reps = int'(field(r, 4));
            pool_position = 0;
            pool_phase = 0;
            remaining = pool_count * pool_period * pool_reps;
          end
          T_CHECK: begin
            checks++;
            if (seen_samples !== field(r, 1) || {seen_overruns, seen_drops} !== field(r, 2)
                || (seen_status & field(r, 4)[3:0]) !== (field(r, 3)[3:0] & field(r, 4)[3:0]))
              fail($sformatf("cycle %0d: samples %0d overruns %0d align_drops %0d status %b, expected %0d %0d %0d %b",
                             edge_count - 1, seen_samples, seen_overruns, seen_drops, seen_status,
                             field(r, 1), field(r, 2) >> 16, field(r, 2) & 32'hFFFF, field(r, 3)[3:0]));
          end
          T_HASH: begin
            checks++;
            if (sym_total != int'(field(r, 4)) || dec_total != int'(field(r, 5)))
              fail($sformatf("cycle %0d: %0d symbols and %0d decisions, expected %0d and %0d", edge_count - 1,
                             sym_total, dec_total, field(r, 4), field(r, 5)));
            if (sym_hash !== field(r, 1))
              fail($sformatf("cycle %0d: symbol strobes differ from the model", edge_count - 1));
            if (dec_hash !== field(r, 2))
              fail($sformatf("cycle %0d: decisions differ from the model", edge_count - 1));
            if (queue_hash !== field(r, 3))
              fail($sformatf("cycle %0d: decision queue entries differ from the model", edge_count - 1));
          end
          T_RESTART_HASH: begin
            sym_hash = 32'h811C9DC5;
            dec_hash = 32'h811C9DC5;
            queue_hash = 32'h811C9DC5;
            sym_total = 0;
            dec_total = 0;
          end
          T_MARK: begin
            mark_set = 1'b1;
            mark_base = field(r, 1)[15:0];
          end
          T_RATE: begin
            if (r[183:160] == 0) begin
              rate_on = 1'b1;
              rate_cycles = 0;
              rate_samples = 0;
            end else begin
              rate_on = 1'b0;
              $display("FIGURE core_samples_per_cycle_%0dsps %0.2f", field(r, 1),
                       real'(rate_samples) / real'(rate_cycles));
              if (rate_samples != rate_cycles)
                fail("sustained run did not take a sample in every cycle");
            end
          end
          T_END: begin
            if (beat_index != beat_count)
              fail($sformatf("%0d results taken, expected %0d", beat_index, beat_count));
            // Both figures are printed before either is judged
            if (dec_total > 0)
              $display("FIGURE decision_latency %0d", latency_max);
            if (mark_set && loop_latency >= 0)
              $display("FIGURE carrier_loop_latency %0d", loop_latency);
            if (dec_total > 0) begin
              if (latency_max > decision_budget)
                fail($sformatf("decision latency %0d cycles, budget %0d", latency_max, decision_budget));
              if (latency_min != latency_max)
                fail($sformatf("decision latency varies from %0d to %0d", latency_min, latency_max));
            end
            if (mark_set) begin
              if (loop_latency < 0)
                fail("carrier loop latency not measured");
              if (loop_latency > loop_budget)
                fail($sformatf("carrier loop latency %0d cycles, budget %0d", loop_latency, loop_budget));
            end
            $display("%s: %0d results, %0d symbols, %0d decisions, %0d checks over %0d cycles", test_name,
                     beat_count, sym_total, dec_total, checks, edge_count);
            if (!failed) $display("BENCH PASS");
            $finish;
          end
          default: fail($sformatf("unknown record at %0d", pc - 1));
        endcase
      end

      // inputs of cycle edge_count
      remaining--;
      rst_n <= (mode != 2);
      if (mode == 1) begin
        if (pool_phase == 0) begin
          in_valid <= 1'b1;
          in_word <= pool[pool_start + pool_position];
        end else begin
          in_valid <= 1'b0;
        end
        pool_phase++;
        if (pool_phase == pool_period) begin
          pool_phase = 0;
          pool_position++;
          if (pool_position == pool_count) begin
            pool_position = 0;
          end
        end
      end else begin
        in_valid <= 1'b0;
      end
      cfg_restart <= (restart_left > 0);
      if (restart_left > 0) restart_left--;
    end
  end

endmodule
