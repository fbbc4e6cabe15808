{
 "top": "fext",
 "files": [
  "rtl/fext_pkg.sv",
  "rtl/fext.sv",
  "rtl/fext_bank.sv",
  "rtl/fext_bank_cmul.sv",
  "rtl/fext_bank_rmw_seq.sv",
  "rtl/fext_bank_update.sv",
  "rtl/fext_clkgen.sv",
  "rtl/fext_clock_gate.sv",
  "rtl/fext_clock_mux.sv",
  "rtl/fext_fwd_xform.sv",
  "rtl/fext_hist.sv",
  "rtl/fext_inv_xform.sv",
  "rtl/fext_line_rx.sv",
  "rtl/fext_line_tx.sv",
  "rtl/fext_output_clamp.sv",
  "rtl/fext_phase.sv",
  "rtl/fext_regs.sv",
  "rtl/fext_rf_32x46.sv",
  "rtl/fext_rf_64x64.sv",
  "rtl/fext_rstgen.sv",
  "rtl/fext_seq.sv",
  "rtl/fext_sram_32x46.sv",
  "rtl/fext_sync.sv",
  "rtl/fext_xbar.sv",
  "rtl/fext_xform_dft16.sv",
  "rtl/fext_xform_twiddle.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_root",
   "period_ns": 0.8889,
   "target_ns": 0.8889
  },
  {
   "port": "clk_reg",
   "period_ns": 20.0,
   "target_ns": 20.0
  },
  {
   "port": "scan_clk",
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
   "port": "rst_reg_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "fext_tb",
  "files": [
   "rtl/models/fakeram_32x46.sv",
   "rtl/models/fakeregfile_32x46.sv",
   "rtl/models/fakeregfile_64x64.sv",
   "tb/fext_model.sv",
   "tb/fext_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 20,
  "plusargs": [
   "+test=workload",
   "+test=converge",
   "+test=resets",
   "+test=regs",
   "+test=framing",
   "+test=sync",
   "+test=workload +seed=2",
   "+test=resets +seed=3",
   "+test=regs +seed=4 +then=mute",
   "+test=framing +seed=5",
   "+test=window +seed=6",
   "+test=scan"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "tb/fext_model.sv",
 "macros": [
  "fakeram_32x46",
  "fakeregfile_32x46",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/fext.cfg.tcl",
  "sdc": [
   "constraints/fext_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_root_cycles_per_block",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
