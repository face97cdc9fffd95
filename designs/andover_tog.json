{
  "top": "andover_tog",
  "files": [
    "rtl/common/tog_pkg.sv",
    "rtl/port/tog_ecc_pkg.sv",
    "rtl/common/tog_clock_gate.sv",
    "rtl/common/tog_reset_level_sync.sv",
    "rtl/common/tog_reset_sync.sv",
    "rtl/common/tog_sync.sv",
    "rtl/common/tog_test_mux.sv",
    "rtl/port/tog_allocator.sv",
    "rtl/port/tog_ecc_decode.sv",
    "rtl/port/tog_ecc_encode.sv",
    "rtl/port/tog_event_queue.sv",
    "rtl/port/tog_first_one.sv",
    "rtl/port/tog_hdrlink.sv",
    "rtl/port/tog_ingress.sv",
    "rtl/port/tog_payload.sv",
    "rtl/port/tog_port.sv",
    "rtl/port/tog_release.sv",
    "rtl/port/tog_release_arbiter.sv",
    "rtl/port/tog_release_egress.sv",
    "rtl/port/tog_release_elig.sv",
    "rtl/port/tog_release_engine.sv",
    "rtl/port/tog_release_fifo.sv",
    "rtl/port/tog_release_order.sv",
    "rtl/port/tog_release_queue.sv",
    "rtl/port/tog_release_rr.sv",
    "rtl/port/tog_sid_lookup.sv",
    "rtl/port/tog_sram_256x128.sv",
    "rtl/port/tog_sram_256x64.sv",
    "rtl/port/tog_store_buffer.sv",
    "rtl/port/tog_verdict.sv",
    "rtl/spine/andover_tog.sv",
    "rtl/spine/tog_cfg_fanout.sv",
    "rtl/spine/tog_error_log.sv",
    "rtl/spine/tog_reg_bridge.sv",
    "rtl/spine/tog_regfile.sv",
    "rtl/spine/tog_skid_station.sv",
    "rtl/spine/tog_verdict_station.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "andover_tb",
    "files": [
      "tb/tog_rand.sv",
      "tb/tog_tlp.sv",
      "tb/tog_port_model.sv",
      "tb/tog_engine.sv",
      "tb/andover_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=onebeat",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=purge",
      "+test=run_entry",
      "+test=rebind",
      "+test=order",
      "+test=errlog",
      "+test=ecc",
      "+test=random +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/tog_port_model.sv",
  "macros": [
    "tog_port",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/andover_tog/config.mk",
    "sdc": [
      "constraints/andover_tog.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}