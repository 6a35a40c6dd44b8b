// ============================================================================
// dcv_part.sv   Deconvolver partition for one 64x64 subtile
// ============================================================================

module dcv_part
  import dcv_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        ring_clk,
  input  logic                        ring_rst_n,
  input  logic [1:0]                  pos_row,
  input  logic                        pos_col,

  input  logic                        ld_valid,
  input  logic [TAG_BITS-1:0]         ld_tag,
  input  logic [LANES*PIXEL_BITS-1:0] ld_data,
  output logic                        ul_valid,
  output logic [127:0]                ul_data,

  input  logic                        cmd_valid,
  input  logic [3:0]                  cmd_op,
  input  logic [2:0]                  cmd_arg,
  output logic                        sts_done,

  output logic                        halo_n_tx_valid,
  output logic [63:0]                 halo_n_tx_data,
  input  logic                        halo_n_rx_valid,
  input  logic [63:0]                 halo_n_rx_data,
  output logic                        halo_s_tx_valid,
  output logic [63:0]                 halo_s_tx_data,
  input  logic                        halo_s_rx_valid,
  input  logic [63:0]                 halo_s_rx_data,

  input  logic                        ring_in_valid,
  input  logic [7:0]                  ring_in_data,
  output logic                        ring_out_valid,
  output logic [7:0]                  ring_out_data,

  input  logic                        scan_en,
  input  logic [PART_CHAINS-1:0]      scan_in,
  output logic [PART_CHAINS-1:0]      scan_out
);

  // Chains are stitched after placement.
  assign scan_out = '0;

  // ==========================================================================
  // Input port registers
  // ==========================================================================

  logic                        rst_n_q;
  logic [1:0]                  pos_row_q;
  logic                        pos_col_q;
  logic                        ld_valid_q;
  logic [TAG_BITS-1:0]         ld_tag_q;
  logic [LANES*PIXEL_BITS-1:0] ld_data_q;
  logic                        cmd_valid_q;
  logic [3:0]                  cmd_op_q;
  logic [2:0]                  cmd_arg_q;
  logic                        halo_n_rx_valid_q;
  logic [63:0]                 halo_n_rx_data_q;
  logic                        halo_s_rx_valid_q;
  logic [63:0]                 halo_s_rx_data_q;

  // The reset port register is the last stage of the core reset depth.
  always_ff @(posedge clk) begin
    rst_n_q   <= rst_n;
    pos_row_q <= pos_row;
    pos_col_q <= pos_col;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      ld_valid_q        <= 1'b0;
      cmd_valid_q       <= 1'b0;
      halo_n_rx_valid_q <= 1'b0;
      halo_s_rx_valid_q <= 1'b0;
    end else begin
      ld_valid_q        <= ld_valid;
      cmd_valid_q       <= cmd_valid;
      halo_n_rx_valid_q <= halo_n_rx_valid;
      halo_s_rx_valid_q <= halo_s_rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    ld_tag_q         <= ld_tag;
    ld_data_q        <= ld_data;
    cmd_op_q         <= cmd_op;
    cmd_arg_q        <= cmd_arg;
    halo_n_rx_data_q <= halo_n_rx_data;
    halo_s_rx_data_q <= halo_s_rx_data;
  end

  // ==========================================================================
  // Kernel taps
  // ==========================================================================

  logic                        kernel_load;
  logic                        taps_gated_clk;
  logic [8*UNIQUE_TAPS-1:0]    conv_taps;
  logic [8*UNIQUE_TAPS-1:0]    correlator_taps;

  assign kernel_load = ld_valid_q
                     & (ld_tag_q[13:12] == KIND_KERNEL)
                     & (ld_tag_q[6:4] == {pos_row_q, pos_col_q});

  dcv_clock_gate u_taps_gate (
    .clk       (clk),
    .rst_n     (rst_n_q),
    .enable    (kernel_load),
    .scan_en   (scan_en),
    .gated_clk (taps_gated_clk)
  );

  // One copy for each unit, because every tap bit fans out to a row of
  // partial products in both.
  always_ff @(posedge taps_gated_clk) begin
    if (!rst_n_q) begin
      conv_taps       <= '0;
      correlator_taps <= '0;
    end else begin
      conv_taps       <= ld_data_q[8*UNIQUE_TAPS-1:0];
      correlator_taps <= ld_data_q[8*UNIQUE_TAPS-1:0];
    end
  end

  // ==========================================================================
  // Commands
  // ==========================================================================

  logic busy;
  logic accept;
  logic iter_start;
  logic halo_start;
  logic unload_start;
  logic pull;
  logic iter_done;
  logic halo_done;

  // Commands that arrive while an iteration or a halo phase runs are dropped.
  assign accept       = cmd_valid_q & ~busy;
  assign iter_start   = accept & (cmd_op_q == OP_ITER);
  assign halo_start   = accept & (cmd_op_q >= OP_HALO_NORTH) & (cmd_op_q <= OP_HALO_DIAG_S);
  assign unload_start = accept & (cmd_op_q == OP_UNLOAD);
  assign pull         = accept & (cmd_op_q == OP_PULL) & (cmd_arg_q == {pos_row_q, pos_col_q});

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      sts_done <= 1'b0;
    end else begin
      sts_done <= iter_done | halo_done;
    end
  end

  // ==========================================================================
  // Frame addressing
  // ==========================================================================

  logic         send_north;
  logic         send_south;
  logic [63:0]  send_data;
  logic         unload_valid;
  logic [127:0] unload_data;
  logic         feed_valid;
  logic [6:0]   feed_col;
  logic [6:0]   feed_row;
  logic [15:0]  feed_pixel;
  logic [11:0]  observed_pixel;
  logic [15:0]  old_estimate;
  logic         new_valid;
  logic [6:0]   new_col;
  logic [6:0]   new_row;
  logic [15:0]  new_estimate;

  logic         estimate_read;
  logic [9:0]   estimate_read_address;
  logic         estimate_write;
  logic [9:0]   estimate_write_address;
  logic [127:0] estimate_write_data;
  logic [127:0] estimate_read_data;
  logic         observed_read;
  logic [9:0]   observed_read_address;
  logic         observed_write;
  logic [9:0]   observed_write_address;
  logic [127:0] observed_write_data;
  logic [127:0] observed_read_data;

  dcv_addr_ctrl u_addr_ctrl (
    .clk                    (clk),
    .rst_n                  (rst_n_q),
    .scan_en                (scan_en),
    .pos_row                (pos_row_q),
    .pos_col                (pos_col_q),
    .load_valid             (ld_valid_q),
    .load_tag               (ld_tag_q),
    .load_data              (ld_data_q),
    .iter_start             (iter_start),
    .halo_start             (halo_start),
    .halo_op                (cmd_op_q),
    .unload_start           (unload_start),
    .pull                   (pull),
    .busy                   (busy),
    .iter_done              (iter_done),
    .halo_done              (halo_done),
    .rx_north_valid         (halo_n_rx_valid_q),
    .rx_north_data          (halo_n_rx_data_q),
    .rx_south_valid         (halo_s_rx_valid_q),
    .rx_south_data          (halo_s_rx_data_q),
    .send_north             (send_north),
    .send_south             (send_south),
    .send_data              (send_data),
    .unload_valid           (unload_valid),
    .unload_data            (unload_data),
    .feed_valid             (feed_valid),
    .feed_col               (feed_col),
    .feed_row               (feed_row),
    .feed_pixel             (feed_pixel),
    .observed_pixel         (observed_pixel),
    .old_estimate           (old_estimate),
    .new_valid              (new_valid),
    .new_col                (new_col),
    .new_row                (new_row),
    .new_estimate           (new_estimate),
    .estimate_read          (estimate_read),
    .estimate_read_address  (estimate_read_address),
    .estimate_write         (estimate_write),
    .estimate_write_address (estimate_write_address),
    .estimate_write_data    (estimate_write_data),
    .estimate_read_data     (estimate_read_data),
    .observed_read          (observed_read),
    .observed_read_address  (observed_read_address),
    .observed_write         (observed_write),
    .observed_write_address (observed_write_address),
    .observed_write_data    (observed_write_data),
    .observed_read_data     (observed_read_data)
  );

  // ==========================================================================
  // Frame buffers
  // ==========================================================================

  dcv_frame_buffer u_estimate_buffer (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .scan_en       (scan_en),
    .read_request  (estimate_read),
    .read_address  (estimate_read_address),
    .write_request (estimate_write),
    .write_address (estimate_write_address),
    .write_data    (estimate_write_data),
    .read_data     (estimate_read_data)
  );

  dcv_frame_buffer u_observed_buffer (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .scan_en       (scan_en),
    .read_request  (observed_read),
    .read_address  (observed_read_address),
    .write_request (observed_write),
    .write_address (observed_write_address),
    .write_data    (observed_write_data),
    .read_data     (observed_read_data)
  );

  // ==========================================================================
  // Datapath
  // ==========================================================================

  logic        north_edge;
  logic        conv_valid;
  logic [6:0]  conv_col;
  logic [6:0]  conv_row;
  logic [19:0] conv_result;
  logic        ratio_valid;
  logic [6:0]  ratio_col;
  logic [6:0]  ratio_row;
  logic [15:0] ratio;

  assign north_edge = (pos_row_q == 2'd3);

  dcv_conv u_conv (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .scan_en    (scan_en),
    .north_edge (north_edge),
    .taps       (conv_taps),
    .in_valid   (feed_valid),
    .in_col     (feed_col),
    .in_row     (feed_row),
    .in_pixel   (feed_pixel),
    .out_valid  (conv_valid),
    .out_col    (conv_col),
    .out_row    (conv_row),
    .out_conv   (conv_result)
  );

  dcv_divider u_divider (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .scan_en     (scan_en),
    .in_valid    (conv_valid),
    .in_col      (conv_col),
    .in_row      (conv_row),
    .in_observed (observed_pixel),
    .in_conv     (conv_result),
    .out_valid   (ratio_valid),
    .out_col     (ratio_col),
    .out_row     (ratio_row),
    .out_ratio   (ratio)
  );

  dcv_correlator u_correlator (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .scan_en         (scan_en),
    .north_edge      (north_edge),
    .taps            (correlator_taps),
    .in_valid        (ratio_valid),
    .in_col          (ratio_col),
    .in_row          (ratio_row),
    .in_ratio        (ratio),
    .update_estimate (old_estimate),
    .out_valid       (new_valid),
    .out_col         (new_col),
    .out_row         (new_row),
    .out_estimate    (new_estimate)
  );

  // ==========================================================================
  // Output port registers
  // ==========================================================================

  logic unload_gated_clk;
  logic halo_gated_clk;

  dcv_clock_gate u_unload_gate (
    .clk       (clk),
    .rst_n     (rst_n_q),
    .enable    (unload_valid | ul_valid),
    .scan_en   (scan_en),
    .gated_clk (unload_gated_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      ul_valid        <= 1'b0;
      halo_n_tx_valid <= 1'b0;
      halo_s_tx_valid <= 1'b0;
    end else begin
      ul_valid        <= unload_valid;
      halo_n_tx_valid <= send_north;
      halo_s_tx_valid <= send_south;
    end
  end

  always_ff @(posedge unload_gated_clk) begin
    if (!rst_n_q || !unload_valid) begin
      ul_data <= '0;
    end else begin
      ul_data <= unload_data;
    end
  end

  // The two links carry the same half-word from a register at each end.
  dcv_clock_gate u_halo_gate (
    .clk       (clk),
    .rst_n     (rst_n_q),
    .enable    (send_north | send_south),
    .scan_en   (scan_en),
    .gated_clk (halo_gated_clk)
  );

  always_ff @(posedge halo_gated_clk) begin
    halo_n_tx_data <= send_data;
    halo_s_tx_data <= send_data;
  end

  // ==========================================================================
  // Ring domain
  // ==========================================================================

  logic       ring_rst_n_q;
  logic [2:0] ring_position_q;
  logic       reg_write;
  logic [6:0] reg_address;
  logic [6:0] reg_write_data;
  logic [6:0] reg_read_data;

  always_ff @(posedge ring_clk) begin
    ring_rst_n_q    <= ring_rst_n;
    ring_position_q <= {pos_row, pos_col};
  end

  // The node register is the ring's port register.
  dcv_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n_q),
    .node_id        (4'd1 + {1'b0, ring_position_q}),
    .in_valid       (ring_in_valid),
    .in_data        (ring_in_data),
    .out_valid      (ring_out_valid),
    .out_data       (ring_out_data),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data)
  );

  dcv_part_regs u_part_regs (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n_q),
    .pos_row        (ring_position_q[2:1]),
    .pos_col        (ring_position_q[0]),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data)
  );

endmodule
