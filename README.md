# Merano-SNP

Merano-SNP answers coherent snoops for one CPU cluster while the cluster is
power-collapsed. It keeps an exact, inclusive shadow of the cluster's L2 tags
(1,024 sets of 8 ways in eight 256 x 128 SRAMs, SEC-DED protected), answers
misses and clean hits itself in 7 cycles, and queues what only the cluster can
answer until a four-phase wake handshake with the power controller brings the
cluster up. It runs in ASAP7 as one flat block in the interconnect's
always-on domain, at 850 MHz and, from release 2.0, at 1 GHz from the same
macro.

![Routed design, release 2.3, run r18](doc/images/routed.png)

The picture is the routed layout of run r18, final stage (four bank
tiles along the south edge, the west macro of each mirrored, the north band
under the pins, M8 and M9 hidden). It is written by `make doc-image`: `make
final-image` from the flow's final database, reduced to 800 pixels wide by
ImageMagick.

**Status: release 2.3 is declared at commit e5d0db8, with both speed grades
signed off.** It mends two faults of release 2.2's RTL (section Release
2.3): the RSP-in credits of a session left open by `rst_ic_n`, and of no
session at all, and the rate of an update stream beside clears. Each has a
directed test in CI. Run r18 built its RTL (commit 52c799e, whose RTL,
constraints, flow and sign-off files e5d0db8 keeps) from a fresh clone with
an empty `build/` by `make signoff SIGNOFF_FLAGS=--record`: SIGNOFF PASS at
850 MHz (clk_ic at 1.176 ns) and at 1 GHz (1.000 ns), 28 checks each with
the record written, and `signoff run ... --release` gave SIGNOFF PASS at
850 MHz (29 checks) and at 1 GHz (29 checks). `make views -j3` passed its
check (39 items, the abstract equal to 1.1's table) and its self-test in
the same clone. Every own check passed. Open: every SRAM figure rests on
the macro's typical-only view, sign-off's DRC ran on 84 of 420 windows and
its equivalence leaves 1,212 points to random cycles, and the ECO stage's
rounds after a detailed route have not run (What is
closed and what is open). The figures below are run r18's. The commits
after ca791c6 change only documents, own tests and CI, so they leave the
design and its figures as they are.

## Releases

| release | commit | signed off in | what it is |
|---|---|---|---|
| 1.0 | 6144028 (RTL eacd83f) | r04, built again in r05 | first hand-off |
| 1.1 | 325f176 | r06, built again from a fresh clone in r07 | 1.0's database with the power-on ECO |
| 1.2 | 3ab08ea | r09 from a fresh clone, first built in r08 | 1.1's logic implemented again, hold-buffer recovery; the 850 MHz release |
| 2.0 | d037a65 (records f424ce5) | r13 from a fresh clone (r12 built the same database up to detailed route); SIGNOFF PASS at 850 MHz, SIGNOFF OPEN at 1 GHz (pending list), which 2.1 closes | 1 GHz speed grade of the same function, ports and outline, signed off at 1.176 ns only |
| 2.1 | 33f086e | r16 from a fresh clone; SIGNOFF PASS at 850 MHz and at 1 GHz, and with `--release` in both | 2.0's design and database with the testbench's wake grant bound corrected; both grades signed off |
| 2.2 | 65c61c6 (RTL f772210) | r17 from a fresh clone; SIGNOFF PASS at 850 MHz and at 1 GHz, with `--release` at 1 GHz and at 850 MHz | six RTL faults of 2.1 mended in a new layout, with directed tests; the same ports, pin order, outline and abstract |
| 2.3 | e5d0db8 (RTL 52c799e) | r18 from a fresh clone; SIGNOFF PASS at 850 MHz and at 1 GHz with the record, with `--release` at 850 MHz and at 1 GHz | two RTL faults of 2.2 mended in a new layout, with directed tests; the same ports, pin order, outline and abstract |

Releases 1.2 to 2.3 are built from a clone at their commit with an
empty `build/`, by `make signoff` and then `make views`, with the
specification's lock beside it, where `signoff lock` looks for it. An
older release is built again the same way from its own commit, beside the
lock of its time. The lock's testbench is release 1.1's up to 2.0, and
from 2.1 that of commit 5dcfdbc:

- 1.0 and 1.1: a lock with the locked limits alone, since the bench of 1.0
  and the 1.0 text of `tb/` at 325f176 differ from 1.1's. In 1.0's and
  1.1's commits `make signoff` signs off 1.0's database, and in 1.1's it
  then runs the ECO stage and signs off 1.1's
  (`signoff/merano_snp_eco.toml`).
- 1.2 and 2.0: the lock that held 1.1's bench, as in runs r09 and r13;
  beside the current lock `signoff lock` fails at 3ab08ea and at d037a65
  on `tb/snp_tb_tests.svh` (run record r16).
- 2.1: the lock of its time, without the wide-macro derivative's limits;
  beside the current lock `signoff lock` fails at 33f086e on
  `signoff/merano_snp_wide.limits.toml` alone (checked in a clone).
- 2.2 and 2.3: the current lock, which adds the derivative's limits.

## Targets of releases 2.0 to 2.3

Release 2.0 replaces 1.2's cell and power targets and keeps every other
target of 1.2 (plan, section Release 2.0), and 2.1 to 2.3 keep 2.0's.
Figures are run r18's (release 2.3, commit 52c799e, from a fresh clone),
sign-off's where the target is a sign-off figure and the own checks'
otherwise; 2.2's are run r17's and 1.2's r08's.

| target | limit | 850 MHz grade (r18) | 1 GHz grade (r18) | 2.2 (r17) | 1.2 (r08) | status |
|---|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS in both configurations | SIGNOFF PASS, 28 checks and the record; `--release` PASS, 29 | SIGNOFF PASS, 28 checks and the record; `--release` PASS, 29 (second run; the first, started before 1 GHz's record was written, failed the record alone) | PASS in both with the record, and with `--release` | PASS at 850 MHz | met in 2.3 |
| setup, SS 0.63 V 100 C, OCV | >= 0 in `func` and `shift` | +214.5 ps func, +579.5 ps shift | +38.5 ps func, +403.5 ps shift | +208.0, +581.5; +32.0, +405.5 ps | +4.6, +650.7 ps | met |
| hold, SS, TT and FF | >= 0 in both modes | +25.6, +14.4, +4.4 ps | the same | +9.7, +3.6, +2.5 ps | +27.0, +14.9, +5.9 ps | met |
| SRAM read into C1, SS | >= +40 ps at 1.000 ns | +260.4 ps | +84.4 ps | +286.8, +110.8 ps | +206.1 ps (+30.1 at 1.000 ns) | met |
| cells | <= 70,000, every RTL change named | 59,886 | the same database | 59,672 | 63,161 | met |
| hold buffers | <= 2,000 | 720 | the same | 726 | 668 | met |
| SLVT share of cells | <= 35% | 4.6% (2,779) | the same | 6.6% | 8.5% | met |
| power, workload | <= 55 mW at 850 MHz, <= 65 mW at 1 GHz | 52.49 mW (SRAMs 34.44, clock 4.58, sequential 9.03, combinational 4.44) | 56.26 mW (36.02, 5.17, 10.16, 4.90) | 52.55, 56.33 mW | 53.53 mW | met |
| static IR drop per rail | <= 3% at the 1 GHz power | 0.59% | 0.68% | 0.60%, 0.69% | 0.56% | met |
| clk_ic insertion, SS | <= 350 ps | 287.4 ps | the same | 306.9 ps | 292.7 ps | met |
| skew within clk_ic, SS | <= 80 ps | 59.9 ps | the same | 62.6 ps | 61.7 ps | met |
| regional gate clock pins, SS | within 30 ps | 28.8 ps | the same | 9.6 ps | 17.3 ps | met, 1.2 ps from the limit |
| six regions' mean arrivals, SS | within 10 ps | 1.1 ps (16.5 before the balance) | the same | 2.7 ps | 24.4 ps | met |
| clock gating | >= 92% of clk_ic flops behind a gate | 92.6% (8,555 of 9,243, own gating share) | the same | 92.6% | 92.7% (r09) | met |
| latency | 7 cycles | 7 cycles | 7 cycles | 7 | 7 | met |
| throughput | 1000 and 500 per mille | 1000 and 500 | 1000 and 500 | the same | the same | met (the bench's workload, and from 2.3 a stream beside a clear on every snoop) |
| LEF outline and pins | equal to 1.1's table | outline and 481 pins equal (r18 views) | the same | equal (r17 views) | equal (r09) | met |
| clock slew at flop pins | <= 60 ps (sign-off) | 29.9 ps | the same | 27.2 ps | 32.6 ps | met |
| outline | fixed at RTL freeze | die 276.983 x 140.652 um | the same | the same | the same | met |
| routing layers | signals on M1 to M7, M8 and M9 for power | signal wire on M2 to M7 (M7 401 um of 399,782), none on M8 or M9 (sign-off's routing figures; its routing check passed 5 of 5 with top layer M7); supply on M8 straps and M9 pins (views check) | the same | the same checks passed | the same checks passed (r09) | met |
| size | about 50,000 placed instances | 59,672 cells and 8 macros, besides taps and fill | the same | 60,020 | 63,161 | over the estimate, see below |

`REPLAY_DEPTH` is set to 16, the value in its allowed range (16 to 28) that
comes nearest the estimate of 50,000 placed instances. At 24 the design
placed 68,497 instances (p01), at 16 it placed 65,518 (p02) before the scan
chains were stitched. Runs r13 and r16 end with 60,020 cells, r17 with
59,672 and r18 with 59,886. The banks, not the
queue, hold most of the logic, and no logic was added or removed to move
the count.

## Release 2.3

Release 2.3 mends two faults of release 2.2's RTL in one new layout run
(r18). Ports, pin order, outline, clocks and flow did not change. The
constraints and the crossing list name one new synchronizer. Each fault
has a directed test that fails on release 2.2's RTL and on a copy without
its mend, and passes at both periods (`make directed` and `make
rmw-order`, in CI).

| fault in 2.2 | mend | test | specification |
|---|---|---|---|
| after `rst_ic_n` in an open session the block grants four RSP-in credits on top of those the cluster still holds, and drops the answers that overrun its four places; it also grants credits at the end of initialization with no session open | the count of credits that the cluster holds has no reset and counts every flit on RSP in, the lost ones too, so after the reset the block grants only the places the cluster does not hold; after `rst_ic_n` the session is taken from `wake_ack` through a new clk_ic synchronizer, so no credit goes out before `wake_ack` is high; no flit is dropped | `reset_credits`, `session_credits` | Link credits, Wake handshake, Resets |
| an update stream of one every two cycles to one macro loses its full rate while four clears wait | the turn between updates and clears passes at every issued read-modify-write | `update_rate` | Ordering at shared resources |

The count takes a credit as `rsp_in_lcrdv` carried it at the edge, sampled
one edge later, so a pulse that the reset cuts is not counted. The cluster
model of the directed tests now fails any case in which the cluster holds
more than four RSP-in credits. `update_rate` also fails on sign-off's
mutant 25, the turn inverted (`tests/cases/own/mutant_prefer_inverted.patch`).
The interface specification's Power-on subsection gives CLEAR_BUSY's first
0 after power-on as built: 64 hclk edges after the release of `hresetn`,
or after hclk sees the clear acknowledge low if that is later.

## Release 2.2

Release 2.2 mends six faults of release 2.1's RTL in one new layout run
(r17), with no change of ports, pin order, outline, clocks, constraints or
flow. Each fault has a directed test beside the locked testbench that
fails on a copy without its mend (`tests/cases/own/unmended_*.patch`) and
passes at both periods (`make directed`, in CI). The interface
specification gives each rule as built.

| fault in 2.1 | mend | test | specification |
|---|---|---|---|
| `rst_ic_n` while the cluster owes more answers than it holds RSP-in credits: the session never ends and every later snoop for the cluster waits | a session open across the reset gets RSP-in credits until it is seen to end (from 2.3 counted with those that the cluster kept) | `reset_session` | Wake handshake |
| a clear kept waiting by snoops to its bank runs after a refill of its line and removes it | a clear that has waited 16 cycles is due and takes its bank ahead of the snoop and of updates; the drained state waits until no clear waits | `clear_wait` | Ordering at shared resources, Throughput, Wake handshake |
| `wake_drained` high for one clk_aon period while the snoop in Q logs an invalidation taken with the older online state | that snoop counts in the drained state | `drained_race` | Wake handshake |
| ECC_INJ ignores a write of 0 and a second nonzero write | ECC_INJ reads back the last write and INJ_PENDING shows it nonzero; a rewrite drops and raises the request again once clk_ic has taken it | `inj_rewrite` | Registers |
| an update that does not write its way takes the armed mask at S1 | each update issued while the mask is armed is a candidate, and the bank takes the mask at C2 only if the update writes its way | `inj_no_write` | Registers |
| `rst_ic_n` clears the snapshot words, and `hresetn` the injection mask, while the other side can still load them | neither has a reset; the mask changes only when a request starts, after clk_ic's acknowledge of the last one has fallen | `crossing_hold`, with an assertion on each crossing | Registers, and the crossing reasons in `signoff/merano_snp_common.toml` |

The drained state now also waits while a clear waits or a snoop in Q may
log an invalidation, so after a SharedClean hit offline `wake_drained`
can rise later than in 2.1, by the clears' wait (each at most 16 cycles
at the head of the clear FIFO before it is due). ECC_INJ is taken at C2,
two cycles after S1. Nothing else moved a register's cycle at the ports.
The crossing reasons in `signoff/merano_snp_common.toml` and two SDC
comments name the new injection acknowledge (clk_ic to hclk, through the
existing two-flop synchronizer). The reference model takes an injected
mask only with an update that writes its way (`make model`: both Murphi
models and 32 tests pass). Synthesis gives 60,577 cells (60,983 in 2.1),
and placement 59,672 (60,020).

`make directed` runs each case at 1.000 and 1.176 ns on the RTL and on its
unmended copy: 12 of 12 pass and 6 of 6 copies fail with the message that
names the fault (run record r17). The tests model the crossbar, the
cluster port, the power controller and the AHB-Lite master from the
specification, in `tests/cluster_cases`, `tests/register_cases` and the
shared `tests/common`.

The lock beside the checkout now also holds the locked limits of the
wide-macro derivative (plan, section After release 2.1), so their copy
`signoff/merano_snp_wide.limits.toml` is in `signoff/`. No configuration
includes it yet. Of the derivative, only its first step is done: the bank
pipeline model with one macro per bank (`make model`, protocol models
notes, section One macro per bank). Its RTL, flow and sign-off are not
started.

## Release 2.0

Release 2.0 is the 1 GHz speed grade: one database, implemented at a clk_ic
period of 1.000 ns in `func`, signed off at 1.000 ns by
`signoff/merano_snp_1g.toml` and at the specification's 1.176 ns by
`signoff/merano_snp.toml`. Function, cycle for cycle at the ports, ports,
pin order, outline and abstract are those of 1.1 and 1.2, so the top takes
either grade from the same macro (plan, section Release 2.0; design review
rows G1 to G5). Run r10 timed release 1.2's databases at 1.000 ns first:
561 failing endpoints at SS, C2 ECC and merge at -139.3 ps, RSP in at
-171.4 ps, bank feedback into S1 at -44.4 ps, update at -13.3 ps and SNP
out at -3.1 ps. Each change below names a line of that record.

- Speed grades: the constraints take clk_ic's `func` period and the
  crossings' bound of one clk_ic period from `CLK_IC_PERIOD_PS`, with no
  default. Each configuration's modes set it (1176 and 1000), make passes
  1000 to the flow and each grade's value to the own timing scripts and
  views, and `shift` keeps its 10 ns clocks and 2,000 ps budgets in both.
  `design_1g.json` differs from `design.json` only in clk_ic's period and
  target, so the locked bench runs at 1.000 ns there; `make check-grades`
  holds the two pairs of files to that and rejects two bad copies. Each
  configuration has a power goal (55 mW and 65 mW), and the 1 GHz one a goal
  of `period_ns` at most 1.000.
- RTL at the cause, with no register's cycle moved: the capture registers
  behind `rsp_in_flitv`, `snp_in_flitv` and `upd_valid` load on every edge
  and the counts behind those valids are formed ahead of them; the north
  gate enable takes the capture-valid registers in place of the port
  valids; in the banks the named lane is decoded a stage early, the early
  forward is made from registers, every way is compared on both rows, and
  `scrub_fresh` is a register. Cells fell (synthesis at 1,000 ps), and the
  bench, coverage and mutants pass at 1.176 ns.
- The valid, credit and ready outputs stay gated by the synchronized
  `rst_ic_n`, now through five copies of the reset synchronizer, one per
  port group, off the reset net's buffers. `tests/reset_gating` checks the
  five outputs right after `rst_ic_n` asserts and on the next edges at both
  periods, and fails on a copy without the gating (`make reset-gating`, CI
  and the own checks).
- The flow's hold margins by class had cost each pin that took one its
  setup uncertainty (a pin's uncertainty replaces its clock's), so since
  1.2 the flow timed 715 port and cross-leaf endpoints 35 ps too well and
  never repaired RSP in. Those pins now keep their clock's setup figure,
  and setup is repaired with a 10 ps margin, above the largest gap between
  global route and sign-off that r10 measured by class (5.5 ps).
- The region balance of the clock tree adds to each region's placement
  estimate an offset measured against the routed database of an earlier
  run, sizes each region's last pad, and pads any region more than 5 ps
  below the latest. That left the regions 12.5 ps (r11) and 15.2 ps (r12)
  apart, since the offsets move by 3 to 4 ps from run to run and a pad is
  a 15 ps step. The final stage now balances them again on the routed
  database (`flow/region_balance.tcl`): it times each region's mean flop
  arrival at SS with the final report's extraction, as the clock report
  does, and gives the regional gate, its pads or the first tree buffer
  another threshold-voltage flavour. The flavours share one footprint and
  the same pins, so no wire moves. In r13 fourteen swaps over two rounds
  took the regions from 15.2 to 1.5 ps apart, and setup at 1.000 ns from
  +36.8 to +42.4 ps (run record r13). The own clock report judges the
  regions' spread at SS (limit 10 ps), and the trunk report gives the
  measured spread.
- Own checks added: the port valids' fan-out trees (no buffer of drive x3
  or less with more than 16 loads; 1.2's database fails it), the SRAM read
  class held to +40 ps at SS at 1.000 ns in `make worst-paths` (1.2's
  database fails it at +30.1 ps), and the reset-gating test.
- The locked bench fails its credits run at 1.000 ns on every RTL that keeps
  1.2's cycles: `request_pulse` allows 100 clk_ic cycles for a wait of two
  clk_aon periods plus 11 clk_ic cycles (113 at 1.000 ns, 97 at 1.176 ns).
  The bench passes at 1.150 ns and above. This and coverage, mutants and
  the netlist runs behind it are on the pending list of the 1 GHz
  configuration. Release 2.1 closes them: the locked bench now counts
  that wait in clk_aon and clk_ic edges (next section).

## Wake grant bound

The `request_pulse` case of the credits run checks that an SNP-out credit
kept while the request is low is used in the same session. Up to release
2.0 the locked bench allowed 100 clk_ic cycles from the credits to the
first flit, a wait that crosses the wake grant in clk_aon. From release
2.1 the locked bench, and `tb/` with it, takes its bound from the
interface specification (section Wake handshake): the grant at the third
clk_aon edge after `wake_ack`, counted on clk_aon, and `snp_out_flitv` by
the eleventh clk_ic edge after the grant's edge, counted on clk_ic (the
tenth, and one for the synchronizer). The change to `tb/` is the diff of
commit 5dcfdbc: that bound and the figures it prints.

| | 1.176 ns | 1.000 ns |
|---|---|---|
| old bound, from the credits | 100 cycles | 100 cycles |
| new bound, equivalent from the credits | 98 cycles | 114 cycles |
| first flit measured, from the credits | 97 cycles | 113 cycles |
| first flit, clk_ic edge after the grant's edge | 10 | 10 |

Every other bound of the bench that counts clk_ic cycles across a clk_aon
or hclk wait was checked against the specification at both periods and
measured in all 12 runs. None is contradicted between 1.000 and 1.176 ns,
and none changed. The tightest, the 300-cycle margins on `wake_drained`,
keep 48% at 1.000 ns (run record r14). Two CI steps run the bench in
Verilator beside `signoff` (`tests/bench_copy/run.sh`). `make grant-bound`
runs the credits run at both periods on the RTL and on two copies in
`tests/cases/own`: a grant one clk_aon edge late fails on the flit bound,
and a copy that drops the kept SNP-out credit fails on the kept credit,
both in `request_pulse` at both periods. `make bench-periods` runs all
twelve runs at both periods on the RTL (24 of 24 pass), since CI's bench
step runs `signoff`'s bench at 1.176 ns only.

## Speed grades

| | 850 MHz grade | 1 GHz grade |
|---|---|---|
| configuration | `signoff/merano_snp.toml` (`merano_snp`) | `signoff/merano_snp_1g.toml` (`merano_snp_1g`) |
| design file | `design.json` | `design_1g.json` |
| clk_ic in `func` | 1.176 ns | 1.000 ns |
| crossings' bound | 1,176 ps | 1,000 ps |
| `shift` | 10 ns clocks, 2,000 ps budgets | the same |
| SDC views | `merano_snp_func.sdc`, `merano_snp_shift.sdc` | `merano_snp_1g_func.sdc`, `merano_snp_1g_shift.sdc` |
| records in `runs/signoff.csv` | rows `merano_snp` | rows `merano_snp_1g` |

`make signoff` builds the database once, at 1.000 ns, and runs both
configurations one after the other, since both write `runs/signoff.csv`,
then the own checks and both grades' worst-path tables.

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
1.1's power-on change, folded into `rtl/` at commit ec5f07d, was the only
change until release 2.0.

For release 2.0 the RTL is frozen again at commit d5d4877, and runs r12
and r13 start from it. The changes since 1.2 are those of the port units
(b5b8edb), the banks (29aad11) and the reset copies as whole synchronizers
(d5d4877), each named with its path in its commit and in the run records
r10 and r11. No register's cycle moved, so the pipeline models are
unchanged and were not run again. The bench, mutants, coverage and the
four-state check pass at 1.176 ns, and at 1.000 ns every bench run but
the credits run passed with release 2.0's locked bench. With the bench of
release 2.1 all of them pass at both periods (runs r14 and r16).

For release 2.2 the RTL is frozen at commit f772210, and run r17 starts
from it. Its six mends are named in section Release 2.2 and in run record
r17. The bank pipeline's registers keep their cycles, so the Murphi models
did not change; the reference model follows the injection rule, and `make
model` passes. The bench (12 runs at both periods), coverage (100% of
lines and branches), the four-state check and sign-off's equivalence pass.

For release 2.3 the RTL is frozen at commit 52c799e, and run r18 starts
from it. Its two mends are named in section Release 2.3 and in run record
r18. No register of the bank pipeline moved and the models do not hold
RSP-in credits, so the Murphi models and the reference model did not
change and were not run again. The bench (12 runs at both periods),
coverage, the four-state checks and sign-off's equivalence pass.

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
(37 items), each arc within 0.1 ps of sign-off's port timing. Release 2.0's
views, built by `make views -j3` from r13's database in the fresh clone,
add the SDC of the 1 GHz grade and passed the check with 39 items, each
arc within 0.1 ps of sign-off's port timing and the period of each grade's
`func` SDC among them; the check's own test rejected its three bad copies.
Release 2.1's views, built by `make views -j3` from r16's database in its
fresh clone (7 minutes), passed the same check with 39 items, each arc
within 0.1 ps of sign-off's port timing and each grade's `func` SDC at its
period, the abstract's outline and 481 pins equal to 1.1's table, and the
check's own test rejected its four bad copies (two pins swapped in the
LEF, for the check and for the comparison with 1.1, an edited arc in the
TT model, and the 1 GHz `func` SDC at the 850 MHz period).
Release 2.2's views, built by `make views -j3` from r17's database in its
fresh clone (20 minutes, beside both `--release` runs), passed the same
check with 39 items and the abstract equal to 1.1's table. Its self-test
first failed: the bad copy of the TT model no longer changed the larger of
upd_valid's two setup values, which are negative in these views. With the
edit of commit 65c61c6 it rejected all four bad copies.
Release 2.3's views, built by `make views -j3` from r18's database in its
fresh clone beside the 1 GHz `--release` run, passed the same check with
39 items and the abstract equal to 1.1's table, and the self-test rejected
all four bad copies.
Each Liberty view and each SPEF is written in an openroad session of its
own at its corner, and the models leave the clock pin undriven, so the
fast view carries no slow delay and no driver's delay on the clock. It also checks that the abstract keeps the outline and pins of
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
| constraints, `func` and `shift`, 850 MHz | `merano_snp_func.sdc`, `_shift.sdc` | `views-sdc` |
| constraints, `func` and `shift`, 1 GHz | `merano_snp_1g_func.sdc`, `_1g_shift.sdc` | `views-sdc` |
| sign-off limits, 850 MHz | `signoff/merano_snp.toml`: the specification's limits (`signoff/merano_snp.limits.toml`, through `signoff/merano_snp_common.toml`), clk_ic at 1.176 ns, power goal 55 mW | committed |
| sign-off limits, 1 GHz | `signoff/merano_snp_1g.toml`: the same limits, clk_ic at 1.000 ns, goals of `period_ns` at most 1.000 and power 65 mW | committed |
| pin order | `flow/pin_order.cfg` | committed |
| clock trunk report | `doc/trunk_report.rst` | `trunk-report TRUNK_RUN=r13` |

## What is closed and what is open

Closed after release 2.3, with no change to the RTL, constraints or flow
(commits 073d2bf to the head):

- The interface specification (section Wake handshake) says when the
  block's count of RSP-in credits is cleared, and that a session
  requested before `rst_ic_n` and granted after it may get fewer RSP-in
  credits or none. The integration notes agree (Cluster snoop port and
  the `rst_ic_n` row of Resets).
- `gate_idle` (`make rmw-order`, in CI) counts the gated clocks' edges
  on an idle block: none on the north gate and the four bank gates at
  both periods, and 1,024 in 1,024 cycles on the copy with the north
  gate's enable stuck at 1.
- `cut_credit` (`make directed`, in CI) asserts `rst_ic_n` inside an
  RSP-in credit pulse, before the cluster samples it, in 8 trials. The
  session open at the reset gets that place again after initialization
  at both periods (and at `REPLAY_DEPTH` 28 in a separate run, not in the
  Makefile), and a copy that counts the pulse before the reset's gate
  leaves the cluster 3 credits and fails.
- `snapshot_wait` (`make directed`, in CI) stops clk_ic low during reads
  of ECC_CE_CNT while hclk runs. With clk_ic stopped through the read, the
  read ends after 13 wait states and returns 0. With clk_ic started again
  at 64 points from 0 to 78.75 ns into the read, each read returns its copy
  (the latest in wait state 13) or 0 after 13 wait states, at both periods.
  A write of ECC_LOG with clk_ic stopped also ends after 13 wait states, and
  ECC_LOG reads 0 once clk_ic runs. A copy whose wait count starts a
  snapshot access at 15 in place of 0 takes 14 wait states and fails. A
  copy that drops the log clear fails the write's check (one run, not in
  the Makefile).
