# Rename a clk_root spare flop, its tie cell and tie net as if they were of clk_half
s/spare_ff_root_3/spare_ff_half_90/g
