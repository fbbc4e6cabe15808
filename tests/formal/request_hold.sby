[options]
mode prove
multiclock on
timeout 900

[engines]
abc pdr

[script]
read_slang fext_pkg.sv fext_sync.sv fext_rstgen.sv fext_regs.sv request_view.sv --top request_view --top fext_rstgen
read_verilog -formal request_hold.sv
prep -top request_hold
setundef -zero -init

[files]
rtl/fext_pkg.sv
rtl/fext_sync.sv
rtl/fext_rstgen.sv
rtl/fext_regs.sv
tests/formal/request_view.sv
tests/formal/request_hold.sv
