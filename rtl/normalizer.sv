// ============================================================================
// normalizer.sv : sequential division of correlation by sum power
// ============================================================================

module normalizer (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               in_reset,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [60:0] corr_i,
  input  logic signed [60:0] corr_q,
  input  logic        [50:0] power,
  output logic               result_valid,
  output logic signed [19:0] result_i,
  output logic signed [19:0] result_q,
  output logic               result_held,
  output logic               zero_power
);

  localparam int QUOTIENT_BITS = 19;
  localparam logic [18:0] QUOTIENT_MAX = '1;

  typedef enum logic [2:0] {
    IDLE,
    HIGH,
    CHECK,
    DIVIDE,
    FINISH
  } phase_t;

  phase_t      phase;
  logic [4:0]  step;
  logic [30:0] low_sum_i;
  logic [30:0] low_sum_q;
  logic [29:0] low_i;
  logic [29:0] low_q;
  logic        carry_i;
  logic        carry_q;
  logic [30:0] high_i;
  logic [30:0] high_q;
  logic [54:0] remainder_i;
  logic [54:0] remainder_q;
  logic [5:0]  dividend_i;
  logic [5:0]  dividend_q;
  logic [18:0] quotient_i;
  logic [18:0] quotient_q;
  logic        negative_i;
  logic        negative_q;
  logic        over_i;
  logic        over_q;
  logic        zero;
  logic [52:0] shifted_i;
  logic [52:0] shifted_q;
  logic [53:0] trial_i;
  logic [53:0] trial_q;
  logic [18:0] bounded_i;
  logic [18:0] bounded_q;
  logic        operand_clock_enable;
  logic        operand_clk;
  logic        remainder_clock_enable;
  logic        remainder_clk;
  logic        quotient_clock_enable;
  logic        quotient_clk;
  logic        result_clock_enable;
  logic        result_clk;

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= IDLE;
      step         <= '0;
      result_valid <= 1'b0;
      result_held  <= 1'b0;
      zero_power   <= 1'b0;
    end else begin
      result_valid <= 1'b0;
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= HIGH;
          end
        end
        HIGH: begin
          phase <= CHECK;
        end
        CHECK: begin
          phase <= DIVIDE;
          step  <= 5'(QUOTIENT_BITS - 1);
        end
        DIVIDE: begin
          step <= step - 5'd1;
          if (step == '0) begin
            phase <= FINISH;
          end
        end
        default: begin
          phase        <= IDLE;
          result_valid <= 1'b1;
          result_held  <= 1'b1;
          zero_power   <= zero;
        end
      endcase
    end
  end

  // Magnitudes over two cycles, low half with its carry first. The correlator
  // holds its sums until the next result, which comes at least 1024 cycles
  // later, so they are read here without a copy.
  assign low_sum_i = 31'(corr_i[29:0] ^ {30{corr_i[60]}}) + 31'(corr_i[60]);
  assign low_sum_q = 31'(corr_q[29:0] ^ {30{corr_q[60]}}) + 31'(corr_q[60]);
  assign high_i    = (corr_i[60:30] ^ {31{corr_i[60]}}) + 31'(carry_i);
  assign high_q    = (corr_q[60:30] ^ {31{corr_q[60]}}) + 31'(carry_q);

  // Restoring division of |X| * 2^13 by P, one quotient bit a cycle. The six
  // low bits of |X| enter first, then the zeros of the scale.
  assign shifted_i = {remainder_i[51:0], dividend_i[5]};
  assign shifted_q = {remainder_q[51:0], dividend_q[5]};
  assign trial_i   = {1'b0, shifted_i} - {3'b0, power};
  assign trial_q   = {1'b0, shifted_q} - {3'b0, power};

  // Division clocks
  // Each bank opens only in the phases that load it. The operands load at the
  // start, and the remainder and quotient are loaded or shifted through in
  // full before they are read, so a bank loaded in reset needs no hold.
  assign operand_clock_enable   = (phase == IDLE && start) || in_reset;
  assign remainder_clock_enable = phase == HIGH || phase == DIVIDE || in_reset;
  assign quotient_clock_enable  = phase == CHECK || phase == DIVIDE || in_reset;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_clock_enable),
    .scan_enable (scan_en),
    .clk_gated   (operand_clk)
  );

  clock_gate u_remainder_gate (
    .clk         (clk),
    .enable      (remainder_clock_enable),
    .scan_enable (scan_en),
    .clk_gated   (remainder_clk)
  );

  clock_gate u_quotient_gate (
    .clk         (clk),
    .enable      (quotient_clock_enable),
    .scan_enable (scan_en),
    .clk_gated   (quotient_clk)
  );

  // Operands
  always_ff @(posedge operand_clk) begin
    low_i      <= low_sum_i[29:0];
    low_q      <= low_sum_q[29:0];
    carry_i    <= low_sum_i[30];
    carry_q    <= low_sum_q[30];
    negative_i <= corr_i[60];
    negative_q <= corr_q[60];
    zero       <= power == '0;
  end

  // Remainder and dividend bits
  always_ff @(posedge remainder_clk) begin
    if (phase == HIGH) begin
      remainder_i <= {high_i, low_i[29:6]};
      remainder_q <= {high_q, low_q[29:6]};
      dividend_i  <= low_i[5:0];
      dividend_q  <= low_q[5:0];
    end else begin
      dividend_i <= dividend_i << 1;
      dividend_q <= dividend_q << 1;
      if (!trial_i[53]) begin
        remainder_i <= 55'(trial_i[52:0]);
      end else begin
        remainder_i <= 55'(shifted_i);
      end
      if (!trial_q[53]) begin
        remainder_q <= 55'(trial_q[52:0]);
      end else begin
        remainder_q <= 55'(shifted_q);
      end
    end
  end

  // Quotient bits and overflow. The quotient shifts in CHECK as well, which
  // the 19 steps of DIVIDE push out again.
  always_ff @(posedge quotient_clk) begin
    if (phase == CHECK) begin
      over_i <= remainder_i >= 55'(power);
      over_q <= remainder_q >= 55'(power);
    end
    quotient_i <= {quotient_i[17:0], !trial_i[53]};
    quotient_q <= {quotient_q[17:0], !trial_q[53]};
  end

  // Saturation and sign
  assign bounded_i = over_i ? QUOTIENT_MAX : quotient_i;
  assign bounded_q = over_q ? QUOTIENT_MAX : quotient_q;

  // Result clock
  assign result_clock_enable = phase == FINISH || in_reset;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_clock_enable),
    .scan_enable (scan_en),
    .clk_gated   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (phase == FINISH) begin
      if (zero) begin
        result_i <= 20'(QUOTIENT_MAX);
        result_q <= 20'(QUOTIENT_MAX);
      end else begin
        result_i <= negative_i ? -20'(bounded_i) : 20'(bounded_i);
        result_q <= negative_q ? -20'(bounded_q) : 20'(bounded_q);
      end
    end
  end

endmodule
