{
  "top": "sae_slice",
  "files": [
    "build/eco/src/rtl/sae_clock_gate.sv",
    "build/eco/src/rtl/sae_sram_2p_128x64.sv",
    "build/eco/src/rtl/sae_bf16_widen.sv",
    "build/eco/src/rtl/sae_fp32_add.sv",
    "build/eco/src/rtl/sae_tag_array.sv",
    "build/eco/src/rtl/sae_slice_queue.sv",
    "build/eco/src/rtl/sae_evict_buffer.sv",
    "build/eco/src/rtl/sae_slice_control.sv",
    "build/eco/src/rtl/sae_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sae_tb",
    "files": [
      "build/eco/src/rtl/sae_sync.sv",
      "build/eco/src/rtl/sae_clocking.sv",
      "build/eco/src/rtl/sae_ingress.sv",
      "build/eco/src/rtl/sae_router.sv",
      "build/eco/src/rtl/sae_evict_arbiter.sv",
      "build/eco/src/rtl/sae_writeback.sv",
      "build/eco/src/rtl/sae_drain.sv",
      "build/eco/src/rtl/sae_batch_drain.sv",
      "build/eco/src/rtl/sae_regs.sv",
      "build/eco/src/rtl/sae_axil_slave.sv",
      "build/eco/src/rtl/sae_top.sv",
      "build/eco/src/tb/sae_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "instance": "dut.u_slice_0",
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=threshold",
      "+test=random +seed=1",
      "+test=same_index",
      "+test=evict_storm",
      "+test=drain",
      "+test=numerics",
      "+test=framing",
      "+test=resets",
      "+test=registers",
      "+test=gate_idle",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sae_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice.mk",
    "sdc": [
      "constraints/sae_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_row",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
