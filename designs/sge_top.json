{
 "top": "sge_top",
 "files": [
  "rtl/sge_clock_gate.sv",
  "rtl/sge_tag_ram.sv",
  "rtl/sge_data_ram.sv",
  "rtl/sge_insert.sv",
  "rtl/sge_lane_fifos.sv",
  "rtl/sge_bucket_table.sv",
  "rtl/sge_refetch_queue.sv",
  "rtl/sge_bank_port.sv",
  "rtl/sge_lane_rob.sv",
  "rtl/sge_slice.sv",
  "rtl/sge_sync.sv",
  "rtl/sge_reset_sync.sv",
  "rtl/sge_cmd_queue.sv",
  "rtl/sge_index_unit.sv",
  "rtl/sge_dist_xbar.sv",
  "rtl/sge_store_sort.sv",
  "rtl/sge_issue_alloc.sv",
  "rtl/sge_out_xbar.sv",
  "rtl/sge_emit_rows.sv",
  "rtl/sge_emit.sv",
  "rtl/sge_ring.sv",
  "rtl/sge_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.176,
   "target_ns": 1.176
  },
  {
   "port": "ring_clk",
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
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "sge_tb",
  "files": [
   "tb/sge_tb_pkg.sv",
   "tb/sge_bank_model.sv",
   "tb/sge_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=peak +seed=2",
   "+test=hazard +then=store_after_transfer +seed=3",
   "+test=same_bank_stores +seed=4",
   "+test=backpressure +then=bank_phase +seed=5 +hot_bank=3",
   "+test=stride_splat +seed=6",
   "+test=reset_clk +seed=7",
   "+test=reset_ring +then=ring_reset_copies +seed=8",
   "+test=reset_both +seed=9",
   "+test=ring +seed=10",
   "+test=partial +seed=11",
   "+test=model_cases +seed=12"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "model/sge_ref.py",
 "macros": [
  "fakeregfile_64x64",
  "fakeregfile_128x64",
  "sge_slice"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/sge_top/config.mk",
  "sdc": [
   "constraints/sge_top_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_elements_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
