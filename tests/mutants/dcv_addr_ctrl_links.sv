// ============================================================================
// dcv_addr_ctrl_links.sv   Address controller as its partition sees it
// ============================================================================

// The reset comes through the top's synchronizer and the partition's reset
// port register, so it lasts at least two edges. Four outputs are seen the
// way the partition reads them: the done flag and the send flags through
// registers that the reset clears, and the send data only with a send flag.
// RESET_SYNC clear takes rst_n straight to the port register, so that a
// reset can last a single edge.

module dcv_addr_ctrl_links
  import dcv_pkg::*;
#(
  parameter bit RESET_SYNC = 1'b1
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [1:0]                pos_row,
  input  logic                      pos_col,

  input  logic                      load_valid,
  input  logic [TAG_BITS-1:0]       load_tag,
  input  logic [LANES*PIXEL_BITS-1:0] load_data,

  input  logic                      iter_start,
  input  logic                      halo_start,
  input  logic [3:0]                halo_op,
  input  logic                      unload_start,
  input  logic                      pull,
  output logic                      busy,
  output logic                      iter_done,
  output logic                      halo_done,

  input  logic                      rx_north_valid,
  input  logic [63:0]               rx_north_data,
  input  logic                      rx_south_valid,
  input  logic [63:0]               rx_south_data,
  output logic                      send_north,
  output logic                      send_south,
  output logic [63:0]               send_data,

  output logic                      unload_valid,
  output logic [127:0]              unload_data,

  output logic                      feed_valid,
  output logic [6:0]                feed_col,
  output logic [6:0]                feed_row,
  output logic [15:0]               feed_pixel,
  output logic [PIXEL_BITS-1:0]     observed_pixel,
  output logic [15:0]               old_estimate,
  input  logic                      new_valid,
  input  logic [6:0]                new_col,
  input  logic [6:0]                new_row,
  input  logic [15:0]               new_estimate,

  output logic                      estimate_read,
  output logic [9:0]                estimate_read_address,
  output logic                      estimate_write,
  output logic [9:0]                estimate_write_address,
  output logic [127:0]              estimate_write_data,
  input  logic [127:0]              estimate_read_data,

  output logic                      observed_read,
  output logic [9:0]                observed_read_address,
  output logic                      observed_write,
  output logic [9:0]                observed_write_address,
  output logic [127:0]              observed_write_data,
  input  logic [127:0]              observed_read_data
);

  logic        sync_rst_n;
  logic        ctrl_rst_n;
  logic        halo_done_raw;
  logic        send_north_raw;
  logic        send_south_raw;
  logic [63:0] send_data_raw;

  // ---------------------------------------------------------------- reset path
  if (RESET_SYNC) begin : g_sync
    dcv_reset_sync u_core_reset_sync (
      .clk         (clk),
      .async_rst_n (rst_n),
      .sync_rst_n  (sync_rst_n)
    );
  end else begin : g_direct
    assign sync_rst_n = rst_n;
  end

  always_ff @(posedge clk) begin
    ctrl_rst_n <= sync_rst_n;
  end

  // ---------------------------------------------------------------- controller
  dcv_addr_ctrl u_addr_ctrl (
    .clk                    (clk),
    .rst_n                  (ctrl_rst_n),
    .scan_en                (scan_en),
    .pos_row                (pos_row),
    .pos_col                (pos_col),
    .load_valid             (load_valid),
    .load_tag               (load_tag),
    .load_data              (load_data),
    .iter_start             (iter_start),
    .halo_start             (halo_start),
    .halo_op                (halo_op),
    .unload_start           (unload_start),
    .pull                   (pull),
    .busy                   (busy),
    .iter_done              (iter_done),
    .halo_done              (halo_done_raw),
    .rx_north_valid         (rx_north_valid),
    .rx_north_data          (rx_north_data),
    .rx_south_valid         (rx_south_valid),
    .rx_south_data          (rx_south_data),
    .send_north             (send_north_raw),
    .send_south             (send_south_raw),
    .send_data              (send_data_raw),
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

  // ---------------------------------------------------------------- outputs as read
  assign halo_done  = halo_done_raw & ctrl_rst_n;
  assign send_north = send_north_raw & ctrl_rst_n;
  assign send_south = send_south_raw & ctrl_rst_n;
  assign send_data  = (send_north | send_south) ? send_data_raw : 64'd0;

endmodule
