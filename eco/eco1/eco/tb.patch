diff -Naur a/tb/carnlough_trk_tb.sv b/tb/carnlough_trk_tb.sv
--- a/tb/carnlough_trk_tb.sv
+++ b/tb/carnlough_trk_tb.sv
@@ -14,6 +14,15 @@
   // Inputs change 1 ns after the clock edge, clear of zero-delay clock trees
   localparam real DRIVE_NS = 1.0;
 
+  // Case files are read from tests/cases, relative to the folder that the run
+  // starts in. A run that starts in another folder gives the case folder in
+  // the define CASE_FOLDER.
+`ifdef CASE_FOLDER
+  localparam string CASE_FOLDER_NAME = `CASE_FOLDER;
+`else
+  localparam string CASE_FOLDER_NAME = "tests/cases";
+`endif
+
   // Bound on the test-mode part that follows the case of a reset run
   localparam real TEST_MODE_LIMIT_NS = 400000.0;
 
@@ -173,9 +182,13 @@
   int     pair_b [64];
   int     pair_tolerance [64];
 
+  int     error_events = 0;
+
   bit     loaded = 1'b0;
   bit     failed = 1'b0;
   bit     case_done = 1'b0;
+  bit     case_over = 1'b0;
+  int     case_number = 0;
   bit     test_phase = 1'b0;
   real    period_ns;
 
@@ -209,7 +222,7 @@
     logic [191:0] r;
     for (i = 0; i < MAX_RECORDS; i++) ctl[i] = '0;
     for (i = 0; i < MAX_LANES; i++) lanes[i] = '0;
-    prefix = {"tests/cases/top_", test_name};
+    prefix = {CASE_FOLDER_NAME, "/top_", test_name};
     $readmemh({prefix, ".ctl.hex"}, ctl);
     $readmemh({prefix, ".lanes.hex"}, lanes);
     if (kind_of(ctl[0]) != T_PARAM || field(ctl[0], 1) != MAGIC)
@@ -221,6 +234,7 @@
     read_count = 0;
     beat_count = 0;
     pair_count = 0;
+    error_events = 0;
     for (i = 0; i < MAX_RECORDS; i++) begin
       r = ctl[i];
       if (kind_of(r) == T_END) break;
@@ -235,6 +249,7 @@
             6: offered_samples = int'(field(r, 1));
             7: flags = int'(field(r, 1));
             8: check_from = int'(field(r, 1));
+            9: error_events = int'(field(r, 1));
             default: ;
           endcase
         end
@@ -317,16 +332,21 @@
     end
   endtask
 
-  task automatic core_clock;
+  // The clock, lane and reset processes of a case stop when the bench
+  // restarts for another case, so each one checks its case number after
+  // every wait.
+  task automatic core_clock(input int number);
     longint now_ps;
     longint k;
     now_ps = 0;
     for (k = 0; ; k++) begin
       wait_until(now_ps, core_offset_ps + (k * core_period_x10) / 10);
+      if (number != case_number) return;
       if (test_phase) break;
       clk_core = 1'b1;
       clk_cfg = (k % 2 == 0);
       wait_until(now_ps, core_offset_ps + ((2 * k + 1) * core_period_x10) / 20);
+      if (number != case_number) return;
       clk_core = 1'b0;
     end
     clk_cfg = 1'b0;
@@ -350,7 +370,7 @@
     return 0;
   endfunction
 
-  task automatic rx_clock;
+  task automatic rx_clock(input int number);
     longint now_ps;
     longint j;
     longint rise;
@@ -367,24 +387,29 @@
       quarter = seg_period_x10[s] / 40;
       lane = (j < lane_count) ? lanes[j] : '0;
       wait_until(now_ps, rise - quarter);
+      if (number != case_number) return;
       if (test_phase) break;
       rx_v = lane[41];
       rx_d = {lane[29:20], lane[9:0]};
       wait_until(now_ps, rise);
+      if (number != case_number) return;
       rx_fclk = 1'b1;
       wait_until(now_ps, fall - quarter);
+      if (number != case_number) return;
       rx_v = lane[40];
       rx_d = {lane[39:30], lane[19:10]};
       wait_until(now_ps, fall);