- The interface specification (section Registers) says that a write of
  ECC_LOG that ends after 13 wait states clears the log when clk_ic next
  runs, unless the request of an earlier access that gave up stayed
  unanswered through all the write's wait states; then the write does
  nothing.
- The bank pipeline model takes its macro count from one constant, and
  `make model` (outside CI) runs it with the mainline's two macros per
  bank and with the wide derivative's one. Its S1 now follows the
  scheduler's clear rules (eight places, the due rule, the clears' turn)
  and counts write places as the scheduler does, three per macro. Both
  runs give no error (4,588,114 and 1,167,900 states). With three places
  the hold of lookups on a full count is a safety rule: without it, and
  without the scrub rule, the update's place check or the last-written-row
  forwarding, the model fails (protocol models notes, section Pipeline
  model).
- The integration notes give r18's FF hold margins (+9.4 ps inside the
  block, +4.4 ps from an input port) in place of release 2.1's.
- CI runs three lanes side by side (the flow through global placement
  with its checks, the directed cases, and the benches). From a fresh
  clone of 3749474 beside the locked copy, with an empty HOME and 4
  threads a lane, 12 passed, 0 failed in 1,250 s (20.8 minutes), with
  global placement (1,004 s) on the longest lane. The same steps run one
  after another took 46.5 minutes at baf92fa. At da2741a, with
  `cut_credit` added and a model run beside it, 12 passed, 0 failed in
  1,351 s (22.5 minutes). At cf871a3, with `snapshot_wait` added and
  nothing else running, 12 passed, 0 failed in 644 s (10.7 minutes;
  global placement 491 s, the directed cases 377 s). At a42e3af, the
  same way, 12 passed, 0 failed in 694 s (global placement 539 s, the
  directed cases 435 s).

