# Merano-SNP

Merano-SNP answers coherent snoops for one CPU cluster while the cluster is
power-collapsed. It keeps an exact, inclusive shadow of the cluster's L2 tags
(1,024 sets of 8 ways in eight 256 x 128 SRAMs, SEC-DED protected), answers
misses and clean hits itself in 7 cycles, and queues what only the cluster can
answer until a four-phase wake handshake with the power controller brings the
cluster up. It runs at 850 MHz in ASAP7 as one flat block in the
interconnect's always-on domain.

![Routed design, run r04](doc/images/routed.png)

The picture is the signed-off layout of run r04, final stage (four bank
tiles along the south edge, the west macro of each mirrored, the north band
under the pins, M8 and M9 hidden). It is written by `make final-image` from
the flow's final database and reduced to 800 pixels wide.

**Status: release 1.1 is the release, signed off in run r07 at commit
325f176 with its views built and checked. Release 1.2 is in progress and
not signed off.** Release 1.1 was the power-on change described below,
carried into the signed-off 1.0 database by a scripted ECO stage. Its
patches are now folded into `rtl/`, `tb/` and `constraints/`, so the
mainline builds 1.1's logic from the RTL, and release 1.2 implements that
logic again with the hold strategy fixed at its cause (see Release 1.2).
The figures below are release 1.1's, from run r07's ECO database where the
ECO could move them, else from r06.

## Releases

| release | commit | signed off in | what it is |
|---|---|---|---|
| 1.0 | 6144028 (RTL eacd83f) | r04, built again in r05 | first hand-off |
| 1.1 | 325f176 | r06, built again from a fresh clone in r07 | 1.0's database with the power-on ECO |
| 1.2 | not yet | | 1.1's logic implemented again, hold-buffer recovery |

An older release is built again from a clone at its commit with an empty
`build/`, by `make signoff` and then `make views`. The specification's lock
beside the clone, where `signoff lock` looks for it, must then hold only the
locked limits of that release. The lock now also holds release 1.1's
testbench, which the bench of 1.0 and the 1.0 text of `tb/` at 325f176
differ from, so a full lock fails their lock check. In 1.0's and 1.1's
commits `make signoff` signs off 1.0's database, and in 1.1's it then runs
the ECO stage and signs off 1.1's (`signoff/merano_snp_eco.toml`).

## Targets

| target | limit | measured | from | status |
|---|---|---|---|---|
| setup slack, SS 0.63 V 100 C, OCV | >= 0 | +0.048 ns func, +0.533 ns shift | r07, ECO sign-off, 325f176 | met |
| hold slack, SS, TT and FF, both modes | >= 0 | +0.025 ns (SS), +0.019 ns (TT), +0.011 ns (FF) | r07, ECO sign-off, 325f176 | met |
| insertion delay, clk_ic flops and SRAM pins | <= 350 ps | 260.9 ps (SS), 203.3 (TT), 173.7 (FF) | r07, own clock report, 325f176 | met |
| skew within clk_ic | <= 80 ps | 57.5 ps (SS), 45.8 (TT), 41.3 (FF) | r07, own clock report, 325f176 | met |
| regional gate clock pins | within 30 ps | 15.7 ps (SS), 18.8 (TT), 20.7 (FF) | r07, own clock report, 325f176 | met |
| clock slew at flop pins, TT | <= 60 ps (sign-off) | 31.8 ps | r06, ECO sign-off, f97829c | met |
| signal slew, every corner | <= 320 ps (Liberty and SDC) | within the limit at every corner (electrical, 13 of 13) | r06, ECO sign-off, f97829c | met |
| switching ports with a buffer | all | all | r06, ECO sign-off, f97829c | met |
| clk_ic flops behind a regional gate | >= 92% | 92.7% (8,546 of 9,221) | r07, own check, 325f176 | met |
| SLVT share of cells | <= 35% | 7.8% (5,576 of 71,822) | r07, own check, 325f176 | met |
| outline | fixed at RTL freeze | die 276.983 x 140.652 um (38,958.2 um2), equal to 1.0's (frozen) | r06, ECO sign-off, f97829c | met |
| signal layers | M1 to M7, M8 and M9 power | M2 to M7 used, none above | r06, ECO sign-off, f97829c | met |
| static IR drop per rail | <= 3% | 0.56% | r07, ECO sign-off, 325f176 | met |
| power, workload at 850 MHz | none | 53.9 mW (34.4 mW in the SRAMs) | r06, ECO sign-off, f97829c | measured |
| snoop-in to response-out latency | <= 8 cycles | 7 cycles | bench of the patched copy, latency and workload, f97829c | met |
| throughput | 1 snoop per clock, 1 update per 2 | 1000 and 500 per mille | bench of the patched copy, workload, f97829c | met |
| ECO: cells added, removed, moved | stated bound 183, 109, 0 | 183, 109, 0 | r07, ECO sign-off frozen and goals, 325f176 | met |
| ECO: nets routed again | stated bound 1,009 | 888 (883 in r06) | r07, ECO sign-off frozen and goals, 325f176 | met |
| size | about 50,000 placed instances | 78,248 placed instances besides fill (71,822 cells, 6,418 taps, 8 macros) | r06 final, f97829c | over the estimate, see below |

