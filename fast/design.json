{
 "top": "binner",
 "files": [
  "build/eco1/rtl/binner_pkg.sv",
  "build/eco1/rtl/reset_sync.sv",
  "build/eco1/rtl/sync_2ff.sv",
  "build/eco1/rtl/clock_gate.sv",
  "build/eco1/rtl/sram_256x64.sv",
  "build/eco1/rtl/sram_256x128.sv",
  "build/eco1/rtl/input_stage.sv",
  "build/eco1/rtl/sram_fifo.sv",
  "build/eco1/rtl/primitive_assembly.sv",
  "build/eco1/rtl/expander.sv",
  "build/eco1/rtl/edge_setup.sv",
  "build/eco1/rtl/coverage_walker.sv",
  "build/eco1/rtl/bank_crossbar.sv",
  "build/eco1/rtl/bin_bank.sv",
  "build/eco1/rtl/frame_control.sv",
  "build/eco1/rtl/record_queue.sv",
  "build/eco1/rtl/output_packer.sv",
  "build/eco1/rtl/register_port.sv",
  "build/eco1/rtl/register_file.sv",
  "build/eco1/rtl/binner.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.909,
   "target_ns": 0.909
  },
  {
   "port": "cfg_clk",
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
   "port": "cfg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "binner_tb",
  "files": [
   "build/eco1/tb/binner_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/eco1/tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=primitives +cases=build/eco1/tests/cases",
   "+test=screen_edges +cases=build/eco1/tests/cases",
   "+test=overflow +cases=build/eco1/tests/cases",
   "+test=frames +cases=build/eco1/tests/cases",
   "+test=prim_limit +cases=build/eco1/tests/cases",
   "+test=registers +cases=build/eco1/tests/cases",
   "+test=core_reset +cases=build/eco1/tests/cases",
   "+test=cfg_reset +cases=build/eco1/tests/cases",
   "+test=backpressure +cases=build/eco1/tests/cases",
   "+test=latency +cases=build/eco1/tests/cases",
   "+test=workload +cases=build/eco1/tests/cases",
   "+test=mixed_random +cases=build/eco1/tests/cases"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "build/eco1/model/binner_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_groups_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}