Closed in release 2.3 (run r18):

- Two faults of 2.2's RTL, mended in one new layout run, each with a
  directed test at both periods that fails on 2.2's RTL and on a copy
  without its mend (`make directed` and `make rmw-order`, in CI): the
  RSP-in credits after `rst_ic_n` (the cluster never holds more than four,
  no answer sent from the third edge after the release is lost, the old
  session ends, and no credit goes out with no session open), and the
  update stream of one every two cycles to one macro beside a clear on
  every snoop (4,099 updates in the 8,192-cycle window, 8,192 of 8,192 in
  the paced one). Sign-off's mutant 25 is now caught by that test.
- The interface specification gives the session after `rst_ic_n` as built
  (sections Link credits, Wake handshake and Resets), the integration
  notes agree (Cluster snoop port, Resets), and the Power-on subsection
  gives CLEAR_BUSY's first 0 after power-on as built.
- Release 2.3 from a fresh clone with an empty `build/` (r18): `make
  signoff SIGNOFF_FLAGS=--record` gave SIGNOFF PASS in both
  configurations with the record written, and every own check, both
  grades' worst-path tables (SRAM read +84.4 ps at 1.000 ns against +40),
  the chain check with its bad copies, the port fan-out self-test and the
  hold-buffer count (720) passed. `signoff run ... --release` gave
  SIGNOFF PASS at 850 MHz (29 checks) and at 1 GHz (29 checks). `make views -j3` passed its check (39 items, each arc within 2 ps of sign-off's port timing, the abstract's outline and 481 pins equal to 1.1's table), and its self-test rejected all four bad copies.
- CI from a fresh clone of 985f9c3 beside the locked copy, with an empty
  HOME: 12 passed, 0 failed (61 minutes on 4 threads, beside the detailed
  route). Later commits change only documents and run records.

Closed in release 2.2 (run r17):

- Six faults of 2.1's RTL, mended in one new layout run, each with a
  directed test at both periods that fails on a copy without its mend
  (`make directed`, in CI) and its rule in the interface specification:
  the session open across `rst_ic_n`, a clear kept waiting by snoops to its
  bank, the drained state's race with a logging snoop, ECC_INJ rewrites,
  the injection taken by an update that does not write its way, and the
  snapshot and mask crossings under a reset alone.
- The documents' open points: the clock limit of the resets, the session's
  end and the drained state's latency, the replay queue's full rule and
  default depth, the register details, the cluster port's isolation and
  the scan flops outside the chains, and the targets rows for clock gating
  and routing layers.
- Release 2.2 from a fresh clone with an empty `build/` (r17): `make
  signoff` passed every check in both configurations but the record (one
  endpoint count), and each configuration run again with `--record` gave
  SIGNOFF PASS. Every own check, both grades' worst-path tables (SRAM read
  +110.8 ps at 1.000 ns against +40), the chain check with its bad copies,
  the port fan-out self-test and the hold-buffer count (726) passed.
  `signoff run ... --release` gave SIGNOFF PASS at 1 GHz (29 checks)
  and at 850 MHz (29 checks, in a second run after the first was killed
  for want of memory). `make views -j3` passed its check (39 items, the
  abstract equal to 1.1's table) and, with the self-test's edit of
  65c61c6, its self-test.
- CI from a fresh clone beside the locked copy, with an empty HOME: at
  946d881 12 passed, 0 failed (41 minutes on 4 threads, beside the
  detailed route), and at 1e717d7, whose code 65c61c6 keeps but for the
  views self-test's edit, which CI does not run, 12 passed, 0 failed (56
  minutes on 4 threads, beside two sign-offs). The directed
  tests add about 10 minutes, so CI now takes about twice its 20-minute
  aim on 4 threads.

