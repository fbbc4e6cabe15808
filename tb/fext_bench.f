rtl/fext_pkg.sv
rtl/fext.sv
rtl/fext_bank.sv
rtl/fext_bank_cmul.sv
rtl/fext_bank_rmw_seq.sv
rtl/fext_bank_update.sv
rtl/fext_clkgen.sv
rtl/fext_clock_gate.sv
rtl/fext_clock_mux.sv
rtl/fext_fwd_xform.sv
rtl/fext_hist.sv
rtl/fext_inv_xform.sv
rtl/fext_line_rx.sv
rtl/fext_line_tx.sv
rtl/fext_output_clamp.sv
rtl/fext_phase.sv
rtl/fext_regs.sv
rtl/fext_rf_32x46.sv
rtl/fext_rf_64x64.sv
rtl/fext_rstgen.sv
rtl/fext_seq.sv
rtl/fext_sram_32x46.sv
rtl/fext_sync.sv
rtl/fext_xbar.sv
rtl/fext_xform_dft16.sv
rtl/fext_xform_twiddle.sv
rtl/models/fakeram_32x46.sv
rtl/models/fakeregfile_32x46.sv
rtl/models/fakeregfile_64x64.sv
tb/fext_model.sv
tb/fext_tb.sv
