// ============================================================================
// top.f   Sources of the top unit bench
// ============================================================================

rtl/dcv_pkg.sv
rtl/dcv_sync.sv
rtl/dcv_clock_gate.sv
rtl/models/fakeregfile_64x64.v
rtl/dcv_reset_sync.sv
rtl/dcv_station.sv
rtl/dcv_ring_node.sv
rtl/dcv_top_regs.sv
rtl/dcv_unload_merge.sv
rtl/dcv_ingest.sv
rtl/dcv_kernel_ram_64x64.sv
rtl/dcv_kernel_bank.sv
rtl/dcv_sequencer.sv
rtl/dcv_egress.sv
rtl/dcv_halo_junction.sv
rtl/dcv_halo_switch.sv
rtl/dcv_top.sv
tb/dcv_icg_model.sv
tests/unit/top/top_bench_pkg.sv
tests/unit/top/part_standin.sv
tests/unit/top/tb_top.sv