+      if (number != case_number) return;
       rx_fclk = 1'b0;
     end
   endtask
 
-  task automatic reset_ports;
+  task automatic reset_ports(input int number);
     longint now_ps;
     now_ps = 0;
     for (int i = 0; i < reset_count; i++) begin
       wait_until(now_ps, reset_time[i]);
+      if (number != case_number) return;
       case (reset_port[i])
         0: rst_core_n = reset_level[i];
         1: rst_cfg_n = reset_level[i];
@@ -397,31 +422,31 @@
   // Start
   // ==========================================================================
 
-  initial begin
-    if (!$value$plusargs("test=%s", test_name))
-      test_name = "workload";
-    if (!$value$plusargs("period_ns=%f", period_ns))
-      period_ns = 13.3333;
-    load_case();
-    if (longint'(period_ns * 10000.0) != core_period_x10)
-      fail($sformatf("case made for clk_core period %0d e-4 ns, run at %f ns", core_period_x10, period_ns));
-    loaded = 1'b1;
-    fork
-      core_clock();
-      rx_clock();
-      reset_ports();
-    join_none
-  end
-
   // Watchdog in simulated time, beyond the last core cycle of the case
-  initial begin
-    wait (loaded);
+  task automatic watchdog(input int number);
     #(real'(core_offset_ps + ((end_cycle + 400) * core_period_x10) / 10) / 1000.0);
+    if (number != case_number) return;
     if (!test_phase)
       fail("watchdog: the run did not reach its end");
     #(TEST_MODE_LIMIT_NS);
+    if (number != case_number) return;
     fail("watchdog: the test-mode part did not reach its end");
-  end
+  endtask
+
+  // Times in the case count from this call
+  task automatic start_case(input string name);
+    test_name = name;
+    load_case();
+    if (longint'(period_ns * 10000.0) != core_period_x10)
+      fail($sformatf("case made for clk_core period %0d e-4 ns, run at %f ns", core_period_x10, period_ns));
+    loaded = 1'b1;
+    fork
+      core_clock(case_number);
+      rx_clock(case_number);
+      reset_ports(case_number);
+      watchdog(case_number);
+    join_none
+  endtask
 
   // ==========================================================================
   // AXI4-Lite write process
@@ -532,6 +557,11 @@
                            read_expect[read_current], read_mask[read_current]));
           if (read_flags[read_current][0])
             samples_read = s_axil_rdata;
+          if (read_flags[read_current][1]) begin
+            error_read[error_read_count] = read_current;
+            error_data[error_read_count] = s_axil_rdata;
+            error_read_count++;
+          end
           read_state = 0;
           reads_done++;
         end else begin
@@ -564,6 +594,181 @@
   end
 
   // ==========================================================================
