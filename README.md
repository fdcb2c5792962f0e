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

**Status: release 1.1, signed off in run r07 at commit 325f176, views built and checked.** Release 1.1 is the
power-on ECO described below, carried into the signed-off 1.0 database by a
scripted stage. Run r07 ran `make signoff` at commit 325f176 in a fresh
clone with an empty `build/`: it built the 1.0 database from the RTL,
signed it off (SIGNOFF PASS), ran the 1.0 own checks (all pass),
synthesized the patched copy, ran the ECO stage and signed off the ECO
database with `signoff/merano_snp_eco.toml` (SIGNOFF PASS, 29 checks), with
every own check passing on both databases, in 2 h 3 min on 8 threads. In
the same clone, `signoff run signoff/merano_snp_eco.toml --release` gave
SIGNOFF PASS with 30 checks, and `make views` built every view from the ECO
database with its check passing and the LEF's outline and 481 pins equal
to 1.0's (run record r07, in `runs/`). The 1.0 sign-off within `make
signoff` ran before the specification's locked limits were beside the
clone, so its lock check was not applicable; run alone again on the same
database with them, it gave SIGNOFF PASS with 29 checks, the lock check
passing. Run r06 (commit f97829c) had signed off the same release with the
1.0 stages kept from r05. The figures below are from r07's ECO database
where the ECO could move them, else from r06.

**Release 1.0** is commit 6144028, RTL eacd83f, run r04: signed off with
SIGNOFF PASS and 29 checks under `--release`, and built again from a clean
checkout with the same figures by run r05. `rtl/`, `tb/` and `constraints/`
keep its text, so `make final` still builds its database, and `make
signoff` still signs it off before the ECO.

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

The change is done as an ECO after hand-off:

- `eco/` holds patches to the RTL (`snp_wake_aon`, the top), the bench
  (power-on held for 6 clk_aon periods, and three new cases in the
  `resets` run: an overlap of 2.5 periods and a release at the instant of
  another assertion, which both fail on the 1.0 RTL, and a power-on of
  exactly the minimum width), both modes' constraints (the reset bound
  names the samplers' first stages and keeps its hold false path) and the
  design file. `make eco-src` applies them to copies under `build/eco/src`.
- `make eco-poweron` synthesizes the copy, copies the cones of the changed
  registers into the routed 1.0 database, removes the old power-on logic,
  stitches the nine new flops into chain 9 (now 45 flops), places the new
  cells in free sites with every start cell held, adds hold buffers only on
  the new flops' scan inputs, and routes again only the changed nets, the
  nets whose wires crossed a new cell and the nets that the router needs
  for DRT-1231 (1,009 nets, against 28,438 in the trial of 1.0's stage).
- `signoff/merano_snp_eco.toml` includes the same locked limits, reads the
  patched copies and the patched synthesis, adds the samplers' crossing,
  holds the ECO database to the 1.0 database in ports, pins, pin order,
  outline and placement, and bounds the cells added and removed, the cells
  moved and the nets routed again.
- The reference model tells a recognized power-on from a shorter overlap.
  The message model has no power-on and was not run again.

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
release 1.1's views from the ECO database into `build/views/`, with the
patched constraints and the ECO's sign-off run, and none of them is
committed. It also writes 1.0's abstract and checks that 1.1's keeps its
outline and pins. The integration notes (in `doc/`) say how
to place, clock, reset, time and feed the block.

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
- Release 1.1: the power-on rule, its review, the patches in `eco/`, the
  functional ECO stage and its own sign-off configuration. In r06: SIGNOFF PASS of the ECO database (29 checks), frozen figures 183 cells added, 109 removed, 0 moved, 883 nets routed again; CI green at 8305f20 (5 passed, 29 min with r06 beside it).
- The project's own checks (`scripts/`, `make own-checks`): clock insertion,
  skew and gate spread at SS, TT and FF, gating share, Vt mix, the
  four-state check of the RTL in Icarus and Yosys, and a scan shift
  simulation of the final netlist through all ten chains. All pass on r04
  and, in r06, on the 1.0 database and (`make own-checks-poweron`, with the
  four-state check on the patched RTL and chain 9 at 45 flops) on the ECO
  database. The four-state check fails on the patched RTL when power-on is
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
KLayout, Python 3, GNU make, `patch` (the ECO's patches), `xvfb-run`
(Debian's xvfb package, for the layout pictures that `make place`,
`make final-image` and `make eco-image` save through OpenROAD's GUI), the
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
| `make eco` | the timing ECO of release 1.0 on the routed database, with its own final report and GDS |
| `make signoff-eco` | `make eco`, then `signoff run -D layout=eco` on its database and the own checks on it |
| `make eco-src` | copies of `rtl/`, `tb/`, `constraints/` and `design.json` under `build/eco/src`, with the patches of `eco/` applied |
| `make eco-synth` | synthesis of the patched copy (flow variant `poweron`) |
| `make eco-poweron` | the functional ECO of release 1.1 on the routed 1.0 database, with its own final report and GDS |
| `make eco-image` | the picture of the ECO's changed area |
| `make bench-poweron` | bench, mutants and coverage of the patched copy through `signoff` (CI runs this one) |
| `make signoff` | the flow to `make final` from a clean checkout, `signoff run` of 1.0 in both modes and its own checks, then `make eco-poweron`, `signoff run signoff/merano_snp_eco.toml` and the own checks of 1.1 |
| `make own-checks` | insertion, skew and gate arrival at SS, TT and FF, gating share, Vt mix, the four-state check and the scan shift simulation, on 1.0 |
| `make own-checks-poweron` | the same on the ECO database, with the four-state check on the patched RTL |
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
| `rtl/` | SystemVerilog, one module per file (release 1.0) |
| `tb/` | the testbench (release 1.0) |
| `eco/` | release 1.1's patches to the RTL, bench, constraints and design file |
| `model/` | Murphi models, reference model, their runner |
| `doc/` | interface specification, plan, integration notes, design review, models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration and hook scripts, pin order |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of 1.0 and of the ECO (`merano_snp_eco.toml`, with its frozen table written by `flow/eco_frozen.py`), their shared part, the locked limits and the pending list |
| `runs/` | run table, run records and the figures that sign-off compares (`signoff.csv`) |
| `tests/cases/` | bad inputs that the own checks must reject |
