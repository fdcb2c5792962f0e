# Merano-SNP

Merano-SNP answers coherent snoops for one CPU cluster while the cluster is
power-collapsed. It keeps an exact, inclusive shadow of the cluster's L2 tags
(1,024 sets of 8 ways in eight 256 x 128 SRAMs, SEC-DED protected), answers
misses and clean hits itself in 7 cycles, and queues what only the cluster can
answer until a four-phase wake handshake with the power controller brings the
cluster up. It runs at 850 MHz in ASAP7 as one flat block in the
interconnect's always-on domain.

![Routed design, run r02](doc/images/routed.png)

The picture is the routed layout of run r02, final stage, before its ECO
(four bank tiles along the south edge, the west macro of each mirrored, the
north band under the pins, M8 and M9 hidden). It is written by `make
final-image` from the flow's final database and reduced to 800 pixels wide.

**Status: not signed off.** Run r02 took the frozen RTL from synthesis to a
routed, DRC- and LVS-clean GDS, with the own clock trunk, scan chains and
both modes. `signoff run` on its final database passed 26 checks and failed
two (clock slew at the typical corner on 37 flop clock pins, and 5 scan
ports without a buffer). A scripted ECO on the routed database (`make eco`)
addresses both. The sign-off figures below are those of the final stage,
recorded in `runs/signoff.csv`, and the two misses stand in
`signoff/pending`. The ECO has not completed: each of its rounds stopped in
detailed routing on the SE pin of a scan flop that the router could not
reach (DRT-1231), so it has no database or sign-off result. `make signoff`
on r02's final stage, run end to end at the last commit, reads SIGNOFF OPEN:
only the two pending items fail, and the record check matches
`runs/signoff.csv`; the own checks all pass. The figures come from run
r02 (`runs/r02_trunk_route.rst`): its layout was built by the flow of
commit 74be06a from the RTL of 36d2687, and sign-off and the own checks ran
at commit 2ccbf3f.

## Targets

| target | limit | measured | from | status |
|---|---|---|---|---|
| setup slack, SS 0.63 V 100 C, OCV | >= 0 | +0.062 ns func, +0.622 ns shift | r02, sign-off | met |
| hold slack, SS, TT and FF | >= 0 | +0.001 ns (SS), +0.005 ns (TT), +0.006 ns (FF) | r02, sign-off | met, thin |
| insertion delay, clk_ic flops and SRAM pins | <= 350 ps | 263.0 ps | r02, own clock report with extracted parasitics | met |
| skew within clk_ic | <= 80 ps | 59.5 ps (52.3 ps flops alone) | r02, own clock report | met |
| regional gate clock pins | within 30 ps | 18.3 ps | r02, own clock report | met |
| clock slew at flop pins, TT | <= 60 ps (sign-off) | 126.3 ps on 37 of 9,343 pins | r02, sign-off | missed before the ECO |
| clk_ic flops behind a regional gate | >= 92% | 92.7% (8,546 of 9,217) | r02 final | met |
| SLVT share of cells | <= 35% | 10.6% (6,762 of 63,798) | r02 final | met |
| starting utilization, outline | 52%, 2:1, long side north | 52.1%, core 272.65 x 136.08 um | r02 floorplan | met, frozen |
| signal layers | M1 to M7, M8 and M9 power | M2 to M7 used, none above | r02, sign-off routing | met |
| static IR drop per rail | <= 3% | 0.59% VDD, 0.65% VSS | r02, sign-off | met |
| power, workload at 850 MHz | none | 56.0 mW (35.6 mW in the SRAMs, 2.5 mW each as specified) | r02, sign-off | measured |
| snoop-in to response-out latency | <= 8 cycles | 7 cycles | bench, latency and workload | met |
| throughput | 1 snoop per clock, 1 update per 2 | 1000 and 500 per mille | bench, workload | met |
| size | about 50,000 placed instances | 70,224 placed instances besides fill (63,798 cells, 6,418 taps, 8 macros) | r02 final | over the estimate, see below |

`REPLAY_DEPTH` is set to 16, the value in its allowed range (16 to 28) that
comes nearest the estimate of 50,000 placed instances. At 24 the design placed
68,497 instances (p01), at 16 it placed 65,518 (p02) before the scan chains
were stitched, and 68,141 in r02 with the chains, their buffers and the
scan enable tree. After the clock tree and 1,659 hold buffers the final
layout holds 70,224. The banks, not the queue, hold most of the cells, and
no logic was added or removed to move the count.

## RTL freeze

The RTL is frozen at commit 36d2687 (`rtl/`, `design.json`). Runs r02 and
later start from it. The outline that 52% starting utilization and a 2:1
rectangle with the long side north give from this netlist is:

| outline | width | height | area |
|---|---|---|---|
| die | 276.983 um | 140.652 um | 38,958.2 um2 |
| core | 272.646 um | 136.080 um | 37,101.7 um2 |

## What is closed and what is open

Closed in this state:

- Interface specification, plan, integration notes and the design-review
  table (`doc/`), with the findings of the protocol models folded in.
- Two Murphi models (message and bank pipeline) and a Python reference model
  (`model/`, `make model`), none of which finds an error at the rules now
  specified.
