// ============================================================================
// part_standin.sv   Behavioural stand-in for dcv_part in the top bench
// ============================================================================

module dcv_part
  import dcv_pkg::*;
  import top_bench_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic [1:0]             pos_row,
  input  logic                   pos_col,

  input  logic                   ld_valid,
  input  logic [TAG_BITS-1:0]    ld_tag,
  input  logic [95:0]            ld_data,
  output logic                   ul_valid,
  output logic [127:0]           ul_data,

  input  logic                   cmd_valid,
  input  logic [3:0]             cmd_op,
  input  logic [2:0]             cmd_arg,
  output logic                   sts_done,

  output logic                   halo_n_tx_valid,
  output logic [63:0]            halo_n_tx_data,
  input  logic                   halo_n_rx_valid,
  input  logic [63:0]            halo_n_rx_data,
  output logic                   halo_s_tx_valid,
  output logic [63:0]            halo_s_tx_data,
  input  logic                   halo_s_rx_valid,
  input  logic [63:0]            halo_s_rx_data,

  input  logic                   ring_in_valid,
  input  logic [7:0]             ring_in_data,
  output logic                   ring_out_valid,
  output logic [7:0]             ring_out_data,

  input  logic                   scan_en,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out
);

  // Same count in every instance and in the bench, from time zero
  int unsigned cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int part;

  assign part     = {pos_row, pos_col};
  assign scan_out = '0;

  task automatic fail(string message);
    standin_errors++;
    $error("partition %0d: %s", part, message);
  endtask

  // ==========================================================================
  // Reset port registers
  // ==========================================================================

  logic rst_n_q;
  logic ring_rst_n_q;

  always @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always @(posedge ring_clk) begin
    ring_rst_n_q <= ring_rst_n;
  end

  // ==========================================================================
  // Load bus, checked as the port register takes it
  // ==========================================================================

  int pixel_expected;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      pixel_expected = 0;
    end else if (ld_valid) begin
      load_beats_seen[part]++;
      case (ld_tag[13:12])
        KIND_KERNEL: begin
          if (ld_tag[11:7] != 5'd0 || ld_tag[3:0] != 4'd0) begin
            fail($sformatf("kernel beat with tag %h", ld_tag));
          end
          if (ld_data[95:8*UNIQUE_TAPS] != '0) begin
            fail("kernel beat carries bytes beyond the kept taps");
          end
          kernel_capture_cycle[part][ld_tag[6:4]] = cycle;
          if (ld_tag[6:4] == 3'(part)) begin
            kernel_kept[part] = ld_data;
          end
          pixel_expected = 0;
          kept_count[part] = 0;
          kept_sum[part] = '0;
        end
        KIND_PIXEL: begin
          if (int'(ld_tag[11:0]) != pixel_expected) begin
            fail($sformatf("pixel beat %0d out of order, expected %0d", ld_tag[11:0], pixel_expected));
          end
          pixel_capture_cycle[part][ld_tag[11:0]] = cycle;
          if (keeps_beat(part, int'(ld_tag[11:4]), int'(ld_tag[3:0]))) begin
            kept_count[part]++;
            kept_sum[part] = mix(kept_sum[part], int'(ld_tag[11:0]), ld_data);
          end
          pixel_expected = int'(ld_tag[11:0]) + 1;
        end
        default: begin
          fail($sformatf("load beat of kind %0d", ld_tag[13:12]));
        end
      endcase
    end
  end

  // ==========================================================================
  // Commands, iterations and halo phases
  // ==========================================================================

  logic        iter_busy;
  int          iter_timer;
  logic        halo_busy;
  logic [3:0]  halo_op;
  int          send_total;
  int          sent;
  int          receive_total;
  int          received;
  int          tx_link;
  int          rx_link;
  logic [2:0]  pull_pipe;
  int          unload_pointer;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      iter_busy       <= 1'b0;
      iter_timer      <= 0;
      halo_busy       <= 1'b0;
      halo_op         <= OP_NONE;
      send_total      <= 0;
      sent            <= 0;
      receive_total   <= 0;
      received        <= 0;
      tx_link         <= 0;
      rx_link         <= 0;
      pull_pipe       <= 3'd0;
      unload_pointer  <= 0;
      sts_done        <= 1'b0;
      ul_valid        <= 1'b0;
      ul_data         <= '0;
      halo_n_tx_valid <= 1'b0;
      halo_n_tx_data  <= '0;
      halo_s_tx_valid <= 1'b0;
      halo_s_tx_data  <= '0;
    end else begin
      sts_done        <= 1'b0;
      halo_n_tx_valid <= 1'b0;
      halo_s_tx_valid <= 1'b0;

      // command port
      pull_pipe <= {pull_pipe[1:0], 1'b0};
      if (cmd_valid) begin
        command_cycle[part].push_back(cycle);
        command_code[part].push_back({cmd_op, cmd_arg});
        if ((iter_busy || halo_busy) && cmd_op != OP_NONE) begin
          fail($sformatf("command %0d while busy", cmd_op));
        end
        case (cmd_op)
          OP_ITER: begin
            iter_busy  <= 1'b1;
            iter_timer <= 40 + 5 * part;
          end
          OP_HALO_NORTH, OP_HALO_SOUTH, OP_HALO_ACROSS, OP_HALO_DIAG_N, OP_HALO_DIAG_S: begin
            halo_busy     <= 1'b1;
            halo_op       <= cmd_op;
            tx_link       <= send_link(cmd_op, part);
            rx_link       <= receive_link(cmd_op, part);
            send_total    <= (send_link(cmd_op, part) != 0) ? halo_beats(cmd_op) : 0;
            receive_total <= (receive_link(cmd_op, part) != 0) ? halo_beats(cmd_op) : 0;
            sent          <= 0;
            received      <= 0;
          end
          OP_UNLOAD: begin
            unload_pointer <= 0;
          end
          OP_PULL: begin
            pull_pipe[0] <= cmd_arg == 3'(part);
          end
          default: begin
          end
        endcase
      end

      // iteration
      if (iter_busy) begin
        if (iter_timer == 0) begin
          iter_busy <= 1'b0;
          sts_done  <= 1'b1;
        end else begin
          iter_timer <= iter_timer - 1;
        end
      end

      // halo send, one half-word a cycle
      if (halo_busy && sent < send_total) begin
        sent <= sent + 1;
        if (tx_link == 1) begin
          halo_n_tx_valid <= 1'b1;
          halo_n_tx_data  <= {8'(part), 4'd0, halo_op, 16'(sent), cycle};
        end else begin
          halo_s_tx_valid <= 1'b1;
          halo_s_tx_data  <= {8'(part), 4'd0, halo_op, 16'(sent), cycle};
        end
      end
      if (halo_busy && sent == send_total && received == receive_total) begin
        halo_busy <= 1'b0;
        halo_op   <= OP_NONE;
        sts_done  <= 1'b1;
      end

      // halo receive, checked as the port register takes it
      if (halo_n_rx_valid || halo_s_rx_valid) begin
        logic [63:0] word;
        int          link;
        word = halo_n_rx_valid ? halo_n_rx_data : halo_s_rx_data;
        link = halo_n_rx_valid ? 1 : 2;
        if (halo_n_rx_valid && halo_s_rx_valid) begin
          fail("halo words on both links at once");
        end
        if (!halo_busy || link != rx_link) begin
          fail($sformatf("unexpected halo word %h on link %0d", word, link));
        end else begin
          if (int'(word[63:56]) != halo_sender(halo_op, part)) begin
            fail($sformatf("halo word from partition %0d in phase %0d", word[63:56], halo_op));
          end
          if (word[51:48] != halo_op || int'(word[47:32]) != received) begin
            fail($sformatf("halo word %h out of order", word));
          end
          if (cycle - word[31:0] != 32'd3) begin
            fail($sformatf("halo latency %0d", cycle - word[31:0]));
          end
          if (cycle - word[31:0] < halo_latency_min) begin
            halo_latency_min = cycle - word[31:0];
          end
          if (cycle - word[31:0] > halo_latency_max) begin
            halo_latency_max = cycle - word[31:0];
          end
          halo_beats_received++;
          received <= received + 1;
        end
      end

      // unload, exactly four cycles after the port register took the PULL
      ul_valid <= pull_pipe[2];
      if (pull_pipe[2]) begin
        ul_data        <= unload_word(part, unload_pointer, cycle);
        unload_pointer <= unload_pointer + 1;
      end else begin
        ul_data <= '0;
      end
    end
  end

  // ==========================================================================
  // Ring node and registers
  // ==========================================================================

  logic       reg_write;
  logic [6:0] reg_address;
  logic [6:0] reg_write_data;
  logic [6:0] reg_read_data;
  logic [6:0] scratch;

  dcv_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n_q),
    .node_id        (4'(part + 1)),
    .in_valid       (ring_in_valid),
    .in_data        (ring_in_data),
    .out_valid      (ring_out_valid),
    .out_data       (ring_out_data),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data)
  );

  always @(posedge ring_clk) begin
    if (!ring_rst_n_q) begin
      scratch <= 7'd0;
    end else if (reg_write && reg_address == 7'd1) begin
      scratch <= reg_write_data;
    end
  end

  always_comb begin
    case (reg_address)
      7'd0:    reg_read_data = {4'd0, pos_row, pos_col};
      7'd1:    reg_read_data = scratch;
      default: reg_read_data = 7'd0;
    endcase
  end

endmodule
