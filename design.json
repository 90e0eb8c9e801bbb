{
  "top": "galaxite_ice",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/sram_sp_256x128.sv",
    "rtl/crc32_step.sv",
    "rtl/header_queue.sv",
    "rtl/ingress_port.sv",
    "rtl/lz_table.sv",
    "rtl/lz_window.sv",
    "rtl/lz_lane.sv",
    "rtl/lz_advance.sv",
    "rtl/lz_encoder.sv",
    "rtl/length_monitor.sv",
    "rtl/lz_compressor.sv",
    "rtl/payload_ring.sv",
    "rtl/payload_buffer.sv",
    "rtl/aes_sbox.sv",
    "rtl/aes_round_unit.sv",
    "rtl/aes_counter.sv",
    "rtl/key_store.sv",
    "rtl/aes_ring.sv",
    "rtl/ghash.sv",
    "rtl/sa_context.sv",
    "rtl/egress_packer.sv",
    "rtl/esp_framer.sv",
    "rtl/apb_regs.sv",
    "rtl/galaxite_ice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
    "top": "galaxite_ice_tb",
    "files": [
      "model/ice_model_pkg.sv",
      "tb/models/fakeregfile_128x64.v",
      "tb/models/fakeram_256x128.v",
      "tb/galaxite_ice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 15,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=mixed +seed=1",
      "+test=close_match +seed=1",
      "+test=seq_wrap +seed=1",
      "+test=core_reset +seed=1",
      "+test=apb_reset +seed=1",
      "+test=reset_pair +seed=1",
      "+test=keys +seed=1",
      "+test=config +seed=1",
      "+test=backpressure +seed=1",
      "+test=limits +seed=1",
      "+test=test_mode +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ice_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
