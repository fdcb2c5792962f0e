r07: release 1.1 from a fresh clone
===================================

Run r07 is ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` at commit
325f176, in a fresh clone (``/var/tmp/fresh/main``) whose ``build/`` was an
empty folder, on a new machine of the same kind. No stage was kept from an
earlier run: the run built the 1.0 database from the RTL, signed it off,
ran the 1.0 own checks, synthesized the patched copy, ran the ECO stage,
signed off the ECO database with its own configuration and ran the own
checks on it. It then ran, in the same clone and on the same databases,
``signoff run signoff/merano_snp_eco.toml --release`` and ``make views``.

Wall time, on 8 threads
-----------------------

=============================================== ============= ========
step                                            clock         minutes
=============================================== ============= ========
1.0 flow, synthesis to GDS                      12:38 - 13:40 62
1.0 sign-off and own checks                     13:40 - 13:55 15
patched copy, synthesis                         13:55 - 13:57 2
ECO stage (detailed routing 17 min, 26.7 GB)    13:57 - 14:24 27
ECO sign-off and own checks                     14:24 - 14:42 18
whole ``make signoff``                          12:38 - 14:42 123
``signoff run ... --release``, ECO              15:29 - 15:45 15
=============================================== ============= ========

The machine is faster than the one of r05 and r06, where the 1.0 flow took
about 3 h and r06's ``make signoff`` (with the 1.0 stages kept) 2 h 22 min.

Sign-off
--------

::

  SIGNOFF PASS merano_snp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS merano_snp_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS merano_snp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults     (--release)

The 1.0 sign-off within ``make signoff`` ran before the clone had the
specification's locked limits beside it, so its lock check had nothing to
compare (N/A); the ECO sign-off, which ran later in the same run, and the
``--release`` run both passed the lock check. The 1.0 sign-off was then run
again alone on the same database, with the lock present (below, under
"1.0 with the lock"). The record check was not applicable within ``make
signoff``, since the run wrote its figures; the ``--release`` run compared
20 figures with those rows and passed.

The 1.0 database came out as in r04 and r05: every recorded figure of
``merano_snp`` in ``runs/signoff.csv`` was written again with the same
value (setup +0.0471 ns at SS, hold +0.0109 ns at FF, 54.08 mW, 71,748
cells). The ECO's detailed routing differed slightly from r06's (1,902
violations after the first pass against 1,886; then 189, 137, 1, 1, 0), so
its figures moved by a fraction of a picosecond.

Frozen figures
--------------

=============== ======= ======= ================================================
figure          r07     r06     bound and source
=============== ======= ======= ================================================
cells added     183     183     183: 177 of the patch's synthesis, 6 hold buffers
cells removed   109     109     109: the synchronizer, its OR and ties, old cones
cells moved     0       0       0
cells resized   0       0       0
nets rerouted   888     883     1,009: the stage's list
=============== ======= ======= ================================================

The stage's own lines::

  ECO: 2 registers removed, 177 cells added
  ECO: 109 cells removed in all
  ECO: 9 flops stitched ahead of u_wake_aon.loss_seq\[4\]$_SDFFE_PN0P_
  ECO: 6 hold buffers
  ECO: 380 changed nets, 125 nets with wires across new cells
  ECO: 535 nets with old wires across a gcell line on their own pins
  ECO: 1009 nets routed again
  [INFO DRT-0199]   Number of violations = 0.
  ECO: 109086 fillers in the start database, 256 of them not in place again

Timing before and after
-----------------------

Sign-off slack in ns, with 5% OCV and the limits' uncertainty. Before is
r07's 1.0 database, after is r07's ECO database.

=========== ============ ============ ============ ============
corner      setup func   setup shift  hold func    hold shift
=========== ============ ============ ============ ============
SS before   +0.0471      +0.5326      +0.0238      +0.0238
SS after    +0.0480      +0.5325      +0.0248      +0.0248
TT before   +0.1823      +0.7178      +0.0191      +0.0191
TT after    +0.1829      +0.7177      +0.0191      +0.0191
FF before   +0.2509      +0.8229      +0.0109      +0.0109
FF after    +0.2515      +0.8229      +0.0108      +0.0108
=========== ============ ============ ============ ============

Own checks
----------

Every own check passed on both databases. On the ECO database::

  clock_insertion/SS PASS 260.9 ps over flops and SRAM pins (limit 350)
  clock_skew/SS    PASS 57.5 ps over flops and SRAM pins, held (flops only 40.6 ps, limit 80)
  gate_arrival/FF  PASS 20.7 ps across 5 regional gate clock pins (limit 30)
  gating_share     PASS 92.7% (8546 of 9221 clk_ic flops behind a gate, limit 92%)
  vt_mix           PASS SLVT 7.8% (5576 of 71822 cells, limit 35%)
  xcheck           PASS (icarus) no unknown control or qualified data value in 5511 samples and 24 register reads [RTL of build/eco/src/design.json]
  scan_shift       PASS 10 chains, 9427 flops [6_final.v]

Views
-----

``make views`` (28 min, 2 threads a session, one session a corner for
each timing model) wrote the GDS, netlist, LEF, SPEF and Liberty at SS, TT
and FF, and both modes' SDC, from the ECO database, with the patched
constraints and the ECO sign-off's parasitics::

  check_views: all passed
  RESULT lef_release PASS outline 276.983 BY 140.652 ; and 481 pins equal
  views-check-selftest: both copies were rejected

The views check passed 37 items, and its self-test saw a LEF with two pins
swapped and a TT model with one setup arc edited both fail. The LEF's
outline and pins equal those of a LEF written from the 1.0 database.

1.0 with the lock
-----------------

``signoff run signoff/merano_snp.toml --out build/signoff_lock`` on r07's
1.0 database, with the locked limits present, 11 min::

  SIGNOFF PASS merano_snp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its lock check passed, and its record check compared the figures that r07
had written.

What went unchecked
-------------------

- Sign-off's DRC ran on 84 of the 420 windows, and ``equiv`` rests on random
  cycles for about 1,200 compare points, as in r06.
- The mutant check's survivor (the north gate's enable stuck at 1) is 1.0's.
- The weaknesses of the bench that r06 lists stand: the band of overlaps
  between 153.7 ns and 5 clk_aon periods is not simulated, and the bench's
  case of a release at the instant of another assertion depends on the
  order of two changes within one time step.
