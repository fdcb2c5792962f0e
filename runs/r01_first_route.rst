r01: first clock tree and routing
==================================

This run takes the placement of p02 (``3_place.odb``, queue depth 16) through
the clock tree, global and detailed routing, fill and GDS, on 8 threads. It
is a deliberately plain pass that gives the clock and routing work its first
real figures. Synthesis, floorplan and placement were not rerun.

The tree was built with ``make cts``. The global route hook was added after
that, which changes the tree stage's inputs, so routing was started with
``make -o cts route`` to keep the tree as built. ``make final`` was not
reached.

- The clock tree is the stock TritonCTS build over the five regional gates
  (``u_icg_bank0`` to ``u_icg_bank3`` and ``u_icg_north``, all ICGx2 on
  ``clk_ic``), with clock wires estimated on M5.
- Timing repair after the tree runs in our own hook. It re-reads the
  functional constraints with propagated clocks, so that the port budgets
  count from the tree's mean arrival, then repairs with a hold margin of
  15 ps and legalizes.
- Signals route on M2 to M7 and the clock on M4 to M7.

Clock tree
----------

The builder found 13 clock nets and used BUFx24_ASAP7_75t_L alone. It put
the five gate clock pins on a macro tree of their own off ``clk_ic``, the 671
ungated flops on a second tree, and each gated net on a register tree
(1,416 flops per bank, 2,882 in the north region). Each bank's two SRAMs got
a macro tree of depth two off the bank's gated clock, while the bank's flops
sit two to four levels down. Latency balancing then added 25 delay
buffers.

::

  [INFO CTS-0011]  Clock net "clk_ic" for macros has 5 sinks.
  [INFO CTS-0011]  Clock net "clk_ic_regs" for registers has 671 sinks.
  [INFO CTS-0010]  Clock net "north_clk" has 2882 sinks.
  [INFO CTS-0011]  Clock net "u_bank0.gclk" for macros has 2 sinks.
  [INFO CTS-0011]  Clock net "u_bank0.gclk_regs" for registers has 1416 sinks.
  [INFO CTS-0036]  inserted 25 delay buffers

The tree misses all three clock targets. The gate clock pins arrive early
(159 to 210 ps) and spread over about 50 ps, and the sinks arrive late,
because the ungated branch is pushed down to match the gated ones.

=========================================== ============ ============ =======
figure (slow corner, placement parasitics)  M5 clock RC  platform RC  target
=========================================== ============ ============ =======
insertion, latest flop or SRAM pin          452.7 ps     477.4 ps     350 ps
skew over flops and SRAM pins               133.2 ps     126.2 ps     80 ps
spread of the regional gate clock pins      50.9 ps      49.9 ps      30 ps
=========================================== ============ ============ =======

The first column is ``report_clock_latency`` with the clock wire model of the
run and the constraints' 5% derate. The second is the project's clock report
(the clock part of ``scripts/run_own_checks.sh``, run alone on the tree
database), which estimates clock wires with the platform's 51 ohm/um and
applies no derate.

The flow's own clock report gives a different kind of figure. Its
``report_clock_skew`` pairs the latest enable flop with the earliest gate
clock pin, so it measures how early the gates take the clock rather than the
skew between sinks.

=============== ============== ============= =======================
stage           setup skew     hold skew     latest target latency
=============== ============== ============= =======================
tree            339.7 ps       215.2 ps      386.6 ps
global route    352.0 ps       223.7 ps      403.7 ps
=============== ============== ============= =======================

::

  Clock clk_ic
   445.19 source latency u_sched.bank_enable[0]$_SDFF_PN1_/CLK ^
  -140.49 target latency u_icg_bank0.u_icg/CLK ^
    35.00 clock uncertainty
     0.00 CRPR
  --------------
   339.70 setup skew

The tree builder handled the SRAM clock pins as feared, on a separate macro
tree that it balances only coarsely against the bank's flops. The plan wants
each SRAM about 25 ps ahead of its bank's flops. Instead the SRAMs land
inside or after the flops' range.

====== ====================== ======================
bank   SRAM clk (ps)          bank flops (ps)
====== ====================== ======================
0      394.4, 395.7           384.8 to 419.3
1      406.6, 407.9           409.5 to 420.8
2      400.7, 401.9           393.9 to 412.6
3      408.9, 410.1           374.3 to 396.4
====== ====================== ======================

Bank 3's SRAMs are clocked 13 ps after its latest flop, which adds to the
macros' 50 ps input hold.

Timing after the tree
---------------------

The stock report of the tree stage is written before our hook, and it uses
the placement's constraints, whose port budgets were computed with ideal
clocks. It reads -327.4 ps of setup and -398.2 ps of hold. Once the
constraints are read again with the tree in place, no setup path fails.

::

  [INFO RSZ-0098] No setup violations found
  [INFO RSZ-0046] Found 824 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1591 hold buffers.

The hold misses (up to 53.5 ps at the fast corner) are the port capture
registers (``capture_entry_q`` of both ingress units, ``capture_flit_q`` and
``in_entry_q`` of the response unit). They sit on the ungated branch, which
the balancing pushed late. On the worst hold path at global route (fast
corner), the capture flop takes the clock at 294.1 ps, 77 ps after the
reference pin that the input budgets count from (216.7 ps).

The worst setup path is the one p02 named, ``rsp_in_flitv`` to
``u_sched.north_enable``, at +7.0 ps. The enable flops are clocked at up to
453 ps, while their gates take the clock at 159 to 210 ps.

Scan enable
-----------