Closed in release 2.1 (runs r14 to r16):

- The interface specification gives the wait from `wake_ack` to the first
  SNP-out flit edge by edge, read from the RTL, with its length at both
  grades (section Wake handshake).
- The testbench's `request_pulse` bound counts clk_aon and clk_ic edges
  (the diff of 5dcfdbc), and the locked copy and `tb/` hold it; every
  other such bound of the bench was audited against the specification at
  both periods (run record r14). Two bad copies fail it at both periods
  (`make grant-bound`, in CI), and all twelve runs pass at both periods
  in Verilator (`make bench-periods`, in CI). The 1 GHz grade's four
  pending rows are gone, and the pending list is empty.
- Release 2.1 from a fresh clone with an empty `build/` at 33f086e (r16):
  `make signoff` gave SIGNOFF PASS in both configurations, 29 checks each,
  at 1 GHz the bench (17 items, the credits run's first flit at clk_ic
  edge 10 after the grant), coverage (100% of lines and branches), mutants
  (29 of 30, control 20 of 20) and the 24 netlist runs included; every
  own check, both grades' worst-path tables (SRAM read +69.8 ps at
  1.000 ns against +40), the chain check with its bad copies, the port
  fan-out self-test and the hold-buffer count (725) passed. `signoff run
  ... --release` gave SIGNOFF PASS in both configurations, 29 checks each,
  `make views -j3` in the same clone passed its check (39 items, with the
  abstract equal to 1.1's table) and its self-test. Every figure equals
  run r13's, so `runs/signoff.csv` is unchanged.
- CI from a fresh clone beside the locked copy, with an empty HOME: at
  33f086e 10 passed, 0 failed (23 minutes on 4 threads, beside the
  build), and at c362450, whose code this README's commit keeps, 10
  passed, 0 failed (20 minutes on 8 threads), the lock check passing in
  the bench step and both early runs.
- Before the renewal (r14, r15): r13's database signed off with the
  correction in `tb/` (every check of both grades but the lock), and with
  the locked bench (SIGNOFF PASS at 850 MHz, OPEN at 1 GHz on the pending
  rows alone), while the correction was held as a patch. The CI runs of
  r14 passed only because their clones had no locked copy beside them; the
  project's CI, which has one, failed on the lock at ebfae98.

Closed in release 2.0's work (runs r10 to r13):

- The measurement before any change (run record r10): release 1.2's
  databases timed at 1.000 ns at SS, TT and FF and at every stage, by
  class, with failing endpoints and total negative slack, and the cause of
  1.2's setup loss (hold-margin pins without their setup uncertainty).
- Both grades' configurations from one set of SDC files and one variable
  with no default, checked by `make check-grades` (two bad copies) and by
  CI's early run of both; `signoff validate` passes on both.
- RTL at the cause, cycle for cycle at the ports, with no register's cycle
  moved (commits b5b8edb, 29aad11, d5d4877), and the RTL frozen again at
  d5d4877. At 1.176 ns the bench (12 runs), coverage (100% of lines and
  branches), mutants (29 of 30, control 20 of 20), the four-state check and
  sign-off's equivalence pass; at 1.000 ns every bench run but credits
  passes on the RTL and on both netlists.
- The reset gating of the five valid, credit and ready outputs off the reset
  net, through copies of the synchronizer, with a directed test outside
  the bench at both periods that fails on a copy without the gating.
- Setup closed at both periods from one database (r13: +42.4 ps at
  1.000 ns, +218.4 ps at 1.176 ns); hold at every corner in both modes
  with the margins by class (+10.5 ps at FF); power and IR within their
  targets at both workloads; the SRAM read class at +69.8 ps at 1.000 ns
  against +40.
- The six clk_ic regions' mean arrivals within 10 ps at SS: 1.5 ps in r13,
  at the third attempt, by threshold-voltage swaps on the routed database
  (run record r13), after 12.5 ps (r11) and 15.2 ps (r12) from the tree
  stage's estimates.
- Release 2.0 built from a fresh clone with an empty `build/` (r13):
  `make signoff` gave SIGNOFF PASS at 850 MHz and SIGNOFF OPEN at 1 GHz on
  the pending rows alone, with every own check passing; `signoff run
  signoff/merano_snp.toml --release` PASS; `make views -j3` with its check.
- Own checks added and each seen failing on a bad input: the port valids'
  fan-out (1.2's database), the SRAM read margin (1.2's database at
  1.000 ns), the regions' spread (its self-test, and r08, r11 and r12), the
  grades check and the reset-gating test.
- CI from a fresh clone with an empty HOME at 2534021: 8 passed
  (17 minutes on 4 threads beside a detailed route), at e51069c: 8 passed
  (14 minutes on 8 threads), and at 3479270: 8 passed (13 minutes on 8
  threads beside placement), and at c078760: 8 passed (12 minutes on 8
  threads).

Closed in earlier releases:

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

- Every figure that touches the SRAMs rests on their typical-only Liberty
  view and is an estimate, at both grades, and the three corners' SPEF hold
  the same RC, because the kit has one set of extraction rules.
- Sign-off's DRC ran its deck on 84 of the die's 420 windows, as its note
  says, and its equivalence of the RTL and the final netlist rests on
  random cycles for 1,212 of its compare points (r18).
- The ECO stage's rounds after a detailed route have not run: no run since
  1.0 left a hold miss for it. The stage (`flow/eco.tcl`, `make eco`) is
  the general one for last timing misses, and no script or patch in the
  tree is tied to an earlier layout.

Known weaknesses, found by reasoning, probes or runs and not yet fixed:

- The bank pipeline model checks safety only. Its S1 follows the
  scheduler's clear rules and count of write places, but taking out any
  one of the clear-scheduling rules fails no check, because those rules
  serve the rate. It leaves out the north R stage and the other banks'
  clears in the clear FIFO to stay within five minutes, so whether eight
  clear places always suffice across the four banks is not checked. The
  mainline's run takes about 195 s of its 300 s time-out. That its count
  of write places equals the RTL's rests on reading the RTL edge by edge,
  not on a simulation.
- The regions' balance on the routed database times the flow's extraction,
  as the own clock report does, not sign-off's. Nothing in the flow
  compares the balanced database's wires with the routed one's: the first
  final stage of r13, which wrote the database after extracting in the
  same session, lost wires, and only sign-off's routing, DRC and LVS
  checks found it.
- The balance keeps at most five knobs a region, the cells that clock the
  most of its flops. The ungated region has no cell above all its flops,
  and in r13 its one swap moved only its east tap's half.

- The reset copies can release one edge apart after a metastable first
  stage. The outputs they gate come from registers held clear by the
  logic's own reset, so no port shows it, and the reset-gating test checks
  assertion, not release.
- The capture registers of RSP in, SNP in and update load on every edge,
  so a crossbar or cluster that changes idle flit data costs power that
  the bench's workload, which holds idle buses, does not show.
- The corrected `request_pulse` bound allows the flit one clk_ic edge
  after the specification's tenth, for a late synchronizer, so an RTL one
  edge slower on the clk_ic side of the wake path passes it. It is an
  upper bound only, so a flit sent too early would pass it too, though
  the cluster model's credit and session checks still apply. The bad copy
  that drops the kept credit clears it whenever the queue is empty, which
  stands in for the request being low.
- The audit of the bench's bounds measured the waits in a zero-delay
  simulation with no metastability, with the power controller and cluster
  of the bench's own models, and left the filter windows, the
  `cluster_live` window, the injection waits and the poll counts to
  reading and estimate (run record r14).
- The directed tests' shared harness (`tests/common/harness.svh`)
  declares the top's ports as the locked bench does, since the locked
  bench cannot include it (the `duplicates` tool finds the shared lines).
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
- Sign-off's mutant check catches 26 of 30 over all modules (bar 26) and
  every control mutant. Its draw changed with release 2.2's RTL and was
  the same for 2.3's, and four of its mutants get past the locked
  testbench. Own directed tests catch all four (`make rmw-order`, in CI),
  each run on a copy of the RTL with the mutant: clears always ahead of
  updates (mutant 3) fails the update stream beside sparse clears, bank
  0's injection flag stuck at 1 (mutant 17) lets a clear take an armed
  mask, the alternation flag inverted (mutant 25) starves the update
  stream beside a clear on every snoop, and the north gate's enable stuck
  at 1 (mutant 16) gives 1,024 north clock edges in 1,024 idle cycles,
  where the RTL gives none.
- The directed tests of RSP-in credits across `rst_ic_n` keep the reset's
  edges 20 ps clear of clk_ic edges, so only the nominal release of the
  reset synchronizer is simulated. The specification takes flits on RSP in
  from the third clk_ic edge after the release, with no allowance for a
  synchronizer that resolves late, and a release close to an edge could
  lose a flit sampled at that edge. `cut_credit` asserts the reset inside
  a credit pulse, but 20 ps or more clear of the edges, so the aperture
  case below is not simulated. The session-window assertion allows credits
  until the late synchronizer's bound, so an end seen one clk_aon edge
  late would pass it.
- The count of RSP-in credits samples `rsp_in_lcrdv` after the reset's
  gate, as the cluster does. A reset that asserts within a flop's aperture
  of a clk_ic edge, while a credit pulse is out, can be taken one way by
  the cluster and the other way by the block. Where the cluster takes the
  credit and the block does not, the cluster holds one credit more than
  the block counts until the session ends. The sampling flop has a cycle
  to resolve before the count adds it.
- The count of RSP-in credits is cleared when clk_ic sees a session end.
  A `rst_ic_n` that covers the short idle between one session and the
  next, requested before the reset, hides that end from clk_ic. The next
  session then gets fewer RSP-in credits than its free places, or none,
  and the count is right again from its end (interface specification,
  section Wake handshake). That session carries no snoop, so no answer
  waits on it.
- The comment on the snapshot wait limit in `snp_regs` says that accesses
  give up after that many wait states, 12. They give up after 13, as the
  interface specification states and `snapshot_wait` checks. The comment
  stays as it is, since a change to `rtl/` needs a new sign-off.
- `snapshot_wait` stops clk_ic only while clk_ic is out of reset and
  initialized. A stop during its reset or initialization is not simulated.
- The regional gate clock pins are 28.8 ps apart at SS in r18, 1.2 ps
  inside their 30 ps limit: the balance evens the regions' mean flop
  arrivals (1.1 ps) and leaves the gate pins where the trees put them.
- A write to ECC_INJ takes effect in clk_ic a few cycles later, so an
  update in between can still take the earlier mask, as the
  specification says. No test places an update in that window.
- The mutant that holds the north clock gate open (its enable pin stuck
  at 1) changes clock power only, so no port-level check sees it, and the
  locked testbench lets it through. `gate_idle` (`make rmw-order`) catches
  it by counting the gated clocks' edges inside the block, once the block
  is idle after traffic and a wake. It does not check how soon a gate
  closes between bursts.
- The flit data registers of RSP out and SNP out are clocked behind the
  north gate, as the plan now says (sections Clock plan and Ports). They
  load only when a flit is sent, so function is the same, but their clock
  arrivals are not held to the ungated branch.
- The hold margins are by class, not by corner: the flow repairs its slow
  and fast corners in one session with one margin, so each class takes its
  largest gap, and TT is not in the flow. The port class keeps 25 ps.
- The ECO stage routes again about 530 nets whose old wires cross a gcell
  line on their own pins, spread over the block, because the router stops
  with DRT-1231 without them.
- The testbench drives AHB-Lite with nonblocking assignments at the clock
  edge. A bench that drives the bus after the edge would be sturdier.
- Detailed routing took 91 minutes and 24.6 GB at its peak at 8 threads
  in r18 (with CI beside it for part of that), so two cannot run side by
  side on a 48 GB machine, nor one beside the ECO stage's route.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off
command, version 1.6d), OpenROAD-flow-scripts with the asap7 platform in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog,
KLayout, Python 3, GNU make, `patch` (the four-state check's self-test),
`xvfb-run` (Debian's xvfb package, for the layout pictures that `make place`
and `make final-image` save through OpenROAD's GUI), ImageMagick's `magick`
(`make doc-image`), the
coreutils `sha256sum`, and rumur for the Murphi models (`make model`,
outside CI). `.ci/run` installs make, patch and xvfb where they are
missing. Only SIGNOFF PASS from `signoff` counts as signed off.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the test command that CI runs: `make ci` |
| `make ci` | in three lanes side by side, the grades check, the reset-gating test, the directed tests of releases 2.2 and 2.3 and of the read-modify-write order, the wake grant bound's copies, every bench run at both periods in Verilator, bench, mutants and coverage through `signoff`, the flow through global placement with its constraint and supply checks, `signoff run --early` of both configurations, and the floorplan and chain check |
| `make bench` | `signoff run signoff/merano_snp.toml --only lock,design,bench,mutants,coverage` |
| `make model` | both Murphi models and the reference model's self-test |
| `make place` | synthesis, floorplan, scan flop swap, chain stitching and placement under `build/flow/` |
| `make groute` | clock trunk and trees, and global route, where ideas are judged before a detailed route |
| `make final` | the detailed route and fill after `make groute`, then the regions' balance on the routed database, the final report and GDS |
| `make eco` | the timing ECO stage on the routed database, with its own final report and GDS |
| `make signoff-eco` | `make eco`, then `signoff run -D layout=eco` on its database and the own checks on it |
| `make signoff` | the flow to `make final`, `signoff run` of both configurations in both modes, the own checks, both grades' worst-path tables, the chain check on the tree stage's database with its bad copies, the port fan-out check's self-test and the hold-buffer count |
| `make check-chains` | the chain check on `CHAINS_DB` (the final database by default); `check-chains-selftest` runs its bad copies |
| `make hold-buffers` | hold buffers by sink class on `HOLD_DB`, against the 2,000 limit |
| `make hold-classes` | worst hold by path class at SS, TT and FF, at the tree stage and on the routed database; `hold-selftest` runs its bad inputs |
| `make own-checks` | insertion, skew, gate arrival and the regions' spread at SS, TT and FF, gating share, Vt mix, the four-state check, the reset-gating test at both periods, the scan shift simulation, the chain check and the port fan-out check |
| `make check-grades` | the 1 GHz design file and configuration against the 850 MHz ones, and two bad copies |
| `make grant-bound` | the bench's credits run in Verilator at both periods on the RTL and on two bad copies, which must fail `request_pulse` |
| `make bench-periods` | every run of the bench in Verilator at both periods on the RTL |
| `make reset-gating` | the gated port outputs after `rst_ic_n` asserts, at both periods, and a copy without the gating |
| `make directed` | the ten directed tests of releases 2.2 and 2.3 and after at both periods, and each on a copy without its mend or on its bad copy, which must fail |
| `make rmw-order` | the update stream beside a clear on every snoop and beside sparse clears, the clear that must leave an armed mask, and the gated clocks of an idle block, at both periods, and the unmended and mutant copies that must fail |
| `make port-fanout` | the fan-out trees of the port valids and credits on `CHAINS_DB`; `port-fanout-selftest` must fail |
| `make views` | GDS, LEF, netlist, SPEF and Liberty for SS, TT and FF, SDC for each mode and grade, under `build/views/`, then their check against each other, against sign-off's port timing in `build/signoff` and against release 1.1's abstract, and the check's own test on two bad inputs |
| `make views-check-selftest` | the views check on a LEF with two pins swapped and a model with an edited arc, which must both fail |
| `make trunk-report TRUNK_RUN=rNN` | the trunk report page from the final database |
| `make worst-paths` | for each grade, worst setup path by class (at SS, and at TT and FF at 1 GHz) with failing endpoints and total negative slack, and worst hold at each corner in both modes, from sign-off's parasitics; the SRAM read class must keep +40 ps at 1 GHz |
| `make final-image` | the picture of the final layout |
| `make doc-image` | that picture reduced to 800 pixels wide, as `doc/images/routed.png` |

Each flow stage reruns only when the content of its inputs changes. `build/`
is not committed; keep it as a link to a folder outside the checkout.
`make signoff` took 89 minutes on 8 threads in r09, with up to 26 GB, and
`make views -j3` 8 minutes. In r13, from a fresh clone, the stages took
about 67 minutes (the final stage with the balance 4) and the sign-off of
both grades with the own checks 30 more; `make views -j3` took 10 minutes
beside the `--release` run. In r16, from a fresh clone, `make signoff`
took 1 h 54 min with a peak of 24.2 GB: the stages 78 minutes (detailed
route 40), and the sign-off of both grades with the own checks 36. In r17,
with CI and the directed tests beside it, the second start of `make
signoff` took 3 h 24 min (detailed route 69 minutes) with a peak of
24.3 GB. In r18, from a fresh clone with CI beside it for the first hour,
`make signoff SIGNOFF_FLAGS=--record` took the stages 2 h 50 min
(detailed route 89.5 minutes) and the record runs of both grades with the
own checks 1 h 40 min (4 h 30 min in all, peak not recorded), with a `--release` run beside them.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (release 1.1's function, restructured for 1 GHz) |
| `tb/` | the testbench, equal to the locked copy (release 1.1's, with 5dcfdbc's `request_pulse` bound from 2.1) |
| `model/` | Murphi models, reference model, their runner |
| `doc/` | interface specification, plan, integration notes, design review, models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration and hook scripts, pin order |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configurations of both grades, their shared part, the locked limits and the pending list |
| `runs/` | run table, run records and the figures that sign-off compares (`signoff.csv`) |
| `tests/cases/` | bad inputs that the own checks must reject |
| `tests/reset_gating/` | the directed test of the gated port outputs after `rst_ic_n` asserts |
| `tests/cluster_cases/`, `tests/register_cases/` | the directed tests of releases 2.2 and 2.3 and after, with a cluster port, power controller, crossbar and AHB-Lite master written from the specification |
| `tests/rmw_order/` | the directed tests of the read-modify-write order between updates and clears, and of the clock gates of an idle block |
| `tests/common/` | the directed tests' shared harness: clocks, ports and the block's instance, AHB-Lite master, bring-up steps, and the run scripts' common part |
| `tests/bench_copy/` | the testbench in Verilator, on the RTL or on a patched copy of it |
