r13: release 2.0 from a fresh clone, regions balanced on the routed database
=============================================================================

Run r13 builds release 2.0 by ``make signoff SIGNOFF_FLAGS=--record`` on 8
threads, in a fresh clone with an empty ``build/``, first at commit 2b8f595
and then, after a failed final stage, at d037a65, whose changes touch only
the final stage. It is the third attempt at the regions' target (the six
clk_ic regions' mean flop arrivals within 10 ps at SS on the routed
database), after r11 (12.5 ps) and r12 (15.2 ps). Instead of a better
estimate at the tree stage, the final stage measures the regions on the
routed database and moves them by threshold-voltage swaps, which change no
wire (``flow/region_balance.tcl``).

The stages up to detailed route took the same inputs as r12's, apart from
paths: ``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb`` and
``5_route.odb`` are equal to r12's byte for byte. r13 therefore differs
from r12 only in the final stage.

The method
----------

The step runs between the stock fill step, which copies ``5_route.odb`` to
``6_1_fill.odb``, and the final report, which writes ``6_final.odb`` from
it. It extracts the routed database as the final report does, times each
region's mean flop arrival at SS without derate as the clock report does
(same region rule, same clock pin driver, ``scan_en`` at 0), and takes as
knobs the cells whose flops all lie in one region and that clock at least
40% of it, at most five a region: the regional gate, the pads below it and
the first tree buffer. Each knob's effect on its region is timed in each
flavour (SLVT, LVT, RVT), the effects are summed into each region's
options, and the set with the fewest swaps within 1 ps of the narrowest
window is taken. The swaps are then timed, and a second round starts from
the timed means, since the effects do not add exactly. A cell's three
flavours share one footprint and the same pins in the kit's LEF and differ
only in their implant layers, so no cell and no wire moves.

On r12's routed database, before r13, the step was tried on a copy and
``signoff run --only timing`` judged both configurations: PASS, setup
+42.4 ps at 1.000 ns (r12 +36.8) and +218.4 ps at 1.176 ns, hold +10.5 ps
(r12 +8.0). The own clock report gave the regions 1.5 ps apart.

First final stage: failed
-------------------------

At 2b8f595 the step extracted and balanced in one session and wrote the
database after extraction. The extractor rewrites the encoding of every
net's wires in the database it reads (on r12's database the wires' encoded
length fell from 6,696,768 to 3,067,720), and the written database lost
wires. Sign-off gave SIGNOFF FAIL in both configurations: 32,699 routing
violations (corner spacing on M2 to M5), 23,892 DRC markers and 12 wires,
vias or pins of the database missing from the GDS, which failed LVS too.
Timing, power, IR and every own check passed, with the figures below.

At d037a65 the extraction runs in a session of its own that writes only
the SPEF (``flow/region_extract.tcl``), and the balance session reads it.
On r12's database the balanced database's wires then equalled the routed
one's, with the same swaps. The clone pulled d037a65 and ``make signoff``
ran again: the stage stamps kept every stage up to the detailed route,
whose inputs did not change, and the final stage and both sign-offs ran
again.

The balance
-----------

Mean flop arrival of each region at SS, in ps, from the stage's report
(``6_1_balance.rpt``) and the own clock report on ``6_final.odb`` with
``6_final.spef``::

  region    r12 routed   round 0 (timed)   r13 final
  bank 0       269.8                          262.7
  bank 1       270.4                          263.2
  bank 2       271.9                          263.1
  bank 3       256.7                          261.7
  north        261.6                          262.4
  ungated      261.4                          262.7
  spread        15.2          2.5               1.5

Round 0 predicted a spread of 1.0 ps and timed 2.5 ps with ten swaps;
round 1 predicted 0.8 ps and timed 1.5 ps with four more. The swaps:

- bank 0: pad ``clk_delay_bank0_17839`` BUFx6f SLVT to RVT, gate
  ``u_icg_bank0`` ICGx2 RVT to SLVT;
- bank 1: pad ``clk_delay_bank1_27844`` BUFx6f SLVT to RVT, gate RVT to
  SLVT;
- bank 2: gate RVT to LVT;
- bank 3: ``clkbuf_0_u_bank3.gclk`` BUFx12f SLVT to RVT (LVT in round 0),
  gate RVT to LVT (round 1);
- north: pad ``clk_pad_north_17833`` BUFx4f SLVT to LVT (RVT in round 0),
  ``clkbuf_0_north_clk`` BUFx12f SLVT to RVT (LVT in round 0), gate RVT
  to SLVT;
