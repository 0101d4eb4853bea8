{
  "top": "sae_slice",
  "files": [
    "rtl/sae_clock_gate.sv",
    "rtl/sae_sram_2p_128x64.sv",
    "rtl/sae_bf16_widen.sv",
    "rtl/sae_fp32_add.sv",
    "rtl/sae_tag_array.sv",
    "rtl/sae_slice_queue.sv",
    "rtl/sae_evict_buffer.sv",
    "rtl/sae_slice_control.sv",
    "rtl/sae_slice.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "sae_tb",
    "files": [
      "rtl/sae_sync.sv",
      "rtl/sae_clocking.sv",
      "rtl/sae_ingress.sv",
      "rtl/sae_router.sv",
      "rtl/sae_evict_arbiter.sv",
      "rtl/sae_writeback.sv",
      "rtl/sae_drain.sv",
      "rtl/sae_batch_drain.sv",
      "rtl/sae_regs.sv",
      "rtl/sae_axil_slave.sv",
      "rtl/sae_top.sv",
      "tb/sae_tb.sv"
    ],
    "instance": "dut.u_slice_0",
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random_spread",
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
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/slice.mk", "sdc": ["constraints/sae_slice.sdc"]},
  "goal": {"figure": "bench_cycles_per_row", "claimed": 4.0},
  "lineage": {"kind": "own", "documents": []}
}
