// ============================================================================
// dcv_ingest.sv   Ingest distributor onto the load bus
// ============================================================================

module dcv_ingest
  import dcv_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                port_rst_n,
  input  logic                scan_en,

  input  logic                in_valid,
  output logic                in_ready,
  input  logic                in_last,
  input  logic [95:0]         in_data,

  input  logic                tile_allowed,
  input  logic                delivery_done,
  output logic                tile_start,
  output logic                tile_abandon,
  output logic                kernels_done,
  output logic                load_done,
  output logic                error_early,
  output logic                error_missing,

  output logic                kernel_write,
  output logic [2:0]          kernel_index,
  output logic [95:0]         kernel_data,

  input  logic                delivery_valid,
  input  logic [TAG_BITS-1:0] delivery_tag,
  input  logic [95:0]         delivery_data,

  output logic                ld_valid,
  output logic [TAG_BITS-1:0] ld_tag,
  output logic [95:0]         ld_data
);

  typedef enum logic [2:0] {
    CLOSED,
    KERNEL,
    DELIVER,
    PIXEL,
    DROP
  } ingest_state_t;

  ingest_state_t state;
  ingest_state_t next_state;

  logic [2:0]  kernel_count;
  logic [11:0] pixel_count;
  logic        last_pixel;
  logic        drop_pending;

  logic accept;
  logic kernel_beat;
  logic pixel_beat;
  logic last_kernel;

  assign accept      = in_valid & in_ready;
  assign kernel_beat = accept & (state == KERNEL);
  assign pixel_beat  = accept & (state == PIXEL);
  assign last_kernel = kernel_count == 3'(KERNEL_BEATS - 1);

  // ---------------------------------------------------------------- tile events
  // These leave combinationally so that the sequencer changes state on the
  // same edge as the distributor and captures the count on the first beat.
  assign tile_start   = kernel_beat & (kernel_count == 3'd0) & ~in_last;
  assign tile_abandon = (kernel_beat & (kernel_count != 3'd0) & in_last)
                      | (pixel_beat & ~last_pixel & in_last);
  assign kernels_done = kernel_beat & last_kernel & ~in_last;
  assign load_done    = pixel_beat & last_pixel;

  // ---------------------------------------------------------------- beat state
  always_comb begin
    next_state = state;
    case (state)
      CLOSED: begin
        if (tile_allowed) begin
          next_state = drop_pending ? DROP : KERNEL;
        end
      end
      KERNEL: begin
        if (kernels_done) begin
          next_state = DELIVER;
        end
      end
      DELIVER: begin
        if (delivery_done) begin
          next_state = PIXEL;
        end
      end
      PIXEL: begin
        if (load_done) begin
          next_state = CLOSED;
        end else if (tile_abandon) begin
          next_state = KERNEL;
        end
      end
      DROP: begin
        if (accept && in_last) begin
          next_state = KERNEL;
        end
      end
      default: begin
        next_state = CLOSED;
      end
    endcase
  end

  // The ready register takes the reset one stage ahead of the logic, so that
  // no beat is accepted on the edge at which the logic behind it resets.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= (next_state == KERNEL) | (next_state == PIXEL) | (next_state == DROP);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= CLOSED;
      kernel_count <= 3'd0;
      pixel_count  <= 12'd0;
      last_pixel   <= 1'b0;
      drop_pending <= 1'b0;
    end else begin
      state <= next_state;

      if (kernel_beat) begin
        if (in_last) begin
          kernel_count <= 3'd0;
        end else begin
          kernel_count <= kernel_count + 3'd1;
        end
      end

      // The last beat is flagged a beat ahead, to keep the count compare off
      // the path from in_valid into the sequencer.
      if (pixel_beat) begin
        if (in_last || last_pixel) begin
          pixel_count <= 12'd0;
          last_pixel  <= 1'b0;
        end else begin
          pixel_count <= pixel_count + 12'd1;
          last_pixel  <= pixel_count == 12'(PIXEL_BEATS - 2);
        end
      end

      if (load_done && !in_last) begin
        drop_pending <= 1'b1;
      end else if (state == DROP && accept && in_last) begin
        drop_pending <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- port register
  logic        beat_gated_clk;
  logic        pixel_valid_q;
  logic [7:0]  pixel_row_q;
  logic [3:0]  pixel_word_q;
  logic [95:0] beat_data_q;

  dcv_clock_gate u_beat_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (beat_gated_clk)
  );

  always_ff @(posedge beat_gated_clk) begin
    if (!rst_n) begin
      beat_data_q  <= 96'd0;
      pixel_row_q  <= 8'd0;
      pixel_word_q <= 4'd0;
      kernel_index <= 3'd0;
    end else begin
      beat_data_q  <= in_data;
      pixel_row_q  <= pixel_count[11:4];
      pixel_word_q <= pixel_count[3:0];
      kernel_index <= kernel_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_valid_q <= 1'b0;
      kernel_write  <= 1'b0;
      error_early   <= 1'b0;
      error_missing <= 1'b0;
    end else begin
      pixel_valid_q <= pixel_beat;
      kernel_write  <= kernel_beat;
      error_early   <= (kernel_beat | pixel_beat) & in_last & ~load_done;
      error_missing <= load_done & ~in_last;
    end
  end

  assign kernel_data = beat_data_q;

  // ---------------------------------------------------------------- distributor register
  // Kernel delivery and pixel beats never meet, because in_ready is low for
  // the whole delivery.
  logic        bus_enable;
  logic        bus_gated_clk;

  assign bus_enable = pixel_valid_q | delivery_valid;

  dcv_clock_gate u_bus_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (bus_enable),
    .scan_en   (scan_en),
    .gated_clk (bus_gated_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_valid <= 1'b0;
    end else begin
      ld_valid <= bus_enable;
    end
  end

  always_ff @(posedge bus_gated_clk) begin
    if (!rst_n) begin
      ld_tag  <= '0;
      ld_data <= 96'd0;
    end else if (delivery_valid) begin
      ld_tag  <= delivery_tag;
      ld_data <= delivery_data;
    end else begin
      ld_tag  <= {KIND_PIXEL, pixel_row_q, pixel_word_q};
      ld_data <= beat_data_q;
    end
  end

endmodule
