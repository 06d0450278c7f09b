{
 "top": "fce_chan",
 "files": [
  "rtl/sync_bit.sv",
  "rtl/sync_reset.sv",
  "rtl/clk_gate.sv",
  "rtl/sram_1p_256x64.sv",
  "rtl/chan_rx.sv",
  "rtl/chan_queue.sv",
  "rtl/chan_hash.sv",
  "rtl/chan_slot.sv",
  "rtl/chan_lookup.sv",
  "rtl/chan_port.sv",
  "rtl/chan_ring.sv",
  "rtl/fce_chan.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 7.14,
   "target_ns": 7.14
  },
  {
   "port": "clk_d4",
   "period_ns": 28.56,
   "target_ns": 28.56
  },
  {
   "port": "rclk",
   "period_ns": 50.0,
   "target_ns": 50.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "d4_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": true
  },
  {
   "port": "ring_core_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "fce_chip_tb",
  "inc": [],
  "data": [
   "tests/cases/workload.hex",
   "tests/cases/exact.hex",
   "tests/cases/hazards.hex",
   "tests/cases/pool_spill.hex",
   "tests/cases/drain.hex",
   "tests/cases/reset.hex",
   "tests/cases/ring_reset.hex",
   "tests/cases/spill_reset.hex",
   "tests/cases/capture.hex",
   "tests/cases/frame.hex"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=exact",
   "+test=hazards",
   "+test=pool_spill",
   "+test=drain",
   "+test=reset",
   "+test=ring_reset",
   "+test=spill_reset",
   "+test=capture",
   "+test=frame"
  ],
  "timescale": "1ns/1ps",
  "files": [
   "rtl/clk_buf.sv",
   "rtl/clk_inv.sv",
   "rtl/clk_mux.sv",
   "rtl/clk_delay.sv",
   "rtl/sram_2p_256x32.sv",
   "rtl/pad_in.sv",
   "rtl/pad_out4.sv",
   "rtl/pad_out16.sv",
   "rtl/pad_vdd.sv",
   "rtl/pad_vss.sv",
   "rtl/pad_iovdd.sv",
   "rtl/pad_iovss.sv",
   "rtl/pool_port_buffer.sv",
   "rtl/pool_arbiter.sv",
   "rtl/pool_bank.sv",
   "rtl/pool_alloc.sv",
   "rtl/pool_evict_arb.sv",
   "rtl/pool.sv",
   "rtl/spill.sv",
   "rtl/clk_gen.sv",
   "rtl/rst_gen.sv",
   "rtl/metal_rev.sv",
   "rtl/ring_head.sv",
   "rtl/fce_chip.sv",
   "tb/fce_chip_tb.sv"
  ],
  "instance": "dut.u_chan0"
 },
 "spec": "doc/plan.rst",
 "model": "model/fce_ref.py",
 "macros": [
  "RM_IHPSG13_1P_256x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/fce_chan/config.mk",
  "sdc": [
   "flow/fce_chan/fce_chan.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
