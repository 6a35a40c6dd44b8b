// ============================================================================
// tb_divider.sv   Self-checking bench for the ratio divider
// ============================================================================

`timescale 1ns / 1ps

module tb_divider;

  import dcv_pkg::*;

  localparam int MAX_VECTORS = 65536;
  localparam int MAX_SHOWN   = 10;

  // ==========================================================================
  // Stimulus and expected results
  // ==========================================================================

  logic [31:0] stimulus    [0:MAX_VECTORS-1];
  logic [15:0] expect_data [0:MAX_VECTORS-1];
  logic [31:0] counts      [0:2];
  string       folder;
  int          vectors;

  initial begin
    if (!$value$plusargs("data=%s", folder)) begin
      $fatal(1, "no +data=FOLDER given");
    end
    $readmemh({folder, "/counts.hex"}, counts);
    $readmemh({folder, "/divider_stim.hex"}, stimulus);
    $readmemh({folder, "/divider_expect.hex"}, expect_data);
    vectors = int'(counts[2]);
    if ($isunknown(counts[2]) || vectors < 1) begin
      $fatal(1, "no vectors in %s", folder);
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic [6:0]  in_col;
  logic [6:0]  in_row;
  logic [11:0] in_observed;
  logic [19:0] in_conv;
  logic        out_valid;
  logic [6:0]  out_col;
  logic [6:0]  out_row;
  logic [15:0] out_ratio;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  dcv_divider dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .in_valid    (in_valid),
    .in_col      (in_col),
    .in_row      (in_row),
    .in_observed (in_observed),
    .in_conv     (in_conv),
    .out_valid   (out_valid),
    .out_col     (out_col),
    .out_row     (out_row),
    .out_ratio   (out_ratio)
  );

  // ==========================================================================
  // Cycle count and input record
  // ==========================================================================

  int cycle;
  int in_cycle [0:MAX_VECTORS-1];
  int driver_errors;
  int errors;
  int checked;

  initial begin
    cycle = 0;
    forever begin
      @(posedge clk);
      cycle++;
    end
  end

  // ==========================================================================
  // Driver
  // ==========================================================================

  // Mostly back to back, with an idle cycle now and then and one long gap
  // that lets the clock gate close.
  initial begin
    driver_errors = 0;
    rst_n         = 1'b0;
    in_valid      = 1'b0;
    in_col        = '0;
    in_row        = '0;
    in_observed   = '0;
    in_conv       = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (int k = 0; k < vectors; k++) begin
      if (k % 97 == 13) begin
        in_valid = 1'b0;
        @(negedge clk);
      end
      if (k == vectors / 2) begin
        in_valid = 1'b0;
        repeat (DIVIDER_LATENCY + 2) @(negedge clk);
        if (dut.pipe_enable !== 1'b0) begin
          driver_errors++;
          $display("clock gate still open after the drain");
        end
      end
      in_valid    = 1'b1;
      in_col      = 7'(k);
      in_row      = 7'(k >> 7);
      in_observed = stimulus[k][31:20];
      in_conv     = stimulus[k][19:0];
      in_cycle[k] = cycle;
      @(negedge clk);
    end
    in_valid = 1'b0;
    repeat (DIVIDER_LATENCY + 2) @(negedge clk);

    if (checked != vectors) begin
      driver_errors++;
      $display("%0d outputs seen, %0d expected", checked, vectors);
    end
    if (errors + driver_errors != 0) begin
      $fatal(1, "tb_divider: %0d errors", errors + driver_errors);
    end
    $display("tb_divider: %0d vectors, passed", checked);
    $finish;
  end

  // ==========================================================================
  // Checker
  // ==========================================================================

  initial begin
    errors  = 0;
    checked = 0;
    forever begin
      @(negedge clk);
      if (rst_n && out_valid) begin
        check_output();
      end
    end
  end

  task automatic check_output();
    int k = checked;

    if ($isunknown(expect_data[k])) begin
      report(k, "no expected value");
    end
    if (cycle - in_cycle[k] != DIVIDER_LATENCY) begin
      report(k, $sformatf("latency %0d", cycle - in_cycle[k]));
    end
    if (out_col !== 7'(k) || out_row !== 7'(k >> 7)) begin
      report(k, $sformatf("tag (%0d, %0d)", out_col, out_row));
    end
    if (out_ratio !== expect_data[k]) begin
      report(k, $sformatf("o %0d, c %0d gives %0d, want %0d", stimulus[k][31:20], stimulus[k][19:0], out_ratio, expect_data[k]));
    end
    checked++;
  endtask

  task automatic report(int k, string text);
    errors++;
    if (errors <= MAX_SHOWN) begin
      $display("vector %0d: %s", k, text);
    end
  endtask

endmodule
