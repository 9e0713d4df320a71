# Bad input for make check-clock-pin-skew: the functional constraints with
# the paths from core_clk to axi_clk cut, so the check must find no path
source constraints/fgx_top_func.sdc
set_false_path -from [get_clocks core_clk] -to [get_clocks axi_clk]