- Full RTL (`rtl/`) and a self-checking testbench (`tb/`) of twelve runs, all
  passing on the RTL and, in sign-off, on the synthesized and final netlists
  from three random starts and from all ones. Lines and branches are 100%
  covered, and coverage runs in CI. The mutant check catches 27 of 30 over
  all modules (bar 26) and 20 of 20 in control logic (bar 14). The three
  survivors change which of two ready operations takes the scheduler's RMW
  slot, release the clk_aon reset one edge early (within what the Resets
  section allows), or hold the north clock gate open (power only).
- Constraints for both modes (`constraints/`), and the flow's variant of the
  functional ones (`flow/flow.sdc`), which leaves `scan_en` free so that
  hold repair sees the shift paths.
- The flow from RTL to GDS (`flow/`, `Makefile`): own floorplan, grid and
  pin order, scan flop swap and chain stitching by location (ten chains),
  the own clk_ic trunk with five regional gates and SRAM clock buffers
  (`doc/trunk_report.rst`), routing on M2 to M7, and a scripted ECO stage on
  the routed database.
- The project's own checks (`scripts/`, `make own-checks`) on r02's final
  database: clock insertion, skew and gate spread, gating share, Vt mix, the
  four-state check of the RTL in Icarus and Yosys, and a scan shift
  simulation of the final netlist through all ten chains (9,337 flops).
  All pass.
- Hand-off views (`make views`): GDS, LEF, netlist, SPEF and Liberty for
  each corner, each corner in an openroad session of its own, and the SDC of
  both modes.

Open:

- SIGNOFF PASS. The recorded run (r02, final stage) misses clock slew at
  the typical corner and five scan port buffers, both listed in
  `signoff/pending`. `make eco` addresses both on the routed database, but
  its detailed routing stops on SE pins of the `scan_en` tree (DRT-1231).
- The slow and fast SPEF views hold the same RC, because the kit has one set
  of extraction rules, and every figure that touches the SRAMs rests on
  their typical-only Liberty view and is an estimate.

Known weaknesses, found by reasoning, probes or runs and not yet fixed:

- A write that clears SHADOW_LOST and is still crossing to clk_aon (about
  four clk_aon cycles) when `rst_ic_n` or `rst_aon_n` arrives clears the new
  loss too. Closing it needs an acknowledged loss report and an acknowledged
  clear, two more crossings.
- The testbench drives AHB-Lite with nonblocking assignments at the clock
  edge. A bench that drives the bus after the edge would be sturdier.
- The mutant bar is met with a margin of one (27 of 30).
- Hold slack is thin everywhere (+0.8 ps at SS on `scan_in[7]` into the first
  flop of chain 7 before the ECO, which buffers that port). The flow's hold
  margin of 15 ps leaves less than that after routing.
- The tree stage allows leaf clusters 70 um across, which left some far
  flops of the ungated taps with slow clock edges. The ECO splits those
  leaves, but the setting itself should come down in the next full run.
- Chain stitching connects scan ports straight to flops. The ECO adds the
  missing port buffers, and the stitch should add them itself in the next
  full run.
- Detailed routing takes 90 minutes and 25 GB at 8 threads, most of it in
  its first two passes on M2 and M3.
- In the ECO, the router loses the access points of SE pins on the routed
  `scan_en` tree. Until that is understood, `make eco` stops in detailed
  routing, and `make signoff`, the views and the own checks read the final
  stage's database.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off
command, version 1.6d), OpenROAD-flow-scripts with the asap7 platform in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog,
KLayout, Python 3, and rumur for the Murphi models (`make model`, outside CI).
Only SIGNOFF PASS from `signoff` counts as signed off.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the test command that CI runs: `make ci` |
| `make ci` | bench, mutants and coverage through `signoff`, the flow through global placement with its constraint and supply checks, `signoff run --early`, and the floorplan and chain check |
| `make bench` | `signoff run signoff/merano_snp.toml --only lock,design,bench,mutants,coverage` |
| `make model` | both Murphi models and the reference model's self-test |
| `make place` | synthesis, floorplan, scan flop swap, chain stitching and placement under `build/flow/` |
| `make final` | clock trunk and trees, routing, fill and GDS |
| `make eco` | the scripted ECO on the routed database, with its own final report and GDS (stops in detailed routing, see above) |
| `make signoff` | the flow to `make final` from a clean checkout, then `signoff run` in both modes and the own checks |
| `make own-checks` | insertion, skew, gate arrival, gating share, Vt mix, the four-state check and the scan shift simulation |
| `make views` | GDS, LEF, netlist, SPEF and Liberty for each corner, SDC for each mode, under `build/views/` |
| `make final-image` | the picture of the final layout |

Each flow stage reruns only when the content of its inputs changes. `build/`
is not committed; keep it as a link to a folder outside the checkout.
`make signoff` takes about three hours on 8 threads and up to 25 GB.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the testbench |
| `model/` | Murphi models, reference model, their runner |
| `doc/` | interface specification, plan, integration notes, design review, models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration and hook scripts, pin order |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | run table, run records and the figures that sign-off compares (`signoff.csv`) |
| `tests/cases/` | bad inputs that the own checks must reject |
