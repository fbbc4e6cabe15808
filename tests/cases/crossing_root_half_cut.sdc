# Cut every path from clk_root to clk_half
set_false_path -from [get_clocks clk_root] -to [get_clocks clk_half]
