r11: first implementation at 1.000 ns
=====================================

Run r11 is the first implementation of release 2.0, at commit 2534021, in
the mainline's build on 8 threads: synthesis and repair at a clk_ic period
of 1,000 ps, the RTL changes of the port units (b5b8edb) and the banks
(29aad11), and the flow changes that run r10 called for. ``make signoff``
signed the database off in both configurations. Setup closed at both
periods, and the sign-off failures were two faults of this run, both fixed
for run r12, and the locked bench's credits run at 1.000 ns, which is on
the pending list.

What went in
------------

- RTL, cycle for cycle at the ports (commit messages name each path):
  the RSP in, SNP in and update capture registers load on every edge; the
  counts behind the port valids are formed ahead of them; the north gate
  enable takes the capture-valid registers in place of the port valids;
  the valid, credit and ready outputs are gated by copies of the reset
  synchronizer's second stage; in the banks the named lane is decoded a
  stage early, the early forward is made from registers, every way is
  compared on both rows, and ``scrub_fresh`` is a register.
- Flow: ``ABC_CLOCK_PERIOD_IN_PS`` from ``CLK_IC_PERIOD_PS`` (1000); the
  hold-margin pins keep their clock's setup uncertainty; a setup repair
  margin of 10 ps; region offsets from r08 in the balance step and a sized
  last pad.

Setup by stage and class
------------------------

Setup at SS in ``func`` at 1.000 ns, read as in r10 (placement with ideal
clocks, the tree and global route with the flow's estimates, sign-off
with its own parasitics)::

  class                  r08 sign-off   place   tree  groute  sign-off
  SRAM read into C1          +30.1      +95.5   +96.0   +87.7   +101.9
  C2 compare                 +23.5     +143.3  +135.6  +127.0   +131.7
  C2 ECC and merge          -139.3      +36.7   +14.6   +42.2    +42.7
  bank feedback to S1        -44.4     +121.0   +43.0   +17.1    +41.8
  ports, SNP in               +0.7     +169.5  +114.0   +84.6   +133.1
  ports, RSP out             +54.1     +265.3  +200.1  +197.3   +205.4
  ports, update              -13.3     +182.0   +73.4   +71.3    +82.7
  ports, SNP out              -3.1       -3.7   +11.3   +25.1    +24.3
  ports, RSP in             -171.4      +12.8   +12.3   +14.9    +21.8
  failing endpoints            561          1       0       0        0

The flow's own figures now follow sign-off: +13.5 ps after the tree,
+11.1 ps at global route, +25.6 ps in its final report, and sign-off's
+21.8 ps. At global route no class read below the largest gap measured in
r10 (5.5 ps), so the detailed route was started. From global route to
sign-off every class held or gained, and C2 ECC and merge, the class that
lost 5.5 ps in r08, gained 0.5 ps. The binding path at 1.000 ns is
``rsp_in_flitv`` into ``u_resp.outstanding_q[1]``, now that the flit
register has no enable. At 1.176 ns it has +197.8 ps (1.2: +4.6 ps).

Sign-off
--------

::

  figure                        1.2 (r08)   r11, 850 MHz   r11, 1 GHz
  setup, SS, func               +4.6 ps     +197.8 ps      +21.8 ps
  setup, SS, shift              +650.7 ps   +714.6 ps      +538.6 ps
  hold, SS / TT / FF            +27.0 / +14.9 / +5.9 ps    +28.0 / +18.3 / +8.3 ps, both
  power, workload               53.53 mW    52.54 mW       56.32 mW
    SRAMs                       34.36       34.45          36.03
    clock                       4.66        4.61           5.21
    sequential                  9.04        9.04           10.17
    combinational               5.47        4.45           4.91
  static IR drop                0.56%       0.73%          0.81%
  cells (placed)                63,161      59,728
  cell area                     8,866 um2   8,673 um2
  SLVT share                    8.5%        5.7%
  SRAM read into C1, SS         +206.1 ps   +277.9 ps      +101.9 ps
  latency, rates                7 cycles, 1000 and 500 per mille at both periods

Sign-off gave SIGNOFF FAIL in both configurations:

- ``crossings``, ``reset/rst_ic_n``: the first stage of ``u_rst_ic`` fed
  the six second stages of the reset copies, and a synchronizer's first
  stage must feed one flop. The check is right: a metastable first stage
  could resolve differently in the copies. For r12 each copy is a whole
  synchronizer (d5d4877). The copies gate outputs whose registers are held
  clear by the logic's own reset, so copies that release an edge apart do
  not show at the ports.
- At 1.000 ns only, the credits run of the locked bench (RTL, synthesized
  and final netlists), and with it coverage and mutants, on the bench's
  100-cycle limit in ``request_pulse`` (pending list). The other eleven
  runs pass there, on the RTL and on both netlists.

The own checks passed but for two:

- ``chains_leaf_once``: chain 8 (hclk, 163 flops) had no flop allowed to
  end it in its last leaf, and the reorder pulled the nearest allowed flop
  out of an earlier leaf (FLW-0935), which re-entered that leaf. For r12
  the whole leaf holding that flop moves to the end (3b7bad9).
- ``region_means``: the six regions' means spread over 12.5 ps at SS
  (limit 10; 1.2: 24.4 ps), bank 1 earliest (260.5 ps) and bank 3 latest
  (273.0 ps). The balance step had them within 6.2 ps by its corrected
  estimate; r08's offsets were about twice r11's measured ones, and the
  regions within 10 ps of the latest were not padded. For r12 the offsets
  are r11's and the step is 5 ps. Skew at SS came out at 77.9 ps (limit
  80), set by bank 1's earliest leaf at 226.4 ps against bank 3's latest
  flop at 290.6 ps.

Clock figures at SS on the routed database (own clock report): insertion
290.6 ps, skew 77.9 ps, regional gate pins 17.2 ps apart. Hold by class
(``make hold-classes``) against the tree stage's estimate: ports 28.0 ps at
SS and 8.3 ps at FF on the routed database, cross-leaf hops 32.9 ps at SS
by estimate, so the margins by class still cover the gap at 1.000 ns.
The port fan-out check passes: no port valid reaches more than five logic
loads, and the largest driver on those trees is a BUFx12f.

Wall time on 8 threads: synthesis to placement 11 minutes, the tree stage
11 (the pad sizing runs 35 estimates), global route 5, detailed route 35
(24.6 GB), final report and GDS 4, and ``make signoff`` 36 minutes for
both configurations, the own checks and the worst-path tables. Hold
buffers: 728 (limit 2,000; 1.2: 668). The own reset-gating test in
r11's sign-off ran on the RTL of d5d4877, the working tree at the time.

.. image:: ../doc/images/routed_r11.png
   :width: 800
   :alt: Routed layout of run r11
