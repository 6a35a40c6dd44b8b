// ============================================================================
// dcv_halo_switch.sv   Halo network of four junction slices
// ============================================================================

module dcv_halo_switch
  import dcv_pkg::*;
(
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

  // ---------------------------------------------------------------- phase station
  logic [3:0] phase_q;

  dcv_station #(
    .WIDTH (4),
    .GATED (1'b0)
  ) u_phase_station (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .enable   (1'b1),
    .in_data  (phase),
    .out_data (phase_q)
  );

  // ---------------------------------------------------------------- junction J0, south ports of row 0
  dcv_halo_junction #(
    .LOWER_PORTS (1'b0)
  ) u_junction0 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .phase               (phase_q),
    .lower_west_tx_valid (1'b0),
    .lower_west_tx_data  ('0),
    .lower_east_tx_valid (1'b0),
    .lower_east_tx_data  ('0),
    .lower_west_rx_valid (),
    .lower_west_rx_data  (),
    .lower_east_rx_valid (),
    .lower_east_rx_data  (),
    .upper_west_tx_valid (south_tx_valid[0]),
    .upper_west_tx_data  (south_tx_data[0]),
    .upper_east_tx_valid (south_tx_valid[1]),
    .upper_east_tx_data  (south_tx_data[1]),
    .upper_west_rx_valid (south_rx_valid[0]),
    .upper_west_rx_data  (south_rx_data[0]),
    .upper_east_rx_valid (south_rx_valid[1]),
    .upper_east_rx_data  (south_rx_data[1])
  );

  // ---------------------------------------------------------------- junction J1, rows 0 and 1
  dcv_halo_junction u_junction1 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .phase               (phase_q),
    .lower_west_tx_valid (north_tx_valid[0]),
    .lower_west_tx_data  (north_tx_data[0]),
    .lower_east_tx_valid (north_tx_valid[1]),
    .lower_east_tx_data  (north_tx_data[1]),
    .lower_west_rx_valid (north_rx_valid[0]),
    .lower_west_rx_data  (north_rx_data[0]),
    .lower_east_rx_valid (north_rx_valid[1]),
    .lower_east_rx_data  (north_rx_data[1]),
    .upper_west_tx_valid (south_tx_valid[2]),
    .upper_west_tx_data  (south_tx_data[2]),
    .upper_east_tx_valid (south_tx_valid[3]),
    .upper_east_tx_data  (south_tx_data[3]),
    .upper_west_rx_valid (south_rx_valid[2]),
    .upper_west_rx_data  (south_rx_data[2]),
    .upper_east_rx_valid (south_rx_valid[3]),
    .upper_east_rx_data  (south_rx_data[3])
  );

  // ---------------------------------------------------------------- junction J2, rows 1 and 2
  dcv_halo_junction u_junction2 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .phase               (phase_q),
    .lower_west_tx_valid (north_tx_valid[2]),
    .lower_west_tx_data  (north_tx_data[2]),
    .lower_east_tx_valid (north_tx_valid[3]),
    .lower_east_tx_data  (north_tx_data[3]),
    .lower_west_rx_valid (north_rx_valid[2]),
    .lower_west_rx_data  (north_rx_data[2]),
    .lower_east_rx_valid (north_rx_valid[3]),
    .lower_east_rx_data  (north_rx_data[3]),
    .upper_west_tx_valid (south_tx_valid[4]),
    .upper_west_tx_data  (south_tx_data[4]),
    .upper_east_tx_valid (south_tx_valid[5]),
    .upper_east_tx_data  (south_tx_data[5]),
    .upper_west_rx_valid (south_rx_valid[4]),
    .upper_west_rx_data  (south_rx_data[4]),
    .upper_east_rx_valid (south_rx_valid[5]),
    .upper_east_rx_data  (south_rx_data[5])
  );

  // ---------------------------------------------------------------- junction J3, rows 2 and 3
  dcv_halo_junction u_junction3 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .phase               (phase_q),
    .lower_west_tx_valid (north_tx_valid[4]),
    .lower_west_tx_data  (north_tx_data[4]),
    .lower_east_tx_valid (north_tx_valid[5]),
    .lower_east_tx_data  (north_tx_data[5]),
    .lower_west_rx_valid (north_rx_valid[4]),
    .lower_west_rx_data  (north_rx_data[4]),
    .lower_east_rx_valid (north_rx_valid[5]),
    .lower_east_rx_data  (north_rx_data[5]),
    .upper_west_tx_valid (south_tx_valid[6]),
    .upper_west_tx_data  (south_tx_data[6]),
    .upper_east_tx_valid (south_tx_valid[7]),
    .upper_east_tx_data  (south_tx_data[7]),
    .upper_west_rx_valid (south_rx_valid[6]),
    .upper_west_rx_data  (south_rx_data[6]),
    .upper_east_rx_valid (south_rx_valid[7]),
    .upper_east_rx_data  (south_rx_data[7])
  );

  // ---------------------------------------------------------------- row 3 north ports
  // Row 3 sits at the north tile edge, so its north links have no neighbour.
  assign north_rx_valid[6] = 1'b0;
  assign north_rx_data[6]  = 64'd0;
  assign north_rx_valid[7] = 1'b0;
  assign north_rx_data[7]  = 64'd0;

endmodule
