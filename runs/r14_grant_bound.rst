r14: the wake grant bound of the credits run, and sign-off of 2.0's database
============================================================================

Run r14 corrects one bound of the testbench and signs off release 2.0's
database again in both configurations. The database is r13's, kept: the
fresh clone of r13 pulled commit fca640b, and ``make signoff`` on 8
threads found every stage's inputs unchanged (synthesis to the final
stage), so only the two sign-off runs and the own checks ran. No RTL,
constraint or flow file changed.

Cause
-----

The ``request_pulse`` case of the credits run gives the cluster two places
and first withholds the SNP-out credits. It grants two credits two clk_ic
cycles after the first clk_aon edge that follows ``wake_ack``, and then
allowed the first SNP-out flit 100 clk_ic cycles. That wait holds the
grant's crossing. The grant rises at the third clk_aon edge after
``wake_ack``, two clk_aon periods after that first edge, and the flit
follows a fixed number of clk_ic edges later. In clk_ic cycles the wait is
therefore longer at 1 GHz, and the case failed at 1.000 ns (r11 to r13)
with

::

    BENCH FAIL: first snoop not sent on its credit, after 1 RSP-in credits were granted outside a link session (test credits, cycle 10292)

Fix
---

The interface specification (section Wake handshake) now lists the clk_ic
edges after the grant's clk_aon edge one by one, from the synchronizer to
``snp_out_flitv``, with the wait at both grades. Read from the RTL
(``snp_wake_aon``, ``snp_wake_ic``, ``snp_resp``, ``snp_replay``), the
flit rises at the tenth clk_ic edge after the grant's edge, one edge
earlier than the old text's "about eleven", which counted the edge at
which the cluster takes it. The old text's "two to three clk_aon periods"
holds for an asynchronous ``wake_ack``. A ``wake_ack`` driven from a
clk_aon edge, as the bench's power controller drives it, gives exactly
three periods.

The case now counts clk_aon edges on clk_aon, from the edge that raised
``wake_ack`` to the grant's edge, and clk_ic edges on clk_ic from there.
It fails when the flit is not on the port by the eleventh clk_ic edge,
which is the specification's tenth edge and one for the synchronizer. The
diff of ``tb/`` is this bound and the figures it prints (commit 5dcfdbc).

======================================= ================== ==================
bound of ``request_pulse``              1.176 ns (850 MHz) 1.000 ns (1 GHz)
======================================= ================== ==================
before: from the credits                100 cycles         100 cycles
specification's longest wait            98 cycles          114 cycles
after: from the credits, equivalent     98 cycles          114 cycles
measured, first flit after the credits  97 cycles          113 cycles
measured, clk_ic edge after the grant   10                 10
======================================= ================== ==================

At 1.176 ns the new bound is 2 cycles tighter than the old one.

Bad copies
----------

``make grant-bound`` runs the credits run at both periods on the RTL and
on two copies (``tests/cases/own``), each compiled with Verilator beside
the bench. It runs in CI (about four minutes).

================================ ======== ============================================================
copy                             period   result
================================ ======== ============================================================
RTL                              1.000 ns pass, flit at clk_ic edge 10
RTL                              1.176 ns pass, flit at clk_ic edge 10
grant one clk_aon edge late      1.000 ns fail, ``request_pulse``: first snoop not sent on its credit
                                          by clk_ic edge 11 after the grant's clk_aon edge
grant one clk_aon edge late      1.176 ns fail, the same
kept SNP-out credit dropped      1.000 ns fail, ``request_pulse``: snoop that followed the drained
while the request is low                  queue was not sent on the credit the block kept
kept SNP-out credit dropped      1.176 ns fail, the same
while the request is low
================================ ======== ============================================================

The second copy clears the SNP-out credits whenever the queue is empty,
which is when the request is low. The old bound would also have failed
the first copy at both periods.

Audit of the other bounds
-------------------------

Every other bound in ``tb/`` that counts clk_ic cycles, or a fixed time,
over a wait with a clk_aon or hclk crossing was read against the
specification and the bench's own power-controller and cluster models. All
12 runs were then run at both periods on a copy of the bench with counters
added, to measure each wait. The bench at b0179ed passed 23 of 24 runs,
with only the credits run failing at 1.000 ns. With the corrected bound it
passes all 24. No other bound is contradicted at any period from 1.000 to
1.176 ns, so none changed. The tightest are listed below. The others hold
by a factor of about 3 to 10.

