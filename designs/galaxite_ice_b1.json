{
  "top": "galaxite_ice",
  "files": [
    "build/galaxite_ice_b1/src/rtl/sync_2ff.sv",
    "build/galaxite_ice_b1/src/rtl/reset_sync.sv",
    "build/galaxite_ice_b1/src/rtl/clock_gate.sv",
    "build/galaxite_ice_b1/src/rtl/sram_2p_128x64.sv",
    "build/galaxite_ice_b1/src/rtl/sram_sp_256x128.sv",
    "build/galaxite_ice_b1/src/rtl/crc32_step.sv",
    "build/galaxite_ice_b1/src/rtl/header_queue.sv",
    "build/galaxite_ice_b1/src/rtl/ingress_port.sv",
    "build/galaxite_ice_b1/src/rtl/lz_table.sv",
    "build/galaxite_ice_b1/src/rtl/lz_window.sv",
    "build/galaxite_ice_b1/src/rtl/lz_lane.sv",
    "build/galaxite_ice_b1/src/rtl/lz_advance.sv",
    "build/galaxite_ice_b1/src/rtl/lz_encoder.sv",
    "build/galaxite_ice_b1/src/rtl/length_monitor.sv",
    "build/galaxite_ice_b1/src/rtl/lz_compressor.sv",
    "build/galaxite_ice_b1/src/rtl/payload_ring.sv",
    "build/galaxite_ice_b1/src/rtl/payload_buffer.sv",
    "build/galaxite_ice_b1/src/rtl/aes_sbox.sv",
    "build/galaxite_ice_b1/src/rtl/aes_round_unit.sv",
    "build/galaxite_ice_b1/src/rtl/aes_counter.sv",
    "build/galaxite_ice_b1/src/rtl/key_store.sv",
    "build/galaxite_ice_b1/src/rtl/aes_ring.sv",
    "build/galaxite_ice_b1/src/rtl/ghash.sv",
    "build/galaxite_ice_b1/src/rtl/sa_context.sv",
    "build/galaxite_ice_b1/src/rtl/egress_packer.sv",
    "build/galaxite_ice_b1/src/rtl/esp_framer.sv",
    "build/galaxite_ice_b1/src/rtl/apb_regs.sv",
    "build/galaxite_ice_b1/src/rtl/galaxite_ice.sv"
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
      "build/galaxite_ice_b1/src/model/ice_model_pkg.sv",
      "build/galaxite_ice_b1/src/tb/models/fakeregfile_128x64.v",
      "build/galaxite_ice_b1/src/tb/models/fakeram_256x128.v",
      "build/galaxite_ice_b1/src/tb/galaxite_ice_tb.sv"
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
  "model": "build/galaxite_ice_b1/src/model/ice_model_pkg.sv",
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
