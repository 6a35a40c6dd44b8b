// ============================================================================
// part.f   Sources of the partition testbench
// ============================================================================

tb/dcv_icg_model.sv
rtl/dcv_pkg.sv
rtl/models/fakeram_256x128.v
rtl/models/fakeregfile_128x64.v
rtl/dcv_clock_gate.sv
rtl/dcv_sram_256x128.sv
rtl/dcv_linebuf_128x64.sv
rtl/dcv_frame_buffer.sv
rtl/dcv_conv.sv
rtl/dcv_divider.sv
rtl/dcv_correlator.sv
rtl/dcv_ring_node.sv
rtl/dcv_part_regs.sv
rtl/dcv_addr_ctrl.sv
rtl/dcv_part.sv
tests/unit/part/tb_part.sv
