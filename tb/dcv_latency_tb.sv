// ============================================================================
// dcv_latency_tb.sv   Spine and junction latencies, measured cycle-exact
// ============================================================================

`timescale 1ns/1ps

// Cycle 0 is the rising clk edge on which the source register takes a word:
// the edge that completes the ingest transfer at the port, or the edge that
// sets a partition's ul_valid or halo tx valid. A latency of N means that the
// destination register (ld_valid_q, the egress port's out_valid, or a halo rx
// valid register) is set by edge N.

module dcv_latency_tb;

  import dcv_pkg::*;

  localparam int  INGEST_BOUND   = 6;
  localparam int  EGRESS_BOUND   = 6;
  localparam int  HALO_BOUND     = 5;
  localparam int  ITERATIONS     = 2;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS  = 4.731;

  // ================================================================ ports
  logic                  clk            = 1'b0;
  logic                  rst_n          = 1'b0;
  logic                  ring_clk       = 1'b0;
  logic                  ring_rst_n     = 1'b0;
  logic                  in_valid       = 1'b0;
  logic                  in_ready;
  logic                  in_last        = 1'b0;
  logic [95:0]           in_data        = '0;
  logic                  out_valid;
  logic                  out_ready      = 1'b1;
  logic                  out_last;
  logic [127:0]          out_data;
  logic                  ring_in_valid  = 1'b0;
  logic [7:0]            ring_in_data   = '0;
  logic                  ring_out_valid;
  logic [7:0]            ring_out_data;
  logic [TOP_CHAINS-1:0] scan_out;

  dcv_top dut (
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
    .scan_en        (1'b0),
    .scan_in        ({TOP_CHAINS{1'b0}}),
    .scan_out       (scan_out)
  );

  // ================================================================ probes
  logic [PARTITIONS-1:0] ld_valid_q;
  logic [PARTITIONS-1:0] ld_valid_port;
  logic [TAG_BITS-1:0]   ld_tag_port    [PARTITIONS];
  logic [PARTITIONS-1:0] ul_valid;
  logic [127:0]          ul_data        [PARTITIONS];
  logic [PARTITIONS-1:0] cmd_valid_port;
  logic [3:0]            cmd_op_port    [PARTITIONS];
  logic [PARTITIONS-1:0] n_tx_valid;
  logic [PARTITIONS-1:0] s_tx_valid;
  logic [63:0]           n_tx_data      [PARTITIONS];
  logic [63:0]           s_tx_data      [PARTITIONS];
  logic [PARTITIONS-1:0] n_rx_valid_q;
  logic [PARTITIONS-1:0] s_rx_valid_q;
  logic [63:0]           n_rx_data_port [PARTITIONS];
  logic [63:0]           s_rx_data_port [PARTITIONS];

`define DCV_PROBE(P) \
  assign ld_valid_q[P]     = dut.u_part``P``.ld_valid_q; \
  assign ld_valid_port[P]  = dut.u_part``P``.ld_valid; \
  assign ld_tag_port[P]    = dut.u_part``P``.ld_tag; \
  assign ul_valid[P]       = dut.u_part``P``.ul_valid; \
  assign ul_data[P]        = dut.u_part``P``.ul_data; \
  assign cmd_valid_port[P] = dut.u_part``P``.cmd_valid; \
  assign cmd_op_port[P]    = dut.u_part``P``.cmd_op; \
  assign n_tx_valid[P]     = dut.u_part``P``.halo_n_tx_valid; \
  assign s_tx_valid[P]     = dut.u_part``P``.halo_s_tx_valid; \
  assign n_tx_data[P]      = dut.u_part``P``.halo_n_tx_data; \
  assign s_tx_data[P]      = dut.u_part``P``.halo_s_tx_data; \
  assign n_rx_valid_q[P]   = dut.u_part``P``.halo_n_rx_valid_q; \
  assign s_rx_valid_q[P]   = dut.u_part``P``.halo_s_rx_valid_q; \
  assign n_rx_data_port[P] = dut.u_part``P``.halo_n_rx_data; \
  assign s_rx_data_port[P] = dut.u_part``P``.halo_s_rx_data;

  `DCV_PROBE(0)
  `DCV_PROBE(1)
  `DCV_PROBE(2)
  `DCV_PROBE(3)
  `DCV_PROBE(4)
  `DCV_PROBE(5)
  `DCV_PROBE(6)
  `DCV_PROBE(7)

