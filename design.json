{
  "top": "pbc",
  "files": [
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/reset_synchronizer.v",
    "rtl/sram_256x64.v",
    "rtl/sram_64x256.v",
    "rtl/sram_256x128.v",
    "rtl/memory_bist.v",
    "rtl/config_registers.v",
    "rtl/tiler_ingress.v",
    "rtl/tile_expansion.v",
    "rtl/tile_bank.v",
    "rtl/primitive_block_builder.v",
    "rtl/axi_master.v",
    "rtl/checkpoint_sequencer.v",
    "rtl/pbc.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.937, "target_ns": 0.937},
    {"port": "cfg_clk", "period_ns": 1.874, "target_ns": 1.874},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false},
    {"port": "m_axi_aresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "pbc_tb",
    "files": ["tb/pbc_reference.sv", "tb/pbc_l2_model.sv", "tb/pbc_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=random +seed=1", "+test=frame_end", "+test=checkpoint",
                 "+test=preempt", "+test=core_reset", "+test=cfg_reset", "+test=link_reset",
                 "+test=errors", "+test=registers", "+test=bist", "+test=random +seed=2"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/pbc_reference.sv",
  "macros": ["fakeram_256x64", "fakeram7_64x256", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_tile_updates_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
