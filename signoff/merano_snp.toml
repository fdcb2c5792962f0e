include = "signoff/merano_snp_common.toml"
design = "design.json"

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

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# RESET CROSSINGS
# The samplers' entry comes first, so that the reset entry does not take
# their crossings.

[[crossing]]
scheme = "synchroniser"
from = ["rst_ic_n", "hresetn", "rst_aon_n"]
to = ["u_wake_aon.u_ic_sample.meta_q", "u_wake_aon.u_h_sample.meta_q", "u_wake_aon.u_aon_sample.meta_q"]
modes = ["func"]
reason = "each reset port is also sampled as a level in clk_aon by a two-flop synchronizer of its own, with no reset, for the power-on filter of the loss count"

[[crossing]]
scheme = "reset"
from = ["rst_ic_n", "hresetn", "rst_aon_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through the reset synchronizer of its own domain. rst_ic_n has a second one in clk_aon, whose output is sampled by a two-flop synchronizer there to count losses"

[[crossing]]
scheme = "reset"
from = ["rst_ic_n", "hresetn", "rst_aon_n"]
modes = ["shift"]
reason = "the reset synchronizers stay out of the chains and scan flops have no asynchronous reset, so shift keeps the functional reset structure"
