// ============================================================================
// dcv_top.sv   Deconvolver top level with eight partitions
// ============================================================================

module dcv_top
  import dcv_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,

  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic                  in_last,
  input  logic [95:0]           in_data,

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic                  out_last,
  output logic [127:0]          out_data,

  input  logic                  ring_in_valid,
  input  logic [7:0]            ring_in_data,
  output logic                  ring_out_valid,
  output logic [7:0]            ring_out_data,

  input  logic                  scan_en,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Both domains reach every register through the same number of stages:
  // the partitions through spine stations and their own port register, the
  // south strip through the same count of local stages.
  logic core_sync_rst_n;
  logic ring_sync_rst_n;

  dcv_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_sync_rst_n)
  );

  dcv_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .sync_rst_n  (ring_sync_rst_n)
  );

  // ---------------------------------------------------------------- core reset, spine
  logic core_spine_rst_n_0;
  logic core_spine_rst_n_1;
  logic part_rst_n;

  dcv_station #(
    .WIDTH (1),
    .GATED (1'b0)
  ) u_core_reset_spine0 (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .enable   (1'b1),
    .in_data  (core_sync_rst_n),
    .out_data (core_spine_rst_n_0)
  );

  dcv_station #(
    .WIDTH (1),
    .GATED (1'b0)
  ) u_core_reset_spine1 (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .enable   (1'b1),
    .in_data  (core_spine_rst_n_0),
    .out_data (core_spine_rst_n_1)
  );

  dcv_station #(
    .WIDTH (1),
    .GATED (1'b0)
  ) u_core_reset_spine2 (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .enable   (1'b1),
    .in_data  (core_spine_rst_n_1),
    .out_data (part_rst_n)
  );

  // ---------------------------------------------------------------- core reset, south strip
  // in_ready and out_valid take the stage before the last, so they are low
  // one edge before the logic behind them enters reset.
  logic core_local_rst_n_0;
  logic core_local_rst_n_1;
  logic core_port_rst_n;
  logic core_rst_n;

  dcv_station #(
    .WIDTH (1),
    .GATED (1'b0)
  ) u_core_reset_local0 (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .enable   (1'b1),
    .in_data  (core_sync_rst_n),
    .out_data (core_local_rst_n_0)
  );

  dcv_station #(
    .WIDTH (1),
    .GATED (1'b0)
  ) u_core_reset_local1 (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .enable   (1'b1),
    .in_data  (core_local_rst_n_0),
    .out_data (core_local_rst_n_1)
  );

  dcv_station #(
    .WIDTH (1),
    .GATED (1'b0)
  ) u_core_reset_local2 (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .enable   (1'b1),
    .in_data  (core_local_rst_n_1),
    .out_data (core_port_rst_n)
  );

  dcv_station #(
    .WIDTH (1),
    .GATED (1'b0)
  ) u_core_reset_local3 (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .enable   (1'b1),
    .in_data  (core_port_rst_n),
    .out_data (core_rst_n)
  );

  // ---------------------------------------------------------------- ring reset
  logic part_ring_rst_n;
  logic ring_local_rst_n_0;
  logic ring_top_rst_n;

  dcv_station #(
    .WIDTH (1),
    .GATED (1'b0)
  ) u_ring_reset_spine0 (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .enable   (1'b1),
    .in_data  (ring_sync_rst_n),
    .out_data (part_ring_rst_n)
  );

  dcv_station #(
    .WIDTH (1),
    .GATED (1'b0)
  ) u_ring_reset_local0 (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .enable   (1'b1),
    .in_data  (ring_sync_rst_n),
    .out_data (ring_local_rst_n_0)
  );

  dcv_station #(
    .WIDTH (1),
    .GATED (1'b0)
  ) u_ring_reset_local1 (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .enable   (1'b1),
    .in_data  (ring_local_rst_n_0),
    .out_data (ring_top_rst_n)
  );

  // ==========================================================================
  // Ring registers
  // ==========================================================================

  logic                  node_out_valid;
  logic [7:0]            node_out_data;
  logic [4:0]            iter_count;
  logic                  count_valid;
  logic                  busy;
  logic [6:0]            tiles;
  logic                  error_early;
  logic                  error_missing;
  logic                  error_asymmetric;

  dcv_top_regs u_regs (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_top_rst_n),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (node_out_valid),
    .ring_out_data    (node_out_data),
    .iter_count       (iter_count),
    .count_valid      (count_valid),
    .busy             (busy),
    .tiles            (tiles),
    .error_early      (error_early),
    .error_missing    (error_missing),
    .error_asymmetric (error_asymmetric)
  );

  // ==========================================================================
  // Ingest, kernel bank and sequencer
  // ==========================================================================

  logic                  tile_allowed;
  logic                  delivery_done;
  logic                  tile_start;
  logic                  tile_abandon;
  logic                  kernels_done;
  logic                  load_done;
  logic                  kernel_write;
  logic [2:0]            kernel_index;
  logic [95:0]           kernel_data;
  logic                  kernel_read_valid;
  logic [2:0]            kernel_read_index;
  logic                  delivery_valid;
  logic [TAG_BITS-1:0]   delivery_tag;
  logic [95:0]           delivery_data;
  logic                  bus_valid;
  logic [TAG_BITS-1:0]   bus_tag;
  logic [95:0]           bus_data;

  dcv_ingest u_ingest (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .port_rst_n     (core_port_rst_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_last        (in_last),
    .in_data        (in_data),
    .tile_allowed   (tile_allowed),
    .delivery_done  (delivery_done),
    .tile_start     (tile_start),
    .tile_abandon   (tile_abandon),
    .kernels_done   (kernels_done),
    .load_done      (load_done),
    .error_early    (error_early),
    .error_missing  (error_missing),
    .kernel_write   (kernel_write),
    .kernel_index   (kernel_index),
    .kernel_data    (kernel_data),
    .delivery_valid (delivery_valid),
    .delivery_tag   (delivery_tag),
    .delivery_data  (delivery_data),
    .ld_valid       (bus_valid),
    .ld_tag         (bus_tag),
    .ld_data        (bus_data)
  );

  dcv_kernel_bank u_kernel_bank (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .write_valid      (kernel_write),
    .write_index      (kernel_index),
    .write_data       (kernel_data),
    .read_valid       (kernel_read_valid),
    .read_index       (kernel_read_index),
    .delivery_valid   (delivery_valid),
    .delivery_tag     (delivery_tag),
    .delivery_data    (delivery_data),
    .error_asymmetric (error_asymmetric)
  );

  logic                  seq_cmd_valid;
  logic [3:0]            seq_cmd_op;
  logic [2:0]            seq_cmd_arg;
  logic [PARTITIONS-1:0] done;
  logic [3:0]            halo_phase;
  logic                  pull_credit;
  logic                  pull_issued;
  logic                  egress_done;

  dcv_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .iter_count        (iter_count),
    .count_valid       (count_valid),
    .tile_allowed      (tile_allowed),
    .tile_start        (tile_start),
    .tile_abandon      (tile_abandon),
    .kernels_done      (kernels_done),
    .load_done         (load_done),
    .delivery_done     (delivery_done),
    .kernel_read_valid (kernel_read_valid),
    .kernel_read_index (kernel_read_index),
    .cmd_valid         (seq_cmd_valid),
    .cmd_op            (seq_cmd_op),
    .cmd_arg           (seq_cmd_arg),
    .done              (done),
    .halo_phase        (halo_phase),
    .pull_credit       (pull_credit),
    .pull_issued       (pull_issued),
    .egress_done       (egress_done),
    .busy              (busy),
    .tiles             (tiles)
  );

  // ==========================================================================
  // Spine stations
  // ==========================================================================

  // Each bus has one station for rows 0 and 1 and one, at J2, for rows 2
  // and 3, so every partition sees the same latency.

  // ---------------------------------------------------------------- load bus
  logic                      load_low_valid;
  logic [TAG_BITS+95:0]      load_low_payload;
  logic                      load_high_valid;
  logic [TAG_BITS+95:0]      load_high_payload;

  dcv_station #(
    .WIDTH (1),
    .GATED (1'b0)
  ) u_load_valid_low (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .enable   (1'b1),
    .in_data  (bus_valid),
    .out_data (load_low_valid)
  );

  dcv_station #(
    .WIDTH (TAG_BITS + 96),
    .GATED (1'b1)
  ) u_load_station_low (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .enable   (bus_valid),
    .in_data  ({bus_tag, bus_data}),
    .out_data (load_low_payload)
  );

  dcv_station #(
    .WIDTH (1),
    .GATED (1'b0)
  ) u_load_valid_high (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .enable   (1'b1),
    .in_data  (bus_valid),
    .out_data (load_high_valid)
  );

  dcv_station #(
    .WIDTH (TAG_BITS + 96),
    .GATED (1'b1)
  ) u_load_station_high (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .enable   (bus_valid),
    .in_data  ({bus_tag, bus_data}),
    .out_data (load_high_payload)
  );

  // ---------------------------------------------------------------- command and done
  logic [7:0]                command_low;
  logic [7:0]                command_high;
  logic [3:0]                done_low;
  logic [3:0]                done_high;
  logic [PARTITIONS-1:0]     sts_done;

  dcv_station #(
    .WIDTH (8),
    .GATED (1'b0)
  ) u_command_station_low (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .enable   (1'b1),
    .in_data  ({seq_cmd_valid, seq_cmd_op, seq_cmd_arg}),
    .out_data (command_low)
  );

  dcv_station #(
    .WIDTH (8),
    .GATED (1'b0)
  ) u_command_station_high (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .enable   (1'b1),
    .in_data  ({seq_cmd_valid, seq_cmd_op, seq_cmd_arg}),
    .out_data (command_high)
  );

  dcv_station #(
    .WIDTH (4),
    .GATED (1'b0)
  ) u_done_station_low (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .enable   (1'b1),
    .in_data  (sts_done[3:0]),
    .out_data (done_low)
  );

  dcv_station #(
    .WIDTH (4),
    .GATED (1'b0)
  ) u_done_station_high (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .enable   (1'b1),
    .in_data  (sts_done[7:4]),
    .out_data (done_high)
  );

  assign done = {done_high, done_low};

  // ---------------------------------------------------------------- unload bus
  // Each partition row is joined beside its own pins, so that one 128-bit
  // bus, not two, crosses each junction on its way down the spine.
  logic [PARTITIONS-1:0]         ul_valid;
  logic [PARTITIONS-1:0][127:0]  ul_data;
  logic [3:0]                    unload_row_valid;
  logic [3:0][127:0]             unload_row_data;
  logic                          unload_low_in_valid;
  logic [127:0]                  unload_low_in_data;
  logic                          unload_high_in_valid;
  logic [127:0]                  unload_high_in_data;
  logic                          unload_low_valid;
  logic [127:0]                  unload_low_data;
  logic                          unload_high_valid;
  logic [127:0]                  unload_high_data;

  dcv_unload_merge u_unload_row0 (
    .west_valid (ul_valid[0]),
    .west_data  (ul_data[0]),
    .east_valid (ul_valid[1]),
    .east_data  (ul_data[1]),
    .row_valid  (unload_row_valid[0]),
    .row_data   (unload_row_data[0])
  );

  dcv_unload_merge u_unload_row1 (
    .west_valid (ul_valid[2]),
    .west_data  (ul_data[2]),
    .east_valid (ul_valid[3]),
    .east_data  (ul_data[3]),
    .row_valid  (unload_row_valid[1]),
    .row_data   (unload_row_data[1])
  );

  dcv_unload_merge u_unload_row2 (
    .west_valid (ul_valid[4]),
    .west_data  (ul_data[4]),
    .east_valid (ul_valid[5]),
    .east_data  (ul_data[5]),
    .row_valid  (unload_row_valid[2]),
    .row_data   (unload_row_data[2])
  );

  dcv_unload_merge u_unload_row3 (
    .west_valid (ul_valid[6]),
    .west_data  (ul_data[6]),
    .east_valid (ul_valid[7]),
    .east_data  (ul_data[7]),
    .row_valid  (unload_row_valid[3]),
    .row_data   (unload_row_data[3])
  );

  assign unload_low_in_valid  = unload_row_valid[0] | unload_row_valid[1];
  assign unload_low_in_data   = unload_row_data[0] | unload_row_data[1];
  assign unload_high_in_valid = unload_row_valid[2] | unload_row_valid[3];
  assign unload_high_in_data  = unload_row_data[2] | unload_row_data[3];

  dcv_station #(
    .WIDTH (1),
    .GATED (1'b0)
  ) u_unload_valid_low (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .enable   (1'b1),
    .in_data  (unload_low_in_valid),
    .out_data (unload_low_valid)
  );

  dcv_station #(
    .WIDTH (128),
    .GATED (1'b1)
  ) u_unload_station_low (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .enable   (unload_low_in_valid),
    .in_data  (unload_low_in_data),
    .out_data (unload_low_data)
  );

  dcv_station #(
    .WIDTH (1),
    .GATED (1'b0)
  ) u_unload_valid_high (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .enable   (1'b1),
    .in_data  (unload_high_in_valid),
    .out_data (unload_high_valid)
  );

  dcv_station #(
    .WIDTH (128),
    .GATED (1'b1)
  ) u_unload_station_high (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .enable   (unload_high_in_valid),
    .in_data  (unload_high_in_data),
    .out_data (unload_high_data)
  );

  // ==========================================================================
  // Egress
  // ==========================================================================

  dcv_egress u_egress (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .port_rst_n  (core_port_rst_n),
    .scan_en     (scan_en),
    .low_valid   (unload_low_valid),
    .low_data    (unload_low_data),
    .high_valid  (unload_high_valid),
    .high_data   (unload_high_data),
    .pull_credit (pull_credit),
    .pull_issued (pull_issued),
    .egress_done (egress_done),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_last    (out_last),
    .out_data    (out_data)
  );

  // ==========================================================================
  // Halo switch
  // ==========================================================================

  logic [PARTITIONS-1:0]        north_tx_valid;
  logic [PARTITIONS-1:0][63:0]  north_tx_data;
  logic [PARTITIONS-1:0]        north_rx_valid;
  logic [PARTITIONS-1:0][63:0]  north_rx_data;
  logic [PARTITIONS-1:0]        south_tx_valid;
  logic [PARTITIONS-1:0][63:0]  south_tx_data;
  logic [PARTITIONS-1:0]        south_rx_valid;
  logic [PARTITIONS-1:0][63:0]  south_rx_data;

  dcv_halo_switch u_halo_switch (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .phase          (halo_phase),
    .north_tx_valid (north_tx_valid),
    .north_tx_data  (north_tx_data),
    .north_rx_valid (north_rx_valid),
    .north_rx_data  (north_rx_data),
    .south_tx_valid (south_tx_valid),
    .south_tx_data  (south_tx_data),
    .south_rx_valid (south_rx_valid),
    .south_rx_data  (south_rx_data)
  );

  // ==========================================================================
  // Ring output and scan
  // ==========================================================================

  logic [PARTITIONS:0]      ring_valid;
  logic [PARTITIONS:0][7:0] ring_data;
  logic [PARTITIONS:0]      ring_scan;

  assign ring_valid[0] = node_out_valid;
  assign ring_data[0]  = node_out_data;
  assign ring_scan[0]  = scan_in[TOP_CHAINS-1];

  dcv_station #(
    .WIDTH (9),
    .GATED (1'b0)
  ) u_ring_out_station (
    .clk      (ring_clk),
    .rst_n    (ring_top_rst_n),
    .scan_en  (scan_en),
    .enable   (1'b1),
    .in_data  ({ring_valid[PARTITIONS], ring_data[PARTITIONS]}),
    .out_data ({ring_out_valid, ring_out_data})
  );

  // Top core chains are stitched after placement.
  assign scan_out[TOP_CHAINS-2:4*PARTITIONS] = '0;
  assign scan_out[TOP_CHAINS-1]              = ring_scan[PARTITIONS];

  // ==========================================================================
  // Partitions
  // ==========================================================================

  // ---------------------------------------------------------------- partition 0, row 0, west
  dcv_part u_part0 (
    .clk             (clk),
    .rst_n           (part_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (part_ring_rst_n),
    .pos_row         (2'd0),
    .pos_col         (1'b0),
    .ld_valid        (load_low_valid),
    .ld_tag          (load_low_payload[TAG_BITS+95:96]),
    .ld_data         (load_low_payload[95:0]),
    .ul_valid        (ul_valid[0]),
    .ul_data         (ul_data[0]),
    .cmd_valid       (command_low[7]),
    .cmd_op          (command_low[6:3]),
    .cmd_arg         (command_low[2:0]),
    .sts_done        (sts_done[0]),
    .halo_n_tx_valid (north_tx_valid[0]),
    .halo_n_tx_data  (north_tx_data[0]),
    .halo_n_rx_valid (north_rx_valid[0]),
    .halo_n_rx_data  (north_rx_data[0]),
    .halo_s_tx_valid (south_tx_valid[0]),
    .halo_s_tx_data  (south_tx_data[0]),
    .halo_s_rx_valid (south_rx_valid[0]),
    .halo_s_rx_data  (south_rx_data[0]),
    .ring_in_valid   (ring_valid[0]),
    .ring_in_data    (ring_data[0]),
    .ring_out_valid  (ring_valid[1]),
    .ring_out_data   (ring_data[1]),
    .scan_en         (scan_en),
    .scan_in         ({ring_scan[0], scan_in[3:0]}),
    .scan_out        ({ring_scan[1], scan_out[3:0]})
  );

  // ---------------------------------------------------------------- partition 1, row 0, east
  dcv_part u_part1 (
    .clk             (clk),
    .rst_n           (part_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (part_ring_rst_n),
    .pos_row         (2'd0),
    .pos_col         (1'b1),
    .ld_valid        (load_low_valid),
    .ld_tag          (load_low_payload[TAG_BITS+95:96]),
    .ld_data         (load_low_payload[95:0]),
    .ul_valid        (ul_valid[1]),
    .ul_data         (ul_data[1]),
    .cmd_valid       (command_low[7]),
    .cmd_op          (command_low[6:3]),
    .cmd_arg         (command_low[2:0]),
    .sts_done        (sts_done[1]),
    .halo_n_tx_valid (north_tx_valid[1]),
    .halo_n_tx_data  (north_tx_data[1]),
    .halo_n_rx_valid (north_rx_valid[1]),
    .halo_n_rx_data  (north_rx_data[1]),
    .halo_s_tx_valid (south_tx_valid[1]),
    .halo_s_tx_data  (south_tx_data[1]),
    .halo_s_rx_valid (south_rx_valid[1]),
    .halo_s_rx_data  (south_rx_data[1]),
    .ring_in_valid   (ring_valid[1]),
    .ring_in_data    (ring_data[1]),
    .ring_out_valid  (ring_valid[2]),
    .ring_out_data   (ring_data[2]),
    .scan_en         (scan_en),
    .scan_in         ({ring_scan[1], scan_in[7:4]}),
    .scan_out        ({ring_scan[2], scan_out[7:4]})
  );

  // ---------------------------------------------------------------- partition 2, row 1, west
  dcv_part u_part2 (
    .clk             (clk),
    .rst_n           (part_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (part_ring_rst_n),
    .pos_row         (2'd1),
    .pos_col         (1'b0),
    .ld_valid        (load_low_valid),
    .ld_tag          (load_low_payload[TAG_BITS+95:96]),
    .ld_data         (load_low_payload[95:0]),
    .ul_valid        (ul_valid[2]),
    .ul_data         (ul_data[2]),
    .cmd_valid       (command_low[7]),
    .cmd_op          (command_low[6:3]),
    .cmd_arg         (command_low[2:0]),
    .sts_done        (sts_done[2]),
    .halo_n_tx_valid (north_tx_valid[2]),
    .halo_n_tx_data  (north_tx_data[2]),
    .halo_n_rx_valid (north_rx_valid[2]),
    .halo_n_rx_data  (north_rx_data[2]),
    .halo_s_tx_valid (south_tx_valid[2]),
    .halo_s_tx_data  (south_tx_data[2]),
    .halo_s_rx_valid (south_rx_valid[2]),
    .halo_s_rx_data  (south_rx_data[2]),
    .ring_in_valid   (ring_valid[2]),
    .ring_in_data    (ring_data[2]),
    .ring_out_valid  (ring_valid[3]),
    .ring_out_data   (ring_data[3]),
    .scan_en         (scan_en),
    .scan_in         ({ring_scan[2], scan_in[11:8]}),
    .scan_out        ({ring_scan[3], scan_out[11:8]})
  );

  // ---------------------------------------------------------------- partition 3, row 1, east
  dcv_part u_part3 (
    .clk             (clk),
    .rst_n           (part_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (part_ring_rst_n),
    .pos_row         (2'd1),
    .pos_col         (1'b1),
    .ld_valid        (load_low_valid),
    .ld_tag          (load_low_payload[TAG_BITS+95:96]),
    .ld_data         (load_low_payload[95:0]),
    .ul_valid        (ul_valid[3]),
    .ul_data         (ul_data[3]),
    .cmd_valid       (command_low[7]),
    .cmd_op          (command_low[6:3]),
    .cmd_arg         (command_low[2:0]),
    .sts_done        (sts_done[3]),
    .halo_n_tx_valid (north_tx_valid[3]),
    .halo_n_tx_data  (north_tx_data[3]),
    .halo_n_rx_valid (north_rx_valid[3]),
    .halo_n_rx_data  (north_rx_data[3]),
    .halo_s_tx_valid (south_tx_valid[3]),
    .halo_s_tx_data  (south_tx_data[3]),
    .halo_s_rx_valid (south_rx_valid[3]),
    .halo_s_rx_data  (south_rx_data[3]),
    .ring_in_valid   (ring_valid[3]),
    .ring_in_data    (ring_data[3]),
    .ring_out_valid  (ring_valid[4]),
    .ring_out_data   (ring_data[4]),
    .scan_en         (scan_en),
    .scan_in         ({ring_scan[3], scan_in[15:12]}),
    .scan_out        ({ring_scan[4], scan_out[15:12]})
  );

  // ---------------------------------------------------------------- partition 4, row 2, west
  dcv_part u_part4 (
    .clk             (clk),
    .rst_n           (part_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (part_ring_rst_n),
    .pos_row         (2'd2),
    .pos_col         (1'b0),
    .ld_valid        (load_high_valid),
    .ld_tag          (load_high_payload[TAG_BITS+95:96]),
    .ld_data         (load_high_payload[95:0]),
    .ul_valid        (ul_valid[4]),
    .ul_data         (ul_data[4]),
    .cmd_valid       (command_high[7]),
    .cmd_op          (command_high[6:3]),
    .cmd_arg         (command_high[2:0]),
    .sts_done        (sts_done[4]),
    .halo_n_tx_valid (north_tx_valid[4]),
    .halo_n_tx_data  (north_tx_data[4]),
    .halo_n_rx_valid (north_rx_valid[4]),
    .halo_n_rx_data  (north_rx_data[4]),
    .halo_s_tx_valid (south_tx_valid[4]),
    .halo_s_tx_data  (south_tx_data[4]),
    .halo_s_rx_valid (south_rx_valid[4]),
    .halo_s_rx_data  (south_rx_data[4]),
    .ring_in_valid   (ring_valid[4]),
    .ring_in_data    (ring_data[4]),
    .ring_out_valid  (ring_valid[5]),
    .ring_out_data   (ring_data[5]),
    .scan_en         (scan_en),
    .scan_in         ({ring_scan[4], scan_in[19:16]}),
    .scan_out        ({ring_scan[5], scan_out[19:16]})
  );

  // ---------------------------------------------------------------- partition 5, row 2, east
  dcv_part u_part5 (
    .clk             (clk),
    .rst_n           (part_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (part_ring_rst_n),
    .pos_row         (2'd2),
    .pos_col         (1'b1),
    .ld_valid        (load_high_valid),
    .ld_tag          (load_high_payload[TAG_BITS+95:96]),
    .ld_data         (load_high_payload[95:0]),
    .ul_valid        (ul_valid[5]),
    .ul_data         (ul_data[5]),
    .cmd_valid       (command_high[7]),
    .cmd_op          (command_high[6:3]),
    .cmd_arg         (command_high[2:0]),
    .sts_done        (sts_done[5]),
    .halo_n_tx_valid (north_tx_valid[5]),
    .halo_n_tx_data  (north_tx_data[5]),
    .halo_n_rx_valid (north_rx_valid[5]),
    .halo_n_rx_data  (north_rx_data[5]),
    .halo_s_tx_valid (south_tx_valid[5]),
    .halo_s_tx_data  (south_tx_data[5]),
    .halo_s_rx_valid (south_rx_valid[5]),
    .halo_s_rx_data  (south_rx_data[5]),
    .ring_in_valid   (ring_valid[5]),
    .ring_in_data    (ring_data[5]),
    .ring_out_valid  (ring_valid[6]),
    .ring_out_data   (ring_data[6]),
    .scan_en         (scan_en),
    .scan_in         ({ring_scan[5], scan_in[23:20]}),
    .scan_out        ({ring_scan[6], scan_out[23:20]})
  );

  // ---------------------------------------------------------------- partition 6, row 3, west
  dcv_part u_part6 (
    .clk             (clk),
    .rst_n           (part_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (part_ring_rst_n),
    .pos_row         (2'd3),
    .pos_col         (1'b0),
    .ld_valid        (load_high_valid),
    .ld_tag          (load_high_payload[TAG_BITS+95:96]),
    .ld_data         (load_high_payload[95:0]),
    .ul_valid        (ul_valid[6]),
    .ul_data         (ul_data[6]),
    .cmd_valid       (command_high[7]),
    .cmd_op          (command_high[6:3]),
    .cmd_arg         (command_high[2:0]),
    .sts_done        (sts_done[6]),
    .halo_n_tx_valid (north_tx_valid[6]),
    .halo_n_tx_data  (north_tx_data[6]),
    .halo_n_rx_valid (north_rx_valid[6]),
    .halo_n_rx_data  (north_rx_data[6]),
    .halo_s_tx_valid (south_tx_valid[6]),
    .halo_s_tx_data  (south_tx_data[6]),
    .halo_s_rx_valid (south_rx_valid[6]),
    .halo_s_rx_data  (south_rx_data[6]),
    .ring_in_valid   (ring_valid[6]),
    .ring_in_data    (ring_data[6]),
    .ring_out_valid  (ring_valid[7]),
    .ring_out_data   (ring_data[7]),
    .scan_en         (scan_en),
    .scan_in         ({ring_scan[6], scan_in[27:24]}),
    .scan_out        ({ring_scan[7], scan_out[27:24]})
  );

  // ---------------------------------------------------------------- partition 7, row 3, east
  dcv_part u_part7 (
    .clk             (clk),
    .rst_n           (part_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (part_ring_rst_n),
    .pos_row         (2'd3),
    .pos_col         (1'b1),
    .ld_valid        (load_high_valid),
    .ld_tag          (load_high_payload[TAG_BITS+95:96]),
    .ld_data         (load_high_payload[95:0]),
    .ul_valid        (ul_valid[7]),
    .ul_data         (ul_data[7]),
    .cmd_valid       (command_high[7]),
    .cmd_op          (command_high[6:3]),
    .cmd_arg         (command_high[2:0]),
    .sts_done        (sts_done[7]),
    .halo_n_tx_valid (north_tx_valid[7]),
    .halo_n_tx_data  (north_tx_data[7]),
    .halo_n_rx_valid (north_rx_valid[7]),
    .halo_n_rx_data  (north_rx_data[7]),
    .halo_s_tx_valid (south_tx_valid[7]),
    .halo_s_tx_data  (south_tx_data[7]),
    .halo_s_rx_valid (south_rx_valid[7]),
    .halo_s_rx_data  (south_rx_data[7]),
    .ring_in_valid   (ring_valid[7]),
    .ring_in_data    (ring_data[7]),
    .ring_out_valid  (ring_valid[8]),
    .ring_out_data   (ring_data[8]),
    .scan_en         (scan_en),
    .scan_in         ({ring_scan[7], scan_in[31:28]}),
    .scan_out        ({ring_scan[8], scan_out[31:28]})
  );

endmodule
