# Merano-SNP

Merano-SNP answers coherent snoops for one CPU cluster while the cluster is
power-collapsed. It keeps an exact, inclusive shadow of the cluster's L2 tags
(1,024 sets of 8 ways in eight 256 x 128 SRAMs, SEC-DED protected), answers
misses and clean hits itself in 7 cycles, and queues what only the cluster can
answer until a four-phase wake handshake with the power controller brings the
cluster up. It runs at 850 MHz in ASAP7 as one flat block in the
interconnect's always-on domain.

![Routed design, release 1.2, run r08](doc/images/routed.png)

The picture is the routed layout of release 1.2 from run r08, final stage
(four bank tiles along the south edge, the west macro of each mirrored, the
north band under the pins, M8 and M9 hidden). It is written by `make
final-image` from the flow's final database and reduced to 800 pixels wide.

**Status: release 1.2, signed off in run r09 at commit 3ab08ea from a fresh
clone, views built and checked.** Release 1.2 is release 1.1's logic,
implemented again from the RTL with the hold strategy fixed at its cause:
668 hold buffers against 8,912, 63,161 cells against 71,822, 53.53 mW
against 53.90, with 1.1's ports, pin order and outline. Run r09 ran `make
signoff SIGNOFF_FLAGS=--record` at 3ab08ea in a fresh clone with an empty
`build/` (89 minutes on 8 threads): SIGNOFF PASS (28 checks), every own
check passing. With its recorded figures committed (e7759b9), `signoff run
signoff/merano_snp.toml --release` gave SIGNOFF PASS with 29 checks, lock
and record included, and `make views` built every view with the views
check and the comparison with 1.1's abstract passing. Run r08, the first
implementation, built by the same flow before its last commit changed only
message numbers, gave the same figures, and the figures below are r08's and
r09's alike.

## Releases

| release | commit | signed off in | what it is |
|---|---|---|---|
| 1.0 | 6144028 (RTL eacd83f) | r04, built again in r05 | first hand-off |
| 1.1 | 325f176 | r06, built again from a fresh clone in r07 | 1.0's database with the power-on ECO |
| 1.2 | 3ab08ea | r09 from a fresh clone, first built in r08 | 1.1's logic implemented again, hold-buffer recovery |

Release 1.2 is built from a clone at its commit with an empty `build/`, by
`make signoff` and then `make views`, with the specification's full lock
beside it. An older release is built again the same way from its own
commit. The specification's lock
beside the clone, where `signoff lock` looks for it, must then hold only the
locked limits of that release. The lock now also holds release 1.1's
testbench, which the bench of 1.0 and the 1.0 text of `tb/` at 325f176
differ from, so a full lock fails their lock check. In 1.0's and 1.1's
commits `make signoff` signs off 1.0's database, and in 1.1's it then runs
the ECO stage and signs off 1.1's (`signoff/merano_snp_eco.toml`).

## Targets

Release 1.2, runs r08 and r09, against release 1.1 (r07's ECO sign-off, and a fresh
build of 1.1 for the hold buffers). Sign-off figures are `signoff run`'s;
hold buffers are counted by `scripts/hold_buffers.py`.

| target | limit | 1.2 (r08, r09) | 1.1 | status |
|---|---|---|---|---|
| hold buffers, final database | <= 2,000 | 668 | 8,912 | met |
| cells | <= 66,000, no logic added or removed | 63,161 | 71,822 | met |
| setup slack, SS 0.63 V 100 C, OCV | >= 0 in both modes | +4.6 ps func, +650.7 ps shift | +48.0, +532.5 ps | met, see Release 1.2 |
| hold slack, SS, TT and FF | >= 0 in both modes | +27.0, +14.9, +5.9 ps | +24.8, +19.1, +10.8 ps | met |
| power, workload at 850 MHz | below 1.1's 53.9 mW | 53.53 mW (SRAMs 34.36, clock 4.66, sequential 9.04, combinational 5.47) | 53.90 mW (34.36, 4.69, 8.98, 5.87) | met |
| LEF outline and pins | equal to 1.1's | outline and 481 pins equal (r09 views) | | met |
| insertion delay, clk_ic flops and SRAM pins | <= 350 ps | 292.7 (SS), 229.8 (TT), 196.3 (FF) ps | 260.9, 203.3, 173.7 ps | met |
| skew within clk_ic | <= 80 ps | 61.7 (SS), 51.0 (TT), 48.0 (FF) ps | 57.5, 45.8, 41.3 ps | met |
| regional gate clock pins | within 30 ps | 17.3 (SS), 19.6 (TT), 21.2 (FF) ps | 15.7, 18.8, 20.7 ps | met |
| clock slew at flop pins, TT | <= 60 ps (sign-off) | 32.6 ps | 31.8 ps | met |
| signal slew, every corner | <= 320 ps | within the limit (electrical, 13 of 13) | the same | met |
| clk_ic flops behind a regional gate | >= 92% | 92.7% (8,546 of 9,221) | 92.7% | met |
| SLVT share of cells | <= 35% | 8.5% (5,398 of 63,161) | 7.8% | met |
| outline | fixed at RTL freeze | die 276.983 x 140.652 um (38,958.2 um2) | the same | met |
| signal layers | M1 to M7, M8 and M9 power | M2 to M7 used, none above | the same | met |
| static IR drop per rail | <= 3% | 0.56% | 0.56% | met |
| snoop-in to response-out latency | <= 8 cycles | 7 cycles | 7 | met |
| throughput | 1 snoop per clock, 1 update per 2 | 1000 and 500 per mille | the same | met |
| size | about 50,000 placed instances | 63,161 cells and 8 macros, besides taps and fill | 71,822 cells and 8 macros | over the estimate, see below |

`REPLAY_DEPTH` is set to 16, the value in its allowed range (16 to 28) that
comes nearest the estimate of 50,000 placed instances. At 24 the design
placed 68,497 instances (p01), at 16 it placed 65,518 (p02) before the scan
chains were stitched. Release 1.2 ends with 63,161 cells, of which 668 are
hold buffers. The banks, not the queue, hold most of the logic, and no
logic was added or removed to move the count.

## Release 1.2

Release 1.1 carried 8,912 hold buffers, 12% of its cells. Run r03 had
raised the hold repair margin from 15 to 25 ps for every path, and at that
margin every scan hop between two flops of one clock leaf (about 22 ps of
hold slack at FF) got a buffer, and the hops between leaves got one too,
because the chains were stitched by location before the leaves existed.
Release 1.2 keeps 1.1's function, ports, pin order and outline, so the top
can swap the macro, and changes three things (plan, section Release 1.2;
design review rows H1 to H5):

- The 1.1 ECO is folded into the mainline: its patches are now the text of
  `rtl/`, `tb/` and `constraints/`, its samplers' crossing entry is in
  `signoff/merano_snp.toml`, and its stage and configuration are gone.
- After the tree, the chains are stitched again leaf by leaf
  (`flow/scan_reorder.tcl`). Each chain stays under one gate or ungated
  root, leaves each leaf once, and the north root's three chains hold 960,
  961 and 961 flops. Cross-leaf hops fell from 3,310 to 481.
- Hold is repaired with a margin by path class, from the gap between the
  tree stage's estimate and the routed database measured on a fresh build
  of 1.1: 10 ps for functional paths and same-leaf hops (gap at most
  4.9 ps), 14 ps for cross-leaf hops (5.5 ps) and 25 ps for port paths
  (17.6 ps at SS). The classes above 10 ps get theirs as extra hold
  uncertainty on the capturing clock pin in the flow's constraints only
  (`flow/hold_margins.tcl`). The 8 ps hold uncertainty, the 5% OCV and
  every limit stay as they are.

The full flow ended with no hold miss, so the ECO stage on the routed
database (`make eco`) did not run and `make signoff` leaves it out. Setup at
SS fell from +48.0 to +4.6 ps. The binding path is `rsp_in_flitv` into the
RSP in flit registers, where placement repair left a BUFx2 driving 35
loads, and the clk_ic tree came out 32 ps taller, which every
port-bounded path pays (run record r08, section Setup by class).

## Release 1.1

Release 1.0 reset the loss count LOSS_SEQ whenever the three reset ports
overlapped, through an OR of the raw ports ahead of a reset synchronizer.
A reset released while another asserted could glitch that OR, and an
overlap of any length counted as power-on, so LOSS_SEQ could return to an
earlier value outside power-on, let a clear written with a stale value be
taken, and release the cores onto stale lines. Release 1.1 samples each
reset port in clk_aon with a two-flop synchronizer of its own and takes
power-on only when all three are seen low at four successive clk_aon edges.
No reset clears the samplers, the filter or LOSS_SEQ. The system must hold
power-on for at least 5 running clk_aon periods, and never give an overlap
of 153.7 ns or more outside power-on (interface specification, section
Resets, subsection Power-on; integration notes, section Resets). The rule
was read against the requirements and the specification alone before
the patch was written, and its six findings and the five of the ECO
plan's review are rows P1 to P6 and E1 to E5 of the design review.

The change was done as an ECO after hand-off, in commit 325f176: patches
to the RTL (`snp_wake_aon`, the top), the bench (power-on held for 6
clk_aon periods, and three new cases in the `resets` run: an overlap of 2.5
periods and a release at the instant of another assertion, which both fail
on the 1.0 RTL, and a power-on of exactly the minimum width), both modes'
constraints (the reset bound names the samplers' first stages and keeps its
hold false path) and the design file, a functional ECO stage that copied
the cones of the changed registers into the routed 1.0 database and routed
again 1,009 nets at most, and a sign-off configuration of its own that
bound the cells added, removed and moved. The patches' text is now that of
`rtl/`, `tb/` and `constraints/`. The samplers' crossing entry is in
`signoff/merano_snp.toml`, ahead of the reset entry, so that the reset entry
does not take their crossings. The design file took no change, since its
patch only pointed it at the patched copies.

## RTL freeze

The RTL is frozen at commit eacd83f (`rtl/`, `design.json`), and runs r03
and r04 start from it. The earlier freeze, at 36d2687, was reopened for one late
change: a clear of SHADOW_LOST that was still crossing to clk_aon when
`rst_ic_n` or `rst_aon_n` arrived removed the new loss as well, so the cores
could be released onto stale lines. The clear now names the LOSS_SEQ value
that software read before its clean, and clk_aon counts every loss
(interface specification, section Resets, subsection Clearing SHADOW_LOST;
design review rows R3-1 to R3-23). The change adds 85 flops (9,428 against 9,343 in the synthesized netlist). Release
1.1's power-on change, folded into `rtl/` at commit ec5f07d, is the only
change since.

The outline stays the one fixed at the first freeze, from the netlist of
36d2687 at 52% starting utilization and a 2:1 rectangle with the long side
north. The floorplan takes it as given (`DIE_AREA`, `CORE_AREA`), so no
later netlist moves it, and the floorplan check holds the database to it.

| outline | width | height | area |
|---|---|---|---|
| die | 276.983 um | 140.652 um | 38,958.2 um2 |
| core | 272.646 um | 136.080 um | 37,101.7 um2 |

## Hand-off

The interconnect top takes the block as a hard macro. `make views` builds
the views from the final database into `build/views/`, and none of them is
committed. Release 1.2's views were built so in r09 and passed their check
(37 items), each arc within 0.1 ps of sign-off's port timing. It also checks that the abstract keeps the outline and pins of
release 1.1, whose table (`flow/views/merano_snp_1_1_lef.tsv`) is written
from 1.1's own abstract. Release 1.1's views are built from its commit (see
Releases). The integration notes (in `doc/`) say how to place, clock,
reset, time and feed the block.

| view | file | make target |
|---|---|---|
| layout | `merano_snp.gds` | `views-gds` |
| abstract | `merano_snp.lef` | `views-lef` |
| timing models, SS, TT and FF | `merano_snp_SS.lib`, `_TT.lib`, `_FF.lib` | `views-lib` |
| netlist | `merano_snp.v` | `views-netlist` |
| parasitics, one file a corner | `merano_snp_SS.spef`, `_TT.spef`, `_FF.spef` | `views-spef` |
| constraints, `func` and `shift` | `merano_snp_func.sdc`, `_shift.sdc` | `views-sdc` |
| pin order | `flow/pin_order.cfg` | committed |
| clock trunk report | `doc/trunk_report.rst` | `trunk-report TRUNK_RUN=r08` |

## What is closed and what is open

Closed:

- Interface specification, plan, integration notes and the design-review
  table (`doc/`). The rule for clearing SHADOW_LOST was read three times
  against the requirements and the specification before the RTL changed,
  and the 23 faults found are in the table, as are the power-on rule's six
  (P1 to P6), the 1.1 ECO plan's five (E1 to E5) and the 1.2 plan's five
  (H1 to H5), each with the test or run that covers it.
- Two Murphi models (message and bank pipeline) and a Python reference model
  (`model/`, `make model`). The message model carries the SHADOW_LOST
  clear through its crossings with every reset at any point of it (4.35 M
  states), and a copy with the old clear fails its new invariant.
- Full RTL (`rtl/`, release 1.1's logic) and a self-checking testbench
  (`tb/`, equal to the locked bench) of twelve runs, all passing on the RTL
  and, in sign-off, on the synthesized and final netlists. Lines and
  branches are 100% covered. The mutant check catches 29 of 30 over all
  modules (bar 26) and 20 of 20 in control logic (bar 14).
- Constraints for both modes (`constraints/`), and the flow's variant of the
  functional ones (`flow/flow.sdc`), which leaves `scan_en` free so that hold
  repair sees the shift paths.
- The flow from RTL to GDS (`flow/`, `Makefile`): fixed outline, own grid and
  pin order, scan flop swap, chain stitching by location with port buffers,
  the own clk_ic trunk with five regional gates, bounded and split clock
  leaves and SRAM clock buffers, chains stitched again by clock leaf after
  the tree, hold margins by path class, slew repair at global route with a
  30% margin, routing on M2 to M7.
- Releases 1.0 (r04, r05) and 1.1 (r06, r07) signed off and handed off.
- Release 1.2 (r08, and r09 from a fresh clone at 3ab08ea): SIGNOFF PASS,
  with `--release` too, and every own check passes: clock insertion, skew and
  gate spread at SS, TT and FF, gating share, Vt mix, the four-state check
  of the RTL in Icarus and Yosys, the scan shift simulation of the final
  netlist through all ten chains, the chain check on the tree stage's and
  the final database (one root per chain, each leaf left once, the spread
  within each root and the end rule, each seen failing on a bad copy), and
  the hold-buffer count (668, limit 2,000; one buffer added on a same-leaf
  hop is counted and fails a limit at the old count).
- The measurement behind the margins (run record r08): hold buffers by
  sink class on 1.1's tree stage and final database, and the gap between
  the tree stage's estimate and the routed database by class and corner
  on 1.1 and on 1.2 (`make hold-buffers`, `make hold-classes`).
- The scripted ECO stage on a routed database (`make eco`) now times SS,
  TT and FF with their own parasitics, buffers each hold endpoint under
  its margin, routes again only the changed nets, the nets whose wires
  cross a new cell and the nets that the router needs (DRT-1231), and
  extracts and times again until clean. On the 1.0 database of a fresh
  build of 1.1 it matched a one-corner session's worst hold within
  0.01 ps, and at a 22 ps trial margin listed 625 nets to route again
  (against 28,438 for 303 cells in the old stage's trial).
- The 1.1 abstract's outline and 481 pins as a table
  (`flow/views/merano_snp_1_1_lef.tsv`), which the 1.1 abstract passes and
  a copy with two pins swapped fails.
- Release 1.2's views (r09): GDS, LEF, netlist, SPEF and Liberty for SS,
  TT and FF and SDC for both modes, with the views check (37 items) and the
  comparison with 1.1's abstract passing, and the check's own test
  rejecting both bad copies.
- CI from a fresh clone with an empty HOME, with the mainline bench: 5
  passed at e1e33ed (12 min on 4 threads) and at 9080ba2 (11 min on 8
  threads), the last commit before this README line.

Open:

- Setup at SS is +4.6 ps in 1.2 against +48.0 in 1.1. Five classes lost
  more than 10 ps; the run record r08 gives their causes (a taller clk_ic
  tree after balancing, and on the binding RSP in path a BUFx2 from
  placement repair driving 35 loads). The limit is met.
- The ECO stage's rounds after a detailed route have not run: the full
  flow left no hold miss, so it had nothing to fix, and its trials stopped
  before routing.
- Every figure that touches the SRAMs rests on their typical-only Liberty
  view and is an estimate, and the three corners' SPEF hold the same RC,
  because the kit has one set of extraction rules.
- Sign-off's DRC ran its deck on 84 of the die's 420 windows, as its note
  says, and its equivalence of the RTL and the final netlist rests on
  random cycles for about 1,200 of its compare points.

Known weaknesses, found by reasoning, probes or runs and not yet fixed:

- Release 1.1 and 1.2 leave open, by their specification, whether an
  overlap of the three resets between 153.7 ns and 5 clk_aon periods is
  power-on, so the system must not give one outside power-on. That band is
  not simulated, and the bench's short overlap runs at one phase and one
  width. Its case of a release at the instant of another assertion fails
  on the 1.0 RTL only because the bench lowers `rst_aon_n` one delta cycle
  before it raises `hresetn`; in the other order 1.0 passes it.
- The 64-edge wait after `hresetn` holds only while hclk runs no faster than
  about 400 MHz (it runs at 200 MHz).
- The message model abstracts the edge counts of the clear (the 64-edge
  wait, the four-edge acknowledge hold, the loss input's timing) into
  orderings; the testbench covers them at the specified clock rates.
- The one surviving mutant holds the north clock gate open (the enable pin of
  the north gate stuck at 1). The rule for that enable is in the plan,
  section Clock plan, and no rule of the interface specification depends on
  it. Its enable is registered and covers every valid ingress, queue and
  operation in flight, so on each edge that the gate skips the control
  registers behind it would reload their own value, and their data
  registers are loaded again before any valid uses them. The effect is clock
  power only, so no port-level check sees it (29 of 30 caught, bar 26). With
  every output compared against the unchanged RTL on every clock edge of
  the twelve bench runs, the mutant differed only in the flit data of RSP
  out and SNP out before the first flit after power-up, and only from
  random initial values, which the specification leaves undefined.
- The flit data registers of RSP out and SNP out are clocked behind the
  north gate, as the plan now says (sections Clock plan and Ports). They
  load only when a flit is sent, so function is the same, but their clock
  arrivals are not held to the ungated branch.
- The hold margins are by class, not by corner: the flow repairs its slow
  and fast corners in one session with one margin, so each class takes its
  largest gap, and TT is not in the flow. The port class keeps 25 ps, and
  its two hold buffers sit on the binding RSP in path.
- On r08's routed database the six clk_ic regions' mean arrivals spread
  over 24.4 ps at SS (6.8 ps in r04), wider than the 10 ps that the balance
  step aims for from its placement estimate, and the clock trunk report's
  fixed text still says that every region lands within 10 ps. Skew stays
  within its limit (61.7 ps against 80).
- The ECO stage routes again about 530 nets whose old wires cross a gcell
  line on their own pins, spread over the block, because the router stops
  with DRT-1231 without them.
- The testbench drives AHB-Lite with nonblocking assignments at the clock
  edge. A bench that drives the bus after the edge would be sturdier.
- Detailed routing takes about 35 minutes and 25 GB at 8 threads, so two
  cannot run side by side on this 48 GB machine, nor one beside the ECO
  stage's route.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off
command, version 1.6d), OpenROAD-flow-scripts with the asap7 platform in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog,
KLayout, Python 3, GNU make, `patch` (the four-state check's self-test),
`xvfb-run` (Debian's xvfb package, for the layout pictures that `make place`
and `make final-image` save through OpenROAD's GUI), the
coreutils `sha256sum`, and rumur for the Murphi models (`make model`,
outside CI). `.ci/run` installs make, patch and xvfb where they are
missing. Only SIGNOFF PASS from `signoff` counts as signed off.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the test command that CI runs: `make ci` |
| `make ci` | bench, mutants and coverage through `signoff`, the flow through global placement with its constraint and supply checks, `signoff run --early`, and the floorplan and chain check |
| `make bench` | `signoff run signoff/merano_snp.toml --only lock,design,bench,mutants,coverage` |
| `make model` | both Murphi models and the reference model's self-test |
| `make place` | synthesis, floorplan, scan flop swap, chain stitching and placement under `build/flow/` |
| `make final` | clock trunk and trees, routing, fill and GDS |
| `make eco` | the timing ECO stage on the routed database, with its own final report and GDS |
| `make signoff-eco` | `make eco`, then `signoff run -D layout=eco` on its database and the own checks on it |
| `make signoff` | the flow to `make final`, `signoff run` in both modes, the own checks, the chain check on the tree stage's database with its bad copies, and the hold-buffer count |
| `make check-chains` | the chain check on `CHAINS_DB` (the final database by default); `check-chains-selftest` runs its bad copies |
| `make hold-buffers` | hold buffers by sink class on `HOLD_DB`, against the 2,000 limit |
| `make hold-classes` | worst hold by path class at SS, TT and FF, at the tree stage and on the routed database; `hold-selftest` runs its bad inputs |
| `make own-checks` | insertion, skew and gate arrival at SS, TT and FF, gating share, Vt mix, the four-state check, the scan shift simulation and the chain check |
| `make views` | GDS, LEF, netlist, SPEF and Liberty for SS, TT and FF, SDC for each mode, under `build/views/`, then their check against each other, against sign-off's port timing in `build/signoff` and against release 1.1's abstract, and the check's own test on two bad inputs |
| `make views-check-selftest` | the views check on a LEF with two pins swapped and a model with an edited arc, which must both fail |
| `make trunk-report TRUNK_RUN=rNN` | the trunk report page from the final database |
| `make worst-paths` | worst setup path by class at SS and worst hold at each corner in both modes, from sign-off's parasitics |
| `make final-image` | the picture of the final layout |

Each flow stage reruns only when the content of its inputs changes. `build/`
is not committed; keep it as a link to a folder outside the checkout.
`make signoff` took 89 minutes on 8 threads in r09, with up to 26 GB, and
`make views -j3` 8 minutes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (release 1.1's logic) |
| `tb/` | the testbench (release 1.1's) |
| `model/` | Murphi models, reference model, their runner |
| `doc/` | interface specification, plan, integration notes, design review, models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration and hook scripts, pin order |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, its shared part, the locked limits and the pending list |
| `runs/` | run table, run records and the figures that sign-off compares (`signoff.csv`) |
| `tests/cases/` | bad inputs that the own checks must reject |
