// ============================================================================
// fakeregfile_128x64.v   Behavioural model of the 128x64 register file
// ============================================================================

module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] memory [0:127];

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // ---------------------------------------------------------------- clock check
  // A line buffer reads a column and writes it back one cycle later, both on
  // the core clock (specification, section 4.3), so every write must land on
  // a rising edge of the read clock. The edges of one time step may come in
  // either order, so a write is judged at the next falling edge of wclk.
  realtime read_edge  = 0.0;
  realtime write_edge = 0.0;
  reg      write_seen = 1'b0;

  always @(posedge rclk) begin
    read_edge = $realtime;
  end

  always @(posedge wclk) begin
    write_seen = wen_in === 1'b1;
    write_edge = $realtime;
  end

  always @(negedge wclk) begin
    if (write_seen && write_edge != read_edge) begin
      $error("fakeregfile_128x64: write at %0.3f ns without a rising edge of rclk", write_edge);
    end
    write_seen = 1'b0;
  end

endmodule
