r03: closure of r02's misses, the SHADOW_LOST clear, one run by make signoff
============================================================================

This run takes the RTL of commit eacd83f (the SHADOW_LOST clear of the
interface specification, section Resets) from an empty ``build/`` through
``make signoff SIGNOFF_FLAGS=--record`` on 8 threads, in a fresh clone with a
copy of the locked limits beside it. It differs from r02 as follows:

- The floorplan takes the outline fixed at RTL freeze (``DIE_AREA``,
  ``CORE_AREA``) instead of a utilization and an aspect ratio.
- Leaf clusters of 20 sinks within 30 um; leaf drivers sized to 35 ps at SS
  by placement parasitics; a leaf still over that at BUFx16f is split in two;
  tree buffers left more than 10 um from their loads move back to them.
- Scan ports get their buffers right after the chains are stitched.
- Hold is repaired with a 25 ps margin instead of 15.

Leaf settings, tried before the run
-----------------------------------

Each trial is the tree stage on r02's placement in a scratch folder (about
15 minutes on 4 threads). The figure is the worst flop clock slew at SS by
placement parasitics with clock wires on M5, which in r02 was within 1 ps of
the routed slow-corner slew for every pin under 35 ps.

===== =================================== ===================================
trial leaves                              worst flop clock slew
===== =================================== ===================================
r02   30 sinks, 70 um                     75.7 ps (109.5 ps routed, 126.3 ps
                                          at sign-off, TT)
1     24 sinks, 45 um, drivers sized      54.7 ps on a BUFx16f leaf of the
                                          ungated east tap
2     20 sinks, 30 um, drivers sized      42.6 ps, two leaves of the ungated
                                          east tap at BUFx16f
3     as 2, and leaves still over split   34.8 ps
===== =================================== ===================================

The two leaves of trial 2 had their 21 and 17 flops spread over 82 and 89 um
along the north edge, in spite of the 30 um cluster bound, so no driver
could reach them. Splitting each in two along its longer side, with a second
driver of the same size on the same input net, keeps the tree's depth.

Attempts
--------

The run was started four times. Each stop found a fault by reading the
stage's reports, and the fix went into the stage that made it:

======= ========= ================================== =====================================
attempt commit    stopped at                         cause and fix
======= ========= ================================== =====================================
1       eacd83f   tree stage: bank 0's flops 60 ps   the tree builder left the first
                  after the other banks, setup       buffer below the bank 0 gate 44 um
                  -86.5 ps at SS after repair        east, in bank 1, with its loads 20 to
                                                     45 um back west. Tree buffers more
                                                     than 10 um from their loads now move
                                                     to them (a7bd0e1): bank 0 came to
                                                     268 ps, with the others
2       a7bd0e1   tree stage: setup still -86.5 ps   the clk_aon registers SHADOW_LOST and
                                                     wake_drained carry their ports' names
                                                     in the netlist, so the SDC pattern
                                                     matched nothing and the held clear
                                                     value was timed as a 387 ps crossing.
                                                     Names fixed in both SDCs and the
                                                     crossing list (c70dc4f)
3       4893d0a   global placement, by hand, after   sign-off's netlist checks, run early
                  an early run of sign-off's netlist on attempt 2's placement, rejected
                  checks                             the port buffers: a buffer and its net
                                                     shared a name (4893d0a), and an input
                                                     port's buffer drove the net still
                                                     named after the port (8ef7a45)
4       8ef7a45   complete                           synthesis and floorplan kept from
                                                     attempt 3 by their content stamps
======= ========= ================================== =====================================

Before sign-off, the clone was brought to fff50f1, whose later commits touch
only the testbench, the views, the models, the ECO script and documents; no
flow stage's inputs changed, so ``make signoff`` kept every stage.

Stages
------

=================== ========= ============================================
stage               wall time result
=================== ========= ============================================
synthesis           4 min     64,790 cells, 9,428 flops (r02: 9,343)
floorplan           2 min     the frozen outline
placement           17 min    20 scan port buffers
clock tree          18 min    27 tree buffers moved back to their loads,
                              14 leaf drivers resized, 4 leaves split,
                              worst flop clock slew 34.9 ps (estimate);
                              8,814 hold buffers; setup +23.9 ps (SS),
                              hold +24.7 ps (FF) at placement estimates
