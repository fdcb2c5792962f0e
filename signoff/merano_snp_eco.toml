include = "signoff/merano_snp_common.toml"
name = "merano_snp_eco"
design = "build/eco/src/design.json"

# Release 1.1 is the power-on ECO on the routed 1.0 database. make applies
# the patches in eco/ to copies of the RTL, bench, constraints and design
# file under build/eco/src, synthesizes the copy, and the ECO stage writes
# the flow variant poweron.
[files]
synth = "build/flow/results/asap7/merano_snp/poweron/1_2_yosys.v"
odb = "build/flow/results/asap7/merano_snp/poweron/6_final.odb"
gds = "build/flow/results/asap7/merano_snp/poweron/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/shift.sdc"]

# RESET CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_ic_n", "hresetn", "rst_aon_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through the reset synchronizer of its own domain. rst_ic_n has a second one in clk_aon, whose output is sampled by a two-flop synchronizer there to count losses"

[[crossing]]
scheme = "synchroniser"
from = ["rst_ic_n", "hresetn", "rst_aon_n"]
to = ["u_wake_aon.u_ic_sample.meta_q", "u_wake_aon.u_h_sample.meta_q", "u_wake_aon.u_aon_sample.meta_q"]
modes = ["func"]
reason = "each reset port is also sampled as a level in clk_aon by a two-flop synchronizer of its own, with no reset, for the power-on filter of the loss count"

[[crossing]]
scheme = "reset"
from = ["rst_ic_n", "hresetn", "rst_aon_n"]
modes = ["shift"]
reason = "the reset synchronizers stay out of the chains and scan flops have no asynchronous reset, so shift keeps the functional reset structure"

# FROZEN
# The ECO starts from the signed-off 1.0 database. Only the two flops of the
# removed power-on reset synchronizer and the logic swept with them may go.
[frozen]
start = "build/flow/results/asap7/merano_snp/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["u_wake_aon.u_por_sync.*"]
reason = "the ECO removes the power-on reset synchronizer, the OR of the three reset ports that cleared it, and the old cones of the registers whose next state changed"
