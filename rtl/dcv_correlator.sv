// ============================================================================
// dcv_correlator.sv   Ratio correlation and multiplicative estimate update
// ============================================================================

module dcv_correlator (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               north_edge,
  input  logic [8*dcv_pkg::UNIQUE_TAPS-1:0]  taps,
  input  logic                               in_valid,
  input  logic [6:0]                         in_col,
  input  logic [6:0]                         in_row,
  input  logic [15:0]                        in_ratio,
  input  logic [15:0]                        update_estimate,
  output logic                               out_valid,
  output logic [6:0]                         out_col,
  output logic [6:0]                         out_row,
  output logic [15:0]                        out_estimate
);

  localparam int TAIL_STAGES = dcv_pkg::CORR_LATENCY - dcv_pkg::CONV_LATENCY;

  // ==========================================================================
  // Correlation
  // ==========================================================================

  // The kernel is symmetric, so correlation is the convolver's filter run on
  // the ratio stream, with its own line buffers. Its 20-bit result,
  // narrowed to 16 bits, is g.
  logic        filter_valid;
  logic [6:0]  filter_col;
  logic [6:0]  filter_row;
  logic [19:0] filter_result;

  dcv_conv u_filter (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .north_edge (north_edge),
    .taps       (taps),
    .in_valid   (in_valid),
    .in_col     (in_col),
    .in_row     (in_row),
    .in_pixel   (in_ratio),
    .out_valid  (filter_valid),
    .out_col    (filter_col),
    .out_row    (filter_row),
    .out_conv   (filter_result)
  );

  // ==========================================================================
  // Clock gate and tags
  // ==========================================================================

  logic [TAIL_STAGES:1] valid_pipe;
  logic [6:0]           col_pipe [1:TAIL_STAGES];
  logic [6:0]           row_pipe [1:TAIL_STAGES];
  logic                 gated_clk;
  logic                 tail_enable;

  assign tail_enable = filter_valid | (|valid_pipe);

  dcv_clock_gate u_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (tail_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[TAIL_STAGES-1:1], filter_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    col_pipe[1] <= filter_col;
    row_pipe[1] <= filter_row;
    for (int stage = 2; stage <= TAIL_STAGES; stage++) begin
      col_pipe[stage] <= col_pipe[stage-1];
      row_pipe[stage] <= row_pipe[stage-1];
    end
  end

  // ==========================================================================
  // Update multiply
  // ==========================================================================

  logic [15:0] correlation;
  logic [15:0] old_estimate;
  logic [23:0] product_low;
  logic [23:0] product_high;
  logic [31:0] product;
  logic [17:0] rounded;
  logic [17:0] rounded_1;

  always_ff @(posedge gated_clk) begin
    correlation  <= (|filter_result[19:16]) ? 16'hFFFF : filter_result[15:0];
    old_estimate <= update_estimate;
  end

  // Split by correlation byte so that no stage holds a full 16x16 multiply.
  always_ff @(posedge gated_clk) begin
    product_low  <= old_estimate * correlation[7:0];
    product_high <= old_estimate * correlation[15:8];
  end

  assign product = 32'(product_low) + {product_high, 8'd0} + 32'h2000;
  assign rounded = product[31:14];

  always_ff @(posedge gated_clk) begin
    rounded_1 <= rounded;
  end

  always_ff @(posedge gated_clk) begin
    out_estimate <= (|rounded_1[17:16]) ? 16'hFFFF : rounded_1[15:0];
  end

  assign out_valid = valid_pipe[TAIL_STAGES];
  assign out_col   = col_pipe[TAIL_STAGES];
  assign out_row   = row_pipe[TAIL_STAGES];

endmodule
