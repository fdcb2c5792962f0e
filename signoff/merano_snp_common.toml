include = "signoff/merano_snp.limits.toml"

# PORT BUDGETS

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = ["snp_in_*", "rsp_out_*", "upd_*", "snp_out_*", "rsp_in_*", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hrdata*", "hresp"]
modes = ["shift"]
input_pct = [0, 20]
output_pct = [0, 20]

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["wake_ack", "cluster_live"]
to = ["u_wake_aon.u_ack_sync.meta_q", "u_wake_ic.u_ack_sync.meta_q", "u_wake_ic.u_live_sync.meta_q", "u_regs.u_status_sync.meta_q"]
reason = "power-controller inputs with no clock of ours, sampled by two-flop synchronizers in every domain that reads them"

[[crossing]]
scheme = "synchroniser"
from = ["u_wake_ic.*", "u_regs.*"]
to = ["u_wake_aon.u_req_sync.meta_q", "u_wake_aon.u_drained_sync.meta_q", "u_wake_aon.u_clear_sync.meta_q"]
gated_by = ["u_wake_aon.shadow_lost"]
reason = "request and drained levels from clk_ic and the shadow-lost clear request from hclk are levels held until the handshake answers. The drained synchronizer is held clear by the clk_aon register SHADOW_LOST, so that wake_drained waits for a sample taken after a clear"

[[crossing]]
scheme = "synchroniser"
from = ["u_wake_aon.*", "u_regs.*"]
to = ["u_wake_ic.u_granted_sync.meta_q", "u_wake_ic.u_idle_sync.meta_q", "u_wake_ic.u_lost_sync.meta_q", "u_wake_ic.u_loss_sync.meta_q", "u_status.u_filter_sync.meta_q", "u_status.u_inj_sync.meta_q", "u_status.u_snap_sync.meta_q"]
reason = "grant, idle session, shadow lost and the loss input from clk_aon, and the filter enable, injection request and snapshot toggle from hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_wake_aon.*", "u_status.*"]
to = ["u_regs.u_status_sync.meta_q", "u_regs.u_lost_sync.meta_q", "u_regs.u_seq_sync.meta_q", "u_regs.u_clear_ack_sync.meta_q", "u_regs.u_inj_sync.meta_q", "u_regs.u_snap_sync.meta_q"]
reason = "status mirror, shadow lost, the 16-bit Gray loss count (one bit changes a step), clear acknowledge, injection acknowledge and done, and snapshot acknowledge into the hclk register file"

[[crossing]]
scheme = "qualified"
from = ["u_regs.inj_mask*", "u_regs.snap_clear_log*"]
to = ["u_status.inj_mask*", "u_status.log_*", "u_status.snap_data*"]
reason = "the log-clear flag stays fixed in hclk while its request is up. The injection mask has no reset and changes only when a request starts, once hclk has seen clk_ic's acknowledge of the last one fall. clk_ic loads from them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.clear_seq*"]
to = ["u_wake_aon.shadow_lost", "u_wake_aon.wake_drained"]
reason = "the clear value changes in hclk only when a clear starts, stays fixed while its request is up and for 64 hclk edges after the acknowledge, and clk_aon compares it only at the edge that takes the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status.snap_data*"]
to = ["u_regs.hrdata*"]
reason = "the snapshot words have no reset and stay fixed in clk_ic after the acknowledge, and hclk copies one into hrdata only once it has seen the acknowledge through its synchronizer"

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

# STRUCTURE

[[allow]]
what = "constant_output"
names = ["hresp",
  "snp_out_flit[4]", "snp_out_flit[5]", "snp_out_flit[6]", "snp_out_flit[7]", "snp_out_flit[8]",
  "snp_out_flit[9]", "snp_out_flit[10]", "snp_out_flit[70]", "snp_out_flit[71]",
  "snp_out_flit[72]", "snp_out_flit[73]", "snp_out_flit[74]", "snp_out_flit[75]",
  "snp_out_flit[76]", "snp_out_flit[77]", "snp_out_flit[78]", "snp_out_flit[79]",
  "snp_out_flit[80]", "snp_out_flit[81]", "snp_out_flit[82]", "snp_out_flit[83]",
  "snp_out_flit[84]", "snp_out_flit[85]", "snp_out_flit[86]", "snp_out_flit[87]",
  "snp_out_flit[88]", "snp_out_flit[89]", "snp_out_flit[90]", "snp_out_flit[91]",
  "snp_out_flit[92]", "snp_out_flit[93]", "snp_out_flit[94]", "snp_out_flit[95]"]
reason = "the interface specification fixes these: hresp is always OKAY, SNP-out TgtID is CLUSTER_NID, TraceTag is driven 0 and bits 95 to 71 are reserved"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]",
  "snp_in_flit[4]", "snp_in_flit[5]", "snp_in_flit[6]", "snp_in_flit[7]", "snp_in_flit[8]",
  "snp_in_flit[9]", "snp_in_flit[10]", "snp_in_flit[70]", "snp_in_flit[71]", "snp_in_flit[72]",
  "snp_in_flit[73]", "snp_in_flit[74]", "snp_in_flit[75]", "snp_in_flit[76]", "snp_in_flit[77]",
  "snp_in_flit[78]", "snp_in_flit[79]", "snp_in_flit[80]", "snp_in_flit[81]", "snp_in_flit[82]",
  "snp_in_flit[83]", "snp_in_flit[84]", "snp_in_flit[85]", "snp_in_flit[86]", "snp_in_flit[87]",
  "snp_in_flit[88]", "snp_in_flit[89]", "snp_in_flit[90]", "snp_in_flit[91]", "snp_in_flit[92]",
  "snp_in_flit[93]", "snp_in_flit[94]", "snp_in_flit[95]",
  "upd_data[41]", "upd_data[42]", "upd_data[43]", "upd_data[44]", "upd_data[45]", "upd_data[46]",
  "upd_data[47]"]
reason = "the interface specification leaves these unused: registers are whole words, so haddr[1:0] and the SEQ bit of htrans are not decoded, SNP-in TgtID is ignored, TraceTag is not kept, and the reserved flit and update bits are not read"

# MACROS

[[macro]]
name = "fakeram_256x128"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added during layout, and the RTL only declares the ports with scan_out tied low"

# POWER

[power]
workload = "test=workload"

# COVERAGE

[[coverage.exclude]]
module = "snp_status"
text = ["if (ecc_valid[bank] && first_found) begin"]
reason = "only lookups report ECC events and S1 issues at most one lookup per cycle, so no two banks report an event in the same cycle"