`undef DCV_PROBE

  // ================================================================ failure
  int unsigned cycle    = 0;
  int          watchdog = 60000;

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s (clk cycle %0d, t=%0t)", reason, cycle, $realtime);
    $fatal(1, "BENCH FAIL");
  endfunction

  // ================================================================ clocks
  real period_ns      = 0.8889;
  real clk_high_ns    = 0.444;
  real clk_low_ns     = 0.445;
  real clk_quarter_ns = 0.222;

  initial begin : core_clock
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps      = $rtoi(period_ns * 1000.0 + 0.5);
    clk_high_ns    = (period_ps / 2) / 1000.0;
    clk_low_ns     = (period_ps - period_ps / 2) / 1000.0;
    clk_quarter_ns = (period_ps / 4) / 1000.0;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin : ring_clock
    #(RING_PHASE_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // ================================================================ stimulus
  logic [99:0]  in_mem  [TILE_BEATS];
  logic [131:0] out_mem [PIXEL_BEATS];
  int           in_next  = 0;
  int           out_next = 0;
  bit           go       = 1'b0;

  // Beats are driven on the falling edge and judged on the rising one.
  always @(negedge clk) begin : ingest_driver
    if (go && in_next < TILE_BEATS) begin
      in_valid <= 1'b1;
      in_last  <= in_mem[in_next][96];
      in_data  <= in_mem[in_next][95:0];
    end else begin
      in_valid <= 1'b0;
      in_last  <= 1'b0;
    end
  end

  // one ring write, three bytes back to back
  task automatic ring_write(input bit [3:0] node, input bit [6:0] address, input bit [6:0] data);
    bit [7:0] frame [3];
    frame = '{{4'b1100, node}, {1'b0, address}, {1'b0, data}};
    for (int index = 0; index < 3; index++) begin
      @(negedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_data  <= frame[index];
    end
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    repeat (RING_LATENCY + 2) @(posedge ring_clk);
  endtask

  // ================================================================ ingest latency
  int                    accept_edge     [PIXEL_BEATS];
  int                    tile_beat       = 0;
  int                    ingest_min      [PARTITIONS];
  int                    ingest_max      [PARTITIONS];
  int                    ingest_seen     [PARTITIONS];
  logic [PARTITIONS-1:0] ld_valid_before = '0;
  logic [TAG_BITS-1:0]   ld_tag_before   [PARTITIONS];

  // ================================================================ egress latency
  int           unload_edge     [$];
  logic [127:0] unload_word     [$];
  int           unload_part     [$];
  int           egress_min      = 1000;
  int           egress_max      = -1;
  int           egress_part_max [PARTITIONS];
  bit           out_new         = 1'b1;

  // ================================================================ halo latency
  // Phases are numbered from OP_HALO_NORTH, in the order of the commands.
  localparam int PHASES = 5;
  string       phase_name  [PHASES] = '{"north", "south", "across", "diagonal N", "diagonal S"};
  int          phase_beats [PHASES] = '{16 * HALO, 16 * HALO, 2 * CORE_SIZE, 2 * HALO, 2 * HALO};
  int          phase       [PARTITIONS];
  int          link_edge   [PARTITIONS][$];
  logic [63:0] link_word   [PARTITIONS][$];
  int          halo_min    [PHASES];
  int          halo_max    [PHASES];
  int          halo_beats  [PHASES][PARTITIONS];
  logic [63:0] n_rx_before [PARTITIONS];
  logic [63:0] s_rx_before [PARTITIONS];

  // sender whose link feeds the given partition in the given phase
  function automatic int halo_sender(input int receiver, input int phase_index);
    int row;
    int column;
    row    = receiver / 2;
    column = receiver % 2;
    case (phase_index)
      0: return row > 0 ? 2 * (row - 1) + column : -1;
      1: return row < 3 ? 2 * (row + 1) + column : -1;
      2: return 2 * row + (1 - column);
      3: return row > 0 ? 2 * (row - 1) + (1 - column) : -1;
      4: return row < 3 ? 2 * (row + 1) + (1 - column) : -1;
      default: return -1;
    endcase
  endfunction

  // north and diagonal N phases send north, the others south
  function automatic bit sends_north(input int phase_index);
    return phase_index == 0 || phase_index == 3;
  endfunction

  // receivers take the south link in north, across and diagonal N phases
  function automatic bit receives_south(input int phase_index);
    return phase_index == 0 || phase_index == 2 || phase_index == 3;
  endfunction

  function automatic int phase_of(input logic [3:0] op);
    return int'(op) - int'(OP_HALO_NORTH);
  endfunction

  // ================================================================ port monitor
  always @(posedge clk) begin : port_monitor
    cycle++;
    if (cycle > watchdog)
      fail("watchdog");
    if (in_valid && in_ready === 1'b1) begin
      tile_beat++;
      if (tile_beat > KERNEL_BEATS)
        accept_edge[tile_beat - KERNEL_BEATS - 1] = cycle;
      in_next++;
    end
    if (out_valid === 1'b1 && out_ready === 1'b1)
      out_next++;
  end

  // ================================================================ register monitor
  // Registers inside the design are sampled on the falling edge. A value
  // seen there after rising edge k was set by edge k, whatever order a
  // simulator gives to the processes of one rising edge.
  always @(negedge clk) begin : register_monitor

    // ingest: the load port registers of every partition
    for (int part = 0; part < PARTITIONS; part++) begin
      if (ld_valid_q[part] === 1'b1) begin
        if (ld_valid_before[part] !== 1'b1)
          fail($sformatf("partition %0d ld_valid_q set without a beat at its port", part));
        if (ld_tag_before[part][13:12] == KIND_PIXEL) begin
          int beat;
          int latency;
          beat    = 16 * int'(ld_tag_before[part][11:4]) + int'(ld_tag_before[part][3:0]);
          latency = cycle - accept_edge[beat];
          if (latency < ingest_min[part])
            ingest_min[part] = latency;
          if (latency > ingest_max[part])
            ingest_max[part] = latency;
          ingest_seen[part]++;
        end
      end
      ld_valid_before[part] = ld_valid_port[part];
      ld_tag_before[part]   = ld_tag_port[part];
    end

    // egress: unload registers in pull order, then the port
    for (int part = 0; part < PARTITIONS; part++)
      if (ul_valid[part] === 1'b1) begin
        unload_edge.push_back(cycle);
        unload_word.push_back(ul_data[part]);
        unload_part.push_back(part);
      end
    if (out_valid === 1'b1 && out_new) begin
      int           latency;
      int           part;
      logic [127:0] word;
      if (unload_edge.size() == 0)
        fail("egress word with no unload word before it");
      latency = cycle - unload_edge.pop_front();
      word    = unload_word.pop_front();
      part    = unload_part.pop_front();
      if (word !== out_data)
        fail($sformatf("egress word %0d is not the next unload word", out_next));
      if (out_data !== out_mem[out_next][127:0])
        fail($sformatf("egress word %0d differs from the expected tile", out_next));
      egress_min = latency < egress_min ? latency : egress_min;
      egress_max = latency > egress_max ? latency : egress_max;
      if (latency > egress_part_max[part])
        egress_part_max[part] = latency;
    end
    out_new = out_valid !== 1'b1 || out_ready === 1'b1;

    // halo: commands, tx registers, rx registers
    for (int part = 0; part < PARTITIONS; part++)
      if (cmd_valid_port[part] === 1'b1)
        phase[part] = (cmd_op_port[part] >= OP_HALO_NORTH && cmd_op_port[part] <= OP_HALO_DIAG_S) ?
                      phase_of(cmd_op_port[part]) : -1;

    for (int part = 0; part < PARTITIONS; part++) begin
      if (n_tx_valid[part] === 1'b1 || s_tx_valid[part] === 1'b1) begin
        if (phase[part] < 0)
          fail($sformatf("partition %0d sends halo outside a halo phase", part));
        if (n_tx_valid[part] === 1'b1 && s_tx_valid[part] === 1'b1)
          fail($sformatf("partition %0d sends on both halo links", part));
        if ((n_tx_valid[part] === 1'b1) != sends_north(phase[part]))
          fail($sformatf("partition %0d sends on the wrong link in the %s phase", part, phase_name[phase[part]]));
        link_edge[part].push_back(cycle);
        link_word[part].push_back(n_tx_valid[part] === 1'b1 ? n_tx_data[part] : s_tx_data[part]);
      end
    end

    for (int part = 0; part < PARTITIONS; part++) begin
      bit   south;
      bit   north;
      int   sender;
      int   latency;
      logic [63:0] word;
      south = s_rx_valid_q[part] === 1'b1;
      north = n_rx_valid_q[part] === 1'b1;
      if (south || north) begin
        if (phase[part] < 0)
          fail($sformatf("partition %0d receives halo outside a halo phase", part));
        if (south != receives_south(phase[part]) || (south && north))
          fail($sformatf("partition %0d receives on the wrong link in the %s phase", part, phase_name[phase[part]]));
        sender = halo_sender(part, phase[part]);
        if (sender < 0 || link_edge[sender].size() == 0)
          fail($sformatf("partition %0d receives in the %s phase with nothing sent to it", part, phase_name[phase[part]]));
        latency = cycle - link_edge[sender].pop_front();
        word    = link_word[sender].pop_front();
        if (word !== (south ? s_rx_before[part] : n_rx_before[part]))
          fail($sformatf("partition %0d received a word that partition %0d did not send next", part, sender));
        if (latency < halo_min[phase[part]])
          halo_min[phase[part]] = latency;
        if (latency > halo_max[phase[part]])
          halo_max[phase[part]] = latency;
        halo_beats[phase[part]][part]++;
      end
      n_rx_before[part] = n_rx_data_port[part];
      s_rx_before[part] = s_rx_data_port[part];
    end
  end

  // ================================================================ main
  initial begin : main
    int worst_ingest;
    int worst_halo;
    for (int part = 0; part < PARTITIONS; part++) begin
      ingest_min[part]      = 1000;
      ingest_max[part]      = -1;
      ingest_seen[part]     = 0;
      egress_part_max[part] = -1;
      phase[part]           = -1;
      ld_tag_before[part]   = '0;
      n_rx_before[part]     = '0;
      s_rx_before[part]     = '0;
    end
    for (int index = 0; index < PHASES; index++) begin
      halo_min[index] = 1000;
      halo_max[index] = -1;
      for (int part = 0; part < PARTITIONS; part++)
        halo_beats[index][part] = 0;
    end
    for (int beat = 0; beat < PIXEL_BEATS; beat++)
      accept_edge[beat] = 0;

    $readmemh("tests/cases/stalls.in.hex", in_mem);
    $readmemh("tests/cases/stalls.out.hex", out_mem);
    if (in_mem[TILE_BEATS-1][99:97] !== 3'b000 || out_mem[PIXEL_BEATS-1][131:128] !== 4'h0)
      fail("case stalls unreadable");

    // resets, then the iteration count
    repeat (8) @(posedge ring_clk);
    #(RING_PERIOD_NS / 4.0);
    ring_rst_n = 1'b1;
    repeat (40) @(posedge clk);
    #(clk_quarter_ns);
    rst_n = 1'b1;
    repeat (RST_RING_DEPTH + 2) @(posedge ring_clk);
    ring_write(4'd0, 7'd0, 7'(ITERATIONS));
    repeat (30) @(posedge ring_clk);

    // one tile, continuous ingest, out_ready high
    @(posedge clk);
    #(clk_quarter_ns);
    go = 1'b1;
    wait (out_next == PIXEL_BEATS);
    repeat (20) @(posedge clk);

    // ---------------------------------------------------------- report
    worst_ingest = -1;
    for (int part = 0; part < PARTITIONS; part++) begin
      $display("ingest  partition %0d: %0d to %0d cycles over %0d beats", part,
               ingest_min[part], ingest_max[part], ingest_seen[part]);
      if (ingest_seen[part] == 0)
        fail($sformatf("partition %0d took no pixel beat", part));
      worst_ingest = ingest_max[part] > worst_ingest ? ingest_max[part] : worst_ingest;
    end
    for (int part = 0; part < PARTITIONS; part++)
      $display("egress  partition %0d: at most %0d cycles", part, egress_part_max[part]);
    $display("egress: %0d to %0d cycles over %0d words", egress_min, egress_max, out_next);
    worst_halo = -1;
    for (int index = 0; index < PHASES; index++) begin
      string beats;
      beats = "";
      for (int part = 0; part < PARTITIONS; part++)
        beats = {beats, $sformatf(" %0d", halo_beats[index][part])};
      $display("halo %s: %0d to %0d cycles, beats received by partition:%s",
               phase_name[index], halo_min[index], halo_max[index], beats);
      if (halo_max[index] < 0)
        fail($sformatf("no halo beat seen in the %s phase", phase_name[index]));
      for (int part = 0; part < PARTITIONS; part++) begin
        int expected;
        expected = halo_sender(part, index) < 0 ? 0 : phase_beats[index] * (ITERATIONS - 1);
        if (halo_beats[index][part] != expected)
          fail($sformatf("partition %0d received %0d beats in the %s phase, expected %0d",
                         part, halo_beats[index][part], phase_name[index], expected));
      end
      worst_halo = halo_max[index] > worst_halo ? halo_max[index] : worst_halo;
    end
    for (int part = 0; part < PARTITIONS; part++)
      if (link_edge[part].size() != 0)
        fail($sformatf("%0d halo words of partition %0d never arrived", link_edge[part].size(), part));
    if (ingest_max[PARTITIONS-1] != worst_ingest)
      $display("note: partition %0d is not the slowest to load", PARTITIONS - 1);

    $display("FIGURE latency_ingest %0d", worst_ingest);
    $display("FIGURE latency_egress %0d", egress_max);
    $display("FIGURE latency_halo %0d", worst_halo);
    if (worst_ingest > INGEST_BOUND)
      fail($sformatf("ingest latency %0d above %0d", worst_ingest, INGEST_BOUND));
    if (egress_max > EGRESS_BOUND)
      fail($sformatf("egress latency %0d above %0d", egress_max, EGRESS_BOUND));
    if (worst_halo > HALO_BOUND)
      fail($sformatf("halo latency %0d above %0d", worst_halo, HALO_BOUND));
    $display("BENCH PASS");
    $finish;
  end

endmodule
