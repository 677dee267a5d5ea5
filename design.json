{
  "top": "ide_slice",
  "files": [
    "rtl/ide_clock_gate.sv",
    "rtl/ide_clock_mux.sv",
    "rtl/ide_sync.sv",
    "rtl/ide_reset_sync.sv",
    "rtl/ide_sram_256x128.sv",
    "rtl/ide_sram_64x256.sv",
    "rtl/ide_regfile_128x64.sv",
    "rtl/ide_gf128_mul.sv",
    "rtl/ide_ghash.sv",
    "rtl/ide_cdc_handshake.sv",
    "rtl/ide_apb_regs.sv",
    "rtl/ide_stream_table.sv",
    "rtl/ide_rotation.sv",
    "rtl/ide_tracker.sv",
    "rtl/ide_ingress.sv",
    "rtl/ide_lookup.sv",
    "rtl/ide_hold_buffer.sv",
    "rtl/ide_release.sv",
    "rtl/ide_egress.sv",
    "rtl/ide_aes_port.sv",
    "rtl/ide_key_table.sv",
    "rtl/ide_verdict.sv",
    "rtl/ide_window.sv",
    "rtl/ide_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ide_slice_tb",
    "files": [
      "tb/ide_ref_pkg.sv",
      "tb/ide_tb_pkg.sv",
      "tb/ide_tb_aes_engine.sv",
      "tb/ide_tb_fabric.sv",
      "tb/ide_slice_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=quarter",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=errors",
      "+test=rotation",
      "+test=ordering",
      "+test=cancel_revoke",
      "+test=posted_priority",
      "+test=posted_fill"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ide_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ide_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": 100
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "The Galois/Counter Mode of Operation (GCM)"
    ]
  }
}
