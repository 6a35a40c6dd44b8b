// ============================================================================
// dcv_ring_node.sv   Register ring node with frame parser
// ============================================================================

module dcv_ring_node (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic [3:0] node_id,
  input  logic       in_valid,
  input  logic [7:0] in_data,
  output logic       out_valid,
  output logic [7:0] out_data,
  output logic       reg_write,
  output logic [6:0] reg_address,
  output logic [6:0] reg_write_data,
  input  logic [6:0] reg_read_data
);

  typedef enum logic [1:0] {
    WAIT_HEADER,
    WAIT_ADDRESS,
    WAIT_DATA
  } parse_state_t;

  parse_state_t state;
  logic         selected;
  logic         write_frame;

  logic is_header;
  logic header_match;
  logic data_for_node;
  logic [7:0] next_data;

  // ---------------------------------------------------------------- byte decode
  assign is_header     = in_valid & in_data[7];
  assign header_match  = (in_data[5:4] == 2'b00) & (in_data[3:0] == node_id);
  assign data_for_node = in_valid & ~in_data[7] & (state == WAIT_DATA) & selected;

  assign reg_write      = data_for_node & write_frame;
  assign reg_write_data = in_data[6:0];

  always_comb begin
    next_data = in_data;
    if (data_for_node && !write_frame) begin
      next_data = {1'b0, reg_read_data};
    end
  end

  // ---------------------------------------------------------------- parser
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state       <= WAIT_HEADER;
      selected    <= 1'b0;
      write_frame <= 1'b0;
      reg_address <= 7'd0;
    end else if (is_header) begin
      state       <= WAIT_ADDRESS;
      selected    <= header_match;
      write_frame <= in_data[6];
    end else if (in_valid) begin
      case (state)
        WAIT_ADDRESS: begin
          state       <= WAIT_DATA;
          reg_address <= in_data[6:0];
        end
        WAIT_DATA: begin
          state    <= WAIT_HEADER;
          selected <= 1'b0;
        end
        default: begin
          state <= WAIT_HEADER;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- node register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
      out_data  <= 8'd0;
    end else begin
      out_valid <= in_valid;
      out_data  <= next_data;
    end
  end

endmodule
