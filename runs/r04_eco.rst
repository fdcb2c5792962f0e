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

Not checked
-----------

- The stage has not yet run on a database with something to fix since its
  signal slew repair was added. On r02's database it split a clock leaf and
  then showed a hold miss of 5.2 ps at FF in its own final report, and that
  database was never signed off.
- The configuration does not freeze the ECO database against its start
  (sign-off's frozen check); the stage's own log shows that no cell was
  added, removed or resized.