global route        14 min    no overflow (M2 29.2%, M3 33.2%), 93 more
                              hold buffers, one slew repair
detailed route      104 min   0 violations after 7 passes, peak 26.1 GB
fill, report, GDS   9 min     setup +18.9 ps, hold +7.8 ps at FF, with the
                              flow's SPEF; 58 pins over the slew limit
=================== ========= ============================================

::

  Clock balance: 27 tree buffers moved to the middle of their loads
  Clock balance: split round 0, 4 leaves split
  Clock balance: worst flop clock slew 34.9 ps (target 35 ps)
  After repair (slow): setup WNS 23.9 ps, TNS 0.0 ps, hold WNS 41.4 ps
  After repair (fast): setup WNS 248.4 ps, TNS 0.0 ps, hold WNS 24.7 ps
  [INFO DRT-0199]   Number of violations = 18705.
  [INFO DRT-0199]   Number of violations = 1903.
  [INFO DRT-0199]   Number of violations = 0.

The final layout holds 78,122 placed instances besides fill (71,696 cells,
6,418 taps, 8 macros), 56.3% of the core.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` (3 h 21 min from the restart at
8ef7a45, 26.1 GB peak) ran ``signoff run`` on the final database in both modes at SS, TT and FF (22 minutes) and gave SIGNOFF FAIL
with 26 checks passed and two failed:

::

  FAIL  electrical   7 of 14 items passed, 314 s
          fail slew/func/SS: 58 pins over; worst _090572_/A 0.3547 ns (at most 0.32), _090577_/A 0.3546 ns (at most 0.32)
          fail slew/func/TT: 46 pins over; worst _090572_/A 0.3475 ns (at most 0.32), _090577_/A 0.3474 ns (at most 0.32)
          fail slew/func/FF: 58 pins over; worst _090572_/A 0.3567 ns (at most 0.32), _090577_/A 0.3565 ns (at most 0.32)
          fail pending/port_buffers: nothing fails under the pending row merano_snp:electrical:port_buffers: remove the row
  PASS  slack        42 of 42 items passed, 326 s
  FAIL  clocks       22 of 23 items passed, 819 s
          fail pending/slew/*/TT: nothing fails under the pending row merano_snp:clocks:slew/*/TT: remove the row
  PASS  drc          3 of 3 items passed, 1213 s
  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF FAIL merano_snp (not signed off): 26 passed; failed: clocks, electrical

Before and after, by class of failure:

=================================== ============================ ===========================
class                               r02 (final stage)            r03
=================================== ============================ ===========================
clock slew at flop pins, TT         126.3 ps on 37 pins (60)     31.9 ps, met
switching ports without a buffer    5 scan ports                 none, met
hold slack, SS / TT / FF            +0.8 / +5.2 / +6.1 ps        +22.9 / +18.5 / +9.9 ps
setup slack, func SS                +62 ps                       +19 ps
signal slew (320 ps)                met                          354.7 ps on 58 pins of
                                                                 three nets, missed
outline                             from utilization and aspect  fixed at RTL freeze, met
=================================== ============================ ===========================

- The clocks check fails only on r02's pending row, which no longer fails
  and is removed. The port buffer row is removed for the same reason.
- Signal slew. The 58 pins hang on three nets that the placement and route
  stages buffered: ``net7451`` (a BUFx10, 91 pins), ``net6355`` (a BUFx6f,
  60 pins) and ``_009218_`` (5 pins). The repair at global route fixed the
  one slew miss it saw with global-route parasitics; detailed routing then
  took these over the limit. The wire sets the slew, so it is the same at
  every corner. This is the one open class, in ``signoff/pending``.
- Hold comes out 10 to 23 ps positive, as the 25 ps margin intended. Setup
  at SS fell from +62 to +19 ps.

================================= ================= ==================
figure                            sign-off          limit
================================= ================= ==================
setup slack, func, SS             +0.019 ns         >= 0
setup slack, shift, SS            +0.530 ns         >= 0
hold slack, SS / TT / FF          +0.023 / +0.018 / +0.010 ns   >= 0
clock pin slew, TT                31.9 ps           60 ps
port register skew, clk_ic        14.1 ps           58.8 ps
IR drop                           0.56%             3%
power, workload                   54.1 mW           none
DRC markers beyond stock          0                 0
mutants, all / control            29 of 30 / 20 of 20   26 / 14
================================= ================= ==================

Own checks
----------

``scripts/run_own_checks.sh`` ran after sign-off within ``make signoff``,
with the flow's extracted parasitics, and every item passed:

::

  clock_insertion/SS PASS 260.5 ps over flops and SRAM pins (limit 350) [6_final.odb with 6_final.spef]
  clock_skew/SS    PASS 58.6 ps over flops and SRAM pins, held (flops only 40.9 ps, limit 80) [6_final.odb with 6_final.spef]
  gate_arrival/SS  PASS 16.0 ps across 5 regional gate clock pins (limit 30) [6_final.odb with 6_final.spef]
  clock_insertion/TT PASS 203.2 ps over flops and SRAM pins (limit 350) [6_final.odb with 6_final.spef]
  clock_skew/TT    PASS 46.9 ps over flops and SRAM pins, held (flops only 34.9 ps, limit 80) [6_final.odb with 6_final.spef]
  gate_arrival/TT  PASS 19.1 ps across 5 regional gate clock pins (limit 30) [6_final.odb with 6_final.spef]
  clock_insertion/FF PASS 173.4 ps over flops and SRAM pins (limit 350) [6_final.odb with 6_final.spef]
  clock_skew/FF    PASS 42.0 ps over flops and SRAM pins, held (flops only 33.1 ps, limit 80) [6_final.odb with 6_final.spef]
  gate_arrival/FF  PASS 21.0 ps across 5 regional gate clock pins (limit 30) [6_final.odb with 6_final.spef]
  clock_self_test  PASS 5 broken inputs failed as expected [tests/cases/own]
  gating_share     PASS 92.7% (8546 of 9221 clk_ic flops behind a gate, limit 92%) [6_final.odb]
  gating_share     PASS 92.7% (8546 of 9221 clk_ic flops behind a gate, limit 92%) [6_final.v]
  vt_mix           PASS SLVT 7.8% (5561 of 71696 cells, limit 35%) [6_final.odb]
  vt_mix           PASS SLVT 7.8% (5561 of 71696 cells, limit 35%) [6_final.v]
  xcheck           PASS (icarus) no unknown control or qualified data value in 5509 samples and 24 register reads [RTL]
  xcheck           PASS (yosys) no unknown control or qualified data value in 5509 samples and 24 register reads [RTL]
  scan_shift_self_test PASS 3 netlists judged as expected [6_final.v]
  scan_shift       PASS 10 chains, 9418 flops [6_final.v]

Worst paths
-----------

``make worst-paths`` (``scripts/worst_paths.py``) on r03's final database
with sign-off's parasitics and the committed constraints, with their
derates, one corner and mode a session. Its tables follow as written. The
binding class is ECC and merge in bank 1 (16 cells from the lane register
into the write data, +18.9 ps); every other class keeps over 45 ps. The
worst hold path at SS is ``scan_in[7]`` into the first flop of chain 7, now
behind its port buffer.

.. list-table:: Worst setup path by class, func, SS
   :header-rows: 1

   * - class
     - slack (ps)
     - startpoint
     - endpoint
   * - SRAM read into C1
     - 222.1
     - ``u_bank3.u_sram1.u_macro/rd_out[19]``
     - ``u_bank3.c1_data_q[177]$_DFF_P_/D``
   * - C2 compare
     - 224.8
     - ``u_bank0.late_match_q[1]$_DFF_P_/QN``
     - ``u_bank0.result_multi$_SDFF_PN0_/D``
   * - C2 ECC and merge
     - 18.9
     - ``u_bank1.c1_lane_q[1]$_DFF_P_/QN``
     - ``u_bank1.write_data_q[170]$_DFF_P_/D``
   * - replay CAM and allocation
     - 433.7
     - ``u_replay.match_q[1]$_DFF_P_/QN``
     - ``u_resp.credits_q[3]$_SDFF_PN0_/D``
   * - regional gate enables
     - 646.3
     - ``u_sched.bank_enable[2]$_SDFF_PN1_/QN``
     - ``u_icg_bank2.u_icg/ENA``
   * - ports, SNP in
     - 227.9
     - ``u_rst_ic.rst_n_out$_DFF_PN0_/QN``
     - ``snp_in_lcrdv``
   * - ports, RSP out
     - 230.3
     - ``u_rst_ic.rst_n_out$_DFF_PN0_/QN``
     - ``rsp_out_flitv``
   * - ports, update
     - 165.0
     - ``upd_valid``
     - ``u_sched.north_enable$_SDFF_PN1_/D``
   * - ports, SNP out
     - 179.2
     - ``u_rst_ic.rst_n_out$_DFF_PN0_/QN``
     - ``snp_out_flitv``
   * - ports, RSP in
     - 46.8
     - ``rsp_in_flitv``
     - ``u_sched.north_enable$_SDFF_PN1_/D``
   * - ports, AHB
     - 2142.3
     - ``haddr[10]``
     - ``u_regs.hrdata[2]$_SDFFE_PP0P_/D``
   * - bounded crossings
     - 529.8
     - ``u_regs.snap_clear_log$_SDFFE_PN0P_/QN``
     - ``u_status.snap_data[34]$_SDFFE_PN0P_/D``

.. list-table:: Delays of the worst setup paths (ps)
   :header-rows: 1

   * - class
     - launch
     - logic
     - wires
     - largest cells
     - capture clock
     - check
   * - SRAM read into C1
     - 260 + 240 (fakeram_256x128)
     - 13 cells, 625
     - 13
     - NOR2x1 81, XNOR2x2 63, AND3x1 60
     - 224
     - setup 30
   * - C2 compare
     - 260 + 105 (SDFHx1)
     - 13 cells, 655
     - 119
     - OR3x1 89, MAJx2 78, BUFx5 72
     - 222
     - setup 24
   * - C2 ECC and merge
     - 264 + 129 (SDFHx1)
     - 16 cells, 760
     - 177
     - AND5x1 70, BUFx5 70, AND5x1 67
     - 214
     - setup 32
   * - replay CAM and allocation
     - 273 + 73 (SDFHx1)
     - 11 cells, 540
     - 28
     - AND5x1 77, AND2x2 66, AND5x1 64
     - 221
     - setup 24
   * - regional gate enables
     - 251 + 113 (SDFHx1)
     - 1 cell, 119
     - 13
     - INVx1 119
     - 90
     - setup 94
   * - ports, SNP in
     - 260 + 83 (DFFASRHQNx1)
     - 6 cells, 299
     - 59
     - BUFx2 65, BUFx3 55, NOR2x1 48
     - none
     - output setup 470
   * - ports, RSP out
     - 260 + 83 (DFFASRHQNx1)
     - 6 cells, 297
     - 59
     - BUFx2 65, BUFx3 55, NOR2x1 46
     - none
     - output setup 470
   * - ports, update
     - 789 (input)
     - 7 cells, 369
     - 14
     - AND5x1 73, NAND2x1 66, AND5x1 65
     - 214
     - setup 18
   * - ports, SNP out
     - 260 + 83 (DFFASRHQNx1)
     - 5 cells, 205
     - 32
     - BUFx3 55, BUFx2 45, BUFx3 45
     - none
     - output setup 640
   * - ports, RSP in
     - 899 (input)
     - 8 cells, 373
     - 19
     - AND5x1 71, AND5x1 65, AND5x1 64
     - 214
     - setup 18
   * - ports, AHB
     - 2085 (input)
     - 10 cells, 654
     - 19
     - OR3x1 119, AND5x1 97, INVx1 90
     - 70
     - setup 20
   * - bounded crossings
     - 89 + 82 (SDFHx1)
     - 6 cells, 474
     - 65
     - OR3x4 147, INVx1 85, BUFx3 82
     - 221
     - setup 25

.. list-table:: Worst hold path (ps)
   :header-rows: 1

   * - mode
     - corner
     - slack
     - startpoint
     - endpoint
     - launch
     - logic
     - wires
     - capture clock
     - check
   * - func
     - SS
     - 22.9
     - ``scan_in[7]``
     - ``u_snp_ingress.capture_entry_q[43]$_DFFE_PP_/SI``
     - 220 (input)
     - 1 cell, 46
     - 22
     - 251
     - hold 6
   * - shift
     - SS
     - 26.4
     - ``scan_in[7]``
     - ``u_snp_ingress.capture_entry_q[43]$_DFFE_PP_/SI``
     - 224 (input)
     - 1 cell, 46
     - 22
     - 251
     - hold 6
   * - func
     - TT
     - 18.5
     - ``snp_in_flit[38]``
     - ``u_snp_ingress.capture_entry_q[5]$_DFFE_PP_/D``
     - 172 (input)
     - 2 cells, 41
     - 17
     - 197
     - hold 7
   * - shift
     - TT
     - 20.0
     - ``snp_in_flit[38]``
     - ``u_snp_ingress.capture_entry_q[5]$_DFFE_PP_/D``
     - 173 (input)
     - 2 cells, 41
     - 17
     - 197
     - hold 7
   * - func
     - FF
     - 9.9
     - ``snp_in_flit[38]``
     - ``u_snp_ingress.capture_entry_q[5]$_DFFE_PP_/D``
     - 145 (input)
     - 2 cells, 30
     - 14
     - 165
     - hold 7
   * - shift
     - FF
     - 11.9
     - ``snp_in_flit[38]``
     - ``u_snp_ingress.capture_entry_q[5]$_DFFE_PP_/D``
     - 147 (input)
     - 2 cells, 30
     - 14
     - 165
     - hold 7

ECO
---

The scripted ECO stage was made to complete on r02's routed database while
r03 ran. Its detailed routing had stopped with DRT-1231 on SE pins. The
router cuts old wires at its workers' edges, which lie on gcell lines, and
a cut end on a pin whose access points all lie in the next worker leaves
the pin without one. Both failing pins had their own net's M2 wire across
such a line (r02's DEF), and a crop of the unchanged database with a plain
route stopped the same way:

::

  NEW M2 ( 179145 91305 ) ( 179550 * 0 )       (net7618, strap from 179.545, gcell line 179.550)
  [ERROR DRT-1231] Pin u_bank2.g_macro\[1\].buffer_data_q\[113\]$_DFFE_PP_/SE does not have access point

The stage now routes again every net whose old wire crosses a gcell line on
one of its own pins (460 nets on r02). On r02's database it routed 3,573
nets to zero violations (7,974, 560, 302, 1, then 0) in 2 h 07 min on 4
threads and 24.7 GB, with an empty DRC report and no antenna violations.
Its own final report then showed one new hold miss of 5.2 ps at FF, from
``snp_in_flit[3]`` into a flop that one of its clock splits made 12 ps
later. Sign-off was not run on that database, and the stage was not run on
r03's, whose detailed route would take about two hours more. The full flow
needs no ECO, so ``make signoff`` does not run it.

Not checked
-----------

- Sign-off on an ECO database, and the ECO on r03's database.
- The hand-off views of r03 (they were built and checked on r02's).
- Timing figures that touch the SRAMs rest on their typical-only Liberty
  view and are estimates; the three corners' SPEF hold the same RC.
- After r03, CI found the supply pins of the 20 scan port buffers off their
  nets in the placed database; the route stage's own global_connect joined
  them in r03's layout, and global placement now connects them itself
  (3c745ee). That commit changes the global placement stage, so a
  ``make signoff`` of it would place again.

Next round
----------

- Give the repair before detailed routing a slew margin, or repair slew on
  the routed database in the ECO stage, and run again by ``make signoff``.
- Build and check the views from the signed-off database.
