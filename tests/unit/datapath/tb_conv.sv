// ============================================================================
// tb_conv.sv   Self-checking bench for the convolver
// ============================================================================

`timescale 1ns / 1ps

module tb_conv;

  import dcv_pkg::*;

  localparam int PIXELS    = FRAME_ROWS * ROW_CYCLES;
  localparam int MAX_CASES = 16;
  localparam int MAX_SHOWN = 10;

  // ==========================================================================
  // Stimulus and expected results
  // ==========================================================================

  logic [8*UNIQUE_TAPS:0] header      [0:MAX_CASES-1];
  logic [15:0]            pixel_data  [0:MAX_CASES*PIXELS-1];
  logic [20:0]            expect_data [0:MAX_CASES*PIXELS-1];
  logic [31:0]            counts      [0:2];
  string                  folder;
  int                     cases;

  initial begin
    if (!$value$plusargs("data=%s", folder)) begin
      $fatal(1, "no +data=FOLDER given");
    end
    $readmemh({folder, "/counts.hex"}, counts);
    $readmemh({folder, "/conv_header.hex"}, header);
    $readmemh({folder, "/conv_pixel.hex"}, pixel_data);
    $readmemh({folder, "/conv_expect.hex"}, expect_data);
    cases = int'(counts[0]);
    if ($isunknown(counts[0]) || cases < 1) begin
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
  logic [15:0]               in_pixel;
  logic                      out_valid;
  logic [6:0]                out_col;
  logic [6:0]                out_row;
  logic [19:0]               out_conv;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  dcv_conv dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .north_edge (north_edge),
    .taps       (taps),
    .in_valid   (in_valid),
    .in_col     (in_col),
    .in_row     (in_row),
    .in_pixel   (in_pixel),
    .out_valid  (out_valid),
    .out_col    (out_col),
    .out_row    (out_row),
    .out_conv   (out_conv)
  );

  // ==========================================================================
  // Cycle count and input record
  // ==========================================================================

  int cycle;
  int in_cycle [0:PIXELS-1];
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

  // Inputs change on the falling edge, away from the gated clocks' rise.
  initial begin
    driver_errors = 0;
    rst_n         = 1'b0;
    in_valid      = 1'b0;
    in_col        = '0;
    in_row        = '0;
    in_pixel      = '0;
    north_edge    = 1'b0;
    taps          = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (int c = 0; c < cases; c++) begin
      taps       = header[c][8*UNIQUE_TAPS-1:0];
      north_edge = header[c][8*UNIQUE_TAPS];
      for (int k = 0; k < PIXELS; k++) begin
        in_valid    = 1'b1;
        in_row      = 7'(k / ROW_CYCLES);
        in_col      = 7'(k % ROW_CYCLES);
        in_pixel    = pixel_data[c*PIXELS+k];
        in_cycle[k] = cycle;
        @(negedge clk);
      end
      in_valid = 1'b0;
      repeat (CONV_LATENCY + 2) @(negedge clk);
      if (dut.pipe_enable !== 1'b0) begin
        driver_errors++;
        $display("case %0d: clock gate still open after the drain", c);
      end
      repeat (c % 5) @(negedge clk);
    end

    if (checked != cases * PIXELS) begin
      driver_errors++;
      $display("%0d outputs seen, %0d expected", checked, cases * PIXELS);
    end
    if (errors + driver_errors != 0) begin
      $fatal(1, "tb_conv: %0d errors", errors + driver_errors);
    end
    $display("tb_conv: %0d cases, %0d outputs, passed", cases, checked);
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
    logic [20:0] expected = expect_data[c*PIXELS+k];
    logic [6:0]  want_col = 7'(k % ROW_CYCLES) - 7'(RADIUS);
    logic [6:0]  want_row = 7'(k / ROW_CYCLES) - 7'(RADIUS);

    if ($isunknown(expected)) begin
      report(c, k, "no expected value");
    end
    if (cycle - in_cycle[k] != CONV_LATENCY) begin
      report(c, k, $sformatf("latency %0d", cycle - in_cycle[k]));
    end
    if (out_col !== want_col || out_row !== want_row) begin
      report(c, k, $sformatf("tag (%0d, %0d), want (%0d, %0d)", out_col, out_row, want_col, want_row));
    end
    if (expected[20] && out_conv !== expected[19:0]) begin
      report(c, k, $sformatf("centre (%0d, %0d) gives %0d, want %0d", want_col, want_row, out_conv, expected[19:0]));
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
