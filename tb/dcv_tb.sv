// ============================================================================
// dcv_tb.sv   Self-checking testbench of the deconvolver block
// ============================================================================

`timescale 1ns/1ps

module dcv_tb;

  import dcv_pkg::*;

  // ================================================================ constants
  localparam int  IN_CAPACITY    = 16384;
  localparam int  OUT_CAPACITY   = 16384;
  localparam int  TILE_LIMIT     = 35000;
  localparam int  STALE_RING     = 24;
  localparam int  DELIVERY_LIMIT = 24;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS  = 3.217;

  // Ring resets, each followed by a STATUS read at the end of the warm-up
  localparam int WARMUP_TRIES = 12;

  // Beats of the framing case
  localparam int FRAMING_LINES  = 14365;
  localparam int FRAMING_C      = 6152;
  localparam int FRAMING_D      = 10261;

  // Cycles after a tile's last ingest beat at which rst_n falls so that the
  // core reset reaches the partitions in the middle of each phase of the
  // first halo exchange: north, south, across (twice, a cycle apart),
  // diagonal N and diagonal S. They were read off the RTL at two iterations,
  // since the bench cannot see the phases.
  localparam int HALO_SHOTS = 6;
  localparam int HALO_OFFSET [HALO_SHOTS] = '{6191, 6304, 6440, 6441, 6520, 6549};

  // register addresses
  localparam int ADDR_ITER_COUNT = 0;
  localparam int ADDR_STATUS     = 1;
  localparam int ADDR_ERROR      = 2;
  localparam int ADDR_TILES      = 3;
  localparam int ADDR_ID         = 4;
  localparam int ADDR_POSITION   = 0;
  localparam int ADDR_SCRATCH    = 1;

  // ERROR bits
  localparam int COUNT_REFUSED     = 0;
  localparam int IN_LAST_EARLY     = 1;
  localparam int IN_LAST_MISSING   = 2;
  localparam int KERNEL_ASYMMETRIC = 3;

  // random streams
  localparam int STREAM_INGEST = 0;
  localparam int STREAM_EGRESS = 1;
  localparam int STREAM_JUNK   = 2;
  localparam int STREAM_RING   = 3;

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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ================================================================ failure
  int unsigned cycle         = 0;
  int unsigned ring_edge     = 0;
  int          watchdog      = 100000;
  string       step          = "start";

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s (clk cycle %0d, ring cycle %0d, during %s, t=%0t)",
             reason, cycle, ring_edge, step, $realtime);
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
    if (period_ps < 100)
      fail($sformatf("clock period %0f ns is too short", period_ns));
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // The ring clock starts at an odd offset so that its edges drift across
  // the core clock's.
  initial begin : ring_clock
    #(RING_PHASE_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // Main-process actions sit a quarter period after a rising edge, the
  // monitors on the edge and the drivers on the falling edge, so no two of
  // them touch the same variable at one instant.
  task automatic align_clk();
    @(posedge clk);
    #(clk_quarter_ns);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    #(clk_quarter_ns);
  endtask

  task automatic align_ring();
    @(posedge ring_clk);
    #(RING_PERIOD_NS / 4.0);
  endtask

  task automatic wait_ring(input int count);
    repeat (count) @(posedge ring_clk);
    #(RING_PERIOD_NS / 4.0);
  endtask

  // Longest lag of a core-side value behind the core, with margin for the
  // core's own pipeline and reset depth.
  function automatic real stale_ns();
    return (STALE_RING + 2) * RING_PERIOD_NS + 40 * period_ns;
  endfunction

  task automatic wait_stale();
    #(stale_ns());
    align_clk();
  endtask

  // ================================================================ random
  // A small xorshift generator keeps the stimulus the same in every simulator.
  int unsigned random_state [4] = '{32'h1, 32'h2, 32'h3, 32'h4};

  function automatic int unsigned draw(input int stream);
    int unsigned value;
    value = random_state[stream];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    random_state[stream] = value;
    return value;
  endfunction

  function automatic void seed_random(input int unsigned seed);
    for (int stream = 0; stream < 4; stream++) begin
      random_state[stream] = (seed * 32'h9E3779B9) ^ ((stream + 1) * 32'h85EBCA6B) | 32'h1;
      void'(draw(stream));
    end
  endfunction

  // ================================================================ cases
  logic [99:0]  in_mem  [IN_CAPACITY];
  logic [131:0] out_mem [OUT_CAPACITY];
  int           in_lines  = 0;
  int           out_lines = 0;

  // Unused lines keep a marker in their top bits, which no case line has.
  task automatic load_case(input string name);
    for (int line = 0; line < IN_CAPACITY; line++)
      in_mem[line] = '1;
    for (int line = 0; line < OUT_CAPACITY; line++)
      out_mem[line] = '1;
    $readmemh({"tests/cases/", name, ".in.hex"}, in_mem);
    $readmemh({"tests/cases/", name, ".out.hex"}, out_mem);
    in_lines = 0;
    while (in_lines < IN_CAPACITY && in_mem[in_lines][99:97] === 3'b000)
      in_lines++;
    out_lines = 0;
    while (out_lines < OUT_CAPACITY && out_mem[out_lines][131:128] === 4'h0)
      out_lines++;
    if (in_lines == 0 || out_lines == 0 || out_lines % PIXEL_BEATS != 0)
      fail($sformatf("case %s unreadable: %0d ingest and %0d egress lines", name, in_lines, out_lines));
    $display("case %s: %0d ingest beats, %0d egress beats", name, in_lines, out_lines);
  endtask

  // ================================================================ ingest driver
  int in_next        = 0;
  int in_stop        = 0;
  int in_jump        = -1;
  int in_gap_percent = 0;
  int in_gap_hold    = 0;
  bit in_taken       = 1'b0;

  function automatic bit ingest_gap();
    if (in_gap_hold > 0) begin
      in_gap_hold--;
      return 1'b1;
    end
    if (in_gap_percent == 0)
      return 1'b0;
    if (draw(STREAM_INGEST) % 1000 == 0) begin
      in_gap_hold = 50 + draw(STREAM_INGEST) % 250;
      return 1'b1;
    end
    return (draw(STREAM_INGEST) % 100) < in_gap_percent;
  endfunction

  // A beat once offered stays until taken, except at a jump to a new stream.
  always @(negedge clk) begin : ingest_driver
    bit offer;
    if (in_jump >= 0) begin
      in_next = in_jump;
      in_jump = -1;
      offer   = in_next < in_stop;
    end else if (in_valid && !in_taken) begin
      offer = 1'b1;
    end else begin
      offer = in_next < in_stop && !ingest_gap();
    end

    if (offer) begin
      in_valid <= 1'b1;
      in_last  <= in_mem[in_next][96];
      in_data  <= in_mem[in_next][95:0];
    end else begin
      in_valid <= 1'b0;
      in_last  <= draw(STREAM_JUNK) % 2 == 1;
      in_data  <= {draw(STREAM_JUNK), draw(STREAM_JUNK), draw(STREAM_JUNK)};
    end
  end

  // ================================================================ egress driver
  int out_ready_percent = 100;
  int out_stall_hold    = 0;

  always @(negedge clk) begin : egress_driver
    if (out_stall_hold > 0) begin
      out_stall_hold--;
      out_ready <= 1'b0;
    end else if (out_ready_percent >= 100) begin
      out_ready <= 1'b1;
    end else if (draw(STREAM_EGRESS) % 1500 == 0) begin
      out_stall_hold = 100 + draw(STREAM_EGRESS) % 500;
      out_ready <= 1'b0;
    end else begin
      out_ready <= (draw(STREAM_EGRESS) % 100) < out_ready_percent;
    end
  end

  // ================================================================ port monitor
  // core reset tracking
  int  core_low_edges  = 0;
  int  core_high_edges = 0;
  bit  core_long_pulse = 1'b1;
  bit  core_quiet      = 1'b0;
  int  core_depth      = RST_CORE_DEPTH + 1;
  bit  core_started    = 1'b0;
  bit  core_resetting  = 1'b1;

  // distributor model
  int  tile_beat       = 0;
  bit  dropping        = 1'b0;
  bit  loaded          = 1'b0;
  int  delivery_wait   = 0;
  int  in_accepted     = 0;
  int  tiles_started   = 0;
  int  tiles_loaded    = 0;
  int  tiles_abandoned = 0;
  int  load_end_cycle  = 0;
  int  tile_start_cycle [64];

  // egress model
  int  out_next        = 0;
  int  out_stop        = 0;
  int  out_beat        = 0;
  int  tiles_done      = 0;
  int  tile_end_cycle  [64];
  bit  last_valid      = 1'b0;
  bit  last_ready      = 1'b0;
  bit  last_out_last   = 1'b0;
  logic [127:0] last_out_data = '0;

  // core-side register model
  bit      [3:0] error_model   = '0;
  realtime       error_changed [4] = '{0.0, 0.0, 0.0, 0.0};
  bit            busy_model    = 1'b0;
  realtime       busy_changed  = 0.0;
  realtime       valid_changed = 0.0;
  realtime       tiles_changed = 0.0;

  function automatic void set_core_error(input int bit_index);
    if (!error_model[bit_index]) begin
      error_model[bit_index]   = 1'b1;
      error_changed[bit_index] = $realtime;
    end
  endfunction

  function automatic void set_busy(input bit value);
    if (busy_model != value) begin
      busy_model   = value;
      busy_changed = $realtime;
    end
  endfunction

  function automatic string lane_report(input logic [127:0] got, input logic [127:0] want);
    string text;
    text = "";
    for (int lane = 0; lane < LANES; lane++)
      if (got[16*lane +: 16] !== want[16*lane +: 16])
        text = {text, $sformatf(" lane %0d %h/%h", lane, got[16*lane +: 16], want[16*lane +: 16])};
    return text;
  endfunction

  function automatic bit kernel_symmetric(input logic [95:0] beat);
    for (int tap = 0; tap < RADIUS; tap++)
      if (beat[8*tap +: 8] != beat[8*(KERNEL_TAPS-1-tap) +: 8])
        return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge clk) begin : port_monitor
    cycle++;
    if (cycle > watchdog)
      fail($sformatf("watchdog after %0d cycles", watchdog));

    // ---------------------------------------------------------- core reset
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges == 1) begin
        tile_beat     = 0;
        dropping      = 1'b0;
        delivery_wait = 0;
        set_busy(1'b0);
        for (int b = IN_LAST_EARLY; b <= KERNEL_ASYMMETRIC; b++)
          if (error_model[b]) begin
            error_model[b]   = 1'b0;
            error_changed[b] = $realtime;
          end
        valid_changed = $realtime;
        tiles_changed = $realtime;
      end
      if (core_low_edges == RST_CORE_DEPTH) begin
        loaded   = 1'b0;
        out_beat = 0;
      end
    end else begin
      if (core_high_edges == 0) begin
        core_started    = 1'b1;
        core_depth      = RST_CORE_DEPTH;
        core_long_pulse = core_low_edges >= RST_CORE_DEPTH;
        valid_changed   = $realtime + STALE_RING * RING_PERIOD_NS;
      end
      core_high_edges = core_high_edges < 1000000 ? core_high_edges + 1 : core_high_edges;
      core_low_edges  = 0;
    end
    core_quiet     = (!rst_n && core_low_edges >= core_depth) ||
                     (rst_n && core_long_pulse && core_high_edges <= RST_CORE_DEPTH);
    core_resetting = !rst_n || (core_long_pulse && core_high_edges <= RST_CORE_DEPTH);

    // Outputs are judged from the edge on which the domain resets. The
    // reset held from time zero has no falling edge to count from, so the
    // outputs are judged one edge later, once the reset values show.
    if (rst_n || core_low_edges >= core_depth) begin
      if (in_ready !== 1'b0 && in_ready !== 1'b1)
        fail("in_ready unknown");
      if (out_valid !== 1'b0 && out_valid !== 1'b1)
        fail("out_valid unknown");
    end
    if (core_quiet && (in_ready !== 1'b0 || out_valid !== 1'b0))
      fail($sformatf("in_ready %b, out_valid %b in core reset, edge %0d after rst_n %s",
                     in_ready, out_valid, rst_n ? core_high_edges : core_low_edges,
                     rst_n ? "rose" : "fell"));

    // ---------------------------------------------------------- ingest
    in_taken = in_valid === 1'b1 && in_ready === 1'b1;
    if (in_taken)
      in_next++;

    if (!core_resetting) begin
      if (loaded && in_ready === 1'b1)
        fail($sformatf("in_ready high while tile %0d is still in the block", tiles_loaded - 1));
      if (!dropping && ((tile_beat >= 1 && tile_beat < KERNEL_BEATS) ||
                        (tile_beat > KERNEL_BEATS && tile_beat < TILE_BEATS)) && in_ready !== 1'b1)
        fail($sformatf("in_ready low inside the load after beat %0d", tile_beat));
      if (!dropping && tile_beat == KERNEL_BEATS && in_ready !== 1'b1) begin
        delivery_wait++;
        if (delivery_wait > DELIVERY_LIMIT)
          fail($sformatf("kernel delivery holds in_ready low over %0d cycles", DELIVERY_LIMIT));
      end

      if (in_taken) begin
        in_accepted++;
        if (dropping) begin
          if (in_last)
            dropping = 1'b0;
        end else begin
          tile_beat++;
          if (tile_beat == 1) begin
            tile_start_cycle[tiles_started % 64] = cycle;
            tiles_started++;
            set_busy(1'b1);
          end
          if (tile_beat <= KERNEL_BEATS && !kernel_symmetric(in_data))
            set_core_error(KERNEL_ASYMMETRIC);
          if (tile_beat == KERNEL_BEATS)
            delivery_wait = 0;
          if (tile_beat < TILE_BEATS && in_last) begin
            set_core_error(IN_LAST_EARLY);
            tiles_abandoned++;
            tile_beat = 0;
            set_busy(1'b0);
          end else if (tile_beat == TILE_BEATS) begin
            if (!in_last) begin
              set_core_error(IN_LAST_MISSING);
              dropping = 1'b1;
            end
            tile_beat      = 0;
            loaded         = 1'b1;
            load_end_cycle = cycle;
            tiles_loaded++;
          end
        end
      end
    end

    // ---------------------------------------------------------- egress
    if (rst_n && !core_resetting) begin
      if (out_valid === 1'b1 && !loaded)
        fail("out_valid high with no tile loaded");
      if (last_valid && !last_ready) begin
        if (out_valid !== 1'b1)
          fail($sformatf("out_valid dropped without a transfer at egress beat %0d", out_next));
        if (out_data !== last_out_data || out_last !== last_out_last)
          fail($sformatf("out_data or out_last changed while stalled at egress beat %0d", out_next));
      end
    end

    // Before the first release the state is unknown, and the reset check
    // above judges out_valid.
    if (core_started && out_valid === 1'b1 && out_ready === 1'b1) begin
      if (out_next >= out_stop)
        fail($sformatf("egress beat beyond the %0d expected", out_stop));
      if (out_data !== out_mem[out_next][127:0])
        fail($sformatf("egress beat %0d (tile %0d, row %0d, beat %0d) differs, got/want:%s",
                       out_next, out_next / PIXEL_BEATS, out_beat / 16, out_beat % 16,
                       lane_report(out_data, out_mem[out_next][127:0])));
      if (out_last !== (out_beat == PIXEL_BEATS - 1))
        fail($sformatf("out_last %b on beat %0d of a tile", out_last, out_beat + 1));
      out_next++;
      out_beat++;
      if (out_beat == PIXEL_BEATS) begin
        out_beat = 0;
        loaded   = 1'b0;
        tile_end_cycle[tiles_done % 64] = cycle;
        tiles_done++;
        tiles_changed = $realtime;
        if (tile_beat == 0)
          set_busy(1'b0);
      end
    end

    last_valid    = out_valid === 1'b1;
    last_ready    = out_ready === 1'b1;
    last_out_data = out_data;
    last_out_last = out_last;
  end

  // ================================================================ ring driver
  bit [8:0] ring_queue [$];
  int       ring_gap_max = 0;

  // Idle cycles carry a random byte, so a node that ignores valid sees
  // headers that are not there.
  always @(negedge ring_clk) begin : ring_driver
    bit [8:0] item;
    item = 9'h000;
    if (ring_queue.size() != 0)
      item = ring_queue.pop_front();
    ring_in_valid <= item[8];
    ring_in_data  <= item[8] ? item[7:0] : 8'(draw(STREAM_JUNK));
  end

  // ================================================================ ring monitor
  // Every byte taken at ring_in is expected at ring_out exactly RING_LATENCY
  // edges later, unchanged unless a node answers a read with it.
  int       ring_low_edges  = 0;
  int       ring_high_edges = 0;
  int       ring_depth      = RST_RING_DEPTH + 1;
  bit       history_valid [16];
  bit [7:0] history_byte  [16];
  bit       history_read  [16];
  bit       history_final [16];
  int       parse_state     = 0;
  bit [7:0] parse_header    = '0;
  int       ring_returned   = 0;
  bit [7:0] ring_answer     = '0;
  int       ring_checked    = 0;

  initial begin
    for (int slot = 0; slot < 16; slot++) begin
      history_valid[slot] = 1'b0;
      history_byte[slot]  = '0;
      history_read[slot]  = 1'b0;
      history_final[slot] = 1'b0;
    end
  end

  always @(posedge ring_clk) begin : ring_monitor
    int slot;
    bit taken;
    ring_edge++;

    if (!ring_rst_n) begin
      ring_low_edges++;
      ring_high_edges = 0;
      if (ring_low_edges == 1) begin
        for (int entry = 0; entry < 16; entry++)
          history_valid[entry] = 1'b0;
        parse_state = 0;
      end
    end else begin
      if (ring_high_edges == 0)
        ring_depth = RST_RING_DEPTH;
      ring_high_edges = ring_high_edges < 1000000 ? ring_high_edges + 1 : ring_high_edges;
      ring_low_edges  = 0;
    end

    // leaving bytes
    slot = (ring_edge - RING_LATENCY) & 15;
    if (ring_rst_n || ring_low_edges >= ring_depth) begin
      if (ring_out_valid !== history_valid[slot])
        fail($sformatf("ring_out_valid %b where %b is due, edge %0d after ring_rst_n %s",
                       ring_out_valid, history_valid[slot], ring_rst_n ? ring_high_edges : ring_low_edges,
                       ring_rst_n ? "rose" : "fell"));
      if (history_valid[slot]) begin
        ring_checked++;
        if (history_read[slot]) begin
          if (ring_out_data[7] !== history_byte[slot][7] || $isunknown(ring_out_data))
            fail($sformatf("read answer %h after data byte %h", ring_out_data, history_byte[slot]));
        end else if (ring_out_data !== history_byte[slot]) begin
          fail($sformatf("ring byte %h left as %h", history_byte[slot], ring_out_data));
        end
        if (history_final[slot]) begin
          ring_answer = ring_out_data;
          ring_returned++;
        end
      end
    end

    // entering bytes
    slot  = ring_edge & 15;
    taken = ring_rst_n && ring_high_edges > RST_RING_DEPTH && ring_in_valid;
    history_valid[slot] = taken;
    history_byte[slot]  = ring_in_data;
    history_read[slot]  = 1'b0;
    history_final[slot] = 1'b0;
    if (taken) begin
      if (ring_in_data[7]) begin
        parse_state  = 1;
        parse_header = ring_in_data;
      end else if (parse_state == 1) begin
        parse_state = 2;
      end else if (parse_state == 2) begin
        history_final[slot] = 1'b1;
        history_read[slot]  = !parse_header[6] && parse_header[5:4] == 2'b00 && int'(parse_header[3:0]) <= PARTITIONS;
        parse_state = 0;
      end
    end
  end

  // ================================================================ ring access
  bit [6:0] iter_model    = ITER_COUNT_RESET;
  bit       refused_model = 1'b0;

  task automatic ring_push(input bit [7:0] value);
    int gaps;
    gaps = ring_gap_max > 0 ? int'(draw(STREAM_RING) % (ring_gap_max + 1)) : 0;
    repeat (gaps) ring_queue.push_back(9'h000);
    ring_queue.push_back({1'b1, value});
  endtask

  task automatic ring_wait_returned(input int target);
    int waited;
    waited = 0;
    while (ring_returned < target) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 60 * (ring_gap_max + 1) + 40)
        fail($sformatf("ring frame %0d did not return", target));
    end
  endtask

  task automatic ring_access(input bit write, input int node, input int address, input int data,
                             output bit [6:0] value);
    int target;
    align_ring();
    target = ring_returned + 1;
    ring_push({1'b1, write, 2'b00, 4'(node)});
    ring_push({1'b0, 7'(address)});
    ring_push({1'b0, 7'(data)});
    ring_wait_returned(target);
    value = ring_answer[6:0];
  endtask

  task automatic ring_write(input int node, input int address, input int data);
    bit [6:0] echo;
    ring_access(1'b1, node, address, data, echo);
    if (echo != 7'(data))
      fail($sformatf("write data %h to node %0d address %h came back as %h", data, node, address, echo));
    if (node == 0 && address == ADDR_ITER_COUNT) begin
      if (data >= 1 && data <= 16)
        iter_model = 7'(data);
      else
        refused_model = 1'b1;
    end
    if (node == 0 && address == ADDR_ERROR && data[COUNT_REFUSED])
      refused_model = 1'b0;
  endtask

  task automatic ring_read(input int node, input int address, output bit [6:0] value);
    // The data byte carries a pattern, so a node that forgets to answer shows.
    ring_access(1'b0, node, address, 'h55, value);
  endtask

  task automatic expect_register(input int node, input int address, input int expected, input string name);
    bit [6:0] value;
    ring_read(node, address, value);
    if (value != 7'(expected))
      fail($sformatf("node %0d %s reads %h, expected %h", node, name, value, 7'(expected)));
  endtask

  task automatic set_iter_count(input int count);
    bit [6:0] error;
    ring_write(0, ADDR_ITER_COUNT, count);
    expect_register(0, ADDR_ITER_COUNT, int'(iter_model), "ITER_COUNT");
    ring_read(0, ADDR_ERROR, error);
    if (error[COUNT_REFUSED] != refused_model)
      fail($sformatf("count_refused %b after writing %0d to ITER_COUNT", error[COUNT_REFUSED], count));
  endtask

  // Checks STATUS, ERROR and TILES against the models. A core-side bit is
  // judged only when its model has not changed within the lag window.
  bit  tiles_rebase = 1'b0;
  int  tiles_offset = 0;

  task automatic check_core_registers(input string where);
    realtime  start;
    bit [6:0] status;
    bit [6:0] error;
    bit [6:0] tiles;
    start = $realtime;
    ring_read(0, ADDR_STATUS, status);
    ring_read(0, ADDR_ERROR, error);
    ring_read(0, ADDR_TILES, tiles);

    if (status[6:2] != 0)
      fail($sformatf("%s: STATUS unused bits %h", where, status));
    if (start - busy_changed > stale_ns() && status[0] != busy_model)
      fail($sformatf("%s: STATUS busy %b, expected %b", where, status[0], busy_model));
    if (start - valid_changed > stale_ns() && status[1] != 1'b1)
      fail($sformatf("%s: STATUS count_valid low", where));

    if (error[6:4] != 0)
      fail($sformatf("%s: ERROR unused bits %h", where, error));
    if (error[COUNT_REFUSED] != refused_model)
      fail($sformatf("%s: ERROR count_refused %b, expected %b", where, error[COUNT_REFUSED], refused_model));
    for (int b = IN_LAST_EARLY; b <= KERNEL_ASYMMETRIC; b++)
      if (start - error_changed[b] > stale_ns() && error[b] != error_model[b])
        fail($sformatf("%s: ERROR bit %0d reads %b, expected %b", where, b, error[b], error_model[b]));

    if (start - tiles_changed > stale_ns()) begin
      if (tiles_rebase) begin
        tiles_offset = int'(tiles) - tiles_done;
        tiles_rebase = 1'b0;
      end else if (tiles != 7'(tiles_done + tiles_offset)) begin
        fail($sformatf("%s: TILES reads %0d, expected %0d", where, tiles, 7'(tiles_done + tiles_offset)));
      end
    end
  endtask

  // ================================================================ stream control
  task automatic stream(input int first_line, input int stop_line, input int first_out, input int stop_out);
    align_clk();
    out_next = first_out;
    out_stop = stop_out;
    in_stop  = stop_line;
    in_jump  = first_line;
    wait (in_jump < 0);
    align_clk();
  endtask

  task automatic wait_egress(input int stop);
    wait (out_next >= stop);
    align_clk();
  endtask

  task automatic wait_ingest(input int line);
    wait (in_next >= line);
    align_clk();
  endtask

  // The block must be idle, with in_ready high, once the last tile has left.
  task automatic drain(input string where);
    step = {where, " drain"};
    wait_cycles(200);
    if (out_valid !== 1'b0)
      fail($sformatf("%s: out_valid high after the last expected beat", where));
    if (in_next < in_stop)
      fail($sformatf("%s: %0d ingest beats never taken", where, in_stop - in_next));
    if (in_ready !== 1'b1)
      fail($sformatf("%s: in_ready low with the block idle", where));
  endtask

  // ================================================================ resets
  // rst_n falls and rises a quarter period after a rising edge, with setup met.
  task automatic core_reset_pulse(input int low_cycles, input int next_line, input int next_stop,
                                  input int next_out, input int next_out_stop);
    realtime released;
    int      accepted_before;
    align_clk();
    rst_n = 1'b0;
    wait_cycles(low_cycles);
    in_stop         = next_stop;
    in_jump         = next_line;
    out_next        = next_out;
    out_stop        = next_out_stop;
    tiles_rebase    = 1'b1;
    accepted_before = in_accepted;
    rst_n           = 1'b1;
    released        = $realtime;

    // A tile offered from the first cycle after release must be taken once
    // the ring's registers have reached the core.
    if (next_line < next_stop) begin
      while (in_accepted == accepted_before) begin
        @(posedge clk);
        if ($realtime - released > STALE_RING * RING_PERIOD_NS + (RST_CORE_DEPTH + 16) * period_ns)
          fail("in_ready still low 24 ring periods after a core reset");
      end
      $display("first beat after core reset taken %0.1f ns after release", $realtime - released);
    end
    align_clk();
  endtask

  task automatic ring_reset_pulse(input int low_cycles);
    align_ring();
    ring_rst_n = 1'b0;
    ring_queue.delete();
    wait_ring(low_cycles);
    ring_rst_n    = 1'b1;
    iter_model    = ITER_COUNT_RESET;
    refused_model = 1'b0;
  endtask

  task automatic start_run();
    step = "reset";
    wait_ring(8);
    ring_rst_n = 1'b1;
    wait_ring(4);
    align_clk();
    rst_n = 1'b1;
    wait_ring(RST_RING_DEPTH + 4);
  endtask

  // ================================================================ figures
  task automatic report_cycles(input int first_tile, input int last_tile);
    $display("FIGURE cycles %0d", tile_end_cycle[last_tile % 64] - tile_start_cycle[first_tile % 64]);
  endtask

  // ================================================================ runs
  task automatic run_workload();
    int tile_cycles;
    watchdog = 90000;
    load_case("workload");
    step = "workload";
    expect_register(0, ADDR_ITER_COUNT, int'(ITER_COUNT_RESET), "ITER_COUNT");
    wait_stale();
    stream(0, in_lines, 0, out_lines);
    wait_egress(out_lines);
    tile_cycles = tile_end_cycle[0] - tile_start_cycle[0];
    $display("FIGURE tile_cycles %0d", tile_cycles);
    $display("tile 2 took %0d cycles", tile_end_cycle[1] - tile_start_cycle[1]);
    report_cycles(0, tiles_done - 1);
    if (tile_cycles > TILE_LIMIT)
      fail($sformatf("tile took %0d cycles, above %0d", tile_cycles, TILE_LIMIT));
    drain("workload");
    wait_stale();
    check_core_registers("after workload");
  endtask

  task automatic run_stalls();
    watchdog          = 90000;
    in_gap_percent    = 30;
    out_ready_percent = 55;
    ring_gap_max      = 2;
    load_case("stalls");
    step = "stalls";
    set_iter_count(2);
    wait_stale();
    stream(0, in_lines, 0, out_lines);
    wait (tiles_loaded == 1);
    wait_stale();
    check_core_registers("stalls, iterating");
    wait_egress(out_lines);
    report_cycles(0, 0);
    drain("stalls");
    wait_stale();
    check_core_registers("after stalls");
  endtask

  bit fork_done = 1'b0;

  task automatic run_core_reset();
    fork_done = 1'b0;
    watchdog = 300000;
    load_case("short");
    step = "core_reset setup";
    set_iter_count(1);
    ring_write(3, ADDR_SCRATCH, 'h5C);
    wait_stale();
    check_core_registers("before core reset");

    // reset in the middle of the pixel load, with ring traffic alongside
    step = "core reset mid-load";
    stream(0, TILE_BEATS, 0, 0);
    wait_ingest(1500);
    fork
      begin : ring_traffic
        while (!fork_done) begin
          expect_register(0, ADDR_ITER_COUNT, 1, "ITER_COUNT");
          expect_register(3, ADDR_SCRATCH, 'h5C, "SCRATCH");
        end
      end
      begin
        core_reset_pulse(12, TILE_BEATS, 2 * TILE_BEATS, PIXEL_BEATS, 2 * PIXEL_BEATS);
        fork_done = 1'b1;
      end
    join
    step = "tile 2 after core reset";
    wait_egress(2 * PIXEL_BEATS);
    drain("tile 2 after core reset");
    expect_register(0, ADDR_ITER_COUNT, 1, "ITER_COUNT after core reset");
    expect_register(3, ADDR_SCRATCH, 'h5C, "SCRATCH after core reset");
    wait_stale();
    check_core_registers("after tile 2");

    // reset in the middle of the unload, then a good tile
    step = "core reset mid-unload";
    stream(0, TILE_BEATS, 0, PIXEL_BEATS);
    wait_egress(2000);
    core_reset_pulse(12, TILE_BEATS, 2 * TILE_BEATS, PIXEL_BEATS, 2 * PIXEL_BEATS);
    step = "tile 2 after second core reset";
    wait_egress(2 * PIXEL_BEATS);
    report_cycles(tiles_started - 1, tiles_done - 1);
    drain("tile 2 after second core reset");
    expect_register(0, ADDR_ITER_COUNT, 1, "ITER_COUNT after core reset");
    wait_stale();
    check_core_registers("after second core reset");

    // A reset in the middle of each halo phase, each followed by a whole
    // tile, so that halo state that a reset leaves behind shows in the tile
    // after it (interface, sections 2.2 and 7.6). The across phase is hit on
    // two cycles in a row, once on each half-word of a link beat.
    load_case("stalls");
    set_iter_count(2);
    wait_stale();
    for (int shot = 0; shot < HALO_SHOTS; shot++) begin
      int loads;
      step = $sformatf("core reset %0d cycles after the load", HALO_OFFSET[shot]);
      loads = tiles_loaded;
      stream(0, TILE_BEATS, 0, 0);
      wait (tiles_loaded == loads + 1);
      wait (cycle >= load_end_cycle + HALO_OFFSET[shot]);
      core_reset_pulse(12, 0, TILE_BEATS, 0, PIXEL_BEATS);
      wait_egress(PIXEL_BEATS);
      drain($sformatf("tile after a core reset %0d cycles after the load", HALO_OFFSET[shot]));
    end
    wait_stale();
    check_core_registers("after resets in the halo exchange");
  endtask

  task automatic run_ring_reset();
    int target;
    watchdog = 90000;
    load_case("short");
    step = "ring_reset setup";
    set_iter_count(1);
    for (int node = 1; node <= PARTITIONS; node++)
      ring_write(node, ADDR_SCRATCH, 'h40 + node);
    set_iter_count(0);
    wait_stale();

    // tile at one iteration, ring reset while it iterates
    step = "ring reset mid-frame";
    stream(0, TILE_BEATS, 0, PIXEL_BEATS);
    wait (tiles_loaded == 1);
    align_ring();
    ring_queue.push_back({1'b1, 8'hC0});
    ring_queue.push_back({1'b1, 8'h00});
    repeat (2) @(posedge ring_clk);
    #(RING_PERIOD_NS / 4.0);
    ring_rst_n = 1'b0;
    ring_queue.push_back({1'b1, 8'h09});
    wait_ring(8);
    ring_rst_n    = 1'b1;
    iter_model    = ITER_COUNT_RESET;
    refused_model = 1'b0;

    // first byte on edge RST_RING_DEPTH + 1 is taken
    step = "frame on the first edge after ring reset";
    wait_ring(RST_RING_DEPTH);
    target = ring_returned + 1;
    ring_queue.push_back({1'b1, 8'hC0 | 8'(PARTITIONS)});
    ring_queue.push_back({1'b1, 8'(ADDR_SCRATCH)});
    ring_queue.push_back({1'b1, 8'h2A});
    ring_wait_returned(target);

    step = "ring registers after ring reset";
    expect_register(0, ADDR_ITER_COUNT, int'(ITER_COUNT_RESET), "ITER_COUNT");
    expect_register(0, ADDR_ID, int'(BLOCK_ID), "ID");
    for (int node = 1; node < PARTITIONS; node++)
      expect_register(node, ADDR_SCRATCH, 0, "SCRATCH");
    expect_register(PARTITIONS, ADDR_SCRATCH, 'h2A, "SCRATCH written on the first edge");
    for (int node = 1; node <= PARTITIONS; node++)
      expect_register(node, ADDR_POSITION, node - 1, "POSITION");
    wait_stale();
    check_core_registers("after ring reset, tile running");
    if (tiles_done != 0)
      fail("tile finished before the ring checks, so they ran with no tile in progress");

    step = "tile across ring reset";
    wait_egress(PIXEL_BEATS);
    drain("tile across ring reset");

    // STATUS at the end of the ring warm-up, with the core holding a count.
    // A read whose data byte enters on edge RST_RING_DEPTH + 4 must still
    // return the reset value (interface, section 5.3). Each release lands
    // about two ring periods later in the core's transfer cycle than the
    // one before, so the tries cover a whole cycle of 24 ring periods.
    step = "STATUS on the last edge of the ring warm-up";
    for (int attempt = 0; attempt < WARMUP_TRIES; attempt++) begin
      ring_reset_pulse(8);
      wait_ring(RST_RING_DEPTH + 1);
      target = ring_returned + 1;
      ring_queue.push_back({1'b1, 8'h80});
      ring_queue.push_back({1'b1, 8'(ADDR_STATUS)});
      ring_queue.push_back({1'b1, 8'h55});
      ring_wait_returned(target);
      if (ring_answer[6:0] != 7'd0)
        fail($sformatf("STATUS reads %h on edge %0d after ring reset, try %0d, before the warm-up ends",
                       ring_answer[6:0], RST_RING_DEPTH + 4, attempt));
      wait_ring(3);
    end
    wait_stale();
    check_core_registers("after the warm-up reads");

    // a byte one edge early is dropped, so the rest of its frame is ignored
    step = "frame one edge early";
    ring_reset_pulse(8);
    wait_ring(RST_RING_DEPTH - 1);
    ring_queue.push_back({1'b1, 8'hC0 | 8'(PARTITIONS)});
    ring_queue.push_back({1'b1, 8'(ADDR_SCRATCH)});
    ring_queue.push_back({1'b1, 8'h15});
    wait_ring(20);
    expect_register(PARTITIONS, ADDR_SCRATCH, 0, "SCRATCH after a frame one edge early");
    expect_register(0, ADDR_ITER_COUNT, int'(ITER_COUNT_RESET), "ITER_COUNT");

    // the next tile runs at the ring's reset count
    step = "tile at the ring's reset count";
    load_case("workload");
    wait_stale();
    stream(TILE_BEATS, 2 * TILE_BEATS, PIXEL_BEATS, 2 * PIXEL_BEATS);
    wait_egress(2 * PIXEL_BEATS);
    report_cycles(tiles_started - 1, tiles_done - 1);
    drain("tile at the ring's reset count");
    wait_stale();
    check_core_registers("after ring reset");
  endtask

  task automatic run_framing();
    watchdog = 120000;
    load_case("framing");
    if (in_lines != FRAMING_LINES)
      fail($sformatf("case framing has %0d beats, not the %0d of its layout", in_lines, FRAMING_LINES));
    step = "framing";
    set_iter_count(1);
    wait_stale();
    stream(0, in_lines, 0, out_lines);

    step = "framing, early in_last";
    wait (error_model[IN_LAST_EARLY]);
    wait_stale();
    check_core_registers("after early in_last");
    step = "framing, missing in_last";
    wait (error_model[IN_LAST_MISSING]);
    wait_stale();
    check_core_registers("after missing in_last");

    step = "framing, tiles B to D";
    wait_egress(out_lines);
    report_cycles(0, tiles_done - 1);
    drain("framing");
    if (error_model[3:1] != 3'b011 || tiles_abandoned != 1)
      fail("case framing does not hold one early and one missing in_last");
    wait_stale();
    check_core_registers("after framing");

    // the core's bits are read-only, and only a core reset clears them
    ring_write(0, ADDR_ERROR, 'h0F);
    wait_stale();
    check_core_registers("after writing ERROR");

    // A core reset also cancels the drop that a missing in_last leaves
    // pending, so tile D after it is taken whole.
    step = "core reset with a drop pending";
    stream(FRAMING_C, FRAMING_C + TILE_BEATS, 0, 0);
    wait (dropping);
    wait_cycles(100);
    core_reset_pulse(12, FRAMING_D, FRAMING_D + TILE_BEATS, 2 * PIXEL_BEATS, 3 * PIXEL_BEATS);
    wait_egress(3 * PIXEL_BEATS);
    drain("tile D after core reset");
    wait_stale();
    check_core_registers("after core reset");
  endtask

  task automatic run_kernels();
    watchdog = 60000;
    load_case("kernels");
    step = "kernels";
    set_iter_count(2);
    wait_stale();
    stream(0, in_lines, 0, out_lines);
    wait (tiles_loaded == 1);
    if (!error_model[KERNEL_ASYMMETRIC])
      fail("case kernels has no asymmetric kernel");
    wait_stale();
    check_core_registers("kernels, iterating");
    wait_egress(out_lines);
    report_cycles(0, 0);
    drain("kernels");
    wait_stale();
    check_core_registers("after kernels");
    core_reset_pulse(12, 0, 0, 0, 0);
    wait_stale();
    check_core_registers("after core reset");
  endtask

  task automatic run_edges();
    watchdog = 60000;
    load_case("edges");
    step = "edges";
    set_iter_count(3);
    wait_stale();
    stream(0, in_lines, 0, out_lines);
    wait_egress(out_lines);
    report_cycles(0, 0);
    drain("edges");
    wait_stale();
    check_core_registers("after edges");
  endtask

  task automatic run_iters();
    watchdog = 180000;
    load_case("iters1");
    step = "iters1";
    set_iter_count(1);
    wait_stale();
    stream(0, in_lines, 0, out_lines);
    wait_egress(out_lines);
    drain("iters1");

    load_case("iters16");
    step = "iters16";
    set_iter_count(16);
    wait_stale();
    stream(0, in_lines, 0, out_lines);
    wait (tiles_loaded == 2);
    wait_stale();
    check_core_registers("iters16, iterating");
    wait_egress(out_lines);
    report_cycles(0, tiles_done - 1);
    drain("iters16");
    wait_stale();
    check_core_registers("after iters");
  endtask

  task automatic run_count();
    watchdog = 90000;
    load_case("count");
    step = "count";
    set_iter_count(2);
    wait_stale();
    stream(0, in_lines, 0, out_lines);

    // tile 1 has captured 2, so these writes reach only tile 2
    wait (tiles_started == 1);
    step = "count writes during tile 1";
    set_iter_count(16);
    set_iter_count(17);
    ring_write(0, ADDR_ERROR, 'h00);
    expect_register(0, ADDR_ERROR, 'h01, "ERROR after writing 0");
    ring_write(0, ADDR_ERROR, 'h0E);
    expect_register(0, ADDR_ERROR, 'h01, "ERROR after writing the core bits");
    ring_write(0, ADDR_ERROR, 'h01);
    expect_register(0, ADDR_ERROR, 'h00, "ERROR after clearing count_refused");
    set_iter_count(0);
    set_iter_count(127);
    ring_write(0, ADDR_ERROR, 'h01);
    set_iter_count(1);
    set_iter_count(3);
    if (tiles_done != 0)
      fail("tile 1 finished before the count writes did, so they did not overlap it");

    step = "count, two tiles";
    wait_egress(out_lines);
    report_cycles(0, tiles_done - 1);
    drain("count");
    wait_stale();
    check_core_registers("after count");
  endtask

  task automatic run_ring();
    int       unknown_address [4] = '{'h05, 'h10, 'h44, 'h7F};
    bit [6:0] value;
    bit [6:0] pattern [PARTITIONS+1];
    int       target;
    watchdog = 90000;
    step = "ring reset values";
    expect_register(0, ADDR_ID, int'(BLOCK_ID), "ID");
    expect_register(0, ADDR_ITER_COUNT, int'(ITER_COUNT_RESET), "ITER_COUNT");
    expect_register(0, ADDR_ERROR, 0, "ERROR");
    expect_register(0, ADDR_TILES, 0, "TILES");
    for (int node = 1; node <= PARTITIONS; node++) begin
      expect_register(node, ADDR_POSITION, node - 1, "POSITION");
      expect_register(node, ADDR_SCRATCH, 0, "SCRATCH");
    end
    wait_stale();
    expect_register(0, ADDR_STATUS, 'h02, "STATUS");

    // scratch in every node, no two alike
    step = "SCRATCH";
    for (int node = 1; node <= PARTITIONS; node++) begin
      pattern[node] = 7'(node * 37 + 5);
      ring_write(node, ADDR_SCRATCH, int'(pattern[node]));
    end
    for (int node = 1; node <= PARTITIONS; node++)
      expect_register(node, ADDR_SCRATCH, int'(pattern[node]), "SCRATCH");

    // idle gaps inside frames
    step = "SCRATCH with idle gaps";
    ring_gap_max = 4;
    for (int node = PARTITIONS; node >= 1; node--) begin
      pattern[node] = ~pattern[node];
      ring_write(node, ADDR_SCRATCH, int'(pattern[node]));
    end
    for (int node = 1; node <= PARTITIONS; node++)
      expect_register(node, ADDR_SCRATCH, int'(pattern[node]), "SCRATCH");
    ring_gap_max = 0;

    // frames back to back
    step = "frames back to back";
    align_ring();
    target = ring_returned + PARTITIONS;
    for (int node = 1; node <= PARTITIONS; node++) begin
      pattern[node] = 7'(node * 11);
      ring_push({2'b11, 2'b00, 4'(node)});
      ring_push({1'b0, 7'(ADDR_SCRATCH)});
      ring_push({1'b0, pattern[node]});
    end
    ring_wait_returned(target);
    for (int node = 1; node <= PARTITIONS; node++)
      expect_register(node, ADDR_SCRATCH, int'(pattern[node]), "SCRATCH after back-to-back writes");

    // unknown addresses read 0 and keep nothing
    step = "unknown addresses";
    foreach (unknown_address[index]) begin
      ring_write(0, unknown_address[index], 'h3C);
      expect_register(0, unknown_address[index], 0, $sformatf("address %h", unknown_address[index]));
    end
    for (int node = 1; node <= PARTITIONS; node++) begin
      ring_write(node, 2, 'h3C);
      expect_register(node, 2, 0, "address 02");
      ring_write(node, 'h41, 'h2B);
      expect_register(node, 'h41, 0, "address 41");
      expect_register(node, ADDR_SCRATCH, int'(pattern[node]), "SCRATCH after writes elsewhere");
    end
    expect_register(0, ADDR_ITER_COUNT, int'(ITER_COUNT_RESET), "ITER_COUNT after writes elsewhere");

    // read-only registers
    step = "read-only registers";
    ring_write(0, ADDR_ID, 'h11);
    expect_register(0, ADDR_ID, int'(BLOCK_ID), "ID after a write");
    ring_write(0, ADDR_STATUS, 'h7D);
    ring_write(0, ADDR_TILES, 'h22);
    wait_stale();
    expect_register(0, ADDR_STATUS, 'h02, "STATUS after a write");
    expect_register(0, ADDR_TILES, 0, "TILES after a write");
    for (int node = 1; node <= PARTITIONS; node++) begin
      ring_write(node, ADDR_POSITION, 'h7F);
      expect_register(node, ADDR_POSITION, node - 1, "POSITION after a write");
    end

    // ITER_COUNT read and write
    step = "ITER_COUNT";
    set_iter_count(9);
    set_iter_count(int'(ITER_COUNT_RESET));

    // frames for no node pass untouched
    step = "frames for no node";
    for (int node = PARTITIONS + 1; node < 16; node++) begin
      ring_access(1'b0, node, ADDR_SCRATCH, 'h2D, value);
      if (value != 7'h2D)
        fail($sformatf("read for node %0d answered %h", node, value));
      ring_access(1'b1, node, ADDR_SCRATCH, 'h13, value);
    end

    // Every node is checked on its own, since each has its own parser. The
    // register used in node 0 is ITER_COUNT.
    pattern[0] = iter_model;
    for (int node = 0; node <= PARTITIONS; node++) begin
      int address;
      address = node == 0 ? ADDR_ITER_COUNT : ADDR_SCRATCH;

      // headers with bits 5:4 set address no node
      step = $sformatf("headers with bits 5:4 set, node %0d", node);
      align_ring();
      target = ring_returned + 6;
      for (int high = 1; high < 4; high++) begin
        ring_push({2'b11, 2'(high), 4'(node)});
        ring_push({1'b0, 7'(address)});
        ring_push(8'h0B);
        ring_push({2'b10, 2'(high), 4'(node)});
        ring_push({1'b0, 7'(address)});
        ring_push(8'h13);
      end
      ring_wait_returned(target);

      // a header restarts the parser while it waits for data
      step = $sformatf("header inside a frame, node %0d", node);
      align_ring();
      target = ring_returned + 1;
      ring_push({2'b11, 2'b00, 4'(node)});
      ring_push({1'b0, 7'(address)});
      ring_push({2'b10, 2'b00, 4'(node)});
      ring_push({1'b0, 7'(address)});
      ring_push(8'h00);
      ring_wait_returned(target);
      if (ring_answer[6:0] != pattern[node])
        fail($sformatf("node %0d answered %h after a cut write, expected %h", node, ring_answer, pattern[node]));

      // and while it waits for an address
      align_ring();
      target = ring_returned + 1;
      pattern[node] = node == 0 ? 7'd6 : 7'(node * 23 + 3);
      ring_push({2'b10, 2'b00, 4'(node)});
      ring_push({2'b11, 2'b00, 4'(node)});
      ring_push({1'b0, 7'(address)});
      ring_push({1'b0, pattern[node]});
      ring_wait_returned(target);
      expect_register(node, address, int'(pattern[node]), "register after a cut read");

      // A byte after a complete frame belongs to no frame, so it passes
      // unchanged and writes nothing.
      step = $sformatf("byte after a frame, node %0d", node);
      align_ring();
      target = ring_returned + 2;
      pattern[node] = node == 0 ? 7'd5 : 7'(node * 29 + 7);
      ring_push({2'b11, 2'b00, 4'(node)});
      ring_push({1'b0, 7'(address)});
      ring_push({1'b0, pattern[node]});
      ring_push(8'h0C);
      ring_push({2'b10, 2'b00, 4'(node)});
      ring_push({1'b0, 7'(address)});
      ring_push(8'h00);
      ring_push(8'h0C);
      ring_wait_returned(target);
      wait_ring(2);
      expect_register(node, address, int'(pattern[node]), "register after a byte outside a frame");

      // Idle cycles may stand between the bytes of a frame (section 5.1 of
      // the interface). Each frame here follows one to another address of
      // the same node, so a parser that misses an address byte after an idle
      // cycle acts on the old address and shows.
      step = $sformatf("idle cycles inside a frame, node %0d", node);
      begin
        bit [6:0] other;
        int idle;
        idle = 1 + node % 3;
        ring_read(node, node == 0 ? ADDR_ID : ADDR_POSITION, other);
        align_ring();
        target = ring_returned + 1;
        pattern[node] = node == 0 ? 7'(2 + idle) : 7'(node * 13 + idle * 5);
        ring_push({2'b11, 2'b00, 4'(node)});
        repeat (idle) ring_queue.push_back(9'h000);
        ring_push({1'b0, 7'(address)});
        repeat (idle) ring_queue.push_back(9'h000);
        ring_push({1'b0, pattern[node]});
        ring_wait_returned(target);
        ring_read(node, node == 0 ? ADDR_ID : ADDR_POSITION, other);
        align_ring();
        target = ring_returned + 1;
        ring_push({2'b10, 2'b00, 4'(node)});
        repeat (idle) ring_queue.push_back(9'h000);
        ring_push({1'b0, 7'(address)});
        repeat (idle) ring_queue.push_back(9'h000);
        ring_push(8'h2A);
        ring_wait_returned(target);
        if (ring_answer[6:0] != pattern[node])
          fail($sformatf("node %0d read with %0d idle cycles inside the frame answered %h, expected %h",
                         node, idle, ring_answer[6:0], pattern[node]));
      end
    end
    iter_model = pattern[0];

    step = "registers after the parser checks";
    for (int node = 1; node <= PARTITIONS; node++)
      expect_register(node, ADDR_SCRATCH, int'(pattern[node]), "SCRATCH");
    expect_register(0, ADDR_ITER_COUNT, int'(pattern[0]), "ITER_COUNT");
    expect_register(0, ADDR_ERROR, 0, "ERROR");

    // After a ring reset every node ignores bytes until a header, and the
    // first frame may address any node.
    for (int node = 0; node <= PARTITIONS; node++) begin
      int address;
      address = node == 0 ? ADDR_ITER_COUNT : ADDR_SCRATCH;
      step = $sformatf("first frame after a ring reset, node %0d", node);
      ring_reset_pulse(8);
      wait_ring(RST_RING_DEPTH);
      target = ring_returned + 1;
      ring_push({1'b0, 7'(address)});
      ring_push(8'h0C);
      ring_push({2'b11, 2'b00, 4'(node)});
      ring_push({1'b0, 7'(address)});
      ring_push(8'h09);
      ring_wait_returned(target);
      expect_register(node, address, 'h09, "register written by the first frame");
      for (int other = 1; other <= PARTITIONS; other++)
        if (other != node)
          expect_register(other, ADDR_SCRATCH, 0, "SCRATCH after ring reset");
      if (node != 0)
        expect_register(0, ADDR_ITER_COUNT, int'(ITER_COUNT_RESET), "ITER_COUNT after ring reset");
    end

    if (ring_checked < 600)
      fail($sformatf("only %0d ring bytes checked", ring_checked));
    $display("ring latency of %0d cycles held on %0d bytes", RING_LATENCY, ring_checked);
    drain_ring_only();
  endtask

  task automatic drain_ring_only();
    wait_ring(RING_LATENCY + 4);
    if (out_valid !== 1'b0 || in_accepted != 0)
      fail("core ports moved during the ring run");
  endtask

  // ================================================================ main
  initial begin : main
    string       test;
    int unsigned seed;
    for (int tile = 0; tile < 64; tile++) begin
      tile_start_cycle[tile] = 0;
      tile_end_cycle[tile]   = 0;
    end
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_random(seed);
    $display("test %s, seed %0d, clk period %0.4f ns", test, seed, period_ns);

    start_run();
    case (test)
      "workload":   run_workload();
      "stalls":     run_stalls();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "framing":    run_framing();
      "kernels":    run_kernels();
      "edges":      run_edges();
      "iters":      run_iters();
      "count":      run_count();
      "ring":       run_ring();
      default:      fail($sformatf("unknown test %s", test));
    endcase

    $display("BENCH PASS");
    $finish;
  end

endmodule
