{
 "top": "rdc_lane",
 "files": [
  "build/rev4/src/rtl/rdc_lane.v",
  "build/rev4/src/rtl/rdc_front.v",
  "build/rev4/src/rtl/rdc_interp.v",
  "build/rev4/src/rtl/rdc_interp_table.v",
  "build/rev4/src/rtl/rdc_phase.v",
  "build/rev4/src/rtl/rdc_equalizer.v",
  "build/rev4/src/rtl/rdc_slicer.v",
  "build/rev4/src/rtl/rdc_ted.v",
  "build/rev4/src/rtl/rdc_loop_filter.v",
  "build/rev4/src/rtl/rdc_hangup.v",
  "build/rev4/src/rtl/rdc_afe_loops.v",
  "build/rev4/src/rtl/rdc_canceller.v",
  "build/rev4/src/rtl/rdc_branch_metric.v",
  "build/rev4/src/rtl/rdc_acs.v",
  "build/rev4/src/rtl/rdc_viterbi.v",
  "build/rev4/src/rtl/rdc_survivor.v",
  "build/rev4/src/rtl/rdc_deskew.v",
  "build/rev4/src/rtl/rdc_sram_256x32.v",
  "build/rev4/src/rtl/rdc_clock_gate.v",
  "build/rev4/src/rtl/rdc_lane_regs.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 7.35,
   "target_ns": 7.35
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "rdc_tb",
  "files": [
   "build/rev4/src/rtl/rdc_top.v",
   "build/rev4/src/rtl/rdc_sync2.v",
   "build/rev4/src/rtl/rdc_reset_sync.v",
   "build/rev4/src/rtl/rdc_afe_port.v",
   "build/rev4/src/rtl/rdc_sync_detect.v",
   "build/rev4/src/rtl/rdc_skew.v",
   "build/rev4/src/rtl/rdc_merge.v",
   "build/rev4/src/rtl/rdc_out_fifo.v",
   "build/rev4/src/rtl/rdc_fmt_port.v",
   "build/rev4/src/rtl/rdc_apb_slave.v",
   "build/rev4/src/rtl/rdc_bridge_core.v",
   "build/rev4/src/rtl/rdc_regbus.v",
   "build/rev4/src/tb/rdc_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases",
   "build/rev4/src/tests/cases"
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
  ],
  "instance": "dut.u_lane0"
 },
 "spec": "doc/plan.rst",
 "model": "build/rev4/src/model/lane.py",
 "macros": [
  "RM_IHPSG13_1P_256x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/rdc_lane_rev4/config.mk",
  "sdc": [
   "constraints/rdc_lane_func.sdc"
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
