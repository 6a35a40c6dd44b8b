// ============================================================================
// dcv_station.sv   Pipeline station register, optionally clock gated
// ============================================================================

module dcv_station #(
  parameter int WIDTH = 1,
  parameter bit GATED = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  if (GATED) begin : g_gated

    logic gated_clk;

    dcv_clock_gate u_clock_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        out_data <= '0;
      end else begin
        out_data <= in_data;
      end
    end

  end else begin : g_plain

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_data <= '0;
      end else if (enable) begin
        out_data <= in_data;
      end
    end

  end

endmodule
