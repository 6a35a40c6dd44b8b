// ============================================================================
// dcv_reset_sync.sv   Reset synchronizer with two retiming stages
// ============================================================================

module dcv_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic meta;
  logic stable;
  logic retimed;

  // These two are the only flops in the block with an asynchronous clear.
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      meta   <= 1'b0;
      stable <= 1'b0;
    end else begin
      meta   <= 1'b1;
      stable <= meta;
    end
  end

  // Plain stages make the assertion synchronous downstream as well
  always_ff @(posedge clk) begin
    retimed    <= stable;
    sync_rst_n <= retimed;
  end

endmodule
