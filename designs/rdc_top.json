{
 "top": "rdc_top",
 "files": [
  "rtl/rdc_lane.v",
  "rtl/rdc_front.v",
  "rtl/rdc_interp.v",
  "rtl/rdc_interp_table.v",
  "rtl/rdc_phase.v",
  "rtl/rdc_equalizer.v",
  "rtl/rdc_slicer.v",
  "rtl/rdc_ted.v",
  "rtl/rdc_loop_filter.v",
  "rtl/rdc_afe_loops.v",
  "rtl/rdc_canceller.v",
  "rtl/rdc_branch_metric.v",
  "rtl/rdc_acs.v",
  "rtl/rdc_viterbi.v",
  "rtl/rdc_survivor.v",
  "rtl/rdc_deskew.v",
  "rtl/rdc_sram_256x32.v",
  "rtl/rdc_clock_gate.v",
  "rtl/rdc_lane_regs.v",
  "rtl/rdc_top.v",
  "rtl/rdc_sync2.v",
  "rtl/rdc_reset_sync.v",
  "rtl/rdc_afe_port.v",
  "rtl/rdc_sync_detect.v",
  "rtl/rdc_skew.v",
  "rtl/rdc_merge.v",
  "rtl/rdc_out_fifo.v",
  "rtl/rdc_fmt_port.v",
  "rtl/rdc_apb_slave.v",
  "rtl/rdc_bridge_core.v",
  "rtl/rdc_regbus.v",
  "rtl/rdc_reset_copy.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 7.35,
   "target_ns": 7.35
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
   "tb/rdc_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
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
 "model": "model/top.py",
 "macros": [
  "RM_IHPSG13_1P_256x32_c2_bm_bist",
  "rdc_lane"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/rdc_top/config.mk",
  "sdc": [
   "constraints/rdc_top_func.sdc"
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
