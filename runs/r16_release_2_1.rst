r16: release 2.1, the renewed locked bench, and both grades from a fresh clone
==============================================================================

Run r16 builds release 2.1 at commit 33f086e from a fresh clone with an
empty ``build/`` (a new folder under /var/cache), by ``make signoff`` on
8 threads, and signs off both speed grades. Release 2.1 is release 2.0's
RTL, constraints and flow with the locked testbench's ``request_pulse``
bound counted in clk_aon and clk_ic edges (design review, row W1). No RTL,
constraint or flow file changed since release 2.0's commit d037a65.

Change (33f086e)
----------------

- The locked copy of the testbench now holds ``tb/`` of commit 5dcfdbc.
  ``tb/`` takes that text: the patch of run r15 applied with ``patch
  -p1``, after which ``tb/`` equals the locked copy and ``signoff lock``
  passes (0 of 5 locked files changed, 0 pending rows off the locked
  list). ``patches/`` is gone.
- The four pending rows of the 1 GHz configuration (the credits run,
  coverage, mutants, the credits run on both netlists) are gone, and
  ``signoff/pending`` is empty for both configurations.
- ``make grant-bound`` runs the two bad copies against ``tb/`` itself.
  ``make bench-next``, whose check that the locked bench's credits run
  fails at 1.000 ns is now false, became ``make bench-periods``: all
  twelve runs at both periods on the RTL, in Verilator, since CI's bench
  step runs ``signoff``'s bench at 1.176 ns only.

=============================================== ======== ======================================================
run (Verilator, ``tb/``)                        period   result
=============================================== ======== ======================================================
RTL, 12 runs (``bench-periods``)                1.000 ns 12 pass
RTL, 12 runs (``bench-periods``)                1.176 ns 12 pass
grant one clk_aon edge late (``grant-bound``)   1.000 ns fail, ``request_pulse``: first snoop not sent on its
                                                         credit by clk_ic edge 11 after the grant's clk_aon edge
                                                         (cycle 10358)
grant one clk_aon edge late (``grant-bound``)   1.176 ns the same (cycle 9739)
kept SNP-out credit dropped (``grant-bound``)   1.000 ns fail, ``request_pulse``: snoop that followed the
                                                         drained queue was not sent on the credit the block
                                                         kept (cycle 10605)
kept SNP-out credit dropped (``grant-bound``)   1.176 ns the same (cycle 9994)
=============================================== ======== ======================================================

The messages are run r14's.

Build
-----

The clone of 33f086e had ``build/`` as a link to a new, empty folder under
/var/cache. ``make signoff NUM_CORES=8`` ran from 20:48 to 22:42, 1 h 54 min
of wall time, with a peak of 24.2 GB; CI ran beside it on 4 threads for
its first 23 minutes. Each stage's end is the time its stamp was written.

======================================== ========= =========================
stage                                    wall time note
======================================== ========= =========================
synthesis                                2.6 min   60,983 cells synthesized
floorplan                                2.6 min
global placement, with the scan chains   5.4 min
placement                                4.3 min
clock tree, chains stitched again        11.3 min
global route                             5.7 min
detailed route                           39.7 min  0 violations
final stage, with the regions' balance   6.4 min   14 swaps in two rounds,
                                                   regions 15.2 to 1.5 ps
                                                   apart at SS
sign-off of both grades, the own checks  36.5 min
and the checks after them
======================================== ========= =========================

The balance found the regions 15.2 ps apart at SS, as in r13, swapped 10
cells in its first round and 4 in its second, as in r13, on the regional
gates, their pads and the first tree buffers, and left the six regions' mean flop
arrivals at 262.7, 263.2, 263.1, 261.7, 262.4 and 262.7 ps at SS (banks 0
to 3, north, ungated): 1.5 ps apart, as in r13.

Sign-off
--------

::

    SIGNOFF PASS merano_snp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS merano_snp_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At 1 GHz the bench passed all 17 items. Its credits run printed, at
1.000 ns and at 1.176 ns::

    credits: request_pulse (first sent 113 cycles after its credits, at clk_ic edge 10 after the grant; second sent 11 cycles after the first): ok
    credits: request_pulse (first sent 97 cycles after its credits, at clk_ic edge 10 after the grant; second sent 11 cycles after the first): ok