=================================================== ============ =============== ============ =======
bound                                               bound        specification's measured     margin
                                                    (cycles)     longest, 1.000  1.000 /      at
                                                                 / 1.176 ns      1.176 ns     1.000
=================================================== ============ =============== ============ =======
``request_pulse``, first flit after the credits     100 (before) 114 / 98        113 / 97     fails
``wake_drained`` high while SHADOW_LOST is expected 300          157 / 134       156 / 133    48%
``wake_drained`` high after ``cluster_live`` fell   300          157 / 134       157 / 133    48%
``wake_drained`` high, logged invalidation open     300          158 / 135       138 / 115    47%
``wake_drained`` after ``rst_ic_n``, ack high       300          157 / 134       145 / 120    48%
credits run, wake check after ``cycles(1000)``      1000         427 / 364       390 / 363    57%
queue run, ``wake_req`` on a full queue (two)       600          160 / 137       156 / 127    73%
=================================================== ============ =============== ============ =======

The four 300-cycle margins are three clk_aon edges (156.25 ns) and would
be contradicted only below a clk_ic period of about 0.52 ns. The bounds
counted in hclk cycles, register reads or clk_aon edges (the 12 wait states
of a snapshot read, the STATUS and CLEAR_BUSY polls, the LOSS_SEQ read
windows, ``wake_drained`` low from the fifth clk_aon edge after a reset)
hold too.

Not measured: the window in which a ``cluster_live`` change must be seen,
the filter windows, the 80-cycle injection waits, the poll counts and the
checks that something does not happen within a window. These were read and
estimated only. Periods between 1.000 and 1.176 ns were judged by
arithmetic. Verilator does not model metastability, so the extra edge that
a synchronizer may take never occurs in these runs, and the figures above
include it where they come from the specification. The waits through the
power controller rest on the bench's model, since the specification gives
the power controller no upper limit.

Sign-off
--------

Both configurations ran on r13's database at fca640b. Every check passed
but the lock, whose ``files`` item fails on ``tb/snp_tb_tests.svh``:

::

    FAIL  lock         2 of 3 items passed, 0 s
            fail files: 1 of 5 locked files are missing or changed: tb/snp_tb_tests.svh
    SIGNOFF FAIL merano_snp (not signed off): 28 passed; failed: lock; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL merano_snp_1g (not signed off): 28 passed; failed: lock; not applicable: frozen, antenna, rebuilt, levels, faults

The lock rows were first put on the pending list. ``signoff run`` refused
them and stopped with ``SIGNOFF ERROR: signoff/pending:
merano_snp:lock:files: the lock can't be left open``, so the list has no
rows and the verdict is FAIL, not OPEN, until the locked copy takes
``tb/`` from 5dcfdbc. CI is unaffected, since it runs without the locked
copy and its lock check has nothing to compare.

=============================== ================== ==================
check                           1.176 ns (850 MHz) 1.000 ns (1 GHz)
=============================== ================== ==================
bench, 12 runs                  pass               pass (r13: credits failed)
coverage, lines and branches    100%, 100%         100%, 100% (r13: not run)
mutants, all and control        29 of 30, 20 of 20 29 of 30, 20 of 20 (r13: not run)
netlist runs, 24                pass               pass (r13: credits failed)
setup, SS, ``func``             +218.4 ps          +42.4 ps
hold, FF                        +10.5 ps           +10.5 ps
power                           52.55 mW           56.33 mW
record (20 figures within 2%)   pass               pass
=============================== ================== ==================

Every own check passed as in r13: clock insertion 280.8 ps, skew 63.0 ps,
gate pins 19.0 ps and the regions 1.5 ps apart at SS, the SRAM read class
at +69.8 ps at 1.000 ns, 725 hold buffers, the chain checks, the scan
shift simulation, the four-state check and the reset-gating test. The
``--release`` runs were not made, since the lock fails. Both follow the
renewal of the locked copy.

Correction
----------

The sentence above on CI is wrong. The project's CI compares the locked
copy: on the commits of this run its bench step and both early runs
failed on ``lock:files`` (``tb/snp_tb_tests.svh``), and the clones from
which this run's CI passed had no locked copy beside them. ``tb/`` took
the locked text back at 7d7308f, the correction became
``patches/tb_grant_bound.patch``, and run r15 signed off the database
again from there.
