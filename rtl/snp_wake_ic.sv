// Wake request, grant and link-session control on clk_ic.
module snp_wake_ic (
  input  logic clk,
  input  logic rst_n,

  input  logic need_cluster,       // a snoop for the cluster is queued
  input  logic queue_full,
  input  logic any_queued,
  input  logic inval_idle,         // no logged invalidation queued or outstanding

  input  logic cluster_live,       // port, asynchronous
  input  logic granted_aon,        // asynchronous
  input  logic session_idle_aon,   // asynchronous
  input  logic shadow_lost_aon,    // asynchronous

  output logic req_ic,             // to snp_wake_aon
  output logic drained_ic,         // to snp_wake_aon
  output logic lost_ic,            // to snp_wake_aon
  output logic online,
  output logic send_ok,            // granted and still requested: SNP out may send
  output logic session_end,        // session over: cluster-link credits are void
  output logic wake_event          // one cycle at each rise of req_ic
);
endmodule
