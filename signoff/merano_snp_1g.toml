include = "signoff/merano_snp_common.toml"
name = "merano_snp_1g"
design = "design_1g.json"

# The 1 GHz grade. The database that signoff/merano_snp.toml signs off at
# the specification's 1.176 ns is signed off here at a clk_ic period of
# 1.000 ns in func, which both modes pass to the constraints as
# CLK_IC_PERIOD_PS. shift keeps its 10 ns clocks and port budgets. The design
# file differs from design.json only in clk_ic's period and target, so that
# the bench also runs at 1.000 ns.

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
vars = { CLK_IC_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_IC_PERIOD_PS = "1000" }

# GOALS
# The grade cannot pass at a slower clock.
[[goal]]
figure = "period_ns"
max = 1.000

# POWER
# Release 2.0's power target at this grade's workload.
[[goal]]
figure = "power_mw"
max = 65.0