+  // Error registers
+  // ==========================================================================
+
+  localparam logic [7:0] ADDRESS_ERROR_I = 8'h38;
+  localparam logic [7:0] ADDRESS_ERROR_Q = 8'h3C;
+  localparam int         REVISION        = 1;
+
+  // Events counted among the error reads, bit i of the case's parameter 9
+  // asks for at least one of event i
+  localparam int EVENT_COUNT = 7;
+
+  int          error_read_count = 0;
+  int          error_read [MAX_LIST];
+  logic [31:0] error_data [MAX_LIST];
+
+  // A result completes one edge before the stream offers it. With every
+  // result taken in the cycle it is offered, that edge is known from the
+  // ports alone.
+  int          completion_count = 0;
+  longint      completion_edge [MAX_LIST];
+  logic [39:0] completion_beat [MAX_LIST];
+  longint      stream_held_cycle = -1;
+
+  // First core edge at which each reset port is seen low
+  int          core_fall_count = 0;
+  longint      core_fall_edge [MAX_LIST];
+  int          cfg_fall_count = 0;
+  longint      cfg_fall_edge [MAX_LIST];
+  bit          core_port_seen = 1'b0;
+  bit          cfg_port_seen = 1'b0;
+
+  function automatic string event_name(input int bit_index);
+    case (bit_index)
+      0:       return "ERROR_I at a completion edge";
+      1:       return "ERROR_I one edge after a completion";
+      2:       return "ERROR_Q after a completion since its ERROR_I";
+      3:       return "ERROR_Q after two ERROR_I reads of different results";
+      4:       return "ERROR_Q with no ERROR_I since the cfg reset";
+      5:       return "ERROR_Q after a core reset since its ERROR_I";
+      default: return "ERROR_I after a cfg reset, a result held";
+    endcase
+  endfunction
+
+  function automatic logic [31:0] sign_extend(input logic [19:0] value);
+    return {{12{value[19]}}, value};
+  endfunction
+
+  // Index of the newest result before edge h, or -1 when none is held
+  function automatic int newest_before(input longint h);
+    int     newest;
+    longint fall;
+    newest = -1;
+    for (int i = 0; i < completion_count; i++)
+      if (completion_edge[i] < h) newest = i;
+    fall = -1;
+    for (int i = 0; i < core_fall_count; i++)
+      if (core_fall_edge[i] <= h) fall = core_fall_edge[i];
+    if (newest >= 0 && fall > completion_edge[newest])
+      newest = -1;
+    return newest;
+  endfunction
+
+  // A fall of the core or cfg reset port seen after edge first, up to edge last
+  function automatic bit fall_between(input longint first, input longint last, input bit core);
+    longint fall;
+    for (int i = 0; i < (core ? core_fall_count : cfg_fall_count); i++) begin
+      fall = core ? core_fall_edge[i] : cfg_fall_edge[i];
+      if (fall > first && fall <= last)
+        return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  // Every flagged read of ERROR_I and ERROR_Q against the results that the
+  // stream carried and the reset ports
+  task automatic check_error_reads;
+    int          index;
+    longint      h;
+    longint      last_i_edge;
+    int          newest;
+    int          stored;
+    bit          stored_known;
+    bit          stored_from_read;
+    int          since_q;
+    int          last_i;
+    int          before_last_i;
+    logic [31:0] expected;
+    bit          checked;
+    bit          event_seen [EVENT_COUNT];
+    int          counts [EVENT_COUNT];
+    string       text;
+
+    if (error_read_count == 0 && error_events == 0)
+      return;
+    if (stream_held_cycle >= 0)
+      fail($sformatf("result not taken in the cycle it was offered (cycle %0d), so completion edges are unknown",
+                     stream_held_cycle));
+    foreach (counts[i]) counts[i] = 0;
+    stored = -1;
+    stored_known = 1'b1;
+    stored_from_read = 1'b0;
+    since_q = 0;
+    last_i = -1;
+    before_last_i = -1;
+    last_i_edge = -1;
+    h = -1;
+    for (int r = 0; r < error_read_count; r++) begin
+      index = error_read[r];
+      if (fall_between(h, 2 * longint'(read_edge[index]), 1'b0)) begin
+        stored = -1;
+        stored_known = 1'b1;
+        stored_from_read = 1'b0;
+        since_q = 0;
+      end
+      h = 2 * longint'(read_edge[index]);
+      newest = newest_before(h);
+      foreach (event_seen[i]) event_seen[i] = 1'b0;
+      checked = 1'b1;
+      expected = '0;
+      if (read_address[index] == ADDRESS_ERROR_I) begin
+        // A read up to one clk_cfg cycle after the core reset's fall is undefined
+        if (fall_between(h - 3, h, 1'b1)) begin
+          checked = 1'b0;
+          stored_known = 1'b0;
+        end else begin
+          if (newest >= 0) expected = sign_extend(completion_beat[newest][19:0]);
+          for (int i = 0; i < completion_count; i++) begin
+            if (completion_edge[i] == h) event_seen[0] = 1'b1;
+            if (completion_edge[i] == h - 1) event_seen[1] = 1'b1;
+          end
+          event_seen[6] = newest >= 0 && fall_between(last_i_edge, h, 1'b0);
+          stored = newest;
+          stored_known = 1'b1;
+          stored_from_read = 1'b1;
+        end
+        before_last_i = last_i;
+        last_i = newest;
+        last_i_edge = h;
+        since_q++;
+      end else begin
+        checked = stored_known;
+        if (stored >= 0) expected = sign_extend(completion_beat[stored][39:20]);
+        if (stored_known) begin
+          event_seen[2] = stored_from_read && stored >= 0 && newest > stored;
+          event_seen[3] = since_q >= 2 && last_i != before_last_i;
+          event_seen[4] = !stored_from_read && newest >= 0;
+          event_seen[5] = stored_from_read && expected != 0 && fall_between(last_i_edge, h, 1'b1);
+        end
+        since_q = 0;
+      end
+
+      text = "";
+      foreach (event_seen[i]) begin
+        if (event_seen[i]) begin
+          counts[i]++;
+          text = {text, ", ", event_name(i)};
+        end
+      end
+      if (checked && error_data[r] !== expected)
+        fail($sformatf("read %0d of 0x%02h at cfg edge %0d: 0x%08h, expected 0x%08h (%s%s)", index,
+                       read_address[index], read_edge[index], error_data[r], expected,
+                       (read_address[index] == ADDRESS_ERROR_I ? newest : stored) < 0 ? "no result" :
+                       $sformatf("result %0d", read_address[index] == ADDRESS_ERROR_I ? newest : stored), text));
+    end
+
+    text = "";
+    for (int i = 0; i < EVENT_COUNT; i++) begin
+      text = {text, $sformatf(" %0d", counts[i])};
+      if (error_events[i] && counts[i] == 0)
+        fail($sformatf("error reads: no read %s, so that check did not run", event_name(i)));
+    end
+    $display("error reads: %0d checked against %0d completions, events%s", error_read_count, completion_count, text);
+  endtask
+
+  // ==========================================================================
   // Error stream, tready schedule and end of run
   // ==========================================================================
 
@@ -601,6 +806,7 @@
                    error_part(beat_seen[pair_b[i]][20 * part +: 20]), delta);
       end
     end
+    check_error_reads();
     $display("%s: %0d results, %0d writes and %0d reads checked over %0d core cycles", test_name, beat_count,
              write_count, read_count, end_cycle);
     if (flags[0]) begin
@@ -609,12 +815,10 @@
       $display("FIGURE cycles %0d", end_cycle);
     end
     if (!failed) begin
-      if (test_mode_domain() >= 0) begin
+      if (test_mode_domain() >= 0)
         case_done = 1'b1;
-      end else begin
-        $display("BENCH PASS");
-        $finish;
-      end
+      else
+        case_over = 1'b1;
     end
   endtask
 
@@ -647,6 +851,13 @@
             fail($sformatf("stream rule broken in cycle %0d: offered beat changed before it was taken",
                            core_edge - 1));
         end
+        if (err_tvalid && (previous_valid || !err_tready) && stream_held_cycle < 0)
+          stream_held_cycle = core_edge - 1;
+        if (err_tvalid && !previous_valid && completion_count < MAX_LIST) begin
+          completion_edge[completion_count] = core_edge - 2;
+          completion_beat[completion_count] = err_tdata;
+          completion_count++;
+        end
         if (err_tvalid && err_tready) begin
           if (beat_index >= beat_count)
             fail($sformatf("unexpected result 0x%010h taken in cycle %0d", err_tdata, core_edge - 1));
@@ -668,6 +879,18 @@
       previous_ready = err_tready;
       previous_data = err_tdata;
 
+      // Reset ports as seen at this edge
+      if (!rst_core_n && core_port_seen && core_fall_count < MAX_LIST) begin
+        core_fall_edge[core_fall_count] = core_edge;
+        core_fall_count++;
+      end
+      if (!rst_cfg_n && cfg_port_seen && cfg_fall_count < MAX_LIST) begin
+        cfg_fall_edge[cfg_fall_count] = core_edge;
+        cfg_fall_count++;
+      end
+      core_port_seen = rst_core_n;
+      cfg_port_seen = rst_cfg_n;
+
       // err_tready for cycle core_edge
       while (tready_index < tready_count && tready_cycle[tready_index] <= core_edge) begin
         err_tready <= #(DRIVE_NS) tready_value[tready_index];
@@ -1051,7 +1274,7 @@
       scan_cycles(60);
       test_read(ADDRESS_INFO, info);
     join
-    if (info !== {16'h0000, 8'(trk_pkg::LAG), 8'(trk_pkg::MF_TAPS)})
+    if (info !== {8'h00, 8'(REVISION), 8'(trk_pkg::LAG), 8'(trk_pkg::MF_TAPS)})
       fail($sformatf("test mode: INFO reads 0x%08h on scan_clk", info));
     leave_test_mode();
 
@@ -1138,8 +1361,9 @@
     leave_test_mode();
   endtask
 
-  initial begin : test_mode_run
+  initial forever begin : test_mode_run
     wait (case_done);
+    case_done = 1'b0;
     test_phase = 1'b1;
     #(2.0 * SCAN_PERIOD_NS);
     s_axil_awvalid = 1'b0;
@@ -1153,9 +1377,115 @@
     end
     if (!failed) begin
       $display("%s: test mode checked", test_name);
-      $display("BENCH PASS");
-      $finish;
+      case_over = 1'b1;
+    end
+  end
+
+  // ==========================================================================
+  // Case sequence
+  // ==========================================================================
+
+  // Between two cases of one run the bench returns to its state at time 0:
+  // clocks stopped low, every reset port low, nothing presented on the AXI
+  // ports and every count cleared. Registers without a reset keep the first
+  // case's values, which the second case must not depend on, as with any
+  // start state.
+  task automatic restart_bench;
+    loaded = 1'b0;
+    case_number++;
+    case_over = 1'b0;
+    test_phase = 1'b0;
+
+    // Ports
+    clk_core = 1'b0;
+    clk_cfg = 1'b0;
+    rx_fclk = 1'b0;
+    scan_clk = 1'b0;
+    rst_core_n = 1'b0;
+    rst_cfg_n = 1'b0;
+    rst_rx_n = 1'b0;
+    #(10.0 * period_ns);
+    rx_d = '0;
+    rx_v = 1'b0;
+    s_axil_awaddr = '0;
+    s_axil_awprot = '0;
+    s_axil_awvalid = 1'b0;
+    s_axil_wdata = '0;
+    s_axil_wstrb = '0;
+    s_axil_wvalid = 1'b0;
+    s_axil_bready = 1'b1;
+    s_axil_araddr = '0;
+    s_axil_arprot = '0;
+    s_axil_arvalid = 1'b0;
+    s_axil_rready = 1'b1;
+    err_tready = 1'b1;
+    scan_mode = 1'b0;
+    scan_en = 1'b0;
+    scan_in = '0;
+
+    // AXI4-Lite processes
+    write_index = 0;
+    write_state = 0;
+    write_wait = 0;
+    write_lead_left = 0;
+    write_current = 0;
+    cfg_edge_w = -1;
+    writes_done = 0;
+    read_index = 0;
+    read_state = 0;
+    read_wait = 0;
+    read_current = 0;
+    cfg_edge_r = -1;
+    reads_done = 0;
+    samples_read = '0;
+    cfg_reset_edges = 0;
+
+    // Error stream and error registers
+    core_edge = -1;
+    tready_index = 0;
+    beat_index = 0;
+    previous_valid = 1'b0;
+    previous_ready = 1'b0;
+    previous_data = '0;
+    core_reset_low = 0;
+    since_core_reset = 1000;
+    error_read_count = 0;
+    completion_count = 0;
+    stream_held_cycle = -1;
+    core_fall_count = 0;
+    cfg_fall_count = 0;
+    core_port_seen = 1'b0;
+    cfg_port_seen = 1'b0;
+
+    // Test mode
+    core_clock_on = 1'b0;
+    lane_clock_on = 1'b0;
+    lanes_on_scan_clk = 1'b0;
+    lane_pattern = LANES_IDLE;
+    lane_variant = 0;
+    lanes_sent = 0;
+    lanes_limit = 0;
+  endtask
+
+  // A run can go on with a second case (+then=NAME) after the first passes
+  initial begin : run_sequence
+    string first;
+    string second;
+    if (!$value$plusargs("test=%s", first))
+      first = "workload";
+    if (!$value$plusargs("period_ns=%f", period_ns))
+      period_ns = 13.3333;
+    if (!$value$plusargs("then=%s", second))
+      second = "";
+    start_case(first);
+    wait (case_over);
+    if (second != "") begin
+      restart_bench();
+      start_case(second);
+      wait (case_over);
     end
+    $display("BENCH PASS");
+    $finish;
   end
 
 endmodule
diff -Naur a/tests/mutants/cfg_int_len.sv b/tests/mutants/cfg_int_len.sv
--- a/tests/mutants/cfg_int_len.sv
+++ b/tests/mutants/cfg_int_len.sv
@@ -25,6 +25,9 @@
   input  logic [31:0] samples,
   input  logic [15:0] overruns,
   input  logic [15:0] align_drops,
+  input  logic        result_held,
+  input  logic [19:0] result_i,
+  input  logic [19:0] result_q,
   input  logic [15:0] framing_errors_gray,
   input  logic [15:0] overflows_gray
 );
diff -Naur a/tests/run_top.sh b/tests/run_top.sh
--- a/tests/run_top.sh
+++ b/tests/run_top.sh
@@ -4,6 +4,8 @@
 # ============================================================================
 #
 # Usage: tests/run_top.sh [run ...]
+#   run        a case, or two cases joined by a comma (stream,error_stream),
+#              which one run takes in turn
 #   BUILD_DIR  build folder (default /var/cache/carnlough/verif/top)
 #   SEEDS      random start states to try per run (default "1")
 #   JOBS       runs in parallel (default 4)
@@ -19,7 +21,8 @@
 cells="-v $pdk/sky130_fd_sc_hd/verilog/primitives.v -v $pdk/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
 export TMPDIR=/tmp
 
-all_runs="workload qpsk_level 8psk_4sps 32apsk_3sps skew1000 skew_write stream limits reset_core reset_rx reset_cfg reset_min"
+all_runs="workload qpsk_level 8psk_4sps 32apsk_3sps skew1000 skew_write stream,error_stream limits reset_core reset_rx
+reset_cfg reset_min,error_resets"
 runs=${*:-$all_runs}
 
 # Build
@@ -38,9 +41,10 @@
   local name=$1 seed=$2 log="$build/logs/$1.seed$2.log" extra="" start end status
   # the core reset run also streams samples on scan_clk, as in the design's run list
   [ "$name" = reset_core ] && extra=+scan_clock
+  [[ $name == *,* ]] && extra="+then=${name#*,}"
   start=$(date +%s.%N)
   # the SRAM model reports every access; keep those lines out of the log
-  timeout 600 "$build/obj/carnlough_trk_tb" +test="$name" $extra +verilator+rand+reset+2 +verilator+seed+"$seed" \
+  timeout 600 "$build/obj/carnlough_trk_tb" +test="${name%%,*}" $extra +verilator+rand+reset+2 +verilator+seed+"$seed" \
     +period_ns=13.3333 2>&1 | grep -v -E '^ +[0-9]+ (Reading|Writing) ' > "$log"
   end=$(date +%s.%N)
   if [ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
@@ -48,7 +52,7 @@
   else
     status=FAIL
   fi
-  printf "%-6s %-14s seed %-3s %6.2f s  %s\n" "$status" "$name" "$seed" "$(echo "$end - $start" | bc)" \
+  printf "%-6s %-24s seed %-3s %6.2f s  %s\n" "$status" "$name" "$seed" "$(echo "$end - $start" | bc)" \
     "$(grep -E 'BENCH FAIL|FIGURE' "$log" | head -2 | tr '\n' ' ')"
 }
 export -f run_one
diff -Naur a/tests/fourstate/fourstate_tb.sv b/tests/fourstate/fourstate_tb.sv
--- a/tests/fourstate/fourstate_tb.sv
+++ b/tests/fourstate/fourstate_tb.sv
@@ -314,10 +314,11 @@
     end
     read_register(8'h34, value);
     checks = checks + 1;
-    if (value[31:16] !== 16'd0 || value[15:8] !== 8'd16 || value[7:0] < 8'd7 || value[7:0] > 8'd13) begin
+    if (value[31:24] !== 8'd0 || value[23:16] !== 8'd1 || value[15:8] !== 8'd16 || value[7:0] < 8'd7 || value[7:0] > 8'd13) begin
       report($sformatf("INFO reads 0x%08h", value));
     end
     expect_register(8'h38, 32'h0);
+    expect_register(8'h3C, 32'h0);
     for (int offset = 8'h40; offset <= 8'h70; offset += 4) begin
       expect_register(8'(offset), 32'h0);
     end
