{
  "top": "lmem_tile",
  "files": [
    "rtl/lmem_pkg.sv",
    "rtl/lmem_clock_gate.sv",
    "rtl/lmem_sync.sv",
    "rtl/lmem_reset_sync.sv",
    "rtl/lmem_core_reset.sv",
    "rtl/lmem_dbank_ram.sv",
    "rtl/lmem_ibank_ram.sv",
    "rtl/lmem_apb_bridge.sv",
    "rtl/lmem_apb_regs.sv",
    "rtl/lmem_tap.sv",
    "rtl/lmem_mbist.sv",
    "rtl/lmem_itr.sv",
    "rtl/lmem_mailbox.sv",
    "rtl/lmem_loader.sv",
    "rtl/lmem_bank_port.sv",
    "rtl/lmem_fetch.sv",
    "rtl/lmem_read_arbiter.sv",
    "rtl/lmem_write_router.sv",
    "rtl/lmem_return_mux.sv",
    "rtl/lmem_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "apb_pclk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "tap_tck", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "apb_presetn", "active": "low", "sync": false},
    {"port": "tap_trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "lmem_tile_tb",
    "files": ["model/lmem_ref_model.sv", "tb/lmem_tile_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=conflicts", "+test=handshake", "+test=mailbox", "+test=ordering", "+test=loader", "+test=refuse", "+test=apb", "+test=bist", "+test=resets", "+test=random +seed=1", "+test=random +seed=2"]
  },
  "spec": "doc/specification.rst",
  "model": "model/lmem_ref_model.sv",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/lmem_tile_func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": ["block implementation specification", "Design and Implementation of Clock Shared a Multithreaded Processor Storage Structure"]}
}
