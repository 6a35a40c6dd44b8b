// ============================================================================
// dcv_halo_junction.sv   Halo junction between two partition rows
// ============================================================================

module dcv_halo_junction
  import dcv_pkg::*;
#(
  parameter bit LOWER_PORTS = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  phase,

  // north ports of the row below
  input  logic        lower_west_tx_valid,
  input  logic [63:0] lower_west_tx_data,
  input  logic        lower_east_tx_valid,
  input  logic [63:0] lower_east_tx_data,
  output logic        lower_west_rx_valid,
  output logic [63:0] lower_west_rx_data,
  output logic        lower_east_rx_valid,
  output logic [63:0] lower_east_rx_data,

  // south ports of the row above
  input  logic        upper_west_tx_valid,
  input  logic [63:0] upper_west_tx_data,
  input  logic        upper_east_tx_valid,
  input  logic [63:0] upper_east_tx_data,
  output logic        upper_west_rx_valid,
  output logic [63:0] upper_west_rx_data,
  output logic        upper_east_rx_valid,
  output logic [63:0] upper_east_rx_data
);

  // Port order in the packed vectors below
  localparam int LOWER_WEST = 0;
  localparam int LOWER_EAST = 1;
  localparam int UPPER_WEST = 2;
  localparam int UPPER_EAST = 3;

  logic [3:0]       tx_valid;
  logic [3:0][63:0] tx_data;

  assign tx_valid = {upper_east_tx_valid, upper_west_tx_valid, lower_east_tx_valid, lower_west_tx_valid};
  assign tx_data  = {upper_east_tx_data, upper_west_tx_data, lower_east_tx_data, lower_west_tx_data};

  // ---------------------------------------------------------------- routing select
  // The phase is decoded ahead of its register into one-hot selects, one set
  // for each output, so that the data multiplexers see a register directly.
  logic [3:0][3:0] select;
  logic [3:0][3:0] select_q;

  always_comb begin
    select = '0;
    case (phase)
      OP_HALO_NORTH: begin
        select[UPPER_WEST][LOWER_WEST] = 1'b1;
        select[UPPER_EAST][LOWER_EAST] = 1'b1;
      end
      OP_HALO_SOUTH: begin
        select[LOWER_WEST][UPPER_WEST] = 1'b1;
        select[LOWER_EAST][UPPER_EAST] = 1'b1;
      end
      OP_HALO_ACROSS: begin
        select[UPPER_WEST][UPPER_EAST] = 1'b1;
        select[UPPER_EAST][UPPER_WEST] = 1'b1;
      end
      OP_HALO_DIAG_N: begin
        select[UPPER_WEST][LOWER_EAST] = 1'b1;
        select[UPPER_EAST][LOWER_WEST] = 1'b1;
      end
      OP_HALO_DIAG_S: begin
        select[LOWER_WEST][UPPER_EAST] = 1'b1;
        select[LOWER_EAST][UPPER_WEST] = 1'b1;
      end
      default: begin
        select = '0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q <= '0;
    end else begin
      select_q <= select;
    end
  end

  // ---------------------------------------------------------------- junction in
  // J0 has no row below, so its lower ports hold no registers.
  logic [3:0]       in_valid;
  logic [3:0][63:0] in_data;

  for (genvar port = 0; port < 4; port++) begin : g_in
    if (LOWER_PORTS || port >= UPPER_WEST) begin : g_port
      logic        gated_clk;
      logic        held_valid;
      logic [63:0] held;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          held_valid <= 1'b0;
        end else begin
          held_valid <= tx_valid[port];
        end
      end

      dcv_clock_gate u_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (tx_valid[port]),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
          held <= 64'd0;
        end else begin
          held <= tx_data[port];
        end
      end

      assign in_valid[port] = held_valid;
      assign in_data[port]  = held;
    end else begin : g_absent
      assign in_valid[port] = 1'b0;
      assign in_data[port]  = 64'd0;
    end
  end

  // ---------------------------------------------------------------- routing
  // Each output has at most one source in a phase.
  logic [3:0]       route_valid;
  logic [3:0][63:0] route_data;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      route_valid[port] = |(select_q[port] & in_valid);
      route_data[port]  = 64'd0;
      for (int source = 0; source < 4; source++) begin
        route_data[port] = route_data[port] | ({64{select_q[port][source]}} & in_data[source]);
      end
    end
  end

  // ---------------------------------------------------------------- junction out
  logic [3:0]       out_valid;
  logic [3:0][63:0] out_data;

  for (genvar port = 0; port < 4; port++) begin : g_out
    if (LOWER_PORTS || port >= UPPER_WEST) begin : g_port
      logic        gated_clk;
      logic        held_valid;
      logic [63:0] held;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          held_valid <= 1'b0;
        end else begin
          held_valid <= route_valid[port];
        end
      end

      dcv_clock_gate u_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (route_valid[port]),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
          held <= 64'd0;
        end else begin
          held <= route_data[port];
        end
      end

      assign out_valid[port] = held_valid;
      assign out_data[port]  = held;
    end else begin : g_absent
      assign out_valid[port] = 1'b0;
      assign out_data[port]  = 64'd0;
    end
  end

  assign lower_west_rx_valid = out_valid[LOWER_WEST];
  assign lower_west_rx_data  = out_data[LOWER_WEST];
  assign lower_east_rx_valid = out_valid[LOWER_EAST];
  assign lower_east_rx_data  = out_data[LOWER_EAST];
  assign upper_west_rx_valid = out_valid[UPPER_WEST];
  assign upper_west_rx_data  = out_data[UPPER_WEST];
  assign upper_east_rx_valid = out_valid[UPPER_EAST];
  assign upper_east_rx_data  = out_data[UPPER_EAST];

endmodule
