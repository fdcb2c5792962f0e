include = "signoff/merano_snp_common.toml"
design = "design.json"

# The 850 MHz grade. The database is implemented at the 1 GHz grade's
# period and signed off here at the specification's clk_ic period of
# 1.176 ns, which both modes pass to the constraints as CLK_IC_PERIOD_PS.
# signoff/merano_snp_1g.toml signs off the same database at 1.000 ns.

# The layout is the full flow's (base). The scripted ECO stage writes its
# own database as the flow variant eco, judged by
# signoff run signoff/merano_snp.toml -D layout=eco. Both keep the full
# flow's synthesis netlist, since the ECO stage does not synthesise again.
[vars]
layout = "base"

[files]
synth = "build/flow/results/asap7/merano_snp/base/1_2_yosys.v"
odb = "build/flow/results/asap7/merano_snp/$layout/6_final.odb"
gds = "build/flow/results/asap7/merano_snp/$layout/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_IC_PERIOD_PS = "1176" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_IC_PERIOD_PS = "1176" }

# POWER
# Release 2.0's power target at this grade's workload.
[[goal]]
figure = "power_mw"
max = 55.0
