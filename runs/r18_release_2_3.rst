r18: release 2.3, RSP-in credits across rst_ic_n and the update rate beside clears
===================================================================================

Run r18 builds the RTL of commit 52c799e from a fresh clone with an empty
``build/`` (a new folder under /var/cache), by ``make signoff
SIGNOFF_FLAGS=--record`` on 8 threads, and signs off both speed grades.
The RTL mends two faults of release 2.2. Ports, pin order, outline,
clocks and flow did not change. Both SDC modes and the crossing list name
one new synchronizer, of ``wake_ack`` into clk_ic.

Faults and mends (52c799e)
--------------------------

- RSP-in credits after ``rst_ic_n``. Release 2.2 reset the count of
  credits that the cluster holds with ``rst_ic_n`` and set the session
  flag, so that a session open across the reset could end. With the
  cluster still holding its four credits, the block granted four more at
  the end of initialization. The cluster then sent eight answers, and
  with RSP out slower than RSP in the fifth to eighth found the four
  places taken and were dropped. The same flag granted four credits at
  the end of initialization with no session open, at power-on with
  ``rst_aon_n`` released late, and after a reset with the wake pending.
  Counting all four as held after the reset would bring back release
  2.1's hang, because flits sent on them during the reset are lost.
  The count now has no reset and runs while ``rst_ic_n`` is asserted. It
  takes a credit as ``rsp_in_lcrdv`` carried it at the edge (sampled one
  edge later, so a pulse that the reset cuts is not counted) and gives one
  back for every flit on RSP in, the lost ones too, so it stays exact
  across the reset. The session flag resets clear, and after the reset,
  until clk_ic has seen the handshake idle, it follows ``wake_ack``
  through a new two-flop synchronizer. The drop of a flit that finds the
  four places taken is gone.
- Update rate beside clears. The turn between updates and clears changed
  only in a cycle in which both were ready. While four clears waited, a
  clear also took the cycles in which the update's macro was busy, then
  won the next shared cycle as well. The turn now passes at every issued
  read-modify-write.

The new count has no reset, so it starts unknown in four-state
simulation until the first session end, while the session flag, which
has a reset, holds every credit off. Both four-state checks pass (own
checks, below).

Directed tests
--------------

``make directed`` (eight cases, in CI) and ``make rmw-order`` (in CI).
On release 2.2's RTL, at 1.176 ns::

    RESULT reset_credits FAIL the cluster held 5 RSP-in credits, more than the 4 places of RSP in, at clk_ic cycle 1395 of session 1, trial 0, held credits answer late late late late (1.176 ns, depth 16)
    RESULT session_credits FAIL RSP-in credit granted outside a session: rsp_in_lcrdv high at clk_ic cycle 599 with wake_ack low and no session since power-on, power-on with rst_aon_n released 270.3 ns after rst_ic_n (1.176 ns, depth 16)
    RESULT update_rate FAIL 1.176 ns, update stream starved: 4078 updates accepted over 8192 cycles with one always waiting, at least 4092 expected (181 clears)

On 52c799e::

    RESULT reset_credits PASS 8 trials at random reset points, 80 answers sent across the resets, 11 lost at a reset, 3 taken at the third edge after the release, the rest on RSP out in order, every session open at a reset ended, 1.176 ns, depth 16
    RESULT session_credits PASS power-on with rst_aon_n 270.3 ns late and 4 resets with the wake pending, 9 sessions, no RSP-in credit outside a session, 1.176 ns, depth 16
    RESULT update_rate PASS 1.176 ns, 500 per mille over 16384 cycles (8192 of 8192 accepted, 0 cycles refused, 351 clears, 26 wakes); waiting stream 4099 updates ...

Each case also passed at 1.000 ns and at ``REPLAY_DEPTH`` 28, and failed
on its copy without the mend (``unmended_reset_credits``,
``unmended_session_credits``, ``unmended_update_rate``). The old
``reset_session`` copy no longer applied and was rewritten to take away
the new session rule, with the same message. ``update_rate`` also fails
on sign-off's mutant 25 (4,082 updates). The session-window rule comes
from the cluster model, which now fails any cluster case in which the
cluster holds more than four RSP-in credits.

The corrected Power-on sentence of the interface specification, on
CLEAR_BUSY, was checked in a scratch copy of the register bench that is
not kept: with ``rst_aon_n`` released from 26 ns before to 104 ns after
``hresetn``, the first read with CLEAR_BUSY 0 came 107 to 133 hclk
periods after the release of ``hresetn`` and always showed LOSS_SEQ Gray
0001 (zero-delay Verilator, no metastability).

CI from a fresh clone of 985f9c3 beside the locked copy, with an empty
HOME and 4 threads, beside this run's detailed route: 12 passed, 0
failed, in 61 minutes.

Build
-----

