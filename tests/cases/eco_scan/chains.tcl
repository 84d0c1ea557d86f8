# Chain plan of the scan check's case: chain index, clock domain, flip-flops from scan_in
set scan_chains {
    0 clk_core {{f0} {f1} {f2} {f3}}
    1 clk_core {{f4} {f5}}
    2 clk_reg {{f6}}
}
