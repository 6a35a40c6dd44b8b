// ============================================================================
// dcv_sequencer.sv   Tile sequencer and partition command issue
// ============================================================================

module dcv_sequencer
  import dcv_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [4:0]            iter_count,
  input  logic                  count_valid,

  output logic                  tile_allowed,
  input  logic                  tile_start,
  input  logic                  tile_abandon,
  input  logic                  kernels_done,
  input  logic                  load_done,
  output logic                  delivery_done,

  output logic                  kernel_read_valid,
  output logic [2:0]            kernel_read_index,

  output logic                  cmd_valid,
  output logic [3:0]            cmd_op,
  output logic [2:0]            cmd_arg,
  input  logic [PARTITIONS-1:0] done,
  output logic [3:0]            halo_phase,

  input  logic                  pull_credit,
  output logic                  pull_issued,
  input  logic                  egress_done,

  output logic                  busy,
  output logic [6:0]            tiles
);

  // Gap between the last pixel beat and the first ITER, so that the last
  // load beats and their mirror writes have landed in every partition.
  localparam int SETTLE_CYCLES = 16;

  typedef enum logic [3:0] {
    IDLE,
    KERNEL,
    DELIVER,
    LOAD,
    SETTLE,
    ISSUE,
    WAIT_DONE,
    UNLOAD,
    PULL,
    DRAIN
  } sequence_state_t;

  sequence_state_t state;

  logic [4:0]            iterations_left;
  logic [3:0]            current_op;
  logic [4:0]            settle_count;
  logic [2:0]            delivery_count;
  logic [11:0]           pull_count;
  logic [PARTITIONS-1:0] done_seen;

  logic all_done;

  assign all_done     = &(done_seen | done);
  assign tile_allowed = (state == IDLE) & count_valid;
  assign busy         = state != IDLE;
  assign pull_issued  = (state == PULL) & pull_credit;

  // ---------------------------------------------------------------- tile phases
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state             <= IDLE;
      iterations_left   <= 5'd0;
      current_op        <= OP_NONE;
      settle_count      <= 5'd0;
      delivery_count    <= 3'd0;
      pull_count        <= 12'd0;
      done_seen         <= '0;
      tiles             <= 7'd0;
      delivery_done     <= 1'b0;
      kernel_read_valid <= 1'b0;
      kernel_read_index <= 3'd0;
      cmd_valid         <= 1'b0;
      cmd_op            <= OP_NONE;
      cmd_arg           <= 3'd0;
      halo_phase        <= OP_NONE;
    end else begin
      delivery_done     <= 1'b0;
      kernel_read_valid <= 1'b0;
      cmd_valid         <= 1'b0;
      cmd_op            <= OP_NONE;
      cmd_arg           <= 3'd0;

      case (state)
        IDLE: begin
          if (tile_start) begin
            iterations_left <= iter_count;
            state           <= KERNEL;
          end
        end

        KERNEL: begin
          if (tile_abandon) begin
            state <= IDLE;
          end else if (kernels_done) begin
            delivery_count <= 3'd0;
            state          <= DELIVER;
          end
        end

        DELIVER: begin
          kernel_read_valid <= 1'b1;
          kernel_read_index <= delivery_count;
          delivery_count    <= delivery_count + 3'd1;
          if (delivery_count == 3'(PARTITIONS - 1)) begin
            delivery_done <= 1'b1;
            state         <= LOAD;
          end
        end

        LOAD: begin
          if (tile_abandon) begin
            state <= IDLE;
          end else if (load_done) begin
            settle_count <= 5'd0;
            state        <= SETTLE;
          end
        end

        SETTLE: begin
          settle_count <= settle_count + 5'd1;
          if (settle_count == 5'(SETTLE_CYCLES - 1)) begin
            current_op <= OP_ITER;
            state      <= ISSUE;
          end
        end

        ISSUE: begin
          cmd_valid <= 1'b1;
          cmd_op    <= current_op;
          done_seen <= '0;
          if (current_op != OP_ITER) begin
            halo_phase <= current_op;
          end
          state <= WAIT_DONE;
        end

        WAIT_DONE: begin
          done_seen <= done_seen | done;
          if (all_done) begin
            halo_phase <= OP_NONE;
            if (current_op == OP_ITER) begin
              iterations_left <= iterations_left - 5'd1;
              if (iterations_left == 5'd1) begin
                state <= UNLOAD;
              end else begin
                current_op <= OP_HALO_NORTH;
                state      <= ISSUE;
              end
            end else if (current_op == OP_HALO_DIAG_S) begin
              current_op <= OP_ITER;
              state      <= ISSUE;
            end else begin
              current_op <= current_op + 4'd1;
              state      <= ISSUE;
            end
          end
        end

        UNLOAD: begin
          cmd_valid  <= 1'b1;
          cmd_op     <= OP_UNLOAD;
          pull_count <= 12'd0;
          state      <= PULL;
        end

        PULL: begin
          if (pull_credit) begin
            cmd_valid  <= 1'b1;
            cmd_op     <= OP_PULL;
            cmd_arg    <= {pull_count[11:10], pull_count[3]};
            pull_count <= pull_count + 12'd1;
            if (pull_count == 12'(PIXEL_BEATS - 1)) begin
              state <= DRAIN;
            end
          end
        end

        DRAIN: begin
          if (egress_done) begin
            tiles <= tiles + 7'd1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