The figures of 1.0 (run r04) are in its run record and in the run table;
the ECO changed setup at SS by +0.1 ps and hold at FF by -0.1 ps (run
record r06).

`REPLAY_DEPTH` is set to 16, the value in its allowed range (16 to 28) that
comes nearest the estimate of 50,000 placed instances. At 24 the design
placed 68,497 instances (p01), at 16 it placed 65,518 (p02) before the scan
chains were stitched. r02 ended with 70,224. r03 ended with 78,122 and r04
with 78,174, because hold is now repaired with a 25 ps margin instead of 15:
the tree stage inserted 8,814 hold buffers against 1,508 in r02, most of
them on scan shift paths. Release 1.1's ECO (r06) adds 183 cells and
removes 109, for 78,248. The banks, not the queue, hold most of the logic,
and no logic was added or removed to move the count.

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
was read by a reviewer with only the requirements and the specification
before the patch was written, and its six findings and the five of the ECO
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
design review rows R3-1 to R3-23). The change adds 85 flops (9,428 against 9,343 in the synthesized netlist).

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
committed. It also checks that the abstract keeps the outline and pins of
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
| clock trunk report | `doc/trunk_report.rst` | `trunk-report TRUNK_RUN=r04` |

## What is closed and what is open

Closed in this state:

- Interface specification, plan, integration notes and the design-review
  table (`doc/`). The rule for clearing SHADOW_LOST was read three times
  against the requirements and the specification before the RTL changed,
  and the 23 faults found are in the table.
- Two Murphi models (message and bank pipeline) and a Python reference model
  (`model/`, `make model`). The message model now carries the SHADOW_LOST
  clear through its crossings with every reset at any point of it (4.35 M
  states), and a copy with the old clear fails its new invariant.
- Full RTL (`rtl/`) and a self-checking testbench (`tb/`) of twelve runs, all
  passing on the RTL and, in sign-off, on the synthesized and final netlists.
  The `resets` run sweeps `rst_ic_n` and `rst_aon_n` over the clk_aon edges
  of a clear's crossing; it fails on the RTL of 36d2687. Lines and branches
  are 100% covered. The mutant check catches 29 of 30 over all modules (bar
  26) and 20 of 20 in control logic (bar 14).
- Constraints for both modes (`constraints/`), and the flow's variant of the
  functional ones (`flow/flow.sdc`), which leaves `scan_en` free so that hold
  repair sees the shift paths.
