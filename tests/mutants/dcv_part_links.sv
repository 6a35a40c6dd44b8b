// ============================================================================
// dcv_part_links.sv   Partition with the top's core reset, halo data masked
// ============================================================================

// The core reset arrives through the top's synchronizer, so every reset
// the partition sees lasts at least two edges, as in the block. Halo link
// data counts only with its valid (interface, section 7.6), so it is
// zero here while the valid is low. MASK_IDLE clear shows the data as it is.

module dcv_part_links
  import dcv_pkg::*;
#(
  parameter bit MASK_IDLE = 1'b1
) (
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

  logic        core_rst_n;
  logic [63:0] north_data;
  logic [63:0] south_data;

  dcv_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  dcv_part u_part (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .pos_row         (pos_row),
    .pos_col         (pos_col),
    .ld_valid        (ld_valid),
    .ld_tag          (ld_tag),
    .ld_data         (ld_data),
    .ul_valid        (ul_valid),
    .ul_data         (ul_data),
    .cmd_valid       (cmd_valid),
    .cmd_op          (cmd_op),
    .cmd_arg         (cmd_arg),
    .sts_done        (sts_done),
    .halo_n_tx_valid (halo_n_tx_valid),
    .halo_n_tx_data  (north_data),
    .halo_n_rx_valid (halo_n_rx_valid),
    .halo_n_rx_data  (halo_n_rx_data),
    .halo_s_tx_valid (halo_s_tx_valid),
    .halo_s_tx_data  (south_data),
    .halo_s_rx_valid (halo_s_rx_valid),
    .halo_s_rx_data  (halo_s_rx_data),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  assign halo_n_tx_data = (halo_n_tx_valid || !MASK_IDLE) ? north_data : '0;
  assign halo_s_tx_data = (halo_s_tx_valid || !MASK_IDLE) ? south_data : '0;

endmodule
