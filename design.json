{
  "top": "merano_snp",
  "files": [
    "rtl/snp_sync.sv",
    "rtl/snp_rst_sync.sv",
    "rtl/snp_icg.sv",
    "rtl/snp_sram.sv",
    "rtl/snp_ecc_enc.sv",
    "rtl/snp_ecc_dec.sv",
    "rtl/snp_ingress.sv",
    "rtl/upd_ingress.sv",
    "rtl/snp_sched.sv",
    "rtl/snp_bank.sv",
    "rtl/snp_replay.sv",
    "rtl/snp_resp.sv",
    "rtl/snp_wake_ic.sv",
    "rtl/snp_wake_aon.sv",
    "rtl/snp_status.sv",
    "rtl/snp_regs.sv",
    "rtl/merano_snp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_ic", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "hclk", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "clk_aon", "period_ns": 52.083, "target_ns": 52.083}
  ],
  "reset": {"port": "rst_ic_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false},
    {"port": "rst_aon_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "merano_snp_tb",
    "files": ["tb/merano_snp_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ordering",
      "+test=queue",
      "+test=ecc",
      "+test=resets",
      "+test=filter",
      "+test=credits",
      "+test=updates",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/snp_ref.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
