set "::so::activity(core_clk)" {2.06016e+08 0.5}
set "::so::activity(d)" {1.0e+06 0.5}