- The flow from RTL to GDS (`flow/`, `Makefile`): fixed outline, own grid and
  pin order, scan flop swap, chain stitching by location with port buffers,
  the own clk_ic trunk with five regional gates, bounded and split clock
  leaves and SRAM clock buffers, slew repair at global route with a 30%
  margin, routing on M2 to M7.
- SIGNOFF PASS on the database of run r04, with release 1.0, and again on
  the same database in r06 (see Status).
- Release 1.1: the power-on rule, its review, its patches (now folded into
  the mainline), the functional ECO stage and its own sign-off
  configuration (both in 325f176). In r06: SIGNOFF PASS of the ECO database (29 checks), frozen figures 183 cells added, 109 removed, 0 moved, 883 nets routed again; CI green at 8305f20 (5 passed, 29 min with r06 beside it).
- The project's own checks (`scripts/`, `make own-checks`): clock insertion,
  skew and gate spread at SS, TT and FF, gating share, Vt mix, the
  four-state check of the RTL in Icarus and Yosys, and a scan shift
  simulation of the final netlist through all ten chains. All pass on r04
  and, in r06, on the 1.0 database and on the ECO database, with the
  four-state check on the patched RTL and chain 9 at 45 flops. The four-state check fails on the patched RTL when power-on is
  held only 20 ns, with LOSS_SEQ unknown.
- Hand-off views (`make views`): GDS, LEF, netlist, SPEF and Liberty for
  SS, TT and FF, SDC for both modes, the pin-order file and the trunk
  report, with a check of the views against the pin-order file, each other
  and sign-off's port timing, which `make views` also shows failing on a
  swapped pin and an edited arc. On r04's database every view was written
  and the check passed every item, each arc within 0.1 ps of sign-off's
  port timing. The views were built at 6a4d6f8 in a second clone, with an
  empty `build/views`, from r04's final database (`VIEW_DB`) and against the
  inputs of r04's first sign-off (`VIEW_SIGNOFF_DIR`), whose database is the
  one signed off.
- Integration notes and the clock trunk report (in `doc/`), with r04's
  figures and release 1.1's power-on rules and chain lengths.
- The scripted ECO stage on a routed database (`make eco`), with port
  buffers, clock leaf splits and, new in r04, a signal slew repair on the
  routed parasitics. On r04's database, as the stage stood at 05ffc1b, it
  had nothing to fix, routed 538 nets again and reached zero violations in
  four passes (1 h 13 min, peak 26.4 GB), and `signoff run
  signoff/merano_snp.toml -D layout=eco` gave SIGNOFF PASS with 29 checks
  on its database, every own check passing too (`make signoff-eco` runs
  all three). It had also completed on r02's
  database. The full flow needs no ECO, so `make signoff` does not run it.
- `make signoff` from a clean checkout with an empty `build/` (r05, at
  05ffc1b): SIGNOFF PASS and every own check passing, with r04's figures.
- Release 1.1 hand-off (r07, commit 325f176, fresh clone, empty `build/`):
  `make signoff` with SIGNOFF PASS for both configurations and every own
  check passing on both, `signoff run signoff/merano_snp_eco.toml
  --release` with SIGNOFF PASS (30 checks), and `make views` from the ECO
  database with the views check and the LEF-against-1.0 check passing.
  CI at 325f176 from a fresh clone with an empty HOME: 5 passed, 12 min on
  4 threads on this machine.

Open:

- The timing ECO stage of 1.0 (`make eco`) with something to fix. A trial on r04's database at a 40%
  slew margin (so that it had cells to add) found that the stage did not
  set the flow's list of cells not to use: it put in 37 HB1xp67 cells,
  routed to zero violations, and sign-off then failed on three slew pins
  at 339.9 ps against 320. The stage now sets the list, and a session of
  its repair alone then chose no such cell, but the changed stage has not
  been run through routing and sign-off. The trial also routed 28,438 nets
  again for 303 new and resized cells, because every net of each cell
  within 2 um of a new one is routed again; and nets that the stage makes
  are judged by wire load models in its repair. On r02's database the
  stage split a clock leaf and its own final report showed a 5.2 ps hold
  miss at FF; that database was never signed off.