- ungated: pad ``clk_delay_ungated_east_27847`` BUFx4f SLVT to LVT.

The banks 0 to 2 came about 8 ps earlier through their faster gates, so the
latest flop arrival fell from 282.5 to 280.8 ps, and skew from 67.7 to
63.0 ps. The gates' input pins changed load, so the regional gate clock
pins spread from 15.1 to 19.0 ps (limit 30).

Before and after
----------------

::

  figure                        1.2 (r08)        r12             r13, 850 MHz    r13, 1 GHz
  setup, SS, func               +4.6 ps          +36.8 ps (1 GHz) +218.4 ps      +42.4 ps
  setup, SS, shift              +650.7 ps        +465.1 ps (1 GHz) +641.1 ps     +465.1 ps
  hold, SS / TT / FF            +27.0 / +14.9 / +5.9   +35.1 / +19.9 / +8.0   +35.1 / +19.7 / +10.5 ps, both grades and modes
  power, workload               53.53 mW         52.55 / 56.33   52.55 mW        56.33 mW
    SRAMs                       34.36                            34.45           36.03
    clock                       4.66                             4.59            5.18
    sequential                  9.04                             9.05            10.18
    combinational               5.47                             4.47            4.93
  static IR drop                0.56%            0.66% / 0.73%   0.66%           0.74%
  cells (placed)                63,161           60,020          60,020
  cell area                     8,866 um2        8,692 um2       8,692 um2
  hold buffers                  668              725             725
  SLVT share                    8.5%             5.1% (3,048)    5.1% (3,045)
  SRAM read into C1, SS         +206.1 ps        +70.0 ps (1 GHz) +245.8 ps      +69.8 ps
  insertion, SS                 292.7 ps         282.5 ps        280.8 ps
  skew, SS                      61.7 ps          67.7 ps         63.0 ps
  regional gate pins, SS        17.3 ps          15.1 ps         19.0 ps
  regions' mean arrivals, SS    24.4 ps          15.2 ps         1.5 ps
  latency, rates                7 cycles, 1000 and 500 per mille at both periods

Setup at SS at 1.000 ns by class, from ``make worst-paths`` on sign-off's
parasitics (r12 in brackets): SRAM read into C1 +69.8 (+70.0), C2 compare
+156.4 (+156.4), C2 ECC and merge +57.3 (+57.2), bank feedback to S1 +45.9
(+38.3), SNP in +153.2 (+147.7), RSP out +191.1 (+185.5), update +109.3
(+103.7), SNP out +42.4 (+36.8), RSP in +42.4 (+36.8). The banks' earlier
clocks gave the paths that leave them and end in the north region time,
and the paths inside one region kept theirs.

Sign-off
--------

The second ``make signoff``, at d037a65, gave SIGNOFF PASS for
``merano_snp`` (28 checks) and SIGNOFF OPEN for ``merano_snp_1g``: 24
checks passed, and bench, coverage, mutants and gatesim are open only on
the pending rows of the locked bench's credits run, as in r12. Every own
check passed: the regions at 1.5 ps (limit 10), insertion 280.8 ps, skew
63.0 ps and gate pins 19.0 ps at SS, gating share 92.6%, SLVT 5.1%, the
four-state check, the reset-gating test at both periods, the scan shift
of all ten chains, the chain check, port fan-out, the SRAM read margin
(+69.8 ps against +40) and 725 hold buffers. The record rows of both
grades were written by ``--record`` and committed at f424ce5.

With r13's rows committed at f424ce5 and pulled into the clone,
``signoff run signoff/merano_snp.toml --release`` gave SIGNOFF PASS with
29 checks, lock and record included (13 minutes). The 1 GHz
configuration's ``--release`` run was not made, since its open rows cannot
pass the release bars. ``make views -j3`` in the clone (10 minutes, beside
the release run) wrote every view from r13's database, the SDC of both
grades among them, and the views check passed its 39 items, each model arc
within 0.1 ps of sign-off's port timing, both ``func`` SDC at their grade's
period, and the abstract's outline and 481 pins equal to 1.1's table; its
self-test rejected the three bad copies. ``make trunk-report
TRUNK_RUN=r13`` and ``make final-image`` wrote the trunk report page and
the picture below from the clone's database.

Wall time on 8 threads: synthesis to placement 12 minutes (beside a CI
run), the tree 11, global route 5, detailed route 35, the final stage with
the extraction and balance 4 (the balance sessions under a minute), and the
two sign-offs with the own checks 30.

.. image:: ../doc/images/routed.png
   :width: 800
   :alt: Routed layout of run r13
