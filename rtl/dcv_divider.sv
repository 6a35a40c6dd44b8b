// ============================================================================
// dcv_divider.sv   Pipelined ratio of observed to convolved pixel
// ============================================================================

module dcv_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [6:0]  in_col,
  input  logic [6:0]  in_row,
  input  logic [11:0] in_observed,
  input  logic [19:0] in_conv,
  output logic        out_valid,
  output logic [6:0]  out_col,
  output logic [6:0]  out_row,
  output logic [15:0] out_ratio
);

  localparam int LATENCY        = dcv_pkg::DIVIDER_LATENCY;
  localparam int BITS_PER_STAGE = 2;
  localparam int DIVIDE_STAGES  = 16 / BITS_PER_STAGE;

  // ==========================================================================
  // Clock gate and tags
  // ==========================================================================

  logic [LATENCY:1] valid_pipe;
  logic [6:0]       col_pipe [1:LATENCY];
  logic [6:0]       row_pipe [1:LATENCY];
  logic             gated_clk;
  logic             pipe_enable;

  assign pipe_enable = in_valid | (|valid_pipe);

  dcv_clock_gate u_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (pipe_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-1:1], in_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    col_pipe[1] <= in_col;
    row_pipe[1] <= in_row;
    for (int stage = 2; stage <= LATENCY; stage++) begin
      col_pipe[stage] <= col_pipe[stage-1];
      row_pipe[stage] <= row_pipe[stage-1];
    end
  end

  // ==========================================================================
  // Stage 1: input register
  // ==========================================================================

  logic [11:0] observed_1;
  logic [19:0] divisor_1;

  always_ff @(posedge gated_clk) begin
    observed_1 <= in_observed;
    divisor_1  <= in_conv;
  end

  // ==========================================================================
  // Stages 2 to 10: numerator, overflow and restoring division
  // ==========================================================================

  // The numerator is o * 2^16 + floor(c / 2). The quotient overflows 16 bits
  // exactly when its upper part, o + floor(c / 2^17), reaches c, which also
  // catches c = 0.
  logic [12:0] numerator_high;

  assign numerator_high = 13'(observed_1) + 13'(divisor_1[19:17]);

  // Each step brings down the next numerator bit from the top of shifted and
  // puts the quotient bit in at the bottom, so shifted ends as the quotient.
  logic [19:0] remainder      [2:DIVIDE_STAGES+1];
  logic [15:0] shifted        [2:DIVIDE_STAGES+2];
  logic [19:0] divisor        [2:DIVIDE_STAGES+1];
  logic        saturate       [2:DIVIDE_STAGES+2];
  logic [19:0] step_remainder [0:DIVIDE_STAGES-1][0:BITS_PER_STAGE];
  logic [15:0] step_shifted   [0:DIVIDE_STAGES-1][0:BITS_PER_STAGE];
  logic [20:0] trial          [0:DIVIDE_STAGES-1][1:BITS_PER_STAGE];
  logic [20:0] difference     [0:DIVIDE_STAGES-1][1:BITS_PER_STAGE];

  always_comb begin
    for (int stage = 0; stage < DIVIDE_STAGES; stage++) begin
      step_remainder[stage][0] = remainder[stage+2];
      step_shifted[stage][0]   = shifted[stage+2];
      for (int step = 1; step <= BITS_PER_STAGE; step++) begin
        trial[stage][step]      = {step_remainder[stage][step-1], step_shifted[stage][step-1][15]};
        difference[stage][step] = trial[stage][step] - 21'(divisor[stage+2]);
        if (difference[stage][step][20]) begin
          step_remainder[stage][step] = trial[stage][step][19:0];
          step_shifted[stage][step]   = {step_shifted[stage][step-1][14:0], 1'b0};
        end else begin
          step_remainder[stage][step] = difference[stage][step][19:0];
          step_shifted[stage][step]   = {step_shifted[stage][step-1][14:0], 1'b1};
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    remainder[2] <= 20'(numerator_high);
    shifted[2]   <= divisor_1[16:1];
    divisor[2]   <= divisor_1;
    saturate[2]  <= (20'(numerator_high) >= divisor_1);
    for (int stage = 0; stage < DIVIDE_STAGES; stage++) begin
      shifted[stage+3]  <= step_shifted[stage][BITS_PER_STAGE];
      saturate[stage+3] <= saturate[stage+2];
    end
    for (int stage = 0; stage < DIVIDE_STAGES - 1; stage++) begin
      remainder[stage+3] <= step_remainder[stage][BITS_PER_STAGE];
      divisor[stage+3]   <= divisor[stage+2];
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge gated_clk) begin
    out_ratio <= saturate[DIVIDE_STAGES+2] ? 16'hFFFF : shifted[DIVIDE_STAGES+2];
  end

  assign out_valid = valid_pipe[LATENCY];
  assign out_col   = col_pipe[LATENCY];
  assign out_row   = row_pipe[LATENCY];

endmodule
