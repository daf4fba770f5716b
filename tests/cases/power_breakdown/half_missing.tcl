set "::so::activity(clk)" {2e+09 0.5}
set "::so::activity(_00001_.A)" {1e+08 0.1}
set "::so::activity(_00001_.Y)" {1e+08 0.9}
set "::so::activity(u_pipe_0.issue_valid\$_DFF_P_.QN)" {1e+08 0.1}
set "::so::activity(u_pipe_0.u_sram.u_macro_lo.ren_in)" {1e+08 0.9}
set "::so::activity(u_pipe_0.u_sram.u_macro_lo.wen_in)" {1e+08 0.9}
set "::so::activity(u_pipe_0.u_sram.u_macro_lo.rclk)" {2e+09 0.5}
set "::so::activity(u_pipe_0.u_sram.u_macro_lo.wclk)" {2e+09 0.5}
