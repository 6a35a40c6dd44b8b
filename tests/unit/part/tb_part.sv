// ============================================================================
// tb_part.sv   Eight partitions on a behavioural spine and junctions
// ============================================================================

`timescale 1ns / 1ps

module tb_part;
  import dcv_pkg::*;

  localparam int PIXEL_WORDS  = PIXEL_BEATS;
  localparam int CORE_WORDS   = CORE_SIZE * LANES;
  localparam int DONE_TIMEOUT = 20000;

  // ==========================================================================
  // Clocks and stimulus signals
  // ==========================================================================

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  always #5 clk = ~clk;
  always #37 ring_clk = ~ring_clk;

  logic                        rst_n;
  logic                        ring_rst_n;
  logic                        ld_valid;
  logic [TAG_BITS-1:0]         ld_tag;
  logic [LANES*PIXEL_BITS-1:0] ld_data;
  logic                        cmd_valid;
  logic [3:0]                  cmd_op;
  logic [2:0]                  cmd_arg;
  logic                        scan_en;

  logic [PARTITIONS-1:0] ul_valid;
  logic [127:0]          ul_data [PARTITIONS];
  logic [PARTITIONS-1:0] sts_done;
  logic [PARTITIONS-1:0] n_tx_valid;
  logic [63:0]           n_tx_data [PARTITIONS];
  logic [PARTITIONS-1:0] s_tx_valid;
  logic [63:0]           s_tx_data [PARTITIONS];
  logic [PARTITIONS-1:0] n_rx_valid;
  logic [63:0]           n_rx_data [PARTITIONS];
  logic [PARTITIONS-1:0] s_rx_valid;
  logic [63:0]           s_rx_data [PARTITIONS];
  logic                  ring_valid [PARTITIONS+1];
  logic [7:0]            ring_data [PARTITIONS+1];

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [LANES*PIXEL_BITS-1:0] pixels   [PIXEL_WORDS];
  logic [31:0]                 kernels  [PARTITIONS];
  logic [127:0]                expected [PIXEL_WORDS];
  string                       case_dir;
  string                       test_name;
  int                          iterations;
  int                          errors;
  int                          cycle;

  // ==========================================================================
  // Partitions
  // ==========================================================================

  logic [3:0] phase;
  logic       pulls_allowed;
  int         done_count  [PARTITIONS];
  int         pulled      [PARTITIONS];

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_part
    dcv_part u_dut (
      .clk             (clk),
      .rst_n           (rst_n),
      .ring_clk        (ring_clk),
      .ring_rst_n      (ring_rst_n),
      .pos_row         (2'(p / 2)),
      .pos_col         (1'(p % 2)),
      .ld_valid        (ld_valid),
      .ld_tag          (ld_tag),
      .ld_data         (ld_data),
      .ul_valid        (ul_valid[p]),
      .ul_data         (ul_data[p]),
      .cmd_valid       (cmd_valid),
      .cmd_op          (cmd_op),
      .cmd_arg         (cmd_arg),
      .sts_done        (sts_done[p]),
      .halo_n_tx_valid (n_tx_valid[p]),
      .halo_n_tx_data  (n_tx_data[p]),
      .halo_n_rx_valid (n_rx_valid[p]),
      .halo_n_rx_data  (n_rx_data[p]),
      .halo_s_tx_valid (s_tx_valid[p]),
      .halo_s_tx_data  (s_tx_data[p]),
      .halo_s_rx_valid (s_rx_valid[p]),
      .halo_s_rx_data  (s_rx_data[p]),
      .ring_in_valid   (ring_valid[p]),
      .ring_in_data    (ring_data[p]),
      .ring_out_valid  (ring_valid[p+1]),
      .ring_out_data   (ring_data[p+1]),
      .scan_en         (scan_en),
      .scan_in         ('0),
      .scan_out        ()
    );

    // ---------------------------------------------------------------- unload check
    // A PULL seen at the command port register must give exactly one word
    // PULL_LATENCY cycles later, and ul_data stays zero between words.
    logic [PULL_LATENCY:1] pull_pipe;

    always @(posedge clk) begin
      if (!rst_n) begin
        pull_pipe <= '0;
      end else begin
        pull_pipe <= {pull_pipe[PULL_LATENCY-1:1],
                      u_dut.cmd_valid_q && u_dut.cmd_op_q == OP_PULL && u_dut.cmd_arg_q == 3'(p) && pulls_allowed};
      end
      if (rst_n && u_dut.rst_n_q) begin
        if ($isunknown({ul_valid[p], sts_done[p], n_tx_valid[p], s_tx_valid[p], ul_data[p]})) begin
          $display("ERROR partition %0d: unknown control output at cycle %0d", p, cycle);
          errors++;
        end
        if (ul_valid[p] !== pull_pipe[PULL_LATENCY]) begin
          $display("ERROR partition %0d: ul_valid %b, expected %b at cycle %0d", p, ul_valid[p],
                   pull_pipe[PULL_LATENCY], cycle);
          errors++;
        end
        if (ul_valid[p] === 1'b1) begin
          check_word(p, ul_data[p]);
        end else if (ul_data[p] !== '0) begin
          $display("ERROR partition %0d: ul_data %h without ul_valid", p, ul_data[p]);
          errors++;
        end
      end
    end

    always @(posedge clk) begin
      if (sts_done[p] === 1'b1) begin
        done_count[p]++;
      end
    end

    always @(posedge ring_clk) begin
      if (ring_rst_n && u_dut.ring_rst_n_q && $isunknown(ring_valid[p+1])) begin
        $display("ERROR partition %0d: unknown ring_out_valid", p);
        errors++;
      end
    end
  end

  // ==========================================================================
  // Junctions
  // ==========================================================================

  // The bench stages plus the receiver's port register give the cycles from
  // a tx register to a neighbour's rx register: 3 at the top, up to 5 allowed.
  localparam int MAX_STAGES = 4;

  int                    junction_stages;
  logic [PARTITIONS-1:0] n_tx_valid_stage [MAX_STAGES];
  logic [63:0]           n_tx_data_stage  [MAX_STAGES][PARTITIONS];
  logic [PARTITIONS-1:0] s_tx_valid_stage [MAX_STAGES];
  logic [63:0]           s_tx_data_stage  [MAX_STAGES][PARTITIONS];
  logic [PARTITIONS-1:0] n_tx_valid_out;
  logic [63:0]           n_tx_data_out    [PARTITIONS];
  logic [PARTITIONS-1:0] s_tx_valid_out;
  logic [63:0]           s_tx_data_out    [PARTITIONS];

  always @(posedge clk) begin
    n_tx_valid_stage[0] <= n_tx_valid;
    s_tx_valid_stage[0] <= s_tx_valid;
    for (int stage = 1; stage < MAX_STAGES; stage++) begin
      n_tx_valid_stage[stage] <= n_tx_valid_stage[stage-1];
      s_tx_valid_stage[stage] <= s_tx_valid_stage[stage-1];
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      n_tx_data_stage[0][p] <= n_tx_data[p];
      s_tx_data_stage[0][p] <= s_tx_data[p];
      for (int stage = 1; stage < MAX_STAGES; stage++) begin
        n_tx_data_stage[stage][p] <= n_tx_data_stage[stage-1][p];
        s_tx_data_stage[stage][p] <= s_tx_data_stage[stage-1][p];
      end
    end
  end

  always_comb begin
    n_tx_valid_out = n_tx_valid_stage[junction_stages-1];
    s_tx_valid_out = s_tx_valid_stage[junction_stages-1];
    for (int p = 0; p < PARTITIONS; p++) begin
      n_tx_data_out[p] = n_tx_data_stage[junction_stages-1][p];
      s_tx_data_out[p] = s_tx_data_stage[junction_stages-1][p];
    end
  end

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      int row;
      int col;
      int source;
      row           = p / 2;
      col           = p % 2;
      source        = 0;
      n_rx_valid[p] = 1'b0;
      n_rx_data[p]  = '0;
      s_rx_valid[p] = 1'b0;
      s_rx_data[p]  = '0;
      case (phase)
        OP_HALO_NORTH, OP_HALO_DIAG_N : begin
          if (row > 0) begin
            source        = 2 * (row - 1) + ((phase == OP_HALO_NORTH) ? col : 1 - col);
            s_rx_valid[p] = n_tx_valid_out[source];
            s_rx_data[p]  = n_tx_data_out[source];
          end
        end
        OP_HALO_SOUTH, OP_HALO_DIAG_S : begin
          if (row < 3) begin
            source        = 2 * (row + 1) + ((phase == OP_HALO_SOUTH) ? col : 1 - col);
            n_rx_valid[p] = s_tx_valid_out[source];
            n_rx_data[p]  = s_tx_data_out[source];
          end
        end
        OP_HALO_ACROSS : begin
          source        = p ^ 1;
          s_rx_valid[p] = s_tx_valid_out[source];
          s_rx_data[p]  = s_tx_data_out[source];
        end
        default : begin
        end
      endcase
    end
  end

  // A link that the current phase does not route must stay quiet.
  always @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      logic north_used;
      logic south_used;
      north_used = ((phase == OP_HALO_NORTH || phase == OP_HALO_DIAG_N) && p / 2 < 3);
      south_used = ((phase == OP_HALO_SOUTH || phase == OP_HALO_DIAG_S) && p / 2 > 0)
                 || phase == OP_HALO_ACROSS;
      if (n_tx_valid[p] === 1'b1 && !north_used) begin
        $display("ERROR partition %0d: north link sends in phase %0d", p, phase);
        errors++;
      end
      if (s_tx_valid[p] === 1'b1 && !south_used) begin
        $display("ERROR partition %0d: south link sends in phase %0d", p, phase);
        errors++;
      end
    end
  end

  // ==========================================================================
  // Checks and counters
  // ==========================================================================

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void check_word(input int p, input logic [127:0] data);
    int k;
    int y;
    int b;
    k = pulled[p];
    y = CORE_SIZE * (p / 2) + k / LANES;
    b = LANES * (p % 2) + k % LANES;
    if (k >= CORE_WORDS) begin
      $display("ERROR partition %0d: word %0d beyond the core", p, k);
      errors++;
    end else if (data !== expected[y * 16 + b]) begin
      if (errors < 20) begin
        $display("ERROR partition %0d: y %0d beat %0d got %h expected %h", p, y, b, data,
                 expected[y * 16 + b]);
      end
      errors++;
    end
    pulled[p] = k + 1;
  endfunction

  // ==========================================================================
  // Core tasks
  // ==========================================================================

  task automatic core_reset(input int cycles);
    rst_n     = 1'b0;
    ld_valid  = 1'b0;
    cmd_valid = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  task automatic load_tile(input bit gaps);
    for (int p = 0; p < PARTITIONS; p++) begin
      ld_valid = 1'b1;
      ld_tag   = {KIND_KERNEL, 8'(p), 4'd0};
      ld_data  = 96'(kernels[p]);
      @(negedge clk);
    end
    for (int i = 0; i < PIXEL_WORDS; i++) begin
      ld_valid = 1'b1;
      ld_tag   = {KIND_PIXEL, 8'(i / 16), 4'(i % 16)};
      ld_data  = pixels[i];
      @(negedge clk);
      if (gaps && (i % 97) == 5) begin
        ld_valid = 1'b0;
        ld_data  = '1;
        repeat (i % 4 + 1) @(negedge clk);
      end
    end
    ld_valid = 1'b0;
    ld_tag   = '0;
  endtask

  task automatic command(input logic [3:0] op, input logic [2:0] arg);
    cmd_valid = 1'b1;
    cmd_op    = op;
    cmd_arg   = arg;
    @(negedge clk);
    cmd_valid = 1'b0;
    cmd_op    = OP_NONE;
  endtask

  task automatic wait_done(input string what);
    int start [PARTITIONS];
    int waited;
    bit all_done;
    start  = done_count;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      all_done = 1'b1;
      for (int p = 0; p < PARTITIONS; p++) begin
        all_done &= (done_count[p] > start[p]);
      end
    end while (!all_done && waited < DONE_TIMEOUT);
    repeat (2) @(negedge clk);
    for (int p = 0; p < PARTITIONS; p++) begin
      if (done_count[p] != start[p] + 1) begin
        $display("ERROR partition %0d: %0d done pulses for %s", p, done_count[p] - start[p], what);
        errors++;
      end
    end
    $display("%s finished after %0d cycles", what, waited);
  endtask

  task automatic run_command(input logic [3:0] op, input string what);
    pulls_allowed = 1'b0;
    phase         = op;
    command(op, 3'd0);
    wait_done(what);
    pulls_allowed = 1'b1;
  endtask

  task automatic iterate(input int count);
    for (int i = 0; i < count; i++) begin
      run_command(OP_ITER, "ITER");
      if (i < count - 1) begin
        run_command(OP_HALO_NORTH, "HALO_NORTH");
        run_command(OP_HALO_SOUTH, "HALO_SOUTH");
        run_command(OP_HALO_ACROSS, "HALO_ACROSS");
        run_command(OP_HALO_DIAG_N, "HALO_DIAG_N");
        run_command(OP_HALO_DIAG_S, "HALO_DIAG_S");
      end
    end
  endtask

  task automatic unload(input bit gaps);
    command(OP_UNLOAD, 3'd0);
    for (int p = 0; p < PARTITIONS; p++) begin
      pulled[p] = 0;
    end
    for (int i = 0; i < PIXEL_WORDS; i++) begin
      int y;
      int b;
      y = i / 16;
      b = i % 16;
      command(OP_PULL, 3'(2 * (y / CORE_SIZE) + b / LANES));
      if (gaps && (i % 61) == 7) begin
        repeat (i % 3 + 1) @(negedge clk);
      end
    end
    repeat (PULL_LATENCY + 2) @(negedge clk);
    for (int p = 0; p < PARTITIONS; p++) begin
      if (pulled[p] != CORE_WORDS) begin
        $display("ERROR partition %0d: %0d words unloaded", p, pulled[p]);
        errors++;
      end
    end
  endtask

  // ==========================================================================
  // Ring tasks
  // ==========================================================================

  logic [7:0] ring_seen [$];

  always @(posedge ring_clk) begin
    if (ring_valid[PARTITIONS] === 1'b1) begin
      ring_seen.push_back(ring_data[PARTITIONS]);
    end
  end

  // Ring tasks start on a ring_clk falling edge and hand back on a clk one.
  task automatic ring_reset(input int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge ring_clk);
  endtask

  task automatic ring_frame(input bit write, input int node, input logic [6:0] address,
                            input logic [6:0] data, input bit synced, output logic [6:0] result);
    logic [7:0] bytes [3];
    int waited;
    bytes[0] = {1'b1, write, 2'b00, 4'(node)};
    bytes[1] = {1'b0, address};
    bytes[2] = {1'b0, data};
    ring_seen.delete();
    if (!synced) begin
      @(negedge ring_clk);
    end
    for (int i = 0; i < 3; i++) begin
      ring_valid[0] = 1'b1;
      ring_data[0]  = bytes[i];
      @(negedge ring_clk);
    end
    ring_valid[0] = 1'b0;
    ring_data[0]  = '0;
    waited = 0;
    while (ring_seen.size() < 3 && waited < 40) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_seen.size() != 3 || ring_seen[0] != bytes[0] || ring_seen[1] != bytes[1]) begin
      $display("ERROR ring frame to node %0d came back wrong (%0d bytes)", node, ring_seen.size());
      errors++;
      result = 'x;
    end else begin
      result = ring_seen[2][6:0];
    end
    @(negedge clk);
  endtask

  task automatic ring_expect(input int node, input logic [6:0] address, input logic [6:0] value);
    logic [6:0] result;
    ring_frame(1'b0, node, address, 7'd0, 1'b0, result);
    if (result !== value) begin
      $display("ERROR ring node %0d address %0d read %h expected %h", node, address, result, value);
      errors++;
    end
  endtask

  task automatic ring_write(input int node, input logic [6:0] address, input logic [6:0] value);
    logic [6:0] result;
    ring_frame(1'b1, node, address, value, 1'b0, result);
  endtask

  task automatic ring_check_all(input logic [6:0] scratch_base, input bit offset);
    for (int p = 0; p < PARTITIONS; p++) begin
      ring_expect(p + 1, 7'h00, 7'(p));
      ring_expect(p + 1, 7'h01, offset ? 7'(scratch_base + p) : scratch_base);
      ring_expect(p + 1, 7'h05, 7'h00);
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic read_case(input int count);
    $readmemh({case_dir, "/pixels.hex"}, pixels);
    $readmemh({case_dir, "/kernels.hex"}, kernels);
    $readmemh({case_dir, $sformatf("/expected_%0d.hex", count)}, expected);
  endtask

  task automatic test_tile();
    read_case(iterations);
    ring_check_all(7'h00, 1'b0);
    for (int p = 0; p < PARTITIONS; p++) begin
      ring_write(p + 1, 7'h01, 7'(7'h40 + p));
    end
    ring_check_all(7'h40, 1'b1);

    load_tile(1'b1);

    // Commands while the partitions are busy are dropped.
    pulls_allowed = 1'b0;
    phase         = OP_ITER;
    command(OP_ITER, 3'd0);
    repeat (100) @(negedge clk);
    command(OP_PULL, 3'd0);
    command(OP_ITER, 3'd0);
    command(OP_HALO_NORTH, 3'd0);
    command(OP_UNLOAD, 3'd0);
    wait_done("ITER with commands while busy");
    pulls_allowed = 1'b1;
    if (iterations > 1) begin
      run_command(OP_HALO_NORTH, "HALO_NORTH");
      run_command(OP_HALO_SOUTH, "HALO_SOUTH");
      run_command(OP_HALO_ACROSS, "HALO_ACROSS");
      run_command(OP_HALO_DIAG_N, "HALO_DIAG_N");
      run_command(OP_HALO_DIAG_S, "HALO_DIAG_S");
    end
    iterate(iterations - 1);
    unload(1'b1);
  endtask

  task automatic test_reset();
    int         done_before [PARTITIONS];
    logic [6:0] position;
    read_case(1);
    for (int p = 0; p < PARTITIONS; p++) begin
      ring_write(p + 1, 7'h01, 7'h55);
    end

    // Core reset alone in the middle of an iteration
    load_tile(1'b0);
    pulls_allowed = 1'b0;
    command(OP_ITER, 3'd0);
    repeat (2500) @(negedge clk);
    core_reset(3);
    done_before = done_count;

    // The first beat after the release lands on the first running edge.
    load_tile(1'b0);
    repeat (3000) @(negedge clk);
    for (int p = 0; p < PARTITIONS; p++) begin
      if (done_count[p] != done_before[p]) begin
        $display("ERROR partition %0d: the abandoned ITER finished", p);
        errors++;
      end
    end
    ring_check_all(7'h55, 1'b0);

    // Ring reset alone while an iteration runs
    phase = OP_ITER;
    command(OP_ITER, 3'd0);
    repeat (300) @(negedge clk);
    ring_reset(2);

    // The first ring byte after the release is taken.
    ring_frame(1'b0, PARTITIONS, 7'h00, 7'd0, 1'b1, position);
    if (position !== 7'(PARTITIONS - 1)) begin
      $display("ERROR first ring frame after the ring reset read %h", position);
      errors++;
    end
    ring_check_all(7'h00, 1'b0);
    wait_done("ITER across a ring reset");
    pulls_allowed = 1'b1;

    // A PULL in the first cycle after a core reset
    core_reset(2);
    command(OP_PULL, 3'd0);
    repeat (PULL_LATENCY + 2) @(negedge clk);
    if (pulled[0] != 1) begin
      $display("ERROR the PULL in the first cycle after reset gave %0d words", pulled[0]);
      errors++;
    end
    unload(1'b0);
  endtask

  initial begin
    errors        = 0;
    cycle         = 0;
    phase         = OP_NONE;
    pulls_allowed = 1'b1;
    scan_en       = 1'b0;
    ld_valid      = 1'b0;
    ld_tag        = '0;
    ld_data       = '0;
    cmd_valid     = 1'b0;
    cmd_op        = OP_NONE;
    cmd_arg       = '0;
    ring_valid[0] = 1'b0;
    ring_data[0]  = '0;
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    for (int p = 0; p < PARTITIONS; p++) begin
      done_count[p] = 0;
      pulled[p]     = 0;
    end
    if (!$value$plusargs("case_dir=%s", case_dir)) begin
      $fatal(1, "no +case_dir given");
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "tile";
    end
    if (!$value$plusargs("iterations=%d", iterations)) begin
      iterations = 2;
    end
    if (!$value$plusargs("junction=%d", junction_stages)) begin
      junction_stages = 3;
    end
    junction_stages = junction_stages - 1;
    if (junction_stages < 1 || junction_stages > MAX_STAGES) begin
      $fatal(1, "junction latency must be 2 to %0d cycles", MAX_STAGES + 1);
    end

    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge ring_clk);
    @(negedge clk);
    core_reset(4);

    case (test_name)
      "tile"  : test_tile();
      "reset" : test_reset();
      default : $fatal(1, "unknown test %s", test_name);
    endcase

    repeat (10) @(negedge clk);
    if (errors != 0) begin
      $fatal(1, "FAIL %s: %0d errors", test_name, errors);
    end
    $display("PASS %s (%0d cycles)", test_name, cycle);
    $finish;
  end

endmodule
