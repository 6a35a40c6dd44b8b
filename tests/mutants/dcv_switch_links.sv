// ============================================================================
// dcv_switch_links.sv   Halo network with link data masked by valid
// ============================================================================

// With MASK_IDLE set, the links carry zero data while their valid is low.

module dcv_switch_links
  import dcv_pkg::*;
#(
  parameter bit MASK_IDLE = 1'b0
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic [3:0]                       phase,

  input  logic [PARTITIONS-1:0]            north_tx_valid,
  input  logic [PARTITIONS-1:0][63:0]      north_tx_data,
  output logic [PARTITIONS-1:0]            north_rx_valid,
  output logic [PARTITIONS-1:0][63:0]      north_rx_data,
  input  logic [PARTITIONS-1:0]            south_tx_valid,
  input  logic [PARTITIONS-1:0][63:0]      south_tx_data,
  output logic [PARTITIONS-1:0]            south_rx_valid,
  output logic [PARTITIONS-1:0][63:0]      south_rx_data
);

  logic [PARTITIONS-1:0][63:0] north_data;
  logic [PARTITIONS-1:0][63:0] south_data;

  for (genvar part = 0; part < PARTITIONS; part++) begin : g_mask
    assign north_data[part] = (north_tx_valid[part] || !MASK_IDLE) ? north_tx_data[part] : 64'd0;
    assign south_data[part] = (south_tx_valid[part] || !MASK_IDLE) ? south_tx_data[part] : 64'd0;
  end

  dcv_halo_switch u_switch (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .phase          (phase),
    .north_tx_valid (north_tx_valid),
    .north_tx_data  (north_data),
    .north_rx_valid (north_rx_valid),
    .north_rx_data  (north_rx_data),
    .south_tx_valid (south_tx_valid),
    .south_tx_data  (south_data),
    .south_rx_valid (south_rx_valid),
    .south_rx_data  (south_rx_data)
  );

endmodule
