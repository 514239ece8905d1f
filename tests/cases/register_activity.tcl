set "::so::activity(u_tti_ram.clear_addr\[0\]\$_SDFFE_PP0P_.CLK)" {2.1254e+09 0.500532}
set "::so::activity(u_tti_ram.clear_addr\[0\]\$_SDFFE_PP0P_.QN)" {2.11833e+06 0.999003}
set "::so::activity(u_tti_ram.clear_addr\[1\]\$_SDFFE_PP0P_.CLK)" {2.1254e+09 0.500532}
set "::so::activity(u_tti_ram.clear_addr\[1\]\$_SDFFE_PP0P_.QN)" {1.05917e+06 0.999003}
set "::so::activity(u_tti_ram.clear_addr\[2\]\$_SDFFE_PP0P_.CLK)" {2.1254e+09 0.500532}
set "::so::activity(u_tti_ram.clear_addr\[2\]\$_SDFFE_PP0P_.QN)" {529583 0.999003}
