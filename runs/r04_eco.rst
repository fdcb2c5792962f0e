ECO stage on r04's database, and its sign-off
==============================================

The scripted ECO stage (``flow/eco.tcl``) ran on a copy of r04's final
results, the signed-off database of release 1.0, in a second clone at
05ffc1b, on 7 threads and with nothing
memory-heavy beside its detailed routing. It was run by the command of the
``make eco`` recipe, not by ``make eco`` itself, because the stage stamps
hold the clone's path and ``make eco`` in a second clone would have built
the design again. The same run in the session before had been stopped by
the kernel's out-of-memory handler with two sign-off runs, the views and CI
beside it.

The stage
---------

::

  ECO: signal slew repair added 0 cells and resized 0
  ECO: 538 nets with old wires across a gcell line on their own pins
  ECO: 538 nets routed again
  [INFO DRT-0199]   Number of violations = 1573.
  [INFO DRT-0199]   Number of violations = 167.
  [INFO DRT-0199]   Number of violations = 134.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 05:00:01, elapsed time = 00:48:05, memory = 24461.69 (MB), peak = 26446.36 (MB)

No port lacked a buffer, no clock pin was over the stage's 55 ps at the
slow corner, and no pin was over the signal slew limit less the 20%
margin, so the stage changed no cell: it printed no clock split, and its
legalization had no cell to place (``Total cells: 0``). It routed again the 538 nets whose
old wires cross a gcell line on one of their own pins, which it does on
every call so that the router finds access points on the SE, SI and D pins
of the scan flops (the cause found on r02's database, see r03's record).
Detailed routing reached zero violations in four passes and 48 minutes, at
a peak of 26.4 GB; the whole stage with its final report and GDS took 1 h
13 min. The router's DRC report is empty. The stage's final report reads
+49.62 ps of setup slack at the slow corner, against +49.65 ps for the
database it started from.

This is a run of the stage with nothing to fix: it shows that the stage
completes detailed routing on the signed-off database and leaves it
sign-off clean, not that a given fix closes.

Sign-off of the ECO database
----------------------------

The sign-off configuration now takes the layout from a variable, so that
``signoff run signoff/merano_snp.toml -D layout=eco`` judges the ECO
variant with every check (``make signoff-eco`` runs the stage, that
sign-off and the own checks). It ran in the second clone at b3ea26f, with
a copy of the locked limits beside it:

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  electrical   13 of 13 items passed, 253 s
  PASS  slack        42 of 42 items passed, 263 s
  PASS  clocks       22 of 22 items passed, 948 s
  PASS  routing      5 of 5 items passed, 1327 s
  PASS  drc          3 of 3 items passed, 1571 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS merano_snp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 26 minutes, beside the release run of r05's database. The record
check held its main figures within 2% of r04's. Against r04's sign-off,
by that run's report:

======================== ======================== ========================
figure                   r04                      ECO on r04
======================== ======================== ========================
setup slack, func, SS    +47.1 ps                 +47.3 ps
hold slack, SS / TT / FF +23.8 / +19.1 / +10.9 ps +23.9 / +18.6 / +10.7 ps
clock skew (sign-off)    28.4 ps                  28.7 ps
power, workload          54.081 mW                54.081 mW
wire length              437,735 um               437,727 um
vias                     726,894                  726,704
======================== ======================== ========================

The own checks ran on the ECO database with its extracted parasitics, with
logs apart from the full flow's, and all passed:

::

  clock_insertion/SS PASS 260.9 ps over flops and SRAM pins (limit 350)
  clock_skew/TT    PASS 45.7 ps over flops and SRAM pins, held (flops only 34.8 ps, limit 80)
  gate_arrival/FF  PASS 20.7 ps across 5 regional gate clock pins (limit 30)
  gating_share     PASS 92.7% (8546 of 9221 clk_ic flops behind a gate, limit 92%)
  vt_mix           PASS SLVT 7.8% (5565 of 71748 cells, limit 35%)
  scan_shift       PASS 10 chains, 9418 flops