The clone of 52c799e had ``build/`` as a link to a new, empty folder under
/var/cache. ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` started at
22:35 and reached the final database at 01:25 (2 h 50 min), with CI on 4
threads beside it until 00:28, which slowed detailed routing to 89.5
minutes (68.6 in r17).

=================================== ============================================
stage                               note
=================================== ============================================
synthesis                           60,674 cells (60,577 in r17)
placement                           setup -8.4 ps at the placement estimate
clock tree and repair               setup +12.7 ps at SS, hold +9.4 ps at FF,
                                    680 hold buffers in the tree stage's repair
global route                        0 overflow, setup +15.3 ps, 40 more hold
                                    buffers
detailed route                      89.5 min, 0 violations
final stage with the balance        regions 16.5 to 1.1 ps apart at SS, 7
                                    swaps in one round
=================================== ============================================

Sign-off
--------

With ``--record`` each configuration ran every check and wrote its
figures to ``runs/signoff.csv``, one after the other, in ``make
signoff``::

    SIGNOFF PASS merano_snp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS merano_snp_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Against r17's record, only the excepted endpoints moved beyond the
record check's bounds, from 1,324 to 1,328, with the number of exceptions
(26) unchanged. The new synchronizer's first stage is one of them; the two
lists of endpoints were not compared. Sign-off's mutant check drew the same set
as in r17: 26 of 30 caught (bar 26), survivors 3, 16, 17 and 25. Own
tests catch 3, 17 and 25 (``make rmw-order``), and the north gate's
mutant (16) remains.

================================= ================== ================== ==================
figure                            1.176 ns, r18      1.000 ns, r18      r17
================================= ================== ================== ==================
setup, SS, ``func``               +214.5 ps          +38.5 ps           +208.0, +32.0 ps
setup, SS, ``shift``              +579.5 ps          +403.5 ps          +581.5, +405.5 ps
hold, SS, TT and FF               +25.6, +14.4,      the same           +9.7, +3.6, +2.5 ps
                                  +4.4 ps
power                             52.49 mW           56.26 mW           52.55, 56.33 mW
power split: SRAMs, clock,        34.44, 4.58,       36.02, 5.17,       34.44, 4.61, 9.04,
sequential, combinational         9.03, 4.44 mW      10.16, 4.90 mW     4.46 (850 MHz)
static IR drop                    0.59%              0.68%              0.60%, 0.69%
cells placed                      59,886             the same           59,672
cells synthesized                 60,674             the same           60,577
wire length                       399,782 um         the same           396,500 um
signal wire on M7, on M8 and M9   401 um, none       the same           639 um, none
timed and excepted endpoints      40,506 and 1,328   the same           40,494 and 1,324
bench workload                    1,977 to 6,793 ns  1,948 to 6,044 ns  the same
latency, rates                    7 cycles, 1000     the same           the same
                                  and 500 per mille
================================= ================== ================== ==================

Setup at 1.000 ns is bound by SNP out (``snp_out_lcrdv`` into
``u_replay.credits_q[0]``, +38.5 ps). The worst hold is at FF, from
``snp_in_flit[34]`` into its capture register (+4.4 ps).

Own checks and the checks after sign-off, all passing:

============================================ ==============================================
check                                        r18 (r17)
============================================ ==============================================
clk_ic insertion, SS, TT, FF                 287.4, 220.2, 186.6 ps (306.9, 234.7, 199.0;
                                             limit 350)
skew, SS, TT, FF                             59.9, 40.8, 38.6 ps (62.6, 51.3, 49.6; limit 80)
regional gate clock pins, SS, TT, FF         28.8, 13.6, 4.8 ps (9.6, 8.4, 12.5; limit 30)
regions' mean arrivals, SS                   1.1 ps (2.7; limit 10)
gating share                                 92.6%, 8,555 of 9,243 clk_ic flops (limit 92%)
SLVT share                                   4.6%, 2,779 cells (6.6%; limit 35%)
four-state check, Icarus and Yosys           pass
reset-gating test, 1.000 and 1.176 ns        pass
scan shift, 10 chains, 9,474 flops           pass, and its self-test (chain 7 has 676)
chain check, final and tree-stage databases  pass; its bad copies fail as required
port fan-out                                 pass; its self-test fails as required
SRAM read into C1, SS                        +260.4 ps at 1.176 ns, +84.4 ps at 1.000 ns
                                             (at least +40)
hold buffers                                 720 (726; limit 2,000)
============================================ ==============================================

The regional gate clock pins came out 28.8 ps apart at SS, 1.2 ps inside
their limit. The balance evens the regions' mean flop arrivals and does
not aim at the gate pins.

Release runs and views
----------------------

The first ``--release`` run at 1 GHz was started beside the 850 MHz
record run, before the 1 GHz record was written, and failed the record
alone against r17's figures::

    FAIL  record       19 of 20 items passed, 0 s
            fail excepted_endpoints: 1328, recorded as 1324 (within 0.02)
    SIGNOFF FAIL merano_snp_1g (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

After the record runs, in the same clone::

    signoff run signoff/merano_snp.toml --release --out build/signoff_release
    SIGNOFF PASS merano_snp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/merano_snp_1g.toml --release --out build/signoff_release_1g
    SIGNOFF PASS merano_snp_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make views -j3`` ran beside the second 1 GHz run and passed its check
with 39 items, each arc within 2 ps of sign-off's port timing, and the
abstract's outline and 481 pins equal 1.1's table. Its self-test rejected
all four bad copies. ``make doc-image`` wrote the README's picture from
r18's database.


Not run or not checked
----------------------

- The ECO stage: no miss was left for it.
- The directed tests ran in Verilator on the RTL only, not on the
  netlists, and they keep the reset's edges 20 ps clear of clk_ic edges,
  so a late release of the reset synchronizer is not simulated. No trial
  asserts the reset while a credit pulse is on ``rsp_in_lcrdv``.
- The Murphi models do not model RSP-in credits, and no register of the
  bank pipeline moved, so they were not run again.
