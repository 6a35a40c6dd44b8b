// ============================================================================
// dcv_addr_ctrl.sv   Frame addressing, mirror remap, halo and unload control
// ============================================================================

module dcv_addr_ctrl
  import dcv_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [1:0]                pos_row,
  input  logic                      pos_col,

  input  logic                      load_valid,
  input  logic [TAG_BITS-1:0]       load_tag,
  input  logic [LANES*PIXEL_BITS-1:0] load_data,

  input  logic                      iter_start,
  input  logic                      halo_start,
  input  logic [3:0]                halo_op,
  input  logic                      unload_start,
  input  logic                      pull,
  output logic                      busy,
  output logic                      iter_done,
  output logic                      halo_done,

  input  logic                      rx_north_valid,
  input  logic [63:0]               rx_north_data,
  input  logic                      rx_south_valid,
  input  logic [63:0]               rx_south_data,
  output logic                      send_north,
  output logic                      send_south,
  output logic [63:0]               send_data,

  output logic                      unload_valid,
  output logic [127:0]              unload_data,

  output logic                      feed_valid,
  output logic [6:0]                feed_col,
  output logic [6:0]                feed_row,
  output logic [15:0]               feed_pixel,
  output logic [PIXEL_BITS-1:0]     observed_pixel,
  output logic [15:0]               old_estimate,
  input  logic                      new_valid,
  input  logic [6:0]                new_col,
  input  logic [6:0]                new_row,
  input  logic [15:0]               new_estimate,

  output logic                      estimate_read,
  output logic [9:0]                estimate_read_address,
  output logic                      estimate_write,
  output logic [9:0]                estimate_write_address,
  output logic [127:0]              estimate_write_data,
  input  logic [127:0]              estimate_read_data,

  output logic                      observed_read,
  output logic [9:0]                observed_read_address,
  output logic                      observed_write,
  output logic [9:0]                observed_write_address,
  output logic [127:0]              observed_write_data,
  input  logic [127:0]              observed_read_data
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int LAST_WORD   = ROW_WORDS - 1;
  localparam int NORTH_ROW   = CORE_SIZE + HALO;
  localparam int MIRROR_BASE = 2 * HALO - 1;
  localparam int CORE_LAST   = HALO + CORE_SIZE - 1;
  localparam int FIRST_CORE_ADDRESS = HALO * ROW_WORDS + 1;
  localparam int LAST_CORE_ADDRESS  = CORE_LAST * ROW_WORDS + LANES;

  localparam logic [9:0] ROW_STEP         = 10'(ROW_WORDS);
  localparam logic [9:0] MIRROR_ROW_BASE  = 10'(MIRROR_BASE * ROW_WORDS);
  localparam logic [9:0] HALO_ROW_BASE    = 10'(HALO * ROW_WORDS);
  localparam logic [9:0] CORE_TOP_BASE    = 10'(CORE_SIZE * ROW_WORDS);
  localparam logic [9:0] NORTH_ROW_BASE   = 10'(NORTH_ROW * ROW_WORDS);
  localparam logic [9:0] LOAD_ROW_BIAS    = 10'(HALO * ROW_WORDS + 1);
  localparam logic [9:0] LOAD_SUBTILE_ROW = 10'(CORE_SIZE * ROW_WORDS);

  // Every ITER event is a fixed step after the command. A read takes three
  // cycles to the buffer's read data and one more into a lane shifter.
  localparam int READ_LEAD       = 4;
  localparam int FEED_STEP       = READ_LEAD;
  localparam int CONV_OUT_STEP   = FEED_STEP + RADIUS * ROW_CYCLES + RADIUS + CONV_LATENCY;
  localparam int OBSERVED_STEP   = CONV_OUT_STEP - READ_LEAD;
  localparam int UPDATE_STEP     = CONV_OUT_STEP + DIVIDER_LATENCY + RADIUS * ROW_CYCLES + RADIUS
                                   + UPDATE_ESTIMATE_DELAY;
  localparam int REREAD_STEP     = UPDATE_STEP - READ_LEAD + HALO * ROW_CYCLES;
  localparam int WRITE_STEP      = UPDATE_STEP - UPDATE_ESTIMATE_DELAY + CORR_LATENCY + LANES - 1;
  localparam int LAST_WRITE_STEP = WRITE_STEP + CORE_LAST * ROW_CYCLES + LANES * LANES;
  localparam int STEP_BITS       = 13;

  localparam logic [2:0] OBSERVED_SLOT = 3'(OBSERVED_STEP % 8);
  localparam logic [2:0] REREAD_SLOT   = 3'(REREAD_STEP % 8);
  localparam logic [2:0] WRITE_SLOT    = 3'(WRITE_STEP % 8);

  typedef enum logic [1:0] {
    READ_STREAM,
    READ_REREAD,
    READ_HALO,
    READ_UNLOAD
  } read_kind_t;

  function automatic logic [9:0] frame_address(input logic [6:0] row, input logic [3:0] word);
    return {row, 3'd0} + {2'd0, row, 1'd0} + {6'd0, word};
  endfunction

  // Row bases are kept as running sums. Below the south tile edge the stream
  // walks the mirror rows 2H-1 down to H, then carries on from row H.
  function automatic logic [9:0] next_row_base(input logic [9:0] base, input logic [6:0] row,
                                               input logic mirrored);
    if (mirrored && row < 7'(HALO - 1)) begin
      return base - ROW_STEP;
    end
    if (mirrored && row == 7'(HALO - 1)) begin
      return base;
    end
    return base + ROW_STEP;
  endfunction

  // West and east tile edges: word 0 or 9 is read from its neighbour word,
  // lanes reversed. The top bit of the result asks for the reversal.
  function automatic logic [4:0] mirror_word(input logic [3:0] word, input logic east);
    if (!east && word == 4'd0) begin
      return {1'b1, 4'd1};
    end
    if (east && word == 4'(LAST_WORD)) begin
      return {1'b1, 4'(LAST_WORD - 1)};
    end
    return {1'b0, word};
  endfunction

  function automatic logic [127:0] reverse_lanes(input logic [127:0] word);
    logic [127:0] reversed;
    for (int lane = 0; lane < LANES; lane++) begin
      reversed[16*lane +: 16] = word[16*(LANES-1-lane) +: 16];
    end
    return reversed;
  endfunction

  logic north_edge;
  logic south_edge;

  assign north_edge = (pos_row == 2'd3);
  assign south_edge = (pos_row == 2'd0);

  // ==========================================================================
  // Load filter
  // ==========================================================================

  logic [1:0]                  load_kind;
  logic [9:0]                  load_row_biased;
  logic [9:0]                  load_row_base;
  logic [9:0]                  load_frame_row;
  logic [4:0]                  load_word_biased;
  logic [4:0]                  load_word_base;
  logic [4:0]                  load_frame_word;
  logic                        load_match;
  logic                        load_keep;
  logic [9:0]                  load_address;
  logic [LANES*PIXEL_BITS-1:0] load_pixels;
  logic [9:0]                  load_offset;
  logic [127:0]                load_observed_word;
  logic [127:0]                load_estimate_word;

  assign load_kind        = load_tag[13:12];
  assign load_row_biased  = 10'(load_tag[11:4]) + 10'(HALO);
  assign load_row_base    = {2'd0, pos_row, 6'd0};
  assign load_frame_row   = load_row_biased - load_row_base;
  assign load_word_biased = 5'(load_tag[3:0]) + 5'd1;
  assign load_word_base   = {1'b0, pos_col, 3'd0};
  assign load_frame_word  = load_word_biased - load_word_base;

  assign load_match = load_valid
                    & (load_kind == KIND_PIXEL)
                    & (load_row_biased >= load_row_base)
                    & (load_frame_row < 10'(FRAME_ROWS))
                    & (load_word_biased >= load_word_base)
                    & (load_frame_word < 5'(ROW_WORDS));

  // One register stage keeps the address adder away from the macro decode.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_keep <= 1'b0;
    end else begin
      load_keep <= load_match;
    end
  end

  // Frame word fr x 10 + fw is the tag's row x 10 + word plus an offset that
  // depends on the position alone, taken modulo 1024.
  always_ff @(posedge clk) begin
    load_offset  <= LOAD_ROW_BIAS - 10'(pos_row) * LOAD_SUBTILE_ROW - {5'd0, pos_col, 3'd0};
    load_address <= {load_tag[10:4], 3'd0} + {1'b0, load_tag[11:4], 1'b0}
                  + 10'(load_tag[3:0]) + load_offset;
    load_pixels  <= load_data;
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      load_observed_word[16*lane +: 16] = {4'd0, load_pixels[PIXEL_BITS*lane +: PIXEL_BITS]};
      load_estimate_word[16*lane +: 16] = {2'd0, load_pixels[PIXEL_BITS*lane +: PIXEL_BITS], 2'd0};
    end
  end

  // ==========================================================================
  // Iteration sequence
  // ==========================================================================

  logic                 iter_running;
  logic [STEP_BITS-1:0] iter_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iter_running <= 1'b0;
      iter_step    <= '0;
    end else if (iter_start) begin
      iter_running <= 1'b1;
      iter_step    <= '0;
    end else if (iter_running) begin
      iter_running <= (iter_step != STEP_BITS'(LAST_WRITE_STEP + 1));
      iter_step    <= iter_step + 1'b1;
    end
  end

  assign iter_done = iter_running & (iter_step == STEP_BITS'(LAST_WRITE_STEP + 1));

  // ---------------------------------------------------------------- stream read
  logic       stream_running;
  logic [6:0] stream_row;
  logic [3:0] stream_word;
  logic       stream_slot;
  logic       stream_issue;
  logic [3:0] stream_source_word;
  logic       stream_reverse;
  logic [9:0] stream_address;
  logic       stream_reverse_q;
  logic [9:0] stream_base;
  logic [9:0] mirror_first_base;

  assign mirror_first_base = south_edge ? MIRROR_ROW_BASE : 10'd0;

  assign stream_slot  = stream_running & (iter_step[2:0] == 3'd0);
  assign stream_issue = stream_slot & ~(north_edge & (stream_row >= 7'(NORTH_ROW)));

  // Each raster counter rests on its first word between iterations, so its
  // registered address is ready for the first request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_running <= 1'b0;
      stream_row     <= '0;
      stream_word    <= '0;
      stream_base    <= mirror_first_base;
    end else if (iter_start) begin
      stream_running <= 1'b1;
    end else if (stream_slot) begin
      if (stream_word == 4'(LAST_WORD)) begin
        stream_word <= '0;
        if (stream_row == 7'(FRAME_ROWS - 1)) begin
          stream_running <= 1'b0;
          stream_row     <= '0;
          stream_base    <= mirror_first_base;
        end else begin
          stream_row  <= stream_row + 1'b1;
          stream_base <= next_row_base(stream_base, stream_row, south_edge);
        end
      end else begin
        stream_word <= stream_word + 1'b1;
      end
    end
  end

  assign {stream_reverse, stream_source_word} = mirror_word(stream_word, pos_col);

  always_ff @(posedge clk) begin
    stream_address   <= stream_base + 10'(stream_source_word);
    stream_reverse_q <= stream_reverse;
  end

  // ---------------------------------------------------------------- convolver feed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_valid <= 1'b0;
      feed_col   <= '0;
      feed_row   <= '0;
    end else if (iter_running && iter_step == STEP_BITS'(FEED_STEP - 1)) begin
      feed_valid <= 1'b1;
      feed_col   <= '0;
      feed_row   <= '0;
    end else if (feed_valid) begin
      if (feed_col == 7'(ROW_CYCLES - 1)) begin
        feed_valid <= (feed_row != 7'(FRAME_ROWS - 1));
        feed_col   <= '0;
        feed_row   <= feed_row + 1'b1;
      end else begin
        feed_col <= feed_col + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- observed read
  logic       observed_running;
  logic [6:0] observed_row;
  logic [3:0] observed_word;
  logic       observed_slot;
  logic [3:0] observed_source_word;
  logic       observed_reverse;
  logic       observed_reverse_q;
  logic [9:0] observed_base;

  assign observed_slot = observed_running & (iter_step[2:0] == OBSERVED_SLOT);
  assign observed_read = observed_slot & ~(north_edge & (observed_row >= 7'(NORTH_ROW)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      observed_running <= 1'b0;
      observed_row     <= '0;
      observed_word    <= '0;
      observed_base    <= mirror_first_base;
    end else if (iter_running && iter_step == STEP_BITS'(OBSERVED_STEP - 1)) begin
      observed_running <= 1'b1;
    end else if (observed_slot) begin
      if (observed_word == 4'(LAST_WORD)) begin
        observed_word <= '0;
        if (observed_row == 7'(FRAME_ROWS - RADIUS - 1)) begin
          observed_running <= 1'b0;
          observed_row     <= '0;
          observed_base    <= mirror_first_base;
        end else begin
          observed_row  <= observed_row + 1'b1;
          observed_base <= next_row_base(observed_base, observed_row, south_edge);
        end
      end else begin
        observed_word <= observed_word + 1'b1;
      end
    end
  end

  assign {observed_reverse, observed_source_word} = mirror_word(observed_word, pos_col);

  always_ff @(posedge clk) begin
    observed_read_address <= observed_base + 10'(observed_source_word);
    observed_reverse_q    <= observed_reverse;
  end

  // ---------------------------------------------------------------- old estimate re-read
  logic       reread_running;
  logic [6:0] reread_row;
  logic [3:0] reread_word;
  logic       reread_slot;
  logic       reread_issue;
  logic [9:0] reread_address;
  logic [9:0] reread_base;

  assign reread_slot  = reread_running & (iter_step[2:0] == REREAD_SLOT);
  assign reread_issue = reread_slot & (reread_word != 4'd0) & (reread_word != 4'(LAST_WORD));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reread_running <= 1'b0;
      reread_row     <= 7'(HALO);
      reread_word    <= '0;
      reread_base    <= HALO_ROW_BASE;
    end else if (iter_running && iter_step == STEP_BITS'(REREAD_STEP - 1)) begin
      reread_running <= 1'b1;
    end else if (reread_slot) begin
      if (reread_word == 4'(LAST_WORD)) begin
        reread_word <= '0;
        if (reread_row == 7'(CORE_LAST)) begin
          reread_running <= 1'b0;
          reread_row     <= 7'(HALO);
          reread_base    <= HALO_ROW_BASE;
        end else begin
          reread_row  <= reread_row + 1'b1;
          reread_base <= reread_base + ROW_STEP;
        end
      end else begin
        reread_word <= reread_word + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    reread_address <= reread_base + 10'(reread_word);
  end

  // ---------------------------------------------------------------- new estimate write-back
  logic                         new_core;
  logic                         collect_write;
  logic                         collect_gated_clk;
  logic [LANES-2:0][15:0]       gathered;
  logic [9:0]                   collect_address;

  assign new_core = new_valid
                  & (new_row >= 7'(HALO)) & (new_row <= 7'(CORE_LAST))
                  & (new_col >= 7'(LANES)) & (new_col < 7'(LANES + CORE_SIZE));

  assign collect_write = iter_running & new_core & (new_col[2:0] == 3'(LANES - 1));

  dcv_clock_gate u_collect_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (new_core),
    .scan_en   (scan_en),
    .gated_clk (collect_gated_clk)
  );

  // The word's address is taken with lane 6, a cycle before the write.
  always_ff @(posedge collect_gated_clk) begin
    gathered        <= {new_estimate, gathered[LANES-2:1]};
    collect_address <= frame_address(new_row, new_col[6:3]);
  end

  // ==========================================================================
  // Halo exchange
  // ==========================================================================

  logic       halo_running;
  logic       halo_parity;
  logic       send_active;
  logic       send_to_north;
  logic [9:0] send_base;
  logic [6:0] send_rows_left;
  logic [3:0] send_word;
  logic [3:0] send_first_word;
  logic [3:0] send_last_word;
  logic       receive_active;
  logic       receive_from_north;
  logic [9:0] receive_base;
  logic [6:0] receive_rows_left;
  logic [3:0] receive_word;
  logic [3:0] receive_first_word;
  logic [3:0] receive_last_word;
  logic [9:0] send_address;
  logic [9:0] receive_address;

  // ---------------------------------------------------------------- phase table
  logic       phase_sends;
  logic       phase_sends_north;
  logic [9:0] phase_send_base;
  logic       phase_receives;
  logic       phase_receives_north;
  logic [9:0] phase_receive_base;
  logic [6:0] phase_rows;
  logic       phase_edge_word;
  logic [3:0] phase_send_first;
  logic [3:0] phase_send_last;
  logic [3:0] phase_receive_first;
  logic [3:0] phase_receive_last;

  always_comb begin
    phase_sends          = 1'b0;
    phase_sends_north    = 1'b0;
    phase_send_base      = HALO_ROW_BASE;
    phase_receives       = 1'b0;
    phase_receives_north = 1'b0;
    phase_receive_base   = 10'd0;
    phase_rows           = 7'(HALO);
    phase_edge_word      = 1'b0;
    case (halo_op)
      OP_HALO_NORTH, OP_HALO_DIAG_N : begin
        phase_sends          = ~north_edge;
        phase_sends_north    = 1'b1;
        phase_send_base      = CORE_TOP_BASE;
        phase_receives       = ~south_edge;
        phase_receives_north = 1'b0;
        phase_receive_base   = 10'd0;
        phase_edge_word      = (halo_op == OP_HALO_DIAG_N);
      end
      OP_HALO_SOUTH, OP_HALO_DIAG_S : begin
        phase_sends          = ~south_edge;
        phase_sends_north    = 1'b0;
        phase_send_base      = HALO_ROW_BASE;
        phase_receives       = ~north_edge;
        phase_receives_north = 1'b1;
        phase_receive_base   = NORTH_ROW_BASE;
        phase_edge_word      = (halo_op == OP_HALO_DIAG_S);
      end
      OP_HALO_ACROSS : begin
        phase_sends          = 1'b1;
        phase_sends_north    = 1'b0;
        phase_send_base      = HALO_ROW_BASE;
        phase_receives       = 1'b1;
        phase_receives_north = 1'b0;
        phase_receive_base   = HALO_ROW_BASE;
        phase_rows           = 7'(CORE_SIZE);
        phase_edge_word      = 1'b1;
      end
      default : begin
      end
    endcase
  end

  // Across and diagonal phases move one word a row: the core word next to the
  // other column (8 in the west column, 1 in the east) into the halo word on
  // the same side of the receiver (9 or 0).
  always_comb begin
    phase_send_first    = 4'd1;
    phase_send_last     = 4'(LAST_WORD - 1);
    phase_receive_first = 4'd1;
    phase_receive_last  = 4'(LAST_WORD - 1);
    if (phase_edge_word) begin
      phase_send_first    = pos_col ? 4'd1 : 4'(LAST_WORD - 1);
      phase_send_last     = phase_send_first;
      phase_receive_first = pos_col ? 4'd0 : 4'(LAST_WORD);
      phase_receive_last  = phase_receive_first;
    end
  end

  // ---------------------------------------------------------------- send
  logic send_issue;
  logic send_last;

  assign send_issue = send_active & halo_parity;
  assign send_last  = (send_rows_left == 7'd0) & (send_word == send_last_word);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_active <= 1'b0;
    end else if (halo_start) begin
      send_active <= phase_sends;
    end else if (send_issue && send_last) begin
      send_active <= 1'b0;
    end
  end

  // Between phases the iterators follow the command register, so a phase
  // starts without the command decode in front of their load enables. The
  // first read waits one cycle for its registered address.
  always_ff @(posedge clk) begin
    if (!halo_running) begin
      send_to_north   <= phase_sends_north;
      send_base       <= phase_send_base;
      send_rows_left  <= phase_rows - 1'b1;
      send_word       <= phase_send_first;
      send_first_word <= phase_send_first;
      send_last_word  <= phase_send_last;
    end else if (send_issue) begin
      if (send_word == send_last_word) begin
        send_base      <= send_base + ROW_STEP;
        send_rows_left <= send_rows_left - 1'b1;
        send_word      <= send_first_word;
      end else begin
        send_word <= send_word + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- receive
  logic        rx_valid;
  logic [63:0] rx_data;
  logic        rx_high_beat;
  logic        rx_write_slot;
  logic        rx_pending;
  logic        receive_write;
  logic        receive_last;
  logic        rx_low_gated_clk;
  logic        rx_high_gated_clk;
  logic [63:0] rx_low;
  logic [63:0] rx_high;

  assign rx_valid      = receive_active & (receive_from_north ? rx_north_valid : rx_south_valid);
  assign rx_data       = receive_from_north ? rx_north_data : rx_south_data;
  assign rx_write_slot = ~halo_parity;
  assign receive_write = rx_pending | (rx_valid & rx_high_beat & rx_write_slot);
  assign receive_last  = (receive_rows_left == 7'd0) & (receive_word == receive_last_word);

  // A word whose second half lands on a read cycle waits one cycle in rx_high.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receive_active <= 1'b0;
      rx_high_beat   <= 1'b0;
      rx_pending     <= 1'b0;
    end else if (halo_start) begin
      receive_active <= phase_receives;
      rx_high_beat   <= 1'b0;
      rx_pending     <= 1'b0;
    end else begin
      if (rx_valid) begin
        rx_high_beat <= ~rx_high_beat;
      end
      rx_pending <= rx_valid & rx_high_beat & ~rx_write_slot;
      if (receive_write && receive_last) begin
        receive_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!halo_running) begin
      receive_from_north <= phase_receives_north;
      receive_base       <= phase_receive_base;
      receive_rows_left  <= phase_rows - 1'b1;
      receive_word       <= phase_receive_first;
      receive_first_word <= phase_receive_first;
      receive_last_word  <= phase_receive_last;
    end else if (receive_write) begin
      if (receive_word == receive_last_word) begin
        receive_base      <= receive_base + ROW_STEP;
        receive_rows_left <= receive_rows_left - 1'b1;
        receive_word      <= receive_first_word;
      end else begin
        receive_word <= receive_word + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    send_address    <= send_base + 10'(send_word);
    receive_address <= receive_base + 10'(receive_word);
  end

  dcv_clock_gate u_rx_low_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (rx_valid & ~rx_high_beat),
    .scan_en   (scan_en),
    .gated_clk (rx_low_gated_clk)
  );

  dcv_clock_gate u_rx_high_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (rx_valid & rx_high_beat & ~rx_write_slot),
    .scan_en   (scan_en),
    .gated_clk (rx_high_gated_clk)
  );

  always_ff @(posedge rx_low_gated_clk) begin
    rx_low <= rx_data;
  end

  always_ff @(posedge rx_high_gated_clk) begin
    rx_high <= rx_data;
  end

  // ---------------------------------------------------------------- phase control
  // Reads take the odd cycles of a phase and received words the even ones.
  logic halo_write_landing;
  logic halo_read_pending;
  logic send_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      halo_running       <= 1'b0;
      halo_parity        <= 1'b0;
      halo_write_landing <= 1'b0;
    end else begin
      if (halo_start) begin
        halo_running <= 1'b1;
      end else if (halo_done) begin
        halo_running <= 1'b0;
      end
      halo_parity        <= halo_running & ~halo_start & ~halo_parity;
      halo_write_landing <= receive_write;
    end
  end

  assign halo_done = halo_running & ~send_active & ~receive_active & ~halo_read_pending & ~send_high
                   & ~rx_pending & ~halo_write_landing;

  assign busy = iter_running | halo_running;

  // ==========================================================================
  // Unload pointer
  // ==========================================================================

  logic [9:0] unload_address;
  logic [3:0] unload_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unload_address <= 10'(FIRST_CORE_ADDRESS);
      unload_word    <= 4'd1;
    end else if (unload_start) begin
      unload_address <= 10'(FIRST_CORE_ADDRESS);
      unload_word    <= 4'd1;
    end else if (pull) begin
      if (unload_address == 10'(LAST_CORE_ADDRESS)) begin
        unload_address <= 10'(FIRST_CORE_ADDRESS);
        unload_word    <= 4'd1;
      end else if (unload_word == 4'(LANES)) begin
        unload_address <= unload_address + 10'(ROW_WORDS - LANES + 1);
        unload_word    <= 4'd1;
      end else begin
        unload_address <= unload_address + 1'b1;
        unload_word    <= unload_word + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Estimate buffer requests
  // ==========================================================================

  assign estimate_read = stream_issue | reread_issue | send_issue | pull;

  assign estimate_read_address = ({10{stream_issue}} & stream_address)
                               | ({10{reread_issue}} & reread_address)
                               | ({10{send_issue}}   & send_address)
                               | ({10{pull}}         & unload_address);

  assign estimate_write = load_keep | collect_write | receive_write;

  assign estimate_write_address = ({10{load_keep}}     & load_address)
                                | ({10{collect_write}} & collect_address)
                                | ({10{receive_write}} & receive_address);

  assign estimate_write_data = ({128{load_keep}}     & load_estimate_word)
                             | ({128{collect_write}} & {new_estimate, gathered})
                             | ({128{receive_write}} & (rx_pending ? {rx_high, rx_low} : {rx_data, rx_low}));

  // ---------------------------------------------------------------- read tags
  localparam int READ_STAGES = 3;

  logic       estimate_tag_valid   [READ_STAGES];
  read_kind_t estimate_tag_kind    [READ_STAGES];
  logic       estimate_tag_reverse [READ_STAGES];
  read_kind_t request_kind;

  always_comb begin
    request_kind = READ_STREAM;
    if (reread_issue) begin
      request_kind = READ_REREAD;
    end
    if (send_issue) begin
      request_kind = READ_HALO;
    end
    if (pull) begin
      request_kind = READ_UNLOAD;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < READ_STAGES; stage++) begin
        estimate_tag_valid[stage] <= 1'b0;
      end
    end else begin
      estimate_tag_valid[0] <= estimate_read;
      for (int stage = 1; stage < READ_STAGES; stage++) begin
        estimate_tag_valid[stage] <= estimate_tag_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    estimate_tag_kind[0]    <= request_kind;
    estimate_tag_reverse[0] <= stream_reverse_q;
    for (int stage = 1; stage < READ_STAGES; stage++) begin
      estimate_tag_kind[stage]    <= estimate_tag_kind[stage-1];
      estimate_tag_reverse[stage] <= estimate_tag_reverse[stage-1];
    end
  end

  logic stream_landed;
  logic reread_landed;
  logic halo_landed;

  assign stream_landed = estimate_tag_valid[READ_STAGES-1] & (estimate_tag_kind[READ_STAGES-1] == READ_STREAM);
  assign reread_landed = estimate_tag_valid[READ_STAGES-1] & (estimate_tag_kind[READ_STAGES-1] == READ_REREAD);
  assign halo_landed   = estimate_tag_valid[READ_STAGES-1] & (estimate_tag_kind[READ_STAGES-1] == READ_HALO);
  assign unload_valid  = estimate_tag_valid[READ_STAGES-1] & (estimate_tag_kind[READ_STAGES-1] == READ_UNLOAD);
  assign unload_data   = estimate_read_data;

  always_comb begin
    halo_read_pending = 1'b0;
    for (int stage = 0; stage < READ_STAGES; stage++) begin
      halo_read_pending = halo_read_pending
                        | (estimate_tag_valid[stage] & (estimate_tag_kind[stage] == READ_HALO));
    end
  end

  // ---------------------------------------------------------------- halo send data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_high <= 1'b0;
    end else begin
      send_high <= halo_landed;
    end
  end

  assign send_data  = send_high ? estimate_read_data[127:64] : estimate_read_data[63:0];
  assign send_north = (halo_landed | send_high) & send_to_north;
  assign send_south = (halo_landed | send_high) & ~send_to_north;

  // ==========================================================================
  // Observed buffer requests
  // ==========================================================================

  logic observed_tag_valid   [READ_STAGES];
  logic observed_tag_reverse [READ_STAGES];

  assign observed_write         = load_keep;
  assign observed_write_address = load_address;
  assign observed_write_data    = load_observed_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < READ_STAGES; stage++) begin
        observed_tag_valid[stage] <= 1'b0;
      end
    end else begin
      observed_tag_valid[0] <= observed_read;
      for (int stage = 1; stage < READ_STAGES; stage++) begin
        observed_tag_valid[stage] <= observed_tag_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    observed_tag_reverse[0] <= observed_reverse_q;
    for (int stage = 1; stage < READ_STAGES; stage++) begin
      observed_tag_reverse[stage] <= observed_tag_reverse[stage-1];
    end
  end

  // ==========================================================================
  // Lane shifters
  // ==========================================================================

  // Each shifter presents lane 0 of its word and shifts one lane a cycle.
  // A skipped read leaves zeros behind, which only the folded north rows see.
  logic                          shift_gated_clk;
  logic [127:0]                  stream_lanes;
  logic [127:0]                  reread_lanes;
  logic [LANES*PIXEL_BITS-1:0]   observed_lanes;
  logic [127:0]                  observed_ordered;

  dcv_clock_gate u_shift_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (iter_running),
    .scan_en   (scan_en),
    .gated_clk (shift_gated_clk)
  );

  assign observed_ordered = observed_tag_reverse[READ_STAGES-1] ? reverse_lanes(observed_read_data)
                                                                : observed_read_data;

  always_ff @(posedge shift_gated_clk) begin
    if (stream_landed) begin
      stream_lanes <= estimate_tag_reverse[READ_STAGES-1] ? reverse_lanes(estimate_read_data)
                                                          : estimate_read_data;
    end else begin
      stream_lanes <= {16'd0, stream_lanes[127:16]};
    end
  end

  always_ff @(posedge shift_gated_clk) begin
    if (reread_landed) begin
      reread_lanes <= estimate_read_data;
    end else begin
      reread_lanes <= {16'd0, reread_lanes[127:16]};
    end
  end

  always_ff @(posedge shift_gated_clk) begin
    if (observed_tag_valid[READ_STAGES-1]) begin
      for (int lane = 0; lane < LANES; lane++) begin
        observed_lanes[PIXEL_BITS*lane +: PIXEL_BITS] <= observed_ordered[16*lane +: PIXEL_BITS];
      end
    end else begin
      observed_lanes <= {PIXEL_BITS'(0), observed_lanes[LANES*PIXEL_BITS-1:PIXEL_BITS]};
    end
  end

  assign feed_pixel     = stream_lanes[15:0];
  assign old_estimate   = reread_lanes[15:0];
  assign observed_pixel = observed_lanes[PIXEL_BITS-1:0];

  // ==========================================================================
  // Checks
  // ==========================================================================

  // A random start state is no state of the design, so the checks wait
  // for the first reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_slots_apart : assert property (@(posedge clk)
    (REREAD_SLOT != 3'd0) && (WRITE_SLOT != 3'd0) && (WRITE_SLOT != REREAD_SLOT));
  a_write_slot : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    collect_write |-> (iter_step[2:0] == WRITE_SLOT));
  a_load_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    load_keep |-> !busy);
  a_collect_lanes : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    collect_write |-> $past(new_core) && $past(new_col) == new_col - 7'd1);
  a_halo_rx_order : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    rx_valid |-> !rx_pending || !rx_high_beat);

endmodule
