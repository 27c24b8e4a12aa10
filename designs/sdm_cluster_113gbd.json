{
 "top": "sdm_cluster",
 "files": [
  "rtl/sdm_pkg.sv",
  "rtl/sdm_slice.sv",
  "rtl/sdm_metric_table.sv",
  "rtl/sdm_pair.sv",
  "rtl/sdm_tracker.sv",
  "rtl/sdm_tile.sv",
  "rtl/sdm_clamp.sv",
  "rtl/sdm_clock_gate.sv",
  "rtl/sdm_sync.sv",
  "rtl/sdm_reset_sync.sv",
  "rtl/sdm_distribution.sv",
  "rtl/sdm_return.sv",
  "rtl/sdm_apb_regs.sv",
  "rtl/sdm_settings_sync.sv",
  "rtl/sdm_status_capture.sv",
  "rtl/sdm_status_copy.sv",
  "rtl/sdm_power_seq.sv",
  "rtl/sdm_tile_ctrl.sv",
  "rtl/sdm_cluster.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.88154,
   "target_ns": 0.88154
  },
  {
   "port": "apb_clk",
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
   "port": "apb_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "sdm_cluster_tb",
  "files": [
   "tb/sdm_apb_bfm.sv",
   "tb/sdm_port_checker.sv",
   "tb/sdm_cluster_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=gaps",
   "+test=drift",
   "+test=saturation",
   "+test=unequal",
   "+test=hold",
   "+test=rst_main",
   "+test=rst_apb",
   "+test=power",
   "+test=fault",
   "+test=clk_stop",
   "+test=regs"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/plan.rst",
 "model": "model/sdm_model.py",
 "macros": [
  "sdm_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/sdm_cluster.sdc"
  ]
 },
 "goal": {
  "figure": "bench_symbols_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
