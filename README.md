# Merano-SNP

Merano-SNP answers coherent snoops for one CPU cluster while the cluster is
power-collapsed. It keeps an exact, inclusive shadow of the cluster's L2 tags
(1,024 sets of 8 ways in eight 256 x 128 SRAMs, SEC-DED protected), answers
misses and clean hits itself in 7 cycles, and queues what only the cluster can
answer until a four-phase wake handshake with the power controller brings the
cluster up. It runs at 850 MHz in ASAP7 as one flat block in the
interconnect's always-on domain.

![Placed design, run p02](doc/images/placed.png)

The picture is the placed design of run p02 (four bank tiles along the south
edge, the west macro of each mirrored, the north band under the pins). It is
written by `make place-image` from the flow's placed database and reduced to
800 pixels wide.

**Status: not signed off.** The design is placed and globally routed with a
stock clock tree (run r01), not yet routed in detail, and no full `signoff
run` has been made yet. The figures below come from runs p01, p02 and r01
(see `runs/`) and from the testbench at commit 36d2687.

## Targets

| target | limit | measured | from | status |
|---|---|---|---|---|
| setup slack, SS 0.63 V 100 C, OCV | >= 0 | +0.005 ns, stock tree, routing estimate | r01 global route | open: not routed in detail, no extraction |
| hold slack, SS and FF | >= 0 | +0.015 ns at FF, routing estimate | r01 global route | open: not routed in detail, no extraction |
| insertion delay, clk_ic flops and SRAM pins | <= 350 ps | 477.4 ps, stock tree | r01 tree | missed: own trunk not built |
| skew within clk_ic | <= 80 ps | 126.2 ps, stock tree | r01 tree | missed: own trunk not built |
| regional gate clock pins | within 30 ps | 49.9 ps, stock tree | r01 tree | missed: own trunk not built |
| clk_ic flops behind a regional gate | >= 92% | 92.7% (8,546 of 9,217) | p02 placement | met at placement |
| SLVT share of cells | <= 35% | 12.3% | p02 placement | met at placement |
| starting utilization, outline | 52%, 2:1, long side north | 52.1%, core 272.05 x 135.81 um | p02 floorplan | met, not frozen |
| signal layers | M1 to M7, M8 and M9 power | set in the flow, held by the floorplan check | p02 | open: not routed |
| static IR drop per rail | <= 3% | not measured | | open |
| snoop-in to response-out latency | <= 8 cycles | 7 cycles | bench, latency and workload | met in RTL simulation |
| throughput | 1 snoop per clock, 1 update per 2 | 1000 and 500 per mille | bench, workload | met in RTL simulation |
| size | about 50,000 placed instances | 65,518 at `REPLAY_DEPTH` 16 | p02 placement | over the estimate, see below |

`REPLAY_DEPTH` is set to 16, the value in its allowed range (16 to 28) that
comes nearest the estimate of 50,000 placed instances. At 24 the design placed
68,497 instances (p01), at 16 it places 65,518 (p02), still 31% over. The
banks, not the queue, hold most of the cells, and no logic was added or
removed to move the count.

## What is closed and what is open

Closed in this state:

- Interface specification, plan, integration notes and the design-review
  table (`doc/`), with the findings of the protocol models folded in.
- Two Murphi models (message and bank pipeline) and a Python reference model
  (`model/`, `make model`), none of which finds an error at the rules now
  specified.
- Full RTL (`rtl/`) and a self-checking testbench (`tb/`) of twelve runs, all
  passing, with 100% of lines and branches covered. The mutant check catches
  27 of 30 over all modules (bar 26) and 20 of 20 in control logic (bar 14)
  at commit 5639d89. The three survivors change which of two ready operations
  takes the scheduler's RMW slot (the specification fixes no port count that
  shows it), release the clk_aon reset one edge early (within what the
  Resets section allows), or hold the north clock gate open (power only).
- Constraints for both modes (`constraints/`), with `signoff run --early`
  reading SIGNOFF PARTIAL and nothing failing on the globally placed
  database.
- The flow through detailed placement (`flow/`, `Makefile`), the project's own
  floorplan check, and the own checks for clock figures, gating share, Vt mix
  and unknown outputs after reset (`scripts/`). The four-state simulation in
  Icarus finds no unknown control output in 5,509 samples over power-on and
  each reset alone (RTL at commit 36d2687).

Open:

- Clock trunk, detailed routing, GDS, hand-off views and the full
  `signoff run` in both modes. A first pass with the stock clock tree (r01)
  reached global routing with no overflow and setup met at the flow's
  estimate, but the tree misses all three clock targets, and detailed
  routing did not finish within the session. The clock misses stand in
  `signoff/pending`.
- Scan chains are swapped but not stitched, so the scan shift simulation has
  not run.
- IR drop, power and every timing figure with a real clock tree.
- The outline joins the locked limits at RTL freeze, which has not been
  declared.

Known weaknesses, found by reasoning or unit tests and not yet fixed:

- A write that clears SHADOW_LOST and is still crossing to clk_aon (about
  four clk_aon cycles) when `rst_ic_n` or `rst_aon_n` arrives clears the new
  loss too. Closing it needs an acknowledged loss report and an acknowledged
  clear, two more crossings.
- The testbench drives AHB-Lite with nonblocking assignments at the clock
  edge. Under Verilator this once let an address-phase register sample a
  data-phase value, which the RTL now avoids by loading only decoded
  address-phase terms. A bench that drives the bus after the edge would be
  sturdier.
- The mutant bar is met with a margin of one (27 of 30).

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
| `make ci` | bench, mutants and coverage through `signoff`, the flow through global placement with its constraint and supply checks, `signoff run --early`, and the floorplan check |
| `make bench` | `signoff run signoff/merano_snp.toml --only lock,design,bench,mutants,coverage` |
| `make model` | both Murphi models and the reference model's self-test |
| `make place` | synthesis, floorplan, scan flop swap and placement under `build/flow/` |
| `make cts route final` | clock tree, routing and GDS from the saved placement |
| `scripts/run_own_checks.sh DB NETLIST [SPEF]` | insertion, skew, gate arrival, gating share, Vt mix and the four-state check |

Each flow stage reruns only when the content of its inputs changes. `build/`
is not committed; keep it as a link to a folder outside the checkout.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the testbench and its pending list |
| `model/` | Murphi models, reference model, their runner |
| `doc/` | interface specification, plan, integration notes, design review, models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration and hook scripts, pin order |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and run records |
| `tests/cases/` | bad inputs that the own checks must reject |
