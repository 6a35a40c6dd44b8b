// ============================================================================
// dcv_icg_model.sv   Behavioural clock-gate cell for RTL simulation
// ============================================================================

// The enable is latched while the clock is low, as in the kit's cell, so a
// change of enable during the high phase never cuts a pulse.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
