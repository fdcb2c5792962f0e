s/^\(create_clock -name clk_ic -period \)1000\(\.0*\)\? /\11176.0000 /
