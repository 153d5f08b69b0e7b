// ============================================================================
// slicer_tb.sv : slicer decisions against the decision rules
// ============================================================================

`timescale 1ns/1ps

module slicer_tb;

  localparam real PI          = 3.14159265358979323846;
  localparam int  CYCLES      = 60000;
  localparam int  LATENCY     = 3;
  localparam int  THRESHOLD_T [4] = '{13036, 27146, 37837, 43790};

  typedef struct {
    bit     valid;
    longint z_i;
    longint z_q;
  } sample_t;

  typedef struct {
    int     ring;
    longint p_i;
    longint p_q;
    longint m2;
  } decision_t;

  logic               clk;
  logic               rst_n;
  logic               clear;
  logic               in_valid;
  logic signed [15:0] in_i;
  logic signed [15:0] in_q;
  logic        [1:0]  modulation;
  logic        [33:0] threshold_apsk16;
  logic        [33:0] threshold_apsk32_inner;
  logic        [33:0] threshold_apsk32_outer;
  logic               out_valid;
  logic signed [13:0] point_i;
  logic signed [13:0] point_q;
  logic signed [15:0] z_i;
  logic signed [15:0] z_q;
  logic        [30:0] m2;

  sample_t            history [$];
  decision_t          expected [$];
  int                 errors;
  int                 decisions;
  int                 ring_count [4];
  int                 angle_count [48];

  initial begin
    clk = 1'b0;
    forever #6.6665 clk = !clk;
  end

  slicer dut (
    .clk                    (clk),
    .scan_en                (1'b0),
    .in_reset               (!rst_n),
    .rst_n                  (rst_n),
    .clear                  (clear),
    .in_valid               (in_valid),
    .in_i                   (in_i),
    .in_q                   (in_q),
    .modulation             (modulation),
    .threshold_apsk16       (threshold_apsk16),
    .threshold_apsk32_inner (threshold_apsk32_inner),
    .threshold_apsk32_outer (threshold_apsk32_outer),
    .out_valid              (out_valid),
    .point_i                (point_i),
    .point_q                (point_q),
    .z_i                    (z_i),
    .z_q                    (z_q),
    .m2                     (m2)
  );

  // Uniform draw in -1 .. 1
  function automatic real jitter();
    int draw;
    draw = $urandom_range(0, 2000);
    return (draw - 1000) / 1000.0;
  endfunction

  // ==========================================================================
  // Reference decision
  // ==========================================================================

  function automatic int radius(input int ring);
    case (ring)
      0:       return 8191;
      1:       return 2979;
      2:       return 4414;
      default: return 1554;
    endcase
  endfunction

  function automatic longint unit_i(input int r, input int k);
    return longint'(int'(real'(r) * $cos(k * PI / 24.0)));
  endfunction

  function automatic longint unit_q(input int r, input int k);
    return longint'(int'(real'(r) * $sin(k * PI / 24.0)));
  endfunction

  function automatic decision_t decide(input longint zi, input longint zq, input int mode,
                                       input longint th16, input longint th32i, input longint th32o,
                                       output int angle);
    decision_t result;
    longint    ai;
    longint    aq;
    longint    u;
    longint    w;
    bit        si;
    bit        sq;
    bit        sw;
    bit        c [4];
    int        fo;
    int        a1;

    ai = (zi < 0) ? -zi : zi;
    aq = (zq < 0) ? -zq : zq;
    ai = (ai > 32767) ? 32767 : ai;
    aq = (aq > 32767) ? 32767 : aq;
    si = zi < 0;
    sq = zq < 0;
    sw = aq > ai;
    u  = sw ? aq : ai;
    w  = sw ? ai : aq;
    result.m2 = ai * ai + aq * aq;
    for (int b = 0; b < 4; b++) begin
      c[b] = (w * 65536) >= (u * THRESHOLD_T[b]);
    end

    // Ring: 0 outer, 1 16APSK inner, 2 32APSK middle, 3 32APSK inner
    case (mode)
      2:       result.ring = (result.m2 >= th16) ? 0 : 1;
      3:       result.ring = (result.m2 >= th32o) ? 0 : ((result.m2 >= th32i) ? 2 : 3);
      default: result.ring = 0;
    endcase

    if (mode == 0 || result.ring == 1 || result.ring == 3) begin
      fo = 6;
    end else if (mode == 1) begin
      fo = c[1] ? 6 : 0;
    end else if (mode == 2 || result.ring == 2) begin
      fo = c[2] ? 6 : 2;
    end else begin
      fo = c[3] ? 6 : (c[0] ? 3 : 0);
    end

    a1 = sw ? 12 - fo : fo;
    case ({si, sq})
      2'b00:   angle = a1;
      2'b10:   angle = 24 - a1;
      2'b11:   angle = 24 + a1;
      default: angle = (48 - a1) % 48;
    endcase

    result.p_i = unit_i(radius(result.ring), angle);
    result.p_q = unit_q(radius(result.ring), angle);
    return result;
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic longint limit16(input longint value);
    return (value > 32767) ? 32767 : ((value < -32768) ? -32768 : value);
  endfunction

  // A point of the constellation, scaled and with noise
  function automatic void constellation(input int mode, input real scale, output longint zi,
                                        output longint zq);
    int  ring;
    int  k;
    real noise;
    case (mode)
      0:       begin ring = 0; k = 6 + 12 * $urandom_range(0, 3); end
      1:       begin ring = 0; k = 6 * $urandom_range(0, 7); end
      2: begin
        ring = ($urandom_range(0, 3) == 0) ? 1 : 0;
        k    = (ring == 1) ? 6 + 12 * $urandom_range(0, 3) : 2 + 4 * $urandom_range(0, 11);
      end
      default: begin
        case ($urandom_range(0, 7))
          0:       begin ring = 3; k = 6 + 12 * $urandom_range(0, 3); end
          1, 2, 3: begin ring = 2; k = 2 + 4 * $urandom_range(0, 11); end
          default: begin ring = 0; k = 3 * $urandom_range(0, 15); end
        endcase
      end
    endcase
    noise = 0.002 * $urandom_range(0, 100);
    zi = limit16(longint'(scale * (radius(ring) * $cos(k * PI / 24.0) / 8191.0 +
                                   noise * jitter())));
    zq = limit16(longint'(scale * (radius(ring) * $sin(k * PI / 24.0) / 8191.0 +
                                   noise * jitter())));
  endfunction

  // A value on or next to a fold threshold, in any octant
  function automatic void on_boundary(output longint zi, output longint zq);
    longint u;
    longint w;
    int     b;
    u = longint'($urandom_range(1, 32767));
    b = $urandom_range(0, 3);
    w = (u * THRESHOLD_T[b] + 65535) / 65536 + longint'($urandom_range(0, 2)) - 1;
    w = (w < 0) ? 0 : ((w > u) ? u : w);
    if ($urandom_range(0, 1) == 1) begin
      zi = u;
      zq = w;
    end else begin
      zi = w;
      zq = u;
    end
    zi = ($urandom_range(0, 1) == 1) ? -zi : zi;
    zq = ($urandom_range(0, 1) == 1) ? -zq : zq;
  endfunction

  function automatic longint energy_of(input longint zi, input longint zq);
    longint ai;
    longint aq;
    ai = (zi < 0) ? -zi : zi;
    aq = (zq < 0) ? -zq : zq;
    ai = (ai > 32767) ? 32767 : ai;
    aq = (aq > 32767) ? 32767 : aq;
    return ai * ai + aq * aq;
  endfunction

  function automatic longint threshold_for(input longint amplitude, input longint boundary);
    longint bound;
    bound = (amplitude * boundary) >>> 12;
    return bound * bound;
  endfunction

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  initial begin
    sample_t   sample;
    sample_t   staged;
    decision_t due;
    decision_t want;
    int        mode;
    int        angle;
    real       scale;
    longint    amplitude;
    longint    th16;
    longint    th32i;
    longint    th32o;
    longint    zi;
    longint    zq;

    errors    = 0;
    decisions = 0;
    void'($urandom(32'h5eed_0002));

    rst_n      = 1'b0;
    clear      = 1'b0;
    in_valid   = 1'b0;
    in_i       = '0;
    in_q       = '0;
    modulation = 2'd0;
    threshold_apsk16       = '0;
    threshold_apsk32_inner = '0;
    threshold_apsk32_outer = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);

      // Compare the decision of the sample entered LATENCY cycles ago
      if (history.size() >= LATENCY) begin
        sample = history[history.size() - LATENCY];
        if (sample.valid) begin
          due = expected.pop_front();
          if (!out_valid || longint'(point_i) != due.p_i || longint'(point_q) != due.p_q ||
              longint'(m2) != due.m2 || longint'(z_i) != sample.z_i || longint'(z_q) != sample.z_q) begin
            errors++;
            if (errors <= 10) begin
              $display("ERROR cycle %0d z (%0d,%0d) mod %0d: p (%0d,%0d) m2 %0d, expected ring %0d p (%0d,%0d) m2 %0d",
                       cycle, sample.z_i, sample.z_q, modulation, point_i, point_q, m2, due.ring,
                       due.p_i, due.p_q, due.m2);
            end
          end
          decisions++;
        end else if (out_valid) begin
          errors++;
          $display("ERROR cycle %0d: decision without a sample", cycle);
        end
      end

      // Modulation and amplitude change every 2,000 cycles, while idle
      if (cycle % 2000 == 0) begin
        mode       = (cycle / 2000) % 4;
        modulation = 2'(mode);
        amplitude  = longint'($urandom_range(1500, 40000));
        scale      = real'(amplitude) * 8191.0 / 4096.0;
      end

      // New sample
      sample.valid = ($urandom_range(0, 3) != 0) && (cycle % 2000 < 1990);
      case ($urandom_range(0, 9))
        0, 1, 2: begin
          zi = longint'($urandom_range(0, 65535)) - 32768;
          zq = longint'($urandom_range(0, 65535)) - 32768;
        end
        3: begin
          zi = ($urandom_range(0, 1) == 1) ? -32768 : 32767;
          zq = longint'($urandom_range(0, 65535)) - 32768;
          if ($urandom_range(0, 1) == 1) begin
            {zi, zq} = {zq, zi};
          end
        end
        4: begin
          zi = longint'($urandom_range(0, 40)) - 20;
          zq = ($urandom_range(0, 1) == 1) ? zi : -zi;
        end
        5, 6: on_boundary(zi, zq);
        default: constellation(mode, scale, zi, zq);
      endcase
      sample.z_i = zi;
      sample.z_q = zq;
      in_valid   = sample.valid;
      in_i       = 16'(zi);
      in_q       = 16'(zq);
      history.push_back(sample);
      if (history.size() > 8) begin
        void'(history.pop_front());
      end

      // Thresholds seen by the sample in stage 2 now; some equal its energy
      th16  = threshold_for(amplitude, 2793);
      th32i = threshold_for(amplitude, 1492);
      th32o = threshold_for(amplitude, 3152);
      if (history.size() > 2) begin
        staged = history[history.size() - 3];
        if ($urandom_range(0, 9) == 0) begin
          longint energy;
          energy = energy_of(staged.z_i, staged.z_q);
          case ($urandom_range(0, 2))
            0:       th16  = energy + longint'($urandom_range(0, 1));
            1:       th32i = energy + longint'($urandom_range(0, 1));
            default: th32o = energy + longint'($urandom_range(0, 1));
          endcase
        end
        if (staged.valid) begin
          want = decide(staged.z_i, staged.z_q, mode, th16, th32i, th32o, angle);
          expected.push_back(want);
          ring_count[want.ring]++;
          angle_count[angle]++;
        end
      end
      threshold_apsk16       = 34'(th16);
      threshold_apsk32_inner = 34'(th32i);
      threshold_apsk32_outer = 34'(th32o);
    end

    $display("slicer_tb: %0d decisions, rings %0d/%0d/%0d/%0d, %0d errors", decisions,
             ring_count[0], ring_count[1], ring_count[2], ring_count[3], errors);
    for (int k = 0; k < 48; k++) begin
      if (k % 3 == 0 || k % 4 == 2) begin
        if (angle_count[k] == 0) begin
          $display("ERROR angle index %0d never decided", k);
          errors++;
        end
      end
    end
    if (errors != 0 || decisions < CYCLES / 2) begin
      $fatal(1, "slicer_tb failed");
    end
    $finish;
  end

endmodule
