// ============================================================================
// timing_control.sv : timing NCO raising up to two strobes
// ============================================================================

module timing_control (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               in_valid,
  input  logic        [26:0] step_nominal,
  input  logic signed [31:0] loop_output,
  output logic               lane0_strobe,
  output logic               lane1_strobe,
  output logic        [9:0]  lane0_mu,
  output logic        [9:0]  lane1_mu,
  output logic               lane0_type
);

  localparam logic signed [33:0] STEP_MIN = 34'sd8388608;
  localparam logic signed [33:0] STEP_MAX = 34'sd41943040;

  logic        [26:0] offset;
  logic               next_type;
  logic signed [33:0] step_raw;
  logic        [25:0] step;
  logic        [26:0] offset_one;
  logic        [26:0] offset_two;
  logic               strobe0;
  logic               strobe1;
  logic        [26:0] offset_end;
  logic        [26:0] offset_next;

  // Step, clamped to 0.5 .. 2.5 samples
  assign step_raw = signed'({7'b0, step_nominal}) - 34'(loop_output);

  always_comb begin
    if (step_raw < STEP_MIN) begin
      step = STEP_MIN[25:0];
    end else if (step_raw > STEP_MAX) begin
      step = STEP_MAX[25:0];
    end else begin
      step = step_raw[25:0];
    end
  end

  // Strobes within this base interval
  // r + 2s is formed beside r + s, not after it, to keep the loop to one
  // adder. The offset stays below 2.5 samples, so r + 2s stays below 7.5 and
  // neither sum can wrap.
  assign offset_one = offset + {1'b0, step};
  assign offset_two = offset + {step, 1'b0};

  assign strobe0 = (offset[26:24] == 3'd0);
  assign strobe1 = strobe0 && (offset_one[26:24] == 3'd0);

  always_comb begin
    if (strobe1) begin
      offset_end = offset_two;
    end else if (strobe0) begin
      offset_end = offset_one;
    end else begin
      offset_end = offset;
    end
  end

  assign offset_next = offset_end - 27'h1000000;

  // Offset and type registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset    <= '0;
      next_type <= 1'b0;
    end else if (clear) begin
      offset    <= '0;
      next_type <= 1'b0;
    end else if (in_valid) begin
      offset    <= offset_next;
      next_type <= next_type ^ strobe0 ^ strobe1;
    end
  end

  assign lane0_strobe = in_valid && strobe0;
  assign lane1_strobe = in_valid && strobe1;
  assign lane0_mu     = offset[23:14];
  assign lane1_mu     = offset_one[23:14];
  assign lane0_type   = next_type;

endmodule
