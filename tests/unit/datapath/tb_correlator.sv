// ============================================================================
// tb_correlator.sv   Self-checking bench for the correlator and update
// ============================================================================

`timescale 1ns / 1ps

module tb_correlator;

  import dcv_pkg::*;

  localparam int PIXELS     = FRAME_ROWS * ROW_CYCLES;
  localparam int MAX_CASES  = 16;
  localparam int MAX_CYCLES = 1 << 17;
  localparam int MAX_SHOWN  = 10;

  // ==========================================================================
  // Stimulus and expected results
  // ==========================================================================

  // Entry k of each case belongs to frame position (k / 80, k % 80). The
  // ratio there is tagged RADIUS less in row and column, as the convolver
  // gives it, and the estimate is the old one of the pixel that entry k
  // completes, another RADIUS up and to the left.
  logic [8*UNIQUE_TAPS:0] header        [0:MAX_CASES-1];
  logic [15:0]            ratio_data    [0:MAX_CASES*PIXELS-1];
  logic [15:0]            estimate_data [0:MAX_CASES*PIXELS-1];
  logic [16:0]            expect_data   [0:MAX_CASES*PIXELS-1];
  logic [31:0]            counts        [0:2];
  string                  folder;
  int                     cases;

  initial begin
    if (!$value$plusargs("data=%s", folder)) begin
      $fatal(1, "no +data=FOLDER given");
    end
    $readmemh({folder, "/counts.hex"}, counts);
    $readmemh({folder, "/corr_header.hex"}, header);
    $readmemh({folder, "/corr_ratio.hex"}, ratio_data);
    $readmemh({folder, "/corr_estimate.hex"}, estimate_data);
    $readmemh({folder, "/corr_expect.hex"}, expect_data);
    cases = int'(counts[1]);
    if ($isunknown(counts[1]) || cases < 1) begin
      $fatal(1, "no cases in %s", folder);
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                      clk;
  logic                      rst_n;
  logic                      north_edge;
  logic [8*UNIQUE_TAPS-1:0]  taps;
  logic                      in_valid;
  logic [6:0]                in_col;
  logic [6:0]                in_row;
  logic [15:0]               in_ratio;
  logic [15:0]               update_estimate;
  logic                      out_valid;
  logic [6:0]                out_col;
  logic [6:0]                out_row;
  logic [15:0]               out_estimate;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  dcv_correlator dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .north_edge      (north_edge),
    .taps            (taps),
    .in_valid        (in_valid),
    .in_col          (in_col),
    .in_row          (in_row),
    .in_ratio        (in_ratio),
    .update_estimate (update_estimate),
    .out_valid       (out_valid),
    .out_col         (out_col),
    .out_row         (out_row),
    .out_estimate    (out_estimate)
  );

  // ==========================================================================
  // Cycle count and input record
  // ==========================================================================

  int          cycle;
  int          in_cycle [0:PIXELS-1];
  logic [15:0] estimate_at_cycle [0:MAX_CYCLES-1];
  int          driver_errors;
  int          errors;
  int          checked;

  initial begin
    cycle = 0;
    forever begin
      @(posedge clk);
      cycle++;
    end
  end

  // The old estimate for entry k is due UPDATE_ESTIMATE_DELAY cycles after
  // the ratio, and is held only in that cycle.
  initial begin
    update_estimate = '0;
    forever begin
      @(negedge clk);
      update_estimate = estimate_at_cycle[cycle];
    end
  end

  // ==========================================================================
  // Driver
  // ==========================================================================

  initial begin
    driver_errors = 0;
    rst_n         = 1'b0;
    in_valid      = 1'b0;
    in_col        = '0;
    in_row        = '0;
    in_ratio      = '0;
    north_edge    = 1'b0;
    taps          = '0;
    for (int n = 0; n < MAX_CYCLES; n++) begin
      estimate_at_cycle[n] = 16'h5A5A;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (int c = 0; c < cases; c++) begin
      taps       = header[c][8*UNIQUE_TAPS-1:0];
      north_edge = header[c][8*UNIQUE_TAPS];
      for (int k = 0; k < PIXELS; k++) begin
        in_valid    = 1'b1;
        in_row      = 7'(k / ROW_CYCLES) - 7'(RADIUS);
        in_col      = 7'(k % ROW_CYCLES) - 7'(RADIUS);
        in_ratio    = ratio_data[c*PIXELS+k];
        in_cycle[k] = cycle;
        estimate_at_cycle[cycle+UPDATE_ESTIMATE_DELAY] = estimate_data[c*PIXELS+k];
        @(negedge clk);
      end
      in_valid = 1'b0;
      repeat (CORR_LATENCY + 2) @(negedge clk);
      if (dut.tail_enable !== 1'b0 || dut.u_filter.pipe_enable !== 1'b0) begin
        driver_errors++;
        $display("case %0d: clock gates still open after the drain", c);
      end
      repeat (c % 3) @(negedge clk);
    end

    if (checked != cases * PIXELS) begin
      driver_errors++;
      $display("%0d outputs seen, %0d expected", checked, cases * PIXELS);
    end
    if (errors + driver_errors != 0) begin
      $fatal(1, "tb_correlator: %0d errors", errors + driver_errors);
    end
    $display("tb_correlator: %0d cases, %0d outputs, passed", cases, checked);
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
    int          k        = checked % PIXELS;
    int          c        = checked / PIXELS;
    logic [16:0] expected = expect_data[c*PIXELS+k];
    logic [6:0]  want_col = 7'(k % ROW_CYCLES) - 7'(2 * RADIUS);
    logic [6:0]  want_row = 7'(k / ROW_CYCLES) - 7'(2 * RADIUS);

    if ($isunknown(expected)) begin
      report(c, k, "no expected value");
    end
    if (cycle - in_cycle[k] != CORR_LATENCY) begin
      report(c, k, $sformatf("latency %0d", cycle - in_cycle[k]));
    end
    if (out_col !== want_col || out_row !== want_row) begin
      report(c, k, $sformatf("tag (%0d, %0d), want (%0d, %0d)", out_col, out_row, want_col, want_row));
    end
    if (expected[16] && out_estimate !== expected[15:0]) begin
      report(c, k, $sformatf("pixel (%0d, %0d) gives %0d, want %0d", want_col, want_row, out_estimate, expected[15:0]));
    end
    checked++;
  endtask

  task automatic report(int c, int k, string text);
    errors++;
    if (errors <= MAX_SHOWN) begin
      $display("case %0d output %0d: %s", c, k, text);
    end
  endtask

endmodule
