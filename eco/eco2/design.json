{
 "top": "fext",
 "files": [
  "build/eco2/src/rtl/fext_pkg.sv",
  "build/eco2/src/rtl/fext.sv",
  "build/eco2/src/rtl/fext_bank.sv",
  "build/eco2/src/rtl/fext_bank_cmul.sv",
  "build/eco2/src/rtl/fext_bank_rmw_seq.sv",
  "build/eco2/src/rtl/fext_bank_update.sv",
  "build/eco2/src/rtl/fext_clkgen.sv",
  "build/eco2/src/rtl/fext_clock_gate.sv",
  "build/eco2/src/rtl/fext_clock_mux.sv",
  "build/eco2/src/rtl/fext_fwd_xform.sv",
  "build/eco2/src/rtl/fext_hist.sv",
  "build/eco2/src/rtl/fext_inv_xform.sv",
  "build/eco2/src/rtl/fext_line_rx.sv",
  "build/eco2/src/rtl/fext_line_tx.sv",
  "build/eco2/src/rtl/fext_output_clamp.sv",
  "build/eco2/src/rtl/fext_phase.sv",
  "build/eco2/src/rtl/fext_regs.sv",
  "build/eco2/src/rtl/fext_rf_32x46.sv",
  "build/eco2/src/rtl/fext_rf_64x64.sv",
  "build/eco2/src/rtl/fext_rstgen.sv",
  "build/eco2/src/rtl/fext_seq.sv",
  "build/eco2/src/rtl/fext_sram_32x46.sv",
  "build/eco2/src/rtl/fext_sync.sv",
  "build/eco2/src/rtl/fext_xbar.sv",
  "build/eco2/src/rtl/fext_xform_dft16.sv",
  "build/eco2/src/rtl/fext_xform_twiddle.sv"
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
   "build/eco2/src/rtl/models/fakeram_32x46.sv",
   "build/eco2/src/rtl/models/fakeregfile_32x46.sv",
   "build/eco2/src/rtl/models/fakeregfile_64x64.sv",
   "build/eco2/src/tb/fext_model.sv",
   "build/eco2/src/tb/fext_tb.sv"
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
 "spec": "build/eco2/src/doc/plan.rst",
 "model": "build/eco2/src/tb/fext_model.sv",
 "macros": [
  "fakeram_32x46",
  "fakeregfile_32x46",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/fext.cfg.tcl",
  "sdc": [
   "build/eco2/src/constraints/fext_func.sdc"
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
