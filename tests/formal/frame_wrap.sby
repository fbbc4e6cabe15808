[options]
mode prove
timeout 600

[engines]
abc pdr

[script]
read_slang fext_pkg.sv fext_seq.sv fext_seq_wrapped.sv frame_wrap.sv --top frame_wrap
prep -top frame_wrap

[files]
rtl/fext_pkg.sv
build/formal/fext_seq.sv
build/formal/fext_seq_wrapped.sv
tests/formal/frame_wrap.sv
