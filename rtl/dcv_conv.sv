// ============================================================================
// dcv_conv.sv   Separable 2-D convolver on the estimate stream
// ============================================================================

module dcv_conv (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               north_edge,
  input  logic [8*dcv_pkg::UNIQUE_TAPS-1:0]  taps,
  input  logic                               in_valid,
  input  logic [6:0]                         in_col,
  input  logic [6:0]                         in_row,
  input  logic [15:0]                        in_pixel,
  output logic                               out_valid,
  output logic [6:0]                         out_col,
  output logic [6:0]                         out_row,
  output logic [19:0]                        out_conv
);

  localparam int RADIUS      = dcv_pkg::RADIUS;
  localparam int HALO        = dcv_pkg::HALO;
  localparam int UNIQUE_TAPS = dcv_pkg::UNIQUE_TAPS;
  localparam int LATENCY     = dcv_pkg::CONV_LATENCY;
  localparam int FOLD_ROW    = dcv_pkg::CORE_SIZE + HALO;

  // Widths sized for the largest kernel (9 taps) at full tap values.
  localparam int VERTICAL_SUM_BITS   = 28;
  localparam int HORIZONTAL_SUM_BITS = 32;
  localparam logic [19:0] PASS_MAX   = 20'hFFFFF;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic [LATENCY:1] valid_pipe;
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

  // ==========================================================================
  // Valid and coordinate tags
  // ==========================================================================

  logic [6:0] col_pipe [1:LATENCY-1];
  logic [6:0] row_pipe [1:LATENCY-1];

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
    for (int stage = 2; stage < LATENCY; stage++) begin
      col_pipe[stage] <= col_pipe[stage-1];
      row_pipe[stage] <= row_pipe[stage-1];
    end
  end

  // ==========================================================================
  // Stage 1: input register and fold select
  // ==========================================================================

  logic [15:0]       pixel_1;
  logic              north_edge_1;
  logic [15:0]       pixel_2;
  logic [RADIUS-1:0] fold_1;
  logic [RADIUS-1:0] fold_2;

  always_ff @(posedge gated_clk) begin
    pixel_1      <= in_pixel;
    north_edge_1 <= north_edge;
  end

  // One-hot on j for virtual row FOLD_ROW + j, which mirrors the line of age
  // 2j + 1. Later rows pass in_pixel, as they feed no valid result.
  always_comb begin
    for (int j = 0; j < RADIUS; j++) begin
      fold_1[j] = north_edge_1 & (row_pipe[1] == 7'(FOLD_ROW + j));
    end
  end

  always_ff @(posedge gated_clk) begin
    pixel_2 <= pixel_1;
    fold_2  <= fold_1;
  end

  // ==========================================================================
  // Stage 2: line buffer read, shifted write-back
  // ==========================================================================

  logic [63:0] recent_read_data;
  logic [63:0] older_read_data;
  logic [15:0] line [1:8];
  logic [15:0] entering;

  // Column c is read at the stage 2 edge and written back at the next one,
  // while column c + 1 is read, so the two addresses of a cycle never match.
  // The write data comes straight from the read port; the arithmetic only
  // sees the read data after the stage 3 register.
  dcv_linebuf_128x64 u_recent_lines (
    .clk           (gated_clk),
    .read_enable   (valid_pipe[1]),
    .read_address  (col_pipe[1]),
    .read_data     (recent_read_data),
    .write_enable  (valid_pipe[2]),
    .write_address (col_pipe[2]),
    .write_data    ({line[3], line[2], line[1], entering})
  );

  dcv_linebuf_128x64 u_older_lines (
    .clk           (gated_clk),
    .read_enable   (valid_pipe[1]),
    .read_address  (col_pipe[1]),
    .read_data     (older_read_data),
    .write_enable  (valid_pipe[2]),
    .write_address (col_pipe[2]),
    .write_data    ({line[7], line[6], line[5], line[4]})
  );

  always_comb begin
    for (int age = 1; age <= 4; age++) begin
      line[age]   = recent_read_data[16*(age-1) +: 16];
      line[age+4] = older_read_data[16*(age-1) +: 16];
    end
  end

  always_comb begin
    entering = pixel_2;
    for (int j = 0; j < RADIUS; j++) begin
      if (fold_2[j]) begin
        entering = line[2*j+1];
      end
    end
  end

  // ==========================================================================
  // Stage 3: vertical window
  // ==========================================================================

  logic [15:0] window [0:HALO];

  always_ff @(posedge gated_clk) begin
    window[0] <= entering;
    for (int age = 1; age <= HALO; age++) begin
      window[age] <= line[age];
    end
  end

  // ==========================================================================
  // Stages 4 to 7: vertical pass
  // ==========================================================================

  logic [16:0]                    vertical_pair [0:RADIUS];
  logic [24:0]                    vertical_product [0:RADIUS];
  logic [VERTICAL_SUM_BITS-1:0]   vertical_total;
  logic [VERTICAL_SUM_BITS-1:0]   vertical_sum;
  logic [VERTICAL_SUM_BITS-8:0]   vertical_scaled;
  logic [19:0]                    vertical_pass;

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < RADIUS; k++) begin
      vertical_pair[k] <= 17'(window[k]) + 17'(window[HALO-k]);
    end
    vertical_pair[RADIUS] <= 17'(window[RADIUS]);
  end

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < UNIQUE_TAPS; k++) begin
      vertical_product[k] <= vertical_pair[k] * taps[8*k +: 8];
    end
  end

  always_comb begin
    vertical_total = VERTICAL_SUM_BITS'(64);
    for (int k = 0; k < UNIQUE_TAPS; k++) begin
      vertical_total = vertical_total + VERTICAL_SUM_BITS'(vertical_product[k]);
    end
  end

  always_ff @(posedge gated_clk) begin
    vertical_sum <= vertical_total;
  end

  assign vertical_scaled = vertical_sum[VERTICAL_SUM_BITS-1:7];
  assign vertical_pass   = (|vertical_scaled[VERTICAL_SUM_BITS-8:20]) ? PASS_MAX : vertical_scaled[19:0];

  // ==========================================================================
  // Stages 7 to 11: horizontal pass
  // ==========================================================================

  logic [19:0]                    column [0:HALO];
  logic [20:0]                    horizontal_pair [0:RADIUS];
  logic [28:0]                    horizontal_product [0:RADIUS];
  logic [HORIZONTAL_SUM_BITS-1:0] horizontal_total;
  logic [HORIZONTAL_SUM_BITS-1:0] horizontal_sum;
  logic [HORIZONTAL_SUM_BITS-8:0] horizontal_scaled;

  always_ff @(posedge gated_clk) begin
    column[0] <= vertical_pass;
    for (int k = 1; k <= HALO; k++) begin
      column[k] <= column[k-1];
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < RADIUS; k++) begin
      horizontal_pair[k] <= 21'(column[k]) + 21'(column[HALO-k]);
    end
    horizontal_pair[RADIUS] <= 21'(column[RADIUS]);
  end

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < UNIQUE_TAPS; k++) begin
      horizontal_product[k] <= horizontal_pair[k] * taps[8*k +: 8];
    end
  end

  always_comb begin
    horizontal_total = HORIZONTAL_SUM_BITS'(64);
    for (int k = 0; k < UNIQUE_TAPS; k++) begin
      horizontal_total = horizontal_total + HORIZONTAL_SUM_BITS'(horizontal_product[k]);
    end
  end

  always_ff @(posedge gated_clk) begin
    horizontal_sum <= horizontal_total;
  end

  assign horizontal_scaled = horizontal_sum[HORIZONTAL_SUM_BITS-1:7];

  // ==========================================================================
  // Output register
  // ==========================================================================

  // Results are valid for centre rows RADIUS to FRAME_ROWS-1-RADIUS and
  // columns RADIUS to 79-RADIUS, and with the north fold up to row
  // FOLD_ROW-1. The rest, windows off the frame or across a row, are
  // don't-care.
  always_ff @(posedge gated_clk) begin
    out_conv <= (|horizontal_scaled[HORIZONTAL_SUM_BITS-8:20]) ? PASS_MAX : horizontal_scaled[19:0];
    out_col  <= col_pipe[LATENCY-1] - 7'(RADIUS);
    out_row  <= row_pipe[LATENCY-1] - 7'(RADIUS);
  end

  assign out_valid = valid_pipe[LATENCY];

endmodule
