{
 "top": "rdc_top",
 "files": [
  "build/eco/src/rtl/rdc_lane.v",
  "build/eco/src/rtl/rdc_front.v",
  "build/eco/src/rtl/rdc_interp.v",
  "build/eco/src/rtl/rdc_interp_table.v",
  "build/eco/src/rtl/rdc_phase.v",
  "build/eco/src/rtl/rdc_equalizer.v",
  "build/eco/src/rtl/rdc_slicer.v",
  "build/eco/src/rtl/rdc_ted.v",
  "build/eco/src/rtl/rdc_loop_filter.v",
  "build/eco/src/rtl/rdc_afe_loops.v",
  "build/eco/src/rtl/rdc_canceller.v",
  "build/eco/src/rtl/rdc_branch_metric.v",
  "build/eco/src/rtl/rdc_acs.v",
  "build/eco/src/rtl/rdc_viterbi.v",
  "build/eco/src/rtl/rdc_survivor.v",
  "build/eco/src/rtl/rdc_deskew.v",
  "build/eco/src/rtl/rdc_sram_256x32.v",
  "build/eco/src/rtl/rdc_clock_gate.v",
  "build/eco/src/rtl/rdc_lane_regs.v",
  "build/eco/src/rtl/rdc_top.v",
  "build/eco/src/rtl/rdc_sync2.v",
  "build/eco/src/rtl/rdc_reset_sync.v",
  "build/eco/src/rtl/rdc_afe_port.v",
  "build/eco/src/rtl/rdc_sync_detect.v",
  "build/eco/src/rtl/rdc_skew.v",
  "build/eco/src/rtl/rdc_merge.v",
  "build/eco/src/rtl/rdc_out_fifo.v",
  "build/eco/src/rtl/rdc_fmt_port.v",
  "build/eco/src/rtl/rdc_apb_slave.v",
  "build/eco/src/rtl/rdc_bridge_core.v",
  "build/eco/src/rtl/rdc_regbus.v",
  "build/eco/src/rtl/rdc_reset_copy.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 6.66,
   "target_ns": 6.66
  },
  {
   "port": "pclk",
   "period_ns": 20.0,
   "target_ns": 20.0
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
  "top": "rdc_tb",
  "files": [
   "build/eco/src/tb/rdc_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases",
   "build/eco/src/tests/cases/stall_over"
  ],
  "seconds": 10,
  "plusargs": [
   "+test=workload",
   "+test=offset_15k",
   "+test=stall_over",
   "+test=missing_mark",
   "+test=backpressure +seed=3",
   "+test=reset_core",
   "+test=reset_apb",
   "+test=apb_regs",
   "+test=xtalk",
   "+test=freq_offsets",
   "+test=phase_wrap",
   "+test=sector_queue"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "build/eco/src/model/top.py",
 "macros": [
  "RM_IHPSG13_1P_256x32_c2_bm_bist",
  "rdc_lane"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/rdc_top_base/config.mk",
  "sdc": [
   "constraints/rdc_top_150mhz_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_throughput_mbps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
