// ============================================================================
// dcv_frame_buffer.sv   One frame of 128-bit words in single-port SRAMs
// ============================================================================

module dcv_frame_buffer
  import dcv_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         read_request,
  input  logic [9:0]   read_address,
  input  logic         write_request,
  input  logic [9:0]   write_address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic [7:0] request_word;

  assign request_word = write_request ? write_address[7:0] : read_address[7:0];

  // ---------------------------------------------------------------- request registers
  logic                    request_gated_clk;
  logic                    write_gated_clk;
  logic [FRAME_MACROS-1:0] macro_enable_q;
  logic                    write_enable_q;
  logic                    read_pending_q;
  logic [1:0]              read_macro_q;
  logic [7:0]              word_address_q;
  logic [127:0]            write_data_q;

  dcv_clock_gate u_request_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (read_request | write_request),
    .scan_en   (scan_en),
    .gated_clk (request_gated_clk)
  );

  dcv_clock_gate u_write_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (write_request),
    .scan_en   (scan_en),
    .gated_clk (write_gated_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_enable_q <= '0;
      write_enable_q <= 1'b0;
      read_pending_q <= 1'b0;
    end else begin
      for (int m = 0; m < FRAME_MACROS; m++) begin
        macro_enable_q[m] <= (read_request & (read_address[9:8] == 2'(m)))
                           | (write_request & (write_address[9:8] == 2'(m)));
      end
      write_enable_q <= write_request;
      read_pending_q <= read_request & ~write_request;
    end
  end

  always_ff @(posedge request_gated_clk) begin
    word_address_q <= request_word;
    read_macro_q   <= read_address[9:8];
  end

  always_ff @(posedge write_gated_clk) begin
    write_data_q <= write_data;
  end

  // ---------------------------------------------------------------- macros
  logic [127:0] macro_data [FRAME_MACROS];

  for (genvar m = 0; m < FRAME_MACROS; m++) begin : g_macro
    dcv_sram_256x128 u_sram (
      .clk          (clk),
      .chip_enable  (macro_enable_q[m]),
      .write_enable (write_enable_q),
      .address      (word_address_q),
      .write_data   (write_data_q),
      .read_data    (macro_data[m])
    );
  end

  // ---------------------------------------------------------------- read data
  // The macro select is decoded one-hot a cycle ahead, so the macro outputs
  // pass a single AND-OR level before the read data register.
  logic                    land_q;
  logic [FRAME_MACROS-1:0] land_select_q;
  logic                    read_gated_clk;
  logic [127:0]            selected_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_q        <= 1'b0;
      land_select_q <= '0;
    end else begin
      land_q <= read_pending_q;
      for (int m = 0; m < FRAME_MACROS; m++) begin
        land_select_q[m] <= read_pending_q & (read_macro_q == 2'(m));
      end
    end
  end

  always_comb begin
    selected_data = '0;
    for (int m = 0; m < FRAME_MACROS; m++) begin
      selected_data = selected_data | (macro_data[m] & {128{land_select_q[m]}});
    end
  end

  dcv_clock_gate u_read_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (land_q),
    .scan_en   (scan_en),
    .gated_clk (read_gated_clk)
  );

  always_ff @(posedge read_gated_clk) begin
    read_data <= selected_data;
  end

  // ---------------------------------------------------------------- checks
  // The checks wait for the first reset to reach this level, since neither
  // an unknown rst_n nor a random start state is a state of the design.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_one_access : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(read_request && write_request));
  a_read_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    read_request |-> read_address < 10'(FRAME_WORDS));
  a_write_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    write_request |-> write_address < 10'(FRAME_WORDS));

endmodule
