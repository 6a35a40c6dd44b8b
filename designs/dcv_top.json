{
  "top": "dcv_top",
  "files": [
    "rtl/dcv_pkg.sv",
    "rtl/dcv_addr_ctrl.sv",
    "rtl/dcv_clock_gate.sv",
    "rtl/dcv_conv.sv",
    "rtl/dcv_correlator.sv",
    "rtl/dcv_divider.sv",
    "rtl/dcv_egress.sv",
    "rtl/dcv_frame_buffer.sv",
    "rtl/dcv_halo_junction.sv",
    "rtl/dcv_halo_switch.sv",
    "rtl/dcv_ingest.sv",
    "rtl/dcv_kernel_bank.sv",
    "rtl/dcv_kernel_ram_64x64.sv",
    "rtl/dcv_linebuf_128x64.sv",
    "rtl/dcv_part.sv",
    "rtl/dcv_part_regs.sv",
    "rtl/dcv_reset_sync.sv",
    "rtl/dcv_ring_node.sv",
    "rtl/dcv_sequencer.sv",
    "rtl/dcv_sram_256x128.sv",
    "rtl/dcv_station.sv",
    "rtl/dcv_sync.sv",
    "rtl/dcv_top.sv",
    "rtl/dcv_top_regs.sv",
    "rtl/dcv_unload_merge.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dcv_tb",
    "files": [
      "tb/dcv_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=framing",
      "+test=kernels",
      "+test=edges",
      "+test=iters",
      "+test=count",
      "+test=ring"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dcv_model.py",
  "macros": [
    "dcv_part",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dcv_top.mk",
    "sdc": [
      "constraints/dcv_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An FPGA-oriented Hardware Implementation of Richardson-Lucy Deconvolution Algorithm for Hyperspectral Images",
      "Hardware accelerator for a rear-view generation system"
    ]
  }
}
