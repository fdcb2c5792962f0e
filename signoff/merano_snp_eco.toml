include = ["signoff/merano_snp_common.toml", "signoff/merano_snp_eco_frozen.toml"]
name = "merano_snp_eco"
design = "build/eco/src/design.json"

# Release 1.1 is the power-on ECO on the routed 1.0 database. make applies
# the patches in eco/ to copies of the RTL, bench, constraints and design
# file under build/eco/src, synthesizes the copy, and the ECO stage writes
# the flow variant poweron.
[vars]
layout = "poweron"

[files]
synth = "build/flow/results/asap7/merano_snp/poweron/1_2_yosys.v"
odb = "build/flow/results/asap7/merano_snp/$layout/6_final.odb"
gds = "build/flow/results/asap7/merano_snp/$layout/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/shift.sdc"]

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

# FROZEN
# The [frozen] table, with the removed cells as its only exceptions, is
# written by flow/eco_frozen.py from the stage's record.

# GOALS
# The cells of the change: 177 from the patch's own synthesis (168 cone
# cells and 9 flops) and 6 hold buffers on the new flops' scan inputs; 109
# removed. The router may route again at most the stage's list of 1,009
# nets: the 380 changed nets, 125 whose wires crossed a new cell and 535
# whose old wires cross a gcell line on their own pins (DRT-1231).

[[goal]]
figure = "cells_added"
max = 183

[[goal]]
figure = "cells_removed"
max = 109

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1009
