// ============================================================================
// tb_top.sv   Unit bench of dcv_top with stand-in partitions
// ============================================================================

module tb_top;

  import dcv_pkg::*;
  import top_bench_pkg::*;

  // ==========================================================================
  // Clocks, ports and the design
  // ==========================================================================

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  always #444 clk = ~clk;

  // The ring period is a little off 10 ns so that its phase walks against clk.
  initial begin
    #3100;
    forever #5003 ring_clk = ~ring_clk;
  end

  logic                  rst_n          = 1'b0;
  logic                  ring_rst_n     = 1'b0;
  logic                  in_valid       = 1'b0;
  logic                  in_ready;
  logic                  in_last        = 1'b0;
  logic [95:0]           in_data        = '0;
  logic                  out_valid;
  logic                  out_ready      = 1'b0;
  logic                  out_last;
  logic [127:0]          out_data;
  logic                  ring_in_valid  = 1'b0;
  logic [7:0]            ring_in_data   = '0;
  logic                  ring_out_valid;
  logic [7:0]            ring_out_data;
  logic                  scan_en        = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in        = '0;
  logic [TOP_CHAINS-1:0] scan_out;

  dcv_top u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_last        (in_last),
    .in_data        (in_data),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_last       (out_last),
    .out_data       (out_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int unsigned cycle      = 0;
  int unsigned ring_cycle = 0;
  int          errors     = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      $error("%s", message);
    end
  endtask

  task automatic figure(string name, int value);
    $display("FIGURE %s %0d", name, value);
  endtask

  // ==========================================================================
  // Ingest driver
  // ==========================================================================

  typedef struct packed {
    logic        last;
    logic [15:0] index;
    logic [95:0] data;
  } beat_t;

  beat_t       ingest_queue [$];
  int          ingest_density = 100;
  bit          presenting     = 1'b0;
  int unsigned accept_cycle [TILE_BEATS];
  int unsigned accepted_total = 0;

  always @(posedge clk) begin
    if (in_valid && in_ready && ingest_queue.size() != 0) begin
      if (ingest_queue[0].index < TILE_BEATS) begin
        accept_cycle[ingest_queue[0].index] = cycle;
      end
      void'(ingest_queue.pop_front());
      presenting = 1'b0;
      accepted_total++;
    end
  end

  always @(negedge clk) begin
    if (ingest_queue.size() != 0 && (presenting || $urandom_range(99) < ingest_density)) begin
      in_valid   <= 1'b1;
      in_last    <= ingest_queue[0].last;
      in_data    <= ingest_queue[0].data;
      presenting = 1'b1;
    end else begin
      in_valid <= 1'b0;
      in_last  <= 1'b0;
    end
  end

  task automatic flush_ingest();
    ingest_queue.delete();
    presenting = 1'b0;
  endtask

  // ==========================================================================
  // Egress monitor
  // ==========================================================================

  int           ready_density   = 100;
  bit           strict_latency  = 1'b1;
  int           egress_beat     = 0;
  int           tiles_out       = 0;
  int unsigned  first_egress_cycle;
  int unsigned  last_egress_cycle;
  int           unload_latency_min = 1000;
  int           unload_latency_max = 0;
  bit           held_valid      = 1'b0;
  logic [127:0] held_data;
  logic         held_last;

  always @(negedge clk) begin
    out_ready <= $urandom_range(99) < ready_density;
  end

  always @(posedge clk) begin
    if (held_valid && u_dut.core_port_rst_n === 1'b1) begin
      check(out_valid && out_data == held_data && out_last == held_last, "egress beat changed before it was taken");
    end
    held_valid = out_valid && !out_ready;
    held_data  = out_data;
    held_last  = out_last;

    if (out_valid && out_ready) begin
      int           part;
      int           index;
      int           latency;
      logic [127:0] expected;
      part     = egress_partition(egress_beat);
      index    = egress_index(egress_beat);
      expected = unload_word(part, index, out_data[31:0]);
      check(out_data == expected, $sformatf("egress beat %0d is %h, expected partition %0d word %0d", egress_beat, out_data, part, index));
      check(out_last == (egress_beat == PIXEL_BEATS - 1), $sformatf("out_last wrong on egress beat %0d", egress_beat));
      latency = int'(cycle - 1 - out_data[31:0]);
      if (strict_latency) begin
        check(latency == 4, $sformatf("unload latency %0d on beat %0d", latency, egress_beat));
        if (latency < unload_latency_min) begin
          unload_latency_min = latency;
        end
        if (latency > unload_latency_max) begin
          unload_latency_max = latency;
        end
      end
      if (egress_beat == 0) begin
        first_egress_cycle = cycle;
      end
      egress_beat++;
      if (egress_beat == PIXEL_BEATS) begin
        egress_beat       = 0;
        tiles_out++;
        last_egress_cycle = cycle;
      end
    end
  end

  // ==========================================================================
  // Reset and port invariants
  // ==========================================================================

  always @(posedge clk) begin
    if (u_dut.core_rst_n === 1'b1) begin
      check(!$isunknown({in_ready, out_valid, out_last}), "core control output unknown after reset");
    end
    if (u_dut.core_rst_n !== 1'b1) begin
      check(in_ready !== 1'b1 && out_valid !== 1'b1, "ready or valid high at an edge where the core is in reset");
    end
    if (in_ready === 1'b1) begin
      check(u_dut.count_valid === 1'b1, "in_ready high before the core holds a count");
    end
    if (u_dut.core_rst_n !== 1'bx) begin
      check(u_dut.core_rst_n === u_dut.u_part0.rst_n_q && u_dut.core_rst_n === u_dut.u_part7.rst_n_q, "core reset depth differs between the top and a partition");
    end
  end

  always @(posedge ring_clk) begin
    if (u_dut.ring_top_rst_n === 1'b1) begin
      check(!$isunknown(ring_out_valid), "ring_out_valid unknown after reset");
    end
    if (u_dut.ring_top_rst_n !== 1'bx) begin
      check(u_dut.ring_top_rst_n === u_dut.u_part0.ring_rst_n_q && u_dut.ring_top_rst_n === u_dut.u_part7.ring_rst_n_q, "ring reset depth differs between the top and a partition");
    end
  end

  // ==========================================================================
  // Ring driver and monitor
  // ==========================================================================

  typedef struct packed {
    logic [31:0] cycle;
    logic [7:0]  data;
  } ring_sent_t;

  logic [7:0]  ring_queue [$];
  ring_sent_t  ring_sent [$];
  logic [15:0] ring_received [$];
  int          ring_gap_max      = 2;
  int          ring_gap          = 0;
  bit          ring_drive_enable = 1'b1;
  bit          ring_ignore_input = 1'b0;

  always @(posedge ring_clk) begin
    if (ring_in_valid && !ring_ignore_input) begin
      ring_sent.push_back({ring_cycle, ring_in_data});
    end
    if (ring_out_valid) begin
      if (ring_sent.size() == 0) begin
        check(1'b0, $sformatf("ring byte %h left with none in flight", ring_out_data));
      end else begin
        ring_sent_t entry;
        entry = ring_sent.pop_front();
        check(ring_cycle - entry.cycle == RING_LATENCY, $sformatf("ring latency %0d", ring_cycle - entry.cycle));
        ring_received.push_back({entry.data, ring_out_data});
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_drive_enable) begin
      if (ring_queue.size() != 0 && ring_gap == 0) begin
        ring_in_valid <= 1'b1;
        ring_in_data  <= ring_queue.pop_front();
        ring_gap      = $urandom_range(ring_gap_max);
      end else begin
        ring_in_valid <= 1'b0;
        if (ring_gap != 0) begin
          ring_gap--;
        end
      end
    end
  end

  task automatic wait_ring(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic wait_core(int count);
    repeat (count) @(posedge clk);
  endtask

  // One frame through the whole ring; returns the data byte as it left.
  task automatic ring_frame(bit write, int node, int address, int data, output int value);
    int guard;
    ring_received.delete();
    ring_queue.push_back({1'b1, write, 2'b00, 4'(node)});
    ring_queue.push_back({1'b0, 7'(address)});
    ring_queue.push_back({1'b0, 7'(data)});
    guard = 0;
    while (ring_received.size() < 3 && guard < 200) begin
      @(posedge ring_clk);
      guard++;
    end
    check(ring_received.size() == 3, "ring frame did not return");
    value = 0;
    if (ring_received.size() == 3) begin
      check(ring_received[0][15:8] == ring_received[0][7:0], "ring header changed");
      check(ring_received[1][15:8] == ring_received[1][7:0], "ring address changed");
      value = int'(ring_received[2][6:0]);
      if (write || node > 8) begin
        check(ring_received[2][15:8] == ring_received[2][7:0], "ring data byte of a write changed");
      end
    end
  endtask

  task automatic ring_read(int node, int address, output int value);
    ring_frame(1'b0, node, address, 7'h55, value);
  endtask

  task automatic ring_write(int node, int address, int data);
    int unused;
    ring_frame(1'b1, node, address, data, unused);
  endtask

  task automatic expect_register(int node, int address, int expected, string name);
    int value;
    ring_read(node, address, value);
    check(value == expected, $sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  // ==========================================================================
  // Tiles
  // ==========================================================================

  logic [95:0] tile_beats [TILE_BEATS];

  task automatic build_tile(int asymmetric_partition);
    for (int s = 0; s < KERNEL_BEATS; s++) begin
      logic [7:0] taps [KERNEL_TAPS];
      logic [95:0] beat;
      beat = {$urandom(), $urandom(), $urandom()};
      for (int i = 0; i <= RADIUS; i++) begin
        taps[i] = 8'($urandom_range(255));
      end
      for (int i = RADIUS + 1; i < KERNEL_TAPS; i++) begin
        taps[i] = taps[KERNEL_TAPS - 1 - i];
      end
      if (s == asymmetric_partition) begin
        taps[KERNEL_TAPS - 1] = taps[0] ^ 8'h01;
      end
      for (int i = 0; i < KERNEL_TAPS; i++) begin
        beat[8*i +: 8] = taps[i];
      end
      tile_beats[s] = beat;
    end
    for (int j = 0; j < PIXEL_BEATS; j++) begin
      tile_beats[KERNEL_BEATS + j] = {$urandom(), $urandom(), $urandom()};
    end
  endtask

  task automatic push_beats(int first, int count, int last_at);
    for (int n = first; n < first + count; n++) begin
      ingest_queue.push_back({n == last_at, 16'(n), tile_beats[n]});
    end
  endtask

  task automatic push_garbage(int count);
    for (int n = 0; n < count; n++) begin
      ingest_queue.push_back({n == count - 1, 16'hFFFF, {$urandom(), $urandom(), $urandom()}});
    end
  endtask

  task automatic clear_records();
    for (int p = 0; p < PARTITIONS; p++) begin
      command_cycle[p].delete();
      command_code[p].delete();
      load_beats_seen[p] = 0;
    end
  endtask

  task automatic wait_tiles_out(int target, int limit);
    int guard;
    guard = 0;
    while (tiles_out < target && guard < limit) begin
      @(posedge clk);
      guard++;
    end
    check(tiles_out >= target, $sformatf("tile %0d did not leave egress", target));
  endtask

  // Loads, kernels, command order and latencies of the tile just finished
  task automatic check_tile(int iterations, bit report);
    logic [6:0] expected [$];
    int         load_latency_min;
    int         load_latency_max;

    for (int p = 0; p < PARTITIONS; p++) begin
      int          count;
      logic [63:0] sum;
      count = 0;
      sum   = '0;
      for (int j = 0; j < PIXEL_BEATS; j++) begin
        if (keeps_beat(p, j / 16, j % 16)) begin
          count++;
          sum = mix(sum, j, tile_beats[KERNEL_BEATS + j]);
        end
      end
      check(kept_count[p] == count && kept_sum[p] == sum, $sformatf("partition %0d kept %0d beats, expected %0d, or their data differ", p, kept_count[p], count));
      check(kernel_kept[p] == {{(96 - 8 * UNIQUE_TAPS){1'b0}}, tile_beats[p][8*UNIQUE_TAPS-1:0]}, $sformatf("partition %0d kernel %h", p, kernel_kept[p]));
    end

    load_latency_min = 1000;
    load_latency_max = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int j = 0; j < PIXEL_BEATS; j++) begin
        int latency;
        latency = int'(pixel_capture_cycle[p][j] - accept_cycle[KERNEL_BEATS + j]) + 1;
        if (latency < load_latency_min) begin
          load_latency_min = latency;
        end
        if (latency > load_latency_max) begin
          load_latency_max = latency;
        end
      end
    end
    check(load_latency_min == 4 && load_latency_max == 4, $sformatf("load latency %0d to %0d", load_latency_min, load_latency_max));

    expected.push_back({OP_ITER, 3'd0});
    for (int i = 1; i < iterations; i++) begin
      for (int op = OP_HALO_NORTH; op <= OP_HALO_DIAG_S; op++) begin
        expected.push_back({4'(op), 3'd0});
      end
      expected.push_back({OP_ITER, 3'd0});
    end
    expected.push_back({OP_UNLOAD, 3'd0});
    for (int j = 0; j < PIXEL_BEATS; j++) begin
      expected.push_back({OP_PULL, 3'(egress_partition(j))});
    end
    check(command_code[0].size() == expected.size(), $sformatf("%0d commands, expected %0d", command_code[0].size(), expected.size()));
    if (command_code[0].size() == expected.size()) begin
      for (int n = 0; n < expected.size(); n++) begin
        if (command_code[0][n] != expected[n]) begin
          check(1'b0, $sformatf("command %0d is %h, expected %h", n, command_code[0][n], expected[n]));
          break;
        end
      end
    end
    for (int p = 1; p < PARTITIONS; p++) begin
      bit same;
      same = command_cycle[p].size() == command_cycle[0].size();
      for (int n = 0; same && n < command_cycle[0].size(); n++) begin
        same = command_cycle[p][n] == command_cycle[0][n] && command_code[p][n] == command_code[0][n];
      end
      check(same, $sformatf("partition %0d saw other commands or cycles than partition 0", p));
    end

    if (report) begin
      check(last_egress_cycle - first_egress_cycle + 1 == PIXEL_BEATS, "egress did not run at one beat a cycle");
      figure("egress_cycles", last_egress_cycle - first_egress_cycle + 1);
      figure("load_latency", load_latency_max);
      figure("unload_latency", unload_latency_max);
      figure("halo_latency", halo_latency_max);
      figure("kernel_delivery_gap", accept_cycle[KERNEL_BEATS] - accept_cycle[KERNEL_BEATS - 1] - 1);
      figure("tile_cycles", last_egress_cycle - accept_cycle[0] + 1);
    end
  endtask

  // One whole tile with its checks
  task automatic run_tile(int iterations, int asymmetric_partition, bit report);
    int target;
    build_tile(asymmetric_partition);
    clear_records();
    target = tiles_out + 1;
    push_beats(0, TILE_BEATS, TILE_BEATS - 1);
    wait_tiles_out(target, 60000);
    check_tile(iterations, report);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Counts edges from the release of a reset port to the first edge at which
  // the logic runs.
  task automatic release_core_reset(output int depth);
    @(negedge clk);
    rst_n = 1'b1;
    depth = 0;
    for (int edge_number = 1; edge_number <= 12; edge_number++) begin
      @(posedge clk);
      #1;
      if (u_dut.core_rst_n === 1'b1 && depth == 0) begin
        depth = edge_number;
      end
    end
  endtask

  task automatic release_ring_reset(output int depth);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    depth = 0;
    for (int edge_number = 1; edge_number <= 10; edge_number++) begin
      @(posedge ring_clk);
      #1;
      if (u_dut.ring_top_rst_n === 1'b1 && depth == 0) begin
        depth = edge_number;
      end
    end
  endtask

  task automatic wait_count_valid(output int ring_periods);
    int start;
    start = ring_cycle;
    while (u_dut.count_valid !== 1'b1 && ring_cycle - start < 100) begin
      @(posedge clk);
    end
    ring_periods = ring_cycle - start;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_ring_registers();
    int value;
    expect_register(0, 4, BLOCK_ID, "ID");
    expect_register(0, 0, ITER_COUNT_RESET, "ITER_COUNT");
    expect_register(0, 1, 2, "STATUS");
    expect_register(0, 2, 0, "ERROR");
    expect_register(0, 3, 0, "TILES");
    expect_register(0, 5, 0, "address 5 of node 0");
    expect_register(0, 127, 0, "address 127 of node 0");

    ring_write(0, 0, 2);
    expect_register(0, 0, 2, "ITER_COUNT after write");
    ring_write(0, 0, 0);
    expect_register(0, 0, 2, "ITER_COUNT after refused 0");
    expect_register(0, 2, 1, "ERROR after refused 0");
    ring_write(0, 2, 1);
    expect_register(0, 2, 0, "ERROR after clear");
    ring_write(0, 0, 17);
    ring_write(0, 0, 127);
    expect_register(0, 0, 2, "ITER_COUNT after refused 17 and 127");
    expect_register(0, 2, 1, "ERROR after refused 17");
    ring_write(0, 2, 0);
    expect_register(0, 2, 1, "ERROR after writing 0");
    ring_write(0, 2, 1);
    ring_write(0, 0, 16);
    expect_register(0, 0, 16, "ITER_COUNT 16");
    ring_write(0, 0, 1);
    expect_register(0, 0, 1, "ITER_COUNT 1");
    ring_write(0, 4, 0);
    expect_register(0, 4, BLOCK_ID, "ID after write");
    ring_write(0, 3, 9);
    expect_register(0, 3, 0, "TILES after write");
    ring_write(0, 1, 0);
    expect_register(0, 1, 2, "STATUS after write");

    for (int p = 0; p < PARTITIONS; p++) begin
      expect_register(p + 1, 0, {4'd0, 2'(p / 2), 1'(p % 2)}, $sformatf("POSITION of %0d", p));
      ring_write(p + 1, 1, 7'h11 * p + 3);
      ring_write(p + 1, 0, 7'h7F);
      ring_write(p + 1, 9, 7'h7F);
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      expect_register(p + 1, 1, (7'h11 * p + 3) & 7'h7F, $sformatf("SCRATCH of %0d", p));
      expect_register(p + 1, 0, {4'd0, 2'(p / 2), 1'(p % 2)}, $sformatf("POSITION of %0d after write", p));
      expect_register(p + 1, 9, 0, $sformatf("address 9 of %0d", p));
    end

    // no node answers node 9 or a header with bits 5:4 set
    ring_frame(1'b0, 9, 0, 7'h2A, value);
    check(value == 7'h2A, "a read of node 9 was answered");
    ring_received.delete();
    ring_queue.push_back(8'b1001_0000);
    ring_queue.push_back(8'h00);
    ring_queue.push_back(8'h2A);
    wait_ring(20);
    check(ring_received.size() == 3 && ring_received[2][7:0] == 8'h2A, "a header with bits 5:4 set was answered");

    // a new header restarts the parser in mid-frame
    ring_received.delete();
    ring_queue.push_back(8'b1100_0001);
    ring_queue.push_back(8'h01);
    ring_queue.push_back(8'b1000_0001);
    ring_queue.push_back(8'h01);
    ring_queue.push_back(8'h00);
    wait_ring(24);
    check(ring_received.size() == 5 && ring_received[4][6:0] == 7'd3, "a frame cut by a header was not restarted");
    expect_register(1, 1, 3, "SCRATCH of 0 after a cut frame");
  endtask

  task automatic test_framing();
    int target;

    // missing in_last, then beats dropped through the next in_last
    build_tile(-1);
    clear_records();
    target = tiles_out + 1;
    push_beats(0, TILE_BEATS, -1);
    push_garbage(12);
    wait_tiles_out(target, 60000);
    check_tile(1, 1'b0);
    wait_ring(30);
    expect_register(0, 2, 7'b1100, "ERROR after missing in_last");
    build_tile(-1);
    clear_records();
    target = tiles_out + 1;
    push_beats(0, TILE_BEATS, TILE_BEATS - 1);
    wait_tiles_out(target, 60000);
    check_tile(1, 1'b0);
    check(load_beats_seen[0] == TILE_BEATS, $sformatf("%0d load beats after the drop, expected %0d", load_beats_seen[0], TILE_BEATS));

    // early in_last on kernel beat 3, then a good tile
    build_tile(-1);
    clear_records();
    push_beats(0, 3, 2);
    target = tiles_out + 1;
    build_tile(-1);
    push_beats(0, TILE_BEATS, TILE_BEATS - 1);
    wait_tiles_out(target, 60000);
    check_tile(1, 1'b0);
    check(tiles_out == target, "an abandoned tile left egress");
    wait_ring(30);
    expect_register(0, 2, 7'b1110, "ERROR after early in_last");

    // early in_last on pixel beat 100, then a good tile
    build_tile(-1);
    clear_records();
    push_beats(0, KERNEL_BEATS + 100, KERNEL_BEATS + 99);
    wait_core(400);
    check(command_code[0].size() == 0, "an abandoned tile ran commands");
    build_tile(-1);
    clear_records();
    target = tiles_out + 1;
    push_beats(0, TILE_BEATS, TILE_BEATS - 1);
    wait_tiles_out(target, 60000);
    check_tile(1, 1'b0);
  endtask

  task automatic test_core_reset();
    int depth;
    int periods;
    int target;

    // in mid-load, with the ring holding 3
    ring_write(0, 0, 3);
    wait_ring(30);
    build_tile(-1);
    clear_records();
    push_beats(0, TILE_BEATS, TILE_BEATS - 1);
    while (ingest_queue.size() > TILE_BEATS - 2000) begin
      @(posedge clk);
    end
    #($urandom_range(800));
    rst_n = 1'b0;
    wait_core(12);
    check(!in_ready && !out_valid, "ready or valid high in core reset");
    flush_ingest();
    clear_records();

    // the first beat is offered from the first cycle after release
    build_tile(-1);
    push_beats(0, TILE_BEATS, TILE_BEATS - 1);
    release_core_reset(depth);
    check(depth == RST_CORE_DEPTH, $sformatf("core reset depth %0d", depth));
    figure("core_reset_depth", depth);
    wait_count_valid(periods);
    figure("core_count_after_core_reset_ring_periods", periods);
    check(periods <= 24, "count took over 24 ring periods after a core reset");
    target = tiles_out + 1;
    egress_beat = 0;
    wait_tiles_out(target, 60000);
    check_tile(3, 1'b0);
    wait_ring(30);
    expect_register(0, 0, 3, "ITER_COUNT after a core reset");
    expect_register(0, 2, 0, "ERROR after a core reset");

    // in mid-unload
    build_tile(-1);
    clear_records();
    push_beats(0, TILE_BEATS, TILE_BEATS - 1);
    while (!(out_valid && egress_beat > 1000)) begin
      @(posedge clk);
    end
    #($urandom_range(800));
    rst_n = 1'b0;
    wait_core(12);
    check(!in_ready && !out_valid, "ready or valid high in core reset during unload");
    flush_ingest();
    egress_beat = 0;
    release_core_reset(depth);
    wait_count_valid(periods);
    run_tile(3, -1, 1'b0);
  endtask

  task automatic test_ring_reset();
    int start;
    int periods;
    int target;

    // mid-frame, during a tile that captured 3, with count_refused and
    // kernel_asymmetric set
    ring_write(0, 0, 3);
    ring_write(0, 0, 0);
    wait_ring(30);
    build_tile(2);
    clear_records();
    target = tiles_out + 1;
    push_beats(0, TILE_BEATS, TILE_BEATS - 1);
    while (command_code[0].size() < 3) begin
      @(posedge clk);
    end
    ring_queue.push_back(8'b1100_0011);
    ring_queue.push_back(8'h01);
    ring_queue.push_back(8'h44);
    wait_ring(2);
    #($urandom_range(4000));
    ring_rst_n = 1'b0;
    ring_drive_enable = 1'b0;
    ring_ignore_input = 1'b1;
    ring_queue.delete();
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    wait_ring(12);
    ring_sent.delete();
    ring_received.delete();

    // Bytes on edges 5 and 6 are dropped. The byte on edge 7 is the first
    // taken and, with no header seen yet, passes unchanged.
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    start = ring_cycle;
    periods = -1;
    fork
      begin
        while (u_dut.iter_count != 5'd4) begin
          @(posedge clk);
        end
        periods = ring_cycle - start;
      end
    join_none
    repeat (4) @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = 8'h01;
    @(negedge ring_clk);
    ring_in_data  = 8'h7F;
    @(posedge ring_clk);
    #1;
    ring_ignore_input = 1'b0;
    @(negedge ring_clk);
    ring_in_data  = 8'h22;
    @(negedge ring_clk);
    ring_in_data  = 8'b1100_0011;
    @(negedge ring_clk);
    ring_in_data  = 8'h01;
    @(negedge ring_clk);
    ring_in_data  = 8'h33;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_drive_enable = 1'b1;
    wait_ring(14);
    check(ring_received.size() == 4, $sformatf("%0d bytes left the ring after reset, expected 4", ring_received.size()));
    if (ring_received.size() == 4) begin
      check(ring_received[0] == 16'h2222, "the first byte after a ring reset changed");
      check(ring_received[3] == 16'h3333, "the data byte of the first frame changed");
    end
    expect_register(3, 1, 7'h33, "SCRATCH written by the first frame after reset");

    figure("core_count_after_ring_reset_ring_periods", periods);
    check(periods >= 0 && periods <= 24, "core count did not follow a ring reset within 24 ring periods");

    expect_register(0, 0, ITER_COUNT_RESET, "ITER_COUNT after a ring reset");
    expect_register(0, 2, 7'b1000, "ERROR after a ring reset");
    expect_register(1, 1, 0, "SCRATCH of 0 after a ring reset");

    wait_tiles_out(target, 60000);
    check_tile(3, 1'b0);
    run_tile(4, -1, 1'b0);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int depth;
    int periods;
    int target;

    // ---------------------------------------------------------------- power-on
    wait_core(20);
    release_ring_reset(depth);
    check(depth == RST_RING_DEPTH, $sformatf("ring reset depth %0d", depth));
    figure("ring_reset_depth", depth);
    release_core_reset(depth);
    check(depth == RST_CORE_DEPTH, $sformatf("core reset depth %0d", depth));
    wait_count_valid(periods);
    check(periods <= 24, "count took over 24 ring periods after power-on");

    // ---------------------------------------------------------------- ring registers
    wait_ring(30);
    test_ring_registers();
    ring_write(0, 0, 2);
    ring_write(0, 2, 1);
    wait_ring(30);

    // ---------------------------------------------------------------- full tile, no backpressure
    fork
      run_tile(2, -1, 1'b1);
      begin
        wait_core(400);
        expect_register(0, 1, 3, "STATUS during a tile");
      end
    join
    wait_ring(30);
    expect_register(0, 3, 1, "TILES after one tile");
    expect_register(0, 1, 2, "STATUS after a tile");
    figure("halo_beats", halo_beats_received);

    // ---------------------------------------------------------------- backpressure, gaps, asymmetric kernel
    strict_latency = 1'b0;
    ready_density  = 40;
    ingest_density = 70;
    run_tile(2, 5, 1'b0);
    wait_ring(30);
    expect_register(0, 2, 7'b1000, "ERROR after an asymmetric kernel");

    // ---------------------------------------------------------------- count captured at the first beat
    ready_density  = 90;
    ingest_density = 100;
    build_tile(-1);
    clear_records();
    target = tiles_out + 1;
    push_beats(0, TILE_BEATS, TILE_BEATS - 1);
    wait_core(20);
    ring_write(0, 0, 1);
    wait_tiles_out(target, 60000);
    check_tile(2, 1'b0);
    run_tile(1, -1, 1'b0);

    // ---------------------------------------------------------------- framing, resets
    test_framing();
    test_core_reset();
    test_ring_reset();

    // ---------------------------------------------------------------- result
    figure("standin_errors", standin_errors);
    figure("tiles", tiles_out);
    if (errors == 0 && standin_errors == 0) begin
      $display("PASS unit-top");
    end else begin
      $fatal(1, "FAIL unit-top: %0d bench and %0d stand-in errors", errors, standin_errors);
    end
    $finish;
  end

  initial begin
    #400ms;
    $fatal(1, "FAIL unit-top: watchdog");
  end

endmodule
