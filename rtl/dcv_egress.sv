// ============================================================================
// dcv_egress.sv   Egress collector with credit FIFO
// ============================================================================

module dcv_egress
  import dcv_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  input  logic         low_valid,
  input  logic [127:0] low_data,
  input  logic         high_valid,
  input  logic [127:0] high_data,

  output logic         pull_credit,
  input  logic         pull_issued,
  output logic         egress_done,

  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_last,
  output logic [127:0] out_data
);

  // Twelve entries cover the ten cycles from a PULL to the return of its
  // credit, so the port can take a beat every cycle.
  localparam int DEPTH = 12;

  // ---------------------------------------------------------------- collector input
  // The station outputs hold stale data while not valid, so each is
  // qualified by its own valid before the two halves of the spine are joined.
  logic         collect_valid;
  logic [127:0] collect_data;
  logic         collect_gated_clk;
  logic         arriving;

  assign arriving = low_valid | high_valid;

  dcv_clock_gate u_collect_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (arriving),
    .scan_en   (scan_en),
    .gated_clk (collect_gated_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collect_valid <= 1'b0;
    end else begin
      collect_valid <= arriving;
    end
  end

  always_ff @(posedge collect_gated_clk) begin
    if (!rst_n) begin
      collect_data <= 128'd0;
    end else begin
      collect_data <= ({128{low_valid}} & low_data) | ({128{high_valid}} & high_data);
    end
  end

  // ---------------------------------------------------------------- FIFO storage
  logic [127:0] entries [DEPTH];
  logic [3:0]   write_pointer;
  logic [3:0]   read_pointer;
  logic [3:0]   occupancy;
  logic [3:0]   credits;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic         entry_gated_clk;
    logic [127:0] entry_data;

    dcv_clock_gate u_entry_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (collect_valid && (write_pointer == 4'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_gated_clk)
    );

    always_ff @(posedge entry_gated_clk) begin
      if (!rst_n) begin
        entry_data <= 128'd0;
      end else begin
        entry_data <= collect_data;
      end
    end

    assign entries[e] = entry_data;
  end

  // ---------------------------------------------------------------- pop and port register
  logic         take_head;
  logic [11:0]  beat_count;
  logic         next_last;
  logic [127:0] head;

  assign take_head   = (occupancy != 4'd0) & (~out_valid | out_ready);
  assign egress_done = out_valid & out_ready & out_last;
  assign pull_credit = credits != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      occupancy     <= 4'd0;
      credits       <= 4'(DEPTH);
      beat_count    <= 12'd0;
      next_last     <= 1'b0;
    end else begin
      if (collect_valid) begin
        write_pointer <= (write_pointer == 4'(DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
      end
      if (take_head) begin
        read_pointer <= (read_pointer == 4'(DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
        beat_count   <= beat_count + 12'd1;
        next_last    <= beat_count == 12'(PIXEL_BEATS - 2);
      end
      occupancy <= occupancy + 4'(collect_valid) - 4'(take_head);
      credits   <= credits + 4'(take_head) - 4'(pull_issued);
    end
  end

  // The valid register takes the reset one stage ahead of the logic, so that
  // no beat leaves on the edge at which the logic behind it resets.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
    end else if (take_head) begin
      out_valid <= 1'b1;
      out_last  <= next_last;
    end else if (out_ready) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
    end
  end

  logic port_gated_clk;

  dcv_clock_gate u_port_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (take_head),
    .scan_en   (scan_en),
    .gated_clk (port_gated_clk)
  );

  always_comb begin
    head = 128'd0;
    for (int e = 0; e < DEPTH; e++) begin
      if (read_pointer == 4'(e)) begin
        head = entries[e];
      end
    end
  end

  always_ff @(posedge port_gated_clk) begin
    if (!rst_n) begin
      out_data <= 128'd0;
    end else begin
      out_data <= head;
    end
  end

endmodule