Coverage reached 100% of lines and branches at both periods, the mutant
check caught 29 of 30 over all modules and 20 of 20 in control logic at
both (the survivor is the north gate's enable stuck at 1, as before), and
the netlist runs passed 24 of 24 at both. The record item passed 20 of 20
in both configurations.

================================= ================== ================== ==================
figure                            1.176 ns, r16      1.000 ns, r16      r13
================================= ================== ================== ==================
setup, SS, ``func``               +218.4 ps          +42.4 ps           the same
setup, SS, ``shift``              +641.1 ps          +465.1 ps          the same
hold, SS, TT and FF               +35.1, +19.7,      the same           the same
                                  +10.5 ps
power                             52.55 mW           56.33 mW           the same
power split: SRAMs, clock,        34.45, 4.59,       36.03, 5.18,       the same
sequential, combinational         9.05, 4.47 mW      10.18, 4.93 mW
static IR drop                    0.66%              0.74%              the same
cells placed                      60,020             the same           the same
cells synthesized                 60,983             the same           the same
wire length                       398,726 um         the same           the same
timed and excepted endpoints      40,398 and 1,320   the same           the same
bench workload                    1,977 to 6,793 ns  1,948 to 6,044 ns  the same
latency, rates                    7 cycles, 1000     the same           the same
                                  and 500 per mille
================================= ================== ================== ==================

Every figure in ``runs/signoff.csv`` equals r16's to the digits it keeps,
in both configurations, so it was not written again. The 1 GHz bench
figures were already recorded in r13, whose workload run passed; only the
credits run had failed.

Own checks and the checks after sign-off, all passing:

============================================ ==============================================
check                                        r16 (equal to r13)
============================================ ==============================================
clk_ic insertion, SS, TT, FF                 280.8, 216.9, 185.9 ps (limit 350)
skew, SS, TT, FF                             63.0, 51.0, 49.1 ps (limit 80)
regional gate clock pins, SS, TT, FF         19.0, 12.6, 13.9 ps (limit 30)
regions' mean arrivals, SS                   1.5 ps (limit 10)
gating share                                 92.6% (limit 92%)
SLVT share                                   5.1% (limit 35%)
four-state check, Icarus and Yosys           pass
reset-gating test, 1.000 and 1.176 ns        pass
scan shift, 10 chains, 9,447 flops           pass, and its self-test
chain check, final and tree-stage databases  pass; its five bad copies fail as required
port fan-out                                 pass; its self-test fails as required
SRAM read into C1, SS                        +245.8 ps at 1.176 ns, +69.8 ps at 1.000 ns
                                             (at least +40)
hold buffers                                 725 (limit 2,000)
============================================ ==============================================

The layout picture of ``make doc-image`` on r16's database has the same
pixels as r13's (ImageMagick's ``compare -metric AE``: 0 pixels differ).

Release runs
------------

In the same clone, after ``make signoff``, the two ``--release`` runs ran
side by side (17 and 16 minutes), each into a folder of its own::

    signoff run signoff/merano_snp.toml --release --out build/signoff_release
    SIGNOFF PASS merano_snp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/merano_snp_1g.toml --release --out build/signoff_release_1g
    SIGNOFF PASS merano_snp_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Items passed of each check (N/A: nothing to judge, with the tool's reason:
no view is rebuilt, nothing is frozen, the kit has no antenna rules, no
macro is a hardened block, no fault is listed):

============= ================ ================
check         merano_snp       merano_snp_1g
============= ================ ================
frozen        N/A              N/A
lock          3 of 3           2 of 2
rebuilt       N/A              N/A
antenna       N/A              N/A
placement     4 of 4           4 of 4
size          2 of 2           2 of 2
structure     7 of 7           7 of 7
grid          7 of 7           7 of 7
design        14 of 14         14 of 14
macros        7 of 7           7 of 7
crossings     12 of 12         12 of 12
bench         17 of 17         17 of 17
equiv         6 of 6           6 of 6
coverage      4 of 4           4 of 4
parasitics    3 of 3           3 of 3
electrical    13 of 13         13 of 13
slack         42 of 42         42 of 42
corners       11 of 11         11 of 11
lvs           7 of 7           7 of 7
exceptions    3 of 3           3 of 3
constrained   19 of 19         19 of 19
clocks        22 of 22         22 of 22
sdc           24 of 24         24 of 24
power         5 of 5           5 of 5
gatesim       24 of 24         24 of 24
routing       5 of 5           5 of 5
drc           3 of 3           3 of 3
ir            2 of 2           2 of 2
mutants       2 of 2           2 of 2
rtl           7 of 7           7 of 7
levels        N/A              N/A
goals         9 of 9           10 of 10
faults        N/A              N/A
record        20 of 20         20 of 20
============= ================ ================

The notes are those of r13: DRC on 84 of the die's 420 windows, 1,213 of
29,806 equivalence points on 20,000 random cycles, SRAM timing and power
on the macro's typical-only view, one set of RC rules for all corners.

Views
-----

``make views -j3`` in the same clone, after the release runs, took 7
minutes. It wrote the GDS, the LEF, the netlist, SPEF and Liberty for SS,
TT and FF, and the ``func`` and ``shift`` SDC of both grades. The views
check passed its 39 items: pins of the LEF, netlist and models against
the pin-order file, supply pins and obstructions, each model arc within
0.1 ps of sign-off's port timing at its corner, and each grade's SDC with
clk_ic at its period (1,176 and 1,000 ps). The abstract's outline
(276.983 by 140.652 um) and 481 pins equal release 1.1's table. The
check's own test rejected its four bad copies: the LEF with ``upd_valid``
and ``hwrite`` swapped, for the check and for the comparison with 1.1,
the TT model with an edited setup arc, and the 1 GHz ``func`` SDC at
1,176 ps.

CI
--

From a clone of 33f086e beside the locked copy, with an empty HOME and 4
threads, beside this run's first stages: 10 passed, 0 failed, in 23
minutes. The lock check passed in the bench step and in both early runs,
and ``grant-bound`` and ``bench-periods`` passed (24 of 24 runs).

Older releases beside the renewed lock
--------------------------------------

``signoff lock`` in clones beside the renewed locked copy: at 33f086e
LOCK PASS (0 of 5 files changed); at release 1.2's 3ab08ea and release
2.0's d037a65 LOCK FAIL, each on ``tb/snp_tb_tests.svh`` alone, since
their ``tb/`` holds the bench of release 1.1. They build beside the lock
that held that bench.

Not run
-------

The ECO stage (``make eco``): no hold or setup miss was left for it. The
pipeline models were not run again, since no register's cycle moved.