The constraints hold ``scan_en`` at 0 by case analysis, so it was never
buffered. It drove all 9,343 scan flops from the pin, with 159 ns of slew at
the slow corner (9,345 slew violations in the tree stage's report). In the
first global route attempt, routing took 274 s and found no overflow, but the
antenna check that follows ran for 14 minutes on one thread without an end,
and we stopped it.

::

  [WARNING GRT-0281] Net scan_en has a large fanout of 9343 terminals.
  [WARNING DRT-0120] Large net scan_en has 9343 pins which may impact routing performance. Consider optimization.

A hook ahead of global routing now puts a buffer at the pin, lifts the case
while ``repair_design`` runs, and legalizes. The repair built a tree of 154
buffers. In the second attempt global routing took 24 s, the antenna
check took seconds, and no slew or capacitance violation was left.

::

  [INFO RSZ-0038] Inserted 154 buffers in 2 nets.
  [INFO ANT-0002] Found 0 net violations.

Global route
------------

Global routing converged with no overflow after one extra iteration, and the
layers are lightly used. The hold repair that follows added 96 buffers.

====== =========== =========
layer  usage       overflow
====== =========== =========
M2     28.21%      0
M3     32.41%      0
M4     13.74%      0
M5     11.27%      0
M6     2.30%       0
M7     0.24%       0
====== =========== =========

Detailed route
--------------

Detailed routing had not finished when this record was written, so there is
no routed database, fill, extraction or GDS from this run yet. Its pin access
took 4 minutes. The first pass left 18,825 violations, most of them on M2.
The repair passes brought them down to 1,853 and then 954, and the third
pass was at 711 when this record was written, so the router is converging.

A rerun of detailed routing from the saved global route, in the next
session, repeated the first pass exactly and was stopped in its first
repair pass to free memory for run r02, which replaces this run. No routed
database of r01 exists.

::

  [INFO DRT-0199]   Number of violations = 18825.
  [INFO DRT-0267] cpu time = 03:02:39, elapsed time = 00:24:07, memory = 21337.71 (MB), peak = 22869.23 (MB)
  [INFO DRT-0199]   Number of violations = 1853.
  Viol/Layer          M1     M2     M3     V3     M4     V4
  Metal Spacing       33     32    273      0      3      0
  Recheck             11    280    178      0     22      0
  eolKeepOut           0    600     90      0     32      0
  [INFO DRT-0267] cpu time = 04:14:35, elapsed time = 00:34:17, memory = 22025.82 (MB), peak = 24453.45 (MB)
  [INFO DRT-0199]   Number of violations = 954.
  [INFO DRT-0267] cpu time = 01:43:32, elapsed time = 00:14:03, memory = 20454.68 (MB), peak = 24453.45 (MB)

Figures by stage
----------------

====================== ========== ========== ========== ========== ==========
stage                  setup WNS  setup TNS  hold WNS   overflow   DRC
====================== ========== ========== ========== ========== ==========
placement (p02)        +0.091     0.000      +0.013     n/a        n/a
tree, stock report     -0.327     -5.112     -0.398     n/a        n/a
tree, after repair     +0.007     0.000      +0.015     n/a        n/a
global route           +0.005     0.000      +0.015     0          n/a
detailed route         n/a        n/a        n/a        n/a        954 (pass 2)
====================== ========== ========== ========== ========== ==========

Slack is in ns, setup at the slow corner and hold at the fast one. The stock
tree report uses the placement's constraints and takes the worst of both
corners. The other corners were measured after the tree alone: setup at the
fast corner is +0.236 ns and hold at the slow corner +0.037 ns. At global
route the flow reports only the worst of both corners.

The tree stage added 1,591 hold buffers, the scan enable tree 154 buffers
and global route 96 more hold buffers.

============================ ====================== ============
stage                        wall time              peak memory
============================ ====================== ============
tree and repair              7 min 51 s             1.8 GB
global route, first try      34 min, stopped        2.4 GB
global route                 12 min 17 s            2.6 GB
detailed route, passes 0-2   4 + 24 + 34 + 14 min   24.5 GB
============================ ====================== ============

Not checked or not met
----------------------

- No routed database yet, so there is no extraction, sign-off timing, DRC
  deck, LVS, antenna, power or IR figure, and the clock report was not run on
  a routed database.
- The clock targets fail at the tree (insertion 477 ps, skew 126 ps, gate
  spread 50 ps by the project's clock report). They stand in the pending
  list of the sign-off configuration.
- Clock and slack figures at the tree rest on placement estimates, and those
  at global route on the flow's estimate with the worst of both corners only.
  Every figure that touches the SRAMs uses their typical-only view and is an
  estimate.
- ``signoff run`` was not run on any database of this run.
- Scan chains are not stitched, so the shift mode was not timed with real
  chains.

Next round
----------

- Build the clock trunk by script: placed trunk buffers to the five taps and
  the ungated branch, then ``clock_tree_synthesis -clk_nets`` on the tap
  nets, so that the ungated flops are no longer delayed to match the gated
  ones. The gate clock pins must come within 30 ps of each other.
- Take the SRAM clock pins off before the tree is built and hang them on
  their bank's register tree afterwards, about 25 ps ahead of the bank's
  flops.
- Try a smaller clock buffer than BUFx24 on the leaves, since insertion is
  100 ps over its target.
- Buffer ``scan_en`` in the placement stage, where the hold and slew repair
  can see the tree, and drop the hook before global routing once that is
  done.
- Rerun the clock report and the per-corner timing on the routed database
  after these changes, and add the run to the run table.
