# Take the clock pin of one clk_half register off its leaf net
s/ ( u_fwd_xform\.out_bin\\\[0\\\]\$_DFF_P_ CLK )//
