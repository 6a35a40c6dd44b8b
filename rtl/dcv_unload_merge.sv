// ============================================================================
// dcv_unload_merge.sv   Joins one partition row's two unload buses
// ============================================================================

module dcv_unload_merge (
  input  logic         west_valid,
  input  logic [127:0] west_data,
  input  logic         east_valid,
  input  logic [127:0] east_data,
  output logic         row_valid,
  output logic [127:0] row_data
);

  // Partitions drive zero while not valid, so an OR joins them.
  assign row_valid = west_valid | east_valid;
  assign row_data  = west_data | east_data;

endmodule
