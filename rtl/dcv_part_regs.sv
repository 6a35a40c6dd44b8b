// ============================================================================
// dcv_part_regs.sv   Partition ring registers POSITION and SCRATCH
// ============================================================================

module dcv_part_regs (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic [1:0] pos_row,
  input  logic       pos_col,
  input  logic       reg_write,
  input  logic [6:0] reg_address,
  input  logic [6:0] reg_write_data,
  output logic [6:0] reg_read_data
);

  localparam logic [6:0] ADDRESS_POSITION = 7'h00;
  localparam logic [6:0] ADDRESS_SCRATCH  = 7'h01;

  logic [6:0] scratch;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      scratch <= 7'd0;
    end else if (reg_write && reg_address == ADDRESS_SCRATCH) begin
      scratch <= reg_write_data;
    end
  end

  always_comb begin
    case (reg_address)
      ADDRESS_POSITION : reg_read_data = {4'd0, pos_row, pos_col};
      ADDRESS_SCRATCH  : reg_read_data = scratch;
      default          : reg_read_data = 7'd0;
    endcase
  end

endmodule
