// ============================================================================
// reset_x_tb.sv   Four-state reset bench of one level
// ============================================================================

`timescale 1ps / 1ps

// A control output may not be X or Z a quarter period after any edge of its
// clock that follows the reset's depth, counted from the assertion.
module reset_x_tb;

  localparam int CORE_HIGH = 444;
  localparam int CORE_LOW  = 445;
  localparam int RING_HALF = 5000;

  int core_depth      = 8;
  int ring_depth      = 6;
  int hold_ring_edges = 12;
  int run_ring_edges  = 300;
  int reported        = 0;
  int unknown_count   = 0;
  int core_edges      = 0;
  int ring_edges      = 0;
  int core_checked    = 0;
  int ring_checked    = 0;

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic scan_en;
  logic idle;

  // ---------------------------------------------------------------- design
`ifdef RESET_TOP
  logic        in_valid;
  logic        ring_in_valid;
  logic        in_ready;
  logic        out_valid;
  logic        out_last;
  logic        ring_out_valid;
  logic [39:0] scan_out;

  assign in_valid      = idle ? 1'b0 : 1'bx;
  assign ring_in_valid = idle ? 1'b0 : 1'bx;

  dcv_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_last        (1'bx),
    .in_data        ('x),
    .out_valid      (out_valid),
    .out_ready      (1'bx),
    .out_last       (out_last),
    .out_data       (),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   ('x),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (),
    .scan_en        (scan_en),
    .scan_in        ('x),
    .scan_out       (scan_out)
  );

  localparam int CORE_OUTPUTS = 3;
  logic [CORE_OUTPUTS-1:0] core_outputs;
  assign core_outputs = {out_last, out_valid, in_ready};
  string core_names [CORE_OUTPUTS] = '{"in_ready", "out_valid", "out_last"};
`else
  logic ld_valid;
  logic cmd_valid;
  logic halo_n_rx_valid;
  logic halo_s_rx_valid;
  logic ring_in_valid;
  logic ul_valid;
  logic sts_done;
  logic halo_n_tx_valid;
  logic halo_s_tx_valid;
  logic ring_out_valid;

  assign ld_valid        = idle ? 1'b0 : 1'bx;
  assign cmd_valid       = idle ? 1'b0 : 1'bx;
  assign halo_n_rx_valid = idle ? 1'b0 : 1'bx;
  assign halo_s_rx_valid = idle ? 1'b0 : 1'bx;
  assign ring_in_valid   = idle ? 1'b0 : 1'bx;

  // The position straps are ties in the top, so they are known throughout.
  dcv_part dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .pos_row         (2'd1),
    .pos_col         (1'b1),
    .ld_valid        (ld_valid),
    .ld_tag          ('x),
    .ld_data         ('x),
    .ul_valid        (ul_valid),
    .ul_data         (),
    .cmd_valid       (cmd_valid),
    .cmd_op          ('x),
    .cmd_arg         ('x),
    .sts_done        (sts_done),
    .halo_n_tx_valid (halo_n_tx_valid),
    .halo_n_tx_data  (),
    .halo_n_rx_valid (halo_n_rx_valid),
    .halo_n_rx_data  ('x),
    .halo_s_tx_valid (halo_s_tx_valid),
    .halo_s_tx_data  (),
    .halo_s_rx_valid (halo_s_rx_valid),
    .halo_s_rx_data  ('x),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    ('x),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (),
    .scan_en         (scan_en),
    .scan_in         ('x),
    .scan_out        ()
  );

  localparam int CORE_OUTPUTS = 4;
  logic [CORE_OUTPUTS-1:0] core_outputs;
  assign core_outputs = {halo_s_tx_valid, halo_n_tx_valid, sts_done, ul_valid};
  string core_names [CORE_OUTPUTS] = '{"ul_valid", "sts_done", "halo_n_tx_valid", "halo_s_tx_valid"};
`endif

  // ---------------------------------------------------------------- clocks
  initial begin
    clk = 1'b0;
    #(CORE_LOW);
    forever begin
      clk = 1'b1;
      #(CORE_HIGH);
      clk = 1'b0;
      #(CORE_LOW);
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_HALF);
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF);
      ring_clk = 1'b0;
      #(RING_HALF);
    end
  end

  // ---------------------------------------------------------------- resets
  // The resets leave X for 0 at 100 ps, so the synchronizers' asynchronous
  // clear sees a falling edge. Valid inputs stay unknown until the release
  // and are idle after it, and scan_en turns to functional mode with them.
  initial begin
    void'($value$plusargs("core_depth=%d", core_depth));
    void'($value$plusargs("ring_depth=%d", ring_depth));
    void'($value$plusargs("hold_ring_edges=%d", hold_ring_edges));
    void'($value$plusargs("run_ring_edges=%d", run_ring_edges));
    rst_n      = 1'bx;
    ring_rst_n = 1'bx;
    scan_en    = 1'bx;
    idle       = 1'b0;
    #100;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;

    repeat (hold_ring_edges) @(posedge ring_clk);
    @(negedge ring_clk);
    @(negedge clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    scan_en    = 1'b0;
    idle       = 1'b1;
    $display("RESET RELEASE %0t core_edge %0d ring_edge %0d", $time, core_edges, ring_edges);

    repeat (run_ring_edges) @(posedge ring_clk);
    #(RING_HALF / 2);
    $display("RESET EDGES core %0d %0d ring %0d %0d unknown %0d", core_edges, core_checked,
             ring_edges, ring_checked, unknown_count);
    $finish;
  end

  // ---------------------------------------------------------------- sampling
  task automatic flag(input string name, input logic value, input string clock, input int edge_number);
    unknown_count++;
    if (reported < 20) begin
      $display("RESET UNKNOWN %s=%b at %0t ps, %s edge %0d", name, value, $time, clock, edge_number);
      reported++;
    end
  endtask

  always @(posedge clk) begin
    core_edges++;
    #(CORE_HIGH / 2);
    if (core_edges > core_depth) begin
      core_checked++;
      for (int index = 0; index < CORE_OUTPUTS; index++) begin
        if ($isunknown(core_outputs[index])) begin
          flag(core_names[index], core_outputs[index], "clk", core_edges);
        end
      end
    end
  end

  always @(posedge ring_clk) begin
    ring_edges++;
    #(RING_HALF / 2);
    if (ring_edges > ring_depth) begin
      ring_checked++;
      if ($isunknown(ring_out_valid)) begin
        flag("ring_out_valid", ring_out_valid, "ring_clk", ring_edges);
      end
    end
  end

endmodule
