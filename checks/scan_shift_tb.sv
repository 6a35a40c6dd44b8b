// ============================================================================
// scan_shift_tb.sv   Scan shift bench for a level's gate netlist
// ============================================================================

`timescale 1ns / 1ps

// One line a cycle with every scan_in and scan_out bit, chain 0 first, which
// scan_shift.py compares.
module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 40;
`else
  localparam int CHAINS = 5;
`endif

  localparam real PERIOD = 10.0;

  int cycles = 1400;

  logic              clk;
  logic              ring_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [15:0]       lfsr [CHAINS];

  // ---------------------------------------------------------------- design
`ifdef SCAN_TOP
  dcv_top dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .in_valid       (1'b0),
    .in_ready       (),
    .in_last        (1'b0),
    .in_data        ('0),
    .out_valid      (),
    .out_ready      (1'b0),
    .out_last       (),
    .out_data       (),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  dcv_part dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .ring_clk        (ring_clk),
    .ring_rst_n      (1'b1),
    .pos_row         (2'd0),
    .pos_col         (1'b0),
    .ld_valid        (1'b0),
    .ld_tag          ('0),
    .ld_data         ('0),
    .ul_valid        (),
    .ul_data         (),
    .cmd_valid       (1'b0),
    .cmd_op          ('0),
    .cmd_arg         ('0),
    .sts_done        (),
    .halo_n_tx_valid (),
    .halo_n_tx_data  (),
    .halo_n_rx_valid (1'b0),
    .halo_n_rx_data  ('0),
    .halo_s_tx_valid (),
    .halo_s_tx_data  (),
    .halo_s_rx_valid (1'b0),
    .halo_s_rx_data  ('0),
    .ring_in_valid   (1'b0),
    .ring_in_data    ('0),
    .ring_out_valid  (),
    .ring_out_data   (),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`endif

  // ---------------------------------------------------------------- clocks
  // ring_clk rises 2.5 ns after clk in every cycle.
  initial begin
    clk = 1'b0;
    #(PERIOD / 2);
    forever begin
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      #(PERIOD / 2);
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(PERIOD * 3 / 4);
    forever begin
      ring_clk = 1'b1;
      #(PERIOD / 2);
      ring_clk = 1'b0;
      #(PERIOD / 2);
    end
  end

  // ---------------------------------------------------------------- stimulus
  // Cycle n drives scan_in at 10n ns and samples scan_out at 10n + 4 ns,
  // before either clock rises in that cycle.
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hACE1 ^ (16'(chain) * 16'h3A5B);
      if (lfsr[chain] == '0) begin
        lfsr[chain] = 16'h1;
      end
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
      end
      #4;
      $display("SCAN %0d %b %b", cycle, reverse(scan_in), reverse(scan_out));
      #(PERIOD - 4);
    end
    $display("SCAN END %0d", cycles);
    $finish;
  end

  // Chain 0 prints first.
  function automatic logic [CHAINS-1:0] reverse(input logic [CHAINS-1:0] bits);
    for (int index = 0; index < CHAINS; index++) begin
      reverse[CHAINS-1-index] = bits[index];
    end
  endfunction

endmodule
