r05: the release built again from a clean checkout
===================================================

This run builds commit 05ffc1b, whose stage inputs equal those of release
1.0 (6144028) and of r04 (aad0580), in a fresh clone with an empty
``build/`` and no copy of the locked limits beside it, on 8 threads. It was
started as ``make cts`` and continued by ``make signoff``, which kept the
five stages that ``make cts`` had built by their content stamps and built
the rest. The split kept the run's detailed routing apart from the ECO
stage's (see the ECO record of r04's database), since the two do not fit
side by side in 48 GB. Nothing else changed between the two commands.

Stages
------

Wall times are with other work on the machine (the ECO stage, CI and a
sign-off run of the ECO database, which was stopped when both sign-off and
detailed routing would not fit in memory).

=================== ========= ============================================
stage               wall time result
=================== ========= ============================================
synthesis to tree   50 min    ``make cts``
global route        18 min    no overflow, as in r04
detailed route      76 min    18,451, 1,963, 1,059, 33, 7, 7, then 0
                              violations, as in r04; peak 26.4 GB
fill, report, GDS   9 min
sign-off            17 min    SIGNOFF PASS, 28 checks
own checks          8 min     all pass
=================== ========= ============================================

``make signoff`` took 2 h 12 min after ``make cts``, 3 h 1 min in all.

Sign-off
--------

::

  synth: inputs unchanged, build/flow/results/asap7/merano_snp/base/1_synth.odb kept
  cts: inputs unchanged, build/flow/results/asap7/merano_snp/base/4_cts.odb kept
  N/A   lock         (no lock beside the checkout, so nothing was compared)
  PASS  electrical   13 of 13 items passed, 243 s
  PASS  slack        42 of 42 items passed, 252 s
  PASS  clocks       22 of 22 items passed, 655 s
  PASS  mutants      2 of 2 items passed, 887 s
  PASS  drc          3 of 3 items passed, 912 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS merano_snp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clean clone had no copy of the locked limits, so the lock check had
nothing to compare. With a copy put beside the clone afterwards,
``signoff run signoff/merano_snp.toml --only lock`` passed (2 of 2 items),
and ``signoff run --release`` on the same database gave:

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  electrical   13 of 13 items passed, 634 s
  PASS  slack        42 of 42 items passed, 641 s
  PASS  clocks       22 of 22 items passed, 1467 s
  PASS  drc          3 of 3 items passed, 1557 s
  PASS  mutants      2 of 2 items passed, 1566 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS merano_snp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

(26 minutes, beside the sign-off of the ECO database.)

The record check compares the run's main figures with ``runs/signoff.csv``
(r04's) and passed. Of the 110 figures in sign-off's report, 109 equal
r04's to the last digit; the one that differs is the wall time of the RTL
simulation (12.0 s against 18.1 s). The final netlist is the same file as
r04's, byte for byte. The GDS differs from r04's only in its date records
(BGNLIB and 182 BGNSTR), by a comparison of every record of both files. The
database files differ in size by 440 bytes; that difference was not traced,
and every figure that sign-off and the own checks read from them is r04's.

Own checks
----------

Every own check passed with r04's figures:

::

  clock_insertion/SS PASS 260.6 ps over flops and SRAM pins (limit 350)
  clock_skew/SS    PASS 57.7 ps over flops and SRAM pins, held (flops only 40.6 ps, limit 80)
  gate_arrival/FF  PASS 20.7 ps across 5 regional gate clock pins (limit 30)
  clock_self_test  PASS 5 broken inputs failed as expected
  gating_share     PASS 92.7% (8546 of 9221 clk_ic flops behind a gate, limit 92%)
  vt_mix           PASS SLVT 7.8% (5565 of 71748 cells, limit 35%)
  xcheck           PASS (icarus) no unknown control or qualified data value in 5509 samples and 24 register reads
  scan_shift       PASS 10 chains, 9418 flops

What this run settles
---------------------

``make signoff`` from a clean checkout with an empty ``build/`` gives
SIGNOFF PASS, and every own check passes, at a commit with the release's
stage inputs. r04 had shown the same build from empty at aad0580 but failed
there on a stale pending row, and release 1.0 was signed off on that
database after the row was removed.

Not checked
-----------

- The run was made as two ``make`` commands, ``make cts`` and then
  ``make signoff``, not as one.
- Sign-off's notes stand as in r04: DRC on 84 of the die's 420 windows, and
  1,200 of 29,695 equivalence points on 20,000 random cycles.
