r15: the locked bench in tb/, the correction as a patch, and sign-off of 2.0's database
=======================================================================================

Run r15 signs off release 2.0's database again, in both configurations,
with ``tb/`` holding the locked bench's text and the correction of run r14
kept as ``patches/tb_grant_bound.patch``. The database is r13's, kept:
the clone of r13 pulled commit 7d7308f, and every stage from synthesis to
the final stage found its inputs unchanged, so only the sign-off runs and
the own checks ran. No RTL, constraint or flow file changed.

Cause
-----

In r14 ``tb/snp_tb_tests.svh`` held the corrected ``request_pulse``
bound. The lock check compares ``tb/`` with the locked copy, and
``signoff`` refuses a pending row on the lock ("the lock can't be left
open"), so both configurations were SIGNOFF FAIL on ``lock:files``. The
project's CI compares the lock too: at ebfae98 its ``bench`` step and both
``early`` steps failed on that item alone, and the submission did not
land::

    FAIL  lock         2 of 3 items passed, 0 s
            fail files: 1 of 5 locked files are missing or changed: tb/snp_tb_tests.svh
    ci: failed steps: bench early early-1g
    ci: 6 passed, 3 failed

The CI runs recorded in r14 passed because their clones had no locked copy
beside them, so their lock check had nothing to compare.

Change (7d7308f)
----------------

- ``tb/snp_tb_tests.svh`` is the locked text again, and ``signoff lock``
  passes (0 of 5 locked files changed).
- ``patches/tb_grant_bound.patch`` is the diff of commit 5dcfdbc, written
  by ``git diff``: the bound in clk_aon and clk_ic edges and the figures
  it prints. Applied to ``tb/``, it gives 5dcfdbc's file byte for byte.
  The locked copy takes it at its renewal.
- The 1 GHz configuration's pending list has its four rows of release 2.0
  again (the credits run, coverage, mutants, and the credits run on both
  netlists), each naming the patch and run r14.
- ``tests/bench_copy/run.sh`` takes ``--tb-patch`` (the bench from a
  patched copy of ``tb/``) and ``--test all`` (every run of the design
  file). ``make grant-bound`` runs the patched bench, with the same
  results as in r14. ``make bench-next``, a new CI step, runs all twelve
  runs of the patched bench at 1.000 and 1.176 ns on the RTL, and
  requires the locked bench's credits run to fail at 1.000 ns.

=============================================== ======== ======================================================
run                                             period   result
=============================================== ======== ======================================================
patched bench, RTL, 12 runs                     1.000 ns 12 pass
patched bench, RTL, 12 runs                     1.176 ns 12 pass
patched bench, grant one clk_aon edge late      both     fail, ``request_pulse``: first snoop not sent on its
                                                         credit by clk_ic edge 11 after the grant's clk_aon edge
patched bench, kept SNP-out credit dropped      both     fail, ``request_pulse``: snoop that followed the
                                                         drained queue was not sent on the credit the block kept
locked bench, RTL, credits                      1.000 ns fail, ``request_pulse``: first snoop not sent on its
                                                         credit (cycle 10292)
=============================================== ======== ======================================================

Sign-off
--------

The two configurations first ran side by side with the own checks and a
CI run on 4 threads. The kernel's out-of-memory killer stopped the 1 GHz
run after 170 seconds, while the CI run compiled the bench copies, and it
was run again alone beside the ``--release`` run of the 850 MHz grade.

::

    SIGNOFF PASS merano_snp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN merano_snp_1g (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS merano_snp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults     (--release)

The open items of the 1 GHz grade are the pending rows alone: the credits
run of the bench (16 of 17 items pass), coverage and mutants, which need
every run to pass, and the credits run on the synthesized and final
netlists (22 of 24 pass). Each fails on the locked bound::

    BENCH FAIL: first snoop not sent on its credit, after 1 RSP-in credits were granted outside a link session (test credits, cycle 10292)

No ``--release`` run of the 1 GHz grade was made, since it is open.

=============================== ================== ==================
figure                          1.176 ns (850 MHz) 1.000 ns (1 GHz)
=============================== ================== ==================
setup, SS, ``func``             +218.4 ps          +42.4 ps
setup, SS, ``shift``            +641.1 ps          +465.1 ps
hold, SS, TT and FF             +35.1, +19.7,      the same
                                +10.5 ps
power                           52.55 mW           56.33 mW
static IR drop                  0.66%              0.74%
record (20 figures within 2%)   pass               pass
=============================== ================== ==================

Every figure equals r13's and r14's. The own checks (``make own-checks``)
all passed, and after both sign-offs ``make worst-paths`` (SRAM read class
+69.8 ps at 1.000 ns against +40), the chain check on the tree stage's
database and its bad copies, the port fan-out check's self-test and the
hold-buffer count (725) passed too.

CI
--

From a clone of 7d7308f beside the locked copy, with an empty HOME and 4
threads, beside the sign-off runs: 10 passed, 0 failed, in about 27
minutes. The lock check of the bench step and of both early runs passed
(3 of 3 and 2 of 2 items).
