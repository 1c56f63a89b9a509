{
 "top": "pwe_chip",
 "files": [
  "rtl/asm_buffer.sv",
  "rtl/async_fifo.sv",
  "rtl/clock_control.sv",
  "rtl/clock_gate.sv",
  "rtl/clock_mux.sv",
  "rtl/clock_recovery.sv",
  "rtl/crc32_byte.sv",
  "rtl/depacketizer.sv",
  "rtl/jitter_buffer.sv",
  "rtl/line_rx.sv",
  "rtl/line_tx.sv",
  "rtl/loop_mac.sv",
  "rtl/mbist.sv",
  "rtl/mii_rx.sv",
  "rtl/mii_tx.sv",
  "rtl/packetizer.sv",
  "rtl/pad_in.sv",
  "rtl/pad_iovdd.sv",
  "rtl/pad_iovss.sv",
  "rtl/pad_out.sv",
  "rtl/pad_vdd.sv",
  "rtl/pad_vss.sv",
  "rtl/port_ctrl.sv",
  "rtl/pw_contexts.sv",
  "rtl/pwe_chip.sv",
  "rtl/pwe_core.sv",
  "rtl/reset_sync.sv",
  "rtl/soft_reset_handshake.sv",
  "rtl/spi_regs.sv",
  "rtl/sram_256x32.sv",
  "rtl/sram_512x64.sv",
  "rtl/sync_2ff.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.695,
   "target_ns": 8.695
  },
  {
   "port": "mii_tx_clk",
   "period_ns": 40.0,
   "target_ns": 40.0
  },
  {
   "port": "mii_rx_clk",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "pwe_tb",
  "files": [
   "tb/pwe_tb_pkg.sv",
   "tb/pwe_ref_model.sv",
   "tb/spi_master.sv",
   "tb/line_driver.sv",
   "tb/line_monitor.sv",
   "tb/mii_phy.sv",
   "tb/pwe_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=partial +then=rx_counting",
   "+test=idle +then=bist_traffic",
   "+test=bist",
   "+test=errors",
   "+test=t1 +then=bist_withdraw",
   "+test=provision +then=port_reset_ring",
   "+test=recovery",
   "+test=ordering +then=context_sweep",
   "+test=resets",
   "+test=reset_start +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
   "+test=reset_together +seed=2 +verilator+rand+reset+2 +verilator+seed+2"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "tb/pwe_ref_model.sv",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc",
   "constraints/functional.sdc",
   "constraints/asynchronous.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
