// ============================================================================
// dcv_top_regs.sv   Top ring registers and their core crossing
// ============================================================================

module dcv_top_regs
  import dcv_pkg::*;
(
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       clk,
  input  logic       rst_n,

  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data,

  output logic [4:0] iter_count,
  output logic       count_valid,
  input  logic       busy,
  input  logic [6:0] tiles,
  input  logic       error_early,
  input  logic       error_missing,
  input  logic       error_asymmetric
);

  localparam logic [6:0] ADDRESS_ITER_COUNT = 7'h00;
  localparam logic [6:0] ADDRESS_STATUS     = 7'h01;
  localparam logic [6:0] ADDRESS_ERROR      = 7'h02;
  localparam logic [6:0] ADDRESS_TILES      = 7'h03;
  localparam logic [6:0] ADDRESS_ID         = 7'h04;

  localparam int STATUS_BITS = 12;

  // Send periods. A held value changes at phase 0 and its toggle flips at the
  // half period, so the value is stable for half a period on either side of
  // every flip, which covers the far side's synchronizer and capture.
  localparam int RING_SEND_PERIOD = 8;
  localparam int CORE_SEND_PERIOD = 96;

  // ==========================================================================
  // Ring domain
  // ==========================================================================

  logic       reg_write;
  logic [6:0] reg_address;
  logic [6:0] reg_write_data;
  logic [6:0] reg_read_data;

  dcv_ring_node u_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .node_id        (4'd0),
    .in_valid       (ring_in_valid),
    .in_data        (ring_in_data),
    .out_valid      (ring_out_valid),
    .out_data       (ring_out_data),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data)
  );

  logic [6:0] ring_iter_count;
  logic       count_refused;
  logic       ring_busy;
  logic       ring_count_valid;
  logic [3:1] ring_errors;
  logic [6:0] ring_tiles;

  logic count_in_range;

  assign count_in_range = (reg_write_data >= 7'd1) & (reg_write_data <= 7'd16);

  // ---------------------------------------------------------------- register writes
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_iter_count <= ITER_COUNT_RESET;
      count_refused   <= 1'b0;
    end else if (reg_write) begin
      if (reg_address == ADDRESS_ITER_COUNT) begin
        if (count_in_range) begin
          ring_iter_count <= reg_write_data;
        end else begin
          count_refused <= 1'b1;
        end
      end
      if ((reg_address == ADDRESS_ERROR) && reg_write_data[0]) begin
        count_refused <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- register reads
  always_comb begin
    case (reg_address)
      ADDRESS_ITER_COUNT: reg_read_data = ring_iter_count;
      ADDRESS_STATUS:     reg_read_data = {5'd0, ring_count_valid, ring_busy};
      ADDRESS_ERROR:      reg_read_data = {3'd0, ring_errors, count_refused};
      ADDRESS_TILES:      reg_read_data = ring_tiles;
      ADDRESS_ID:         reg_read_data = BLOCK_ID;
      default:            reg_read_data = 7'd0;
    endcase
  end

  // ---------------------------------------------------------------- count sender
  logic [2:0] ring_send_phase;
  logic [6:0] sent_count;
  logic       count_toggle;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_send_phase <= 3'd0;
      sent_count      <= ITER_COUNT_RESET;
      count_toggle    <= 1'b0;
    end else begin
      if (ring_send_phase == 3'(RING_SEND_PERIOD - 1)) begin
        ring_send_phase <= 3'd0;
      end else begin
        ring_send_phase <= ring_send_phase + 3'd1;
      end
      if (ring_send_phase == 3'd0) begin
        sent_count <= ring_iter_count;
      end
      if (ring_send_phase == 3'(RING_SEND_PERIOD / 2)) begin
        count_toggle <= ~count_toggle;
      end
    end
  end

  // ---------------------------------------------------------------- status receiver
  logic [STATUS_BITS-1:0] sent_status;
  logic                   status_toggle;
  logic                   status_toggle_sync;
  logic                   status_toggle_seen;
  logic [2:0]             ring_warmup;

  dcv_sync u_status_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (status_toggle),
    .sync_out (status_toggle_sync)
  );

  // The first edges after a reset only fill the synchronizer, so no flip is
  // taken until it holds the sender's real level.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_warmup        <= 3'd0;
      status_toggle_seen <= 1'b0;
      ring_busy          <= 1'b0;
      ring_count_valid   <= 1'b0;
      ring_errors        <= 3'd0;
      ring_tiles         <= 7'd0;
    end else begin
      ring_warmup        <= {ring_warmup[1:0], 1'b1};
      status_toggle_seen <= status_toggle_sync;
      if (ring_warmup[2] && (status_toggle_sync != status_toggle_seen)) begin
        ring_busy        <= sent_status[0];
        ring_count_valid <= sent_status[1];
        ring_errors      <= sent_status[4:2];
        ring_tiles       <= sent_status[11:5];
      end
    end
  end

  // ==========================================================================
  // Core domain
  // ==========================================================================

  logic [3:1] core_errors;

  // ---------------------------------------------------------------- sticky errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_errors <= 3'd0;
    end else begin
      if (error_early) begin
        core_errors[1] <= 1'b1;
      end
      if (error_missing) begin
        core_errors[2] <= 1'b1;
      end
      if (error_asymmetric) begin
        core_errors[3] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- count receiver
  logic       count_toggle_sync;
  logic       count_toggle_seen;
  logic [2:0] core_warmup;

  dcv_sync u_count_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (count_toggle),
    .sync_out (count_toggle_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_warmup       <= 3'd0;
      count_toggle_seen <= 1'b0;
      iter_count        <= 5'd0;
      count_valid       <= 1'b0;
    end else begin
      core_warmup       <= {core_warmup[1:0], 1'b1};
      count_toggle_seen <= count_toggle_sync;
      if (core_warmup[2] && (count_toggle_sync != count_toggle_seen)) begin
        iter_count  <= sent_count[4:0];
        count_valid <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- status sender
  logic [6:0] core_send_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_send_phase <= 7'd0;
      sent_status     <= '0;
      status_toggle   <= 1'b0;
    end else begin
      if (core_send_phase == 7'(CORE_SEND_PERIOD - 1)) begin
        core_send_phase <= 7'd0;
      end else begin
        core_send_phase <= core_send_phase + 7'd1;
      end
      if (core_send_phase == 7'd0) begin
        sent_status <= {tiles, core_errors, count_valid, busy};
      end
      if (core_send_phase == 7'(CORE_SEND_PERIOD / 2)) begin
        status_toggle <= ~status_toggle;
      end
    end
  end

endmodule