- Every figure that touches the SRAMs rests on their typical-only Liberty
  view and is an estimate, and the three corners' SPEF hold the same RC,
  because the kit has one set of extraction rules.
- Sign-off's DRC ran its deck on 84 of the die's 420 windows, as its note
  says, and its equivalence of the RTL and the final netlist rests on 20,000
  random cycles for 1,200 of its 29,695 compare points.

Known weaknesses, found by reasoning, probes or runs and not yet fixed:

- In release 1.0, LOSS_SEQ is reset while all three resets are asserted
  together, through an OR gate ahead of a reset synchronizer, so a release
  of one while another asserts can glitch it and reset LOSS_SEQ outside a
  power-on. Release 1.1 removes this (see Release 1.1); 1.0 keeps it.
- Release 1.1 leaves open, by its specification, whether an overlap of the
  three resets between 153.7 ns and 5 clk_aon periods is power-on, so the
  system must not give one outside power-on. That band is not simulated,
  and the bench's short overlap runs at one phase and one width. Its case
  of a release at the instant of another assertion fails on the 1.0 RTL
  only because the bench lowers `rst_aon_n` one delta cycle before it
  raises `hresetn`; in the other order 1.0 passes it.
- The ECO stage finds the changed registers by structure inside the one
  instance that the patch changes (`ECO_SCOPE`), since synthesis maps
  unchanged logic differently from run to run. A patch that reached into
  other instances would need the scope widened; sign-off's equivalence
  check proves the result either way. It also routes again the 535 nets
  whose old wires cross a gcell line on their own pins anywhere in the
  block, because the router stops with DRT-1231 without them.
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
- Hold is repaired with a 25 ps margin, which left 11 to 24 ps at sign-off
  but cost 8,814 hold buffers at the tree stage, against 1,508 with 15 ps
  in r02. A margin between the two, or a margin that spares the shift
  paths, would need fewer.
- Setup at SS is +0.047 ns in r04 (+0.019 ns in r03), against +0.062 ns in
  r02, on the same logic. The binding path runs from `rsp_in_flitv` into
  the north gate's enable register, and ECC and merge in bank 1 follow
  within 3 ps.
- The testbench drives AHB-Lite with nonblocking assignments at the clock
  edge. A bench that drives the bus after the edge would be sturdier.
- Detailed routing takes 76 to 105 minutes and 26 GB at 8 threads, and the
  ECO stage's 48 minutes and 26 GB at 7, so the two cannot run side by side
  on this 48 GB machine. Nor can either run beside a sign-off run, which
  held about 18 GB while r05 routed; that sign-off run was stopped and
  started again later.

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
| `make signoff` | the flow to `make final`, `signoff run` in both modes and the own checks |
| `make own-checks` | insertion, skew and gate arrival at SS, TT and FF, gating share, Vt mix, the four-state check and the scan shift simulation |
| `make views` | GDS, LEF, netlist, SPEF and Liberty for SS, TT and FF, SDC for each mode, under `build/views/`, then their check against each other and against sign-off's port timing in `build/signoff`, and the check's own test on two bad inputs |
| `make views-check-selftest` | the views check on a LEF with two pins swapped and a model with an edited arc, which must both fail |
| `make trunk-report TRUNK_RUN=rNN` | the trunk report page from the final database |
| `make worst-paths` | worst setup path by class at SS and worst hold at each corner in both modes, from sign-off's parasitics |
| `make final-image` | the picture of the final layout |

Each flow stage reruns only when the content of its inputs changes. `build/`
is not committed; keep it as a link to a folder outside the checkout.
`make signoff` takes about three and a half hours on 8 threads and up to 26 GB.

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
