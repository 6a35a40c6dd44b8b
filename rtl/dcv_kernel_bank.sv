// ============================================================================
// dcv_kernel_bank.sv   Kernel store, symmetry check and delivery beats
// ============================================================================

module dcv_kernel_bank
  import dcv_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                write_valid,
  input  logic [2:0]          write_index,
  input  logic [95:0]         write_data,

  input  logic                read_valid,
  input  logic [2:0]          read_index,

  output logic                delivery_valid,
  output logic [TAG_BITS-1:0] delivery_tag,
  output logic [95:0]         delivery_data,

  output logic                error_asymmetric
);

  localparam int KEPT_BITS = TAP_BITS * UNIQUE_TAPS;

  // ---------------------------------------------------------------- symmetry check
  logic mismatch;

  always_comb begin
    mismatch = 1'b0;
    for (int i = 0; i < RADIUS; i++) begin
      if (write_data[TAP_BITS*i +: TAP_BITS] != write_data[TAP_BITS*(KERNEL_TAPS-1-i) +: TAP_BITS]) begin
        mismatch = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_asymmetric <= 1'b0;
    end else begin
      error_asymmetric <= write_valid & mismatch;
    end
  end

  // ---------------------------------------------------------------- kernel memory
  logic [63:0] write_word;
  logic [63:0] read_word;

  assign write_word = {{(64 - KEPT_BITS){1'b0}}, write_data[KEPT_BITS-1:0]};

  dcv_kernel_ram_64x64 u_ram (
    .clk           (clk),
    .write_enable  (write_valid),
    .write_address ({3'd0, write_index}),
    .write_data    (write_word),
    .write_mask    ({64{1'b1}}),
    .read_enable   (read_valid),
    .read_address  ({3'd0, read_index}),
    .read_data     (read_word)
  );

  // ---------------------------------------------------------------- delivery beat
  logic [2:0] delivery_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delivery_valid <= 1'b0;
      delivery_index <= 3'd0;
    end else begin
      delivery_valid <= read_valid;
      delivery_index <= read_index;
    end
  end

  assign delivery_tag  = {KIND_KERNEL, 5'd0, delivery_index, 4'd0};
  assign delivery_data = {{(96 - KEPT_BITS){1'b0}}, read_word[KEPT_BITS-1:0]};

endmodule
