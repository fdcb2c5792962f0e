/^name = "shift"/,/^vars/s/CLK_IC_PERIOD_PS = "1000"/CLK_IC_PERIOD_PS = "1176"/
