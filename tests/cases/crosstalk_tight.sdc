# Functional mode with a tightened setup uncertainty

source constraints/rpo_top.func.sdc
set_clock_uncertainty -setup [expr {0.22 + $::env(XTALK_CASE_EXTRA)}] [get_clocks clk]
