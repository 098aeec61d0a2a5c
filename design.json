{
  "top": "rrb",
  "files": [
    "rtl/rrb_sram_buf.sv",
    "rtl/rrb_sram_rf.sv",
    "rtl/rrb_sram_steer.sv",
    "rtl/rrb_icg.sv",
    "rtl/rrb_sync2.sv",
    "rtl/rrb_reset_sync.sv",
    "rtl/rrb_handshake.sv",
    "rtl/rrb_lookup.sv",
    "rtl/rrb_context.sv",
    "rtl/rrb_alloc.sv",
    "rtl/rrb_reclaim.sv",
    "rtl/rrb_loop.sv",
    "rtl/rrb_links.sv",
    "rtl/rrb_buffer.sv",
    "rtl/rrb_wpath.sv",
    "rtl/rrb_readout.sv",
    "rtl/rrb_datapath.sv",
    "rtl/rrb_completion.sv",
    "rtl/rrb_ctrl.sv",
    "rtl/rrb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rrb_tb",
    "files": [
      "tb/macros/fakeram_256x128.sv",
      "tb/macros/fakeram7_256x32.sv",
      "tb/macros/fakeregfile_128x64.sv",
      "tb/macros/fakeregfile_64x64.sv",
      "tb/cells/ICGx1_ASAP7_75t_L.sv",
      "tb/cells/AO22x1_ASAP7_75t_L.sv",
      "tb/rrb_tb_pkg.sv",
      "tb/rrb_tb_clock.sv",
      "tb/rrb_tb_ingress.sv",
      "tb/rrb_tb_dma.sv",
      "tb/rrb_tb_qm.sv",
      "tb/rrb_tb_ahb.sv",
      "tb/rrb_tb_monitor.sv",
      "tb/rrb_tb_sequencer.sv",
      "tb/plain/gen/rrb_alloc_plain.sv",
      "tb/plain/gen/rrb_buffer_plain.sv",
      "tb/plain/gen/rrb_completion_plain.sv",
      "tb/plain/gen/rrb_context_plain.sv",
      "tb/plain/gen/rrb_ctrl_plain.sv",
      "tb/plain/gen/rrb_datapath_plain.sv",
      "tb/plain/gen/rrb_handshake_plain.sv",
      "tb/plain/gen/rrb_icg_plain.sv",
      "tb/plain/gen/rrb_links_plain.sv",
      "tb/plain/gen/rrb_lookup_plain.sv",
      "tb/plain/gen/rrb_loop_plain.sv",
      "tb/plain/gen/rrb_plain.sv",
      "tb/plain/gen/rrb_readout_plain.sv",
      "tb/plain/gen/rrb_reclaim_plain.sv",
      "tb/plain/gen/rrb_reset_sync_plain.sv",
      "tb/plain/gen/rrb_sram_buf_plain.sv",
      "tb/plain/gen/rrb_sram_rf_plain.sv",
      "tb/plain/gen/rrb_sram_steer_plain.sv",
      "tb/plain/gen/rrb_sync2_plain.sv",
      "tb/plain/gen/rrb_wpath_plain.sv",
      "tb/rrb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload.ops.hex",
      "tests/cases/workload.rec.hex",
      "tests/cases/random_keys.ops.hex",
      "tests/cases/random_keys.rec.hex",
      "tests/cases/pressure.ops.hex",
      "tests/cases/pressure.rec.hex",
      "tests/cases/reclaim_race.ops.hex",
      "tests/cases/reclaim_race.rec.hex",
      "tests/cases/packet_rules.ops.hex",
      "tests/cases/packet_rules.rec.hex",
      "tests/cases/pipeline_hazards.ops.hex",
      "tests/cases/pipeline_hazards.rec.hex",
      "tests/cases/payload_skew.ops.hex",
      "tests/cases/payload_skew.rec.hex",
      "tests/cases/stall.ops.hex",
      "tests/cases/stall.rec.hex",
      "tests/cases/resets.ops.hex",
      "tests/cases/resets.rec.hex",
      "tests/cases/reset_crossing.ops.hex",
      "tests/cases/reset_crossing.rec.hex",
      "tests/cases/ahb.ops.hex",
      "tests/cases/ahb.rec.hex",
      "tests/cases/ahb_workload.ops.hex",
      "tests/cases/ahb_workload.rec.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random_keys",
      "+test=pressure",
      "+test=reclaim_race",
      "+test=packet_rules",
      "+test=pipeline_hazards",
      "+test=payload_skew",
      "+test=stall",
      "+test=resets",
      "+test=reset_crossing",
      "+test=ahb",
      "+test=ahb_workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rrb_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rrb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