A trial with something to fix
-----------------------------

To make the stage edit the database, it ran again on a copy of r04's
results with ``ECO_SLEW_MARGIN`` at 40% in place of 20, as flow variant
``eco40``, on 14 threads with nothing else running. This is a trial of the
stage, not a fix that the database needs: at 40% the repair holds each pin
to 192 ps against the limit of 320.

The first start stopped after the repair:

::

  [INFO RSZ-0038] Inserted 290 buffers in 202 nets.
  ECO: signal slew repair added 290 cells and resized 13
  [ERROR STA-0127] instance 'u_bank1.c1_new_syndrome_q\\[2\\]$_SDFF_PN0_' not found.

The padding of the new and resized cells looked them up by name, and a
resized register's name holds escaped brackets. The padding is now set on
each cell's database object (0c551dc), and the second start ran through:

::

  ECO: signal slew repair added 290 cells and resized 13
  Total cells:                     303
  Total Placement Failures:          0
  ECO: 323 nets with old wires across a gcell line on their own pins
  ECO: 28438 nets routed again
  [INFO DRT-0199]   Number of violations = 22606.
  ...  1482, 690, 22, 2, 2
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 08:21:48, elapsed time = 00:41:20, memory = 24345.35 (MB), peak = 29106.12 (MB)

The stage took 56 minutes in all, and the router's DRC report is empty.
Its final report reads +41.76 ps of setup slack at the slow corner, 8 ps
below the start's. The rule that routes again every signal net of each
cell within 2 um of a new one took 28,438 nets, about a third of the
design, for 303 cells; that is where the time and the lost slack come
from.

``signoff run signoff/merano_snp.toml -D layout=eco40`` (17 minutes)
failed on signal slew:

::

  FAIL  electrical   11 of 13 items passed, 294 s
          fail slew/func/SS: 3 pins over; worst place6875/A 0.3399 ns (at most 0.32), _113433_/A 0.3392 ns (at most 0.32)
  PASS  slack        42 of 42 items passed, 301 s
  SIGNOFF FAIL merano_snp (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, and so did every own check on that database;
sign-off read +41.8 ps of setup slack at SS
(r04: +47.1) and +11.5 ps of hold at FF (r04: +10.9). The third pin over
the limit is the output of ``wire17128``, a cell that
this stage put in, and the other two are its loads. It is an HB1xp67, one
of 37 HB1xp67 cells in the stage's netlist and none in r04's. The flow
bars every ``*xp*`` cell (``DONT_USE_CELLS``), and each of its repairing
stages sets that list, but the ECO stage did not, so its repair chose
them; their nets had no parasitics estimate (EST-0027), so the repair did
not see how slow this one would be once routed. The stage now sets the
list before its repair (023e6e6). A session that ran only
the stage's repair on the same database with the list set then put in 309
buffers in 211 nets, none of them an ``*xp*`` cell:

::

  [INFO RSZ-0038] Inserted 309 buffers in 211 nets.
  PROBE: added 309 cells, 0 of them *xp* masters

The stage with that change has not been run through routing and
sign-off; that is open.

Not checked
-----------

- The ECO stage with its list of cells not to use, through routing and
  sign-off. Its trial database at a 40% margin failed sign-off on three
  slew pins, for the cause above.
- The stage routes again every signal net of each cell within 2 um of a
  new one: 28,438 nets for 303 cells in the trial, 41 minutes of detailed
  routing on 14 threads and 8 ps of setup slack in its own final report.
  A narrower rule, such as only the nets whose pins a new cell covers, was
  not tried.
- Nets that the stage makes have no parasitics estimate in its repair, so
  it judges them by wire load models.
- On r02's database the stage split a clock leaf and then showed a hold
  miss of 5.2 ps at FF in its own final report; that database was never
  signed off, and no clock split has run since.
- The configuration does not freeze the ECO database against its start
  (sign-off's frozen check); the stage's own log shows that no cell was
  added, removed or resized.
