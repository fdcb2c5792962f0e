r04: signal slew closed at global route, one run by make signoff
================================================================

This run takes the RTL frozen at eacd83f from an empty ``build/`` through
``make signoff SIGNOFF_FLAGS=--record`` on 8 threads, in a fresh clone of
commit aad0580 with a copy of the locked limits beside it. It differs from
r03 as follows:

- The repair before detailed routing, at global route, holds signal slew
  with a 30% margin (``SLEW_MARGIN``). In r03 the worst pin read 288.9 ps
  by global-route parasitics and 354.7 ps at sign-off, a ratio of 1.23
  against a limit of 320 ps. A 30% margin repairs to 246 ps, which leaves
  room for a ratio up to 1.30.
- The supply pins of the scan port buffers are connected in global
  placement, not first in the route stage (3c745ee), so the placement
  stages ran again.

A first start of this run at 6d16107 was ended in its tree stage when the
machine was restarted. It was started again at aad0580, whose later commits
change only the project's own scripts and comments.

Stages
------

Wall times are with other work on the machine (CI, a mutant run and a
trial of the views on the tree stage's database).

=================== ========= ============================================
stage               wall time result
=================== ========= ============================================
synthesis           5 min     64,790 cells, 9,428 flops, as in r03
floorplan           4 min     the frozen outline
placement           23 min    20 scan port buffers
clock tree          23 min    as in r03: 27 tree buffers moved, 4 leaves
                              split, worst flop clock slew 34.9 ps
                              (estimate), 8,814 hold buffers, setup
                              +23.9 ps (SS), hold +24.7 ps (FF)
global route        16 min    no overflow (M2 29.2%, M3 33.2%); slew
                              repair found 32 nets over the margin and
                              added 54 buffers in 30 nets, resized 2;
                              93 hold buffers
detailed route      103 min   0 violations after 7 passes, peak 26.0 GB
fill, report, GDS   11 min    setup +49.7 ps (SS), hold +8.7 ps (FF), no slew,
                              capacitance or fanout violation, with the
                              flow's SPEF
=================== ========= ============================================

::

  repair_design -verbose -slew_margin 30
  [INFO RSZ-0034] Found 32 slew violations.
  [INFO RSZ-0039] Resized 2 instances.
  [INFO RSZ-0038] Inserted 54 buffers in 30 nets.
  [INFO DRT-0199]   Number of violations = 18451.
  [INFO DRT-0199]   Number of violations = 1963.
  [INFO DRT-0199]   Number of violations = 0.
  finish max_slew_check_slack
  78.13500213623047

The final layout holds 78,174 placed instances besides fill (71,748 cells,
6,418 taps, 8 macros), 56.3% of the core.

Sign-off
--------

``signoff run`` on the final database in both modes at SS, TT and FF took
30 minutes and gave SIGNOFF FAIL with 27 checks passed. Its one failed
item was the pending row of r03's slew miss, under which nothing failed any
more:

::

  FAIL  electrical   13 of 14 items passed, 377 s
          fail pending/slew/*: nothing fails under the pending row merano_snp:electrical:slew/*: remove the row
  PASS  slack        42 of 42 items passed, 384 s
  PASS  clocks       22 of 22 items passed, 1150 s
  PASS  drc          3 of 3 items passed, 1591 s
  SIGNOFF FAIL merano_snp (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The row was removed (6a4d6f8), which changes no stage's inputs. A second
``make signoff`` in the same clone at that commit, with
``SIGNOFF_FLAGS="--record --release"``, kept every stage by its content
stamp, but sign-off refused the pair of flags (``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your
own``); its own checks ran again and passed with the figures below. The
record of the first sign-off, whose database is the same, was committed as
``runs/signoff.csv`` (6144028). At that commit, on the same database,
``signoff run signoff/merano_snp.toml --release`` (43 minutes, beside
other runs) gave:

::

  PASS  electrical   13 of 13 items passed, 557 s
  PASS  slack        42 of 42 items passed, 575 s
  PASS  clocks       22 of 22 items passed, 1843 s
  PASS  mutants      2 of 2 items passed, 2535 s
  PASS  drc          3 of 3 items passed, 2553 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS merano_snp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

This is release 1.0. ``make signoff`` at the same commit, in the same
clone, kept every stage by its content stamp and gave the same verdict,
``SIGNOFF PASS merano_snp: 29 passed``, and its own checks passed again with
the figures below.

Before and after, by class of failure:

=================================== ============================ ===========================
class                               r03                          r04
=================================== ============================ ===========================
signal slew (320 ps), SS            354.7 ps on 58 pins, missed  241.9 ps, met
signal slew, TT / FF                347.5 / 356.7 ps, missed     233.4 / 239.1 ps, met
setup slack, func SS                +19 ps                       +47 ps
hold slack, SS / TT / FF            +22.9 / +18.5 / +9.9 ps      +23.8 / +19.1 / +10.9 ps
clock slew at flop pins, TT         31.9 ps                      31.8 ps
=================================== ============================ ===========================

- Signal slew is met at every corner with 78 ps to spare at SS. The worst
  pin is now the B input of a logic cell (``_065726_``), no longer a load
  of the long buffered nets of r03. The flow's own final report agrees (slack 78.1 ps against
  the Liberty limit).
- Setup at SS rose from +19 to +47 ps on the same synthesis, placement and
  tree. The worst paths below show which class now binds.

================================= ================= ==================
figure                            sign-off          limit
================================= ================= ==================
setup slack, func, SS             +0.047 ns         >= 0
setup slack, shift, SS            +0.533 ns         >= 0
hold slack, SS / TT / FF          +0.024 / +0.019 / +0.011 ns   >= 0
signal slew, SS                   241.9 ps          320 ps
clock pin slew, TT                31.8 ps           60 ps
port register skew, clk_ic        14.3 ps           58.8 ps
IR drop                           0.56%             3%
power, workload                   54.1 mW           none
DRC markers beyond stock          0                 0
mutants, all / control            29 of 30 / 20 of 20   26 / 14
================================= ================= ==================

Own checks
----------

``scripts/run_own_checks.sh`` ran within each ``make signoff`` (at
aad0580, 6a4d6f8 and 6144028), with the flow's extracted parasitics, and
every item passed each time with the same figures:

::

  clock_insertion/SS PASS 260.6 ps over flops and SRAM pins (limit 350) [6_final.odb with 6_final.spef]
  clock_skew/SS    PASS 57.7 ps over flops and SRAM pins, held (flops only 40.6 ps, limit 80) [6_final.odb with 6_final.spef]
  gate_arrival/SS  PASS 15.7 ps across 5 regional gate clock pins (limit 30) [6_final.odb with 6_final.spef]
  clock_insertion/TT PASS 203.0 ps over flops and SRAM pins (limit 350) [6_final.odb with 6_final.spef]
  clock_skew/TT    PASS 45.8 ps over flops and SRAM pins, held (flops only 34.7 ps, limit 80) [6_final.odb with 6_final.spef]
  gate_arrival/TT  PASS 18.8 ps across 5 regional gate clock pins (limit 30) [6_final.odb with 6_final.spef]
  clock_insertion/FF PASS 173.5 ps over flops and SRAM pins (limit 350) [6_final.odb with 6_final.spef]
  clock_skew/FF    PASS 41.3 ps over flops and SRAM pins, held (flops only 33.5 ps, limit 80) [6_final.odb with 6_final.spef]
  gate_arrival/FF  PASS 20.7 ps across 5 regional gate clock pins (limit 30) [6_final.odb with 6_final.spef]
  clock_self_test  PASS 5 broken inputs failed as expected [tests/cases/own]
  gating_share     PASS 92.7% (8546 of 9221 clk_ic flops behind a gate, limit 92%) [6_final.odb]
  gating_share     PASS 92.7% (8546 of 9221 clk_ic flops behind a gate, limit 92%) [6_final.v]
  vt_mix           PASS SLVT 7.8% (5565 of 71748 cells, limit 35%) [6_final.odb]
  vt_mix           PASS SLVT 7.8% (5565 of 71748 cells, limit 35%) [6_final.v]
  xcheck           PASS (icarus) no unknown control or qualified data value in 5509 samples and 24 register reads [RTL]
  xcheck           PASS (yosys) no unknown control or qualified data value in 5509 samples and 24 register reads [RTL]
  scan_shift_self_test PASS 3 netlists judged as expected [6_final.v]
  scan_shift       PASS 10 chains, 9418 flops [6_final.v]

Worst paths
-----------

``make worst-paths`` (``scripts/worst_paths.py``) on r04's final database
with sign-off's parasitics from the first sign-off and the committed
constraints, with their derates, one corner and mode a session. Its tables
follow as written. The binding class is now RSP in, from ``rsp_in_flitv``
into the north gate's enable register (+47.1 ps), with ECC and merge in
bank 1 next (+49.6 ps, +18.9 ps in r03); every other class keeps over
160 ps. The worst hold path at SS is ``scan_in[7]`` into the first flop of
chain 7, and at TT and FF ``snp_in_flit[38]`` into its capture register.

.. list-table:: Worst setup path by class, func, SS
   :header-rows: 1

   * - class
     - slack (ps)
     - startpoint
     - endpoint
   * - SRAM read into C1
     - 221.7
     - ``u_bank3.u_sram1.u_macro/rd_out[19]``
     - ``u_bank3.c1_data_q[177]$_DFF_P_/D``
   * - C2 compare
     - 217.8
     - ``u_bank0.late_match_q[1]$_DFF_P_/QN``
     - ``u_bank0.result_multi$_SDFF_PN0_/D``
   * - C2 ECC and merge
     - 49.6
     - ``u_bank1.c1_lane_q[1]$_DFF_P_/QN``
     - ``u_bank1.write_data_q[284]$_DFF_P_/D``
   * - replay CAM and allocation
     - 437.2
     - ``u_replay.match_q[1]$_DFF_P_/QN``
     - ``u_resp.credits_q[3]$_SDFF_PN0_/D``
   * - regional gate enables
     - 650.8
     - ``u_sched.bank_enable[2]$_SDFF_PN1_/QN``
     - ``u_icg_bank2.u_icg/ENA``
   * - ports, SNP in
     - 227.6
     - ``u_rst_ic.rst_n_out$_DFF_PN0_/QN``
     - ``snp_in_lcrdv``
   * - ports, RSP out
     - 231.1
     - ``u_rst_ic.rst_n_out$_DFF_PN0_/QN``
     - ``rsp_out_flitv``
   * - ports, update
     - 163.3
     - ``upd_valid``
     - ``u_sched.north_enable$_SDFF_PN1_/D``
   * - ports, SNP out
     - 178.0
     - ``u_rst_ic.rst_n_out$_DFF_PN0_/QN``
     - ``snp_out_flitv``
   * - ports, RSP in
     - 47.1
     - ``rsp_in_flitv``
     - ``u_sched.north_enable$_SDFF_PN1_/D``
   * - ports, AHB
     - 2145.8
     - ``haddr[10]``
     - ``u_regs.hrdata[2]$_SDFFE_PP0P_/D``
   * - bounded crossings
     - 532.6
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
     - 13 cells, 627
     - 11
     - NOR2x1 83, XNOR2x2 63, AND3x1 60
     - 224
     - setup 30
   * - C2 compare
     - 262 + 106 (SDFHx1)
     - 13 cells, 658
     - 120
     - OR3x1 89, MAJx2 78, BUFx5 76
     - 223
     - setup 24
   * - C2 ECC and merge
     - 266 + 129 (SDFHx1)
     - 17 cells, 769
     - 152
     - AND5x1 70, AND5x1 68, BUFx16f 59
     - 224
     - setup 25
   * - replay CAM and allocation
     - 273 + 73 (SDFHx1)
     - 11 cells, 538
     - 27
     - AND5x1 77, AND2x2 66, AND5x1 64
     - 222
     - setup 24
   * - regional gate enables
     - 251 + 113 (SDFHx1)
     - 1 cell, 115
     - 12
     - INVx1 115
     - 90
     - setup 94
   * - ports, SNP in
     - 260 + 83 (DFFASRHQNx1)
     - 6 cells, 299
     - 60
     - BUFx2 63, BUFx3 56, NOR2x1 48
     - none
     - output setup 470
   * - ports, RSP out
     - 260 + 83 (DFFASRHQNx1)
     - 6 cells, 295
     - 60
     - BUFx2 63, BUFx3 56, BUFx2 46
     - none
     - output setup 470
   * - ports, update
     - 789 (input)
     - 7 cells, 371
     - 14
     - AND5x1 73, NAND2x1 67, AND5x1 65
     - 214
     - setup 18
   * - ports, SNP out
     - 260 + 83 (DFFASRHQNx1)
     - 5 cells, 206
     - 32
     - BUFx3 56, BUFx2 46, BUFx3 45
     - none
     - output setup 640
   * - ports, RSP in
     - 899 (input)
     - 8 cells, 373
     - 19
     - AND5x1 71, AND5x1 65, AND5x1 65
     - 214
     - setup 18
   * - ports, AHB
     - 2084 (input)
     - 10 cells, 650
     - 20
     - OR3x1 117, AND5x1 96, INVx1 89
     - 69
     - setup 20
   * - bounded crossings
     - 88 + 82 (SDFHx1)
     - 6 cells, 476
     - 61
     - OR3x4 148, INVx1 85, BUFx3 82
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
     - 23.8
     - ``scan_in[7]``
     - ``u_snp_ingress.capture_entry_q[43]$_DFFE_PP_/SI``
     - 221 (input)
     - 1 cell, 46
     - 23
     - 251
     - hold 6
   * - shift
     - SS
     - 27.2
     - ``scan_in[7]``
     - ``u_snp_ingress.capture_entry_q[43]$_DFFE_PP_/SI``
     - 224 (input)
     - 1 cell, 46
     - 23
     - 251
     - hold 6
   * - func
     - TT
     - 19.1
     - ``snp_in_flit[38]``
     - ``u_snp_ingress.capture_entry_q[5]$_DFFE_PP_/D``
     - 172 (input)
     - 2 cells, 42
     - 18
     - 197
     - hold 8
   * - shift
     - TT
     - 21.0
     - ``snp_in_flit[38]``
     - ``u_snp_ingress.capture_entry_q[5]$_DFFE_PP_/D``
     - 174 (input)
     - 2 cells, 42
     - 18
     - 197
     - hold 8
   * - func
     - FF
     - 10.9
     - ``snp_in_flit[38]``
     - ``u_snp_ingress.capture_entry_q[5]$_DFFE_PP_/D``
     - 146 (input)
     - 2 cells, 30
     - 14
     - 165
     - hold 7
   * - shift
     - FF
     - 12.6
     - ``snp_in_flit[38]``
     - ``u_snp_ingress.capture_entry_q[5]$_DFFE_PP_/D``
     - 148 (input)
     - 2 cells, 30
     - 14
     - 165
     - hold 7

Views
-----

``make views -j3`` ran at 6a4d6f8 in a second clone with an empty
``build/views``, from r04's final database (``VIEW_DB``) and against the
inputs of r04's first sign-off (``VIEW_SIGNOFF_DIR``), in 34 minutes beside
the other runs. Every view was written, and the check passed every item:

::

  PASS LEF pins on their edges and layers, in the pin-order file's order (north 363, west 116)
  PASS LEF obstructions cover M1 to M7, 14% of M8 and nothing on M9
  PASS timing SS update: clock to output 1 worst -0.1 ps, hold 42 worst +0.0 ps, setup 42 worst +0.0 ps, within 2 ps
  PASS timing FF RSP in: clock to output 1 worst +0.0 ps, hold 57 worst -0.0 ps, setup 57 worst -0.0 ps, within 2 ps
  check_views: all passed
  FAIL LEF pins: upd_valid is on the west edge, the pin-order file puts it north; hwrite is on the north edge, the pin-order file puts it west
  FAIL timing TT update: upd_valid setup 192.4 ps in the model, 116.2 ps at sign-off (+76.2 ps) (tolerance 2 ps)
  views-check-selftest: both copies were rejected

The two FAIL lines are the check's own test on a LEF with two pins swapped
and a TT model with one arc edited, which ``make views`` now runs after the
check.

ECO
---

The scripted ECO stage now also repairs signal slew on the routed
database: ``repair_design`` with the SPEF read in, at a margin of
``ECO_SLEW_MARGIN`` (20%), and every cell that it adds or resizes is
legalized and its nets routed again. On r04's database it had nothing to do
at that margin, since the flow's SPEF puts the worst pin at about 240 ps. A
separate session on the same database at a margin of 40% found 215 nets
over 192 ps and buffered 202 of them, so the repair reads the routed
parasitics in spite of its EST-0027 warning. That session wrote nothing
back.

The stage then ran on a copy of r04's final results, by the command of its
make target (the stage stamps hold the clone's path, so ``make eco`` in a
second clone would have built the design again):

::

  ECO: signal slew repair added 0 cells and resized 0
  ECO: 538 nets with old wires across a gcell line on their own pins
  ECO: 538 nets routed again
  [INFO DRT-0199]   Number of violations = 1573.
  Out of memory: Killed process 17324 (openroad.bin) total-vm:26557116kB, anon-rss:25733448kB

The kernel stopped its detailed routing in the second pass, at 25.7 GB,
while two sign-off runs, the views and CI ran beside it. It was not run
again in this session, so the stage has completed detailed routing only on
r02's database, and sign-off has never run on an ECO database.

Not checked
-----------

- Sign-off's DRC ran its deck on 84 of the die's 420 windows, and its
  equivalence of the RTL and the final netlist rests on 20,000 random cycles
  for 1,200 of 29,695 compare points, as its notes say.
- Timing figures that touch the SRAMs rest on their typical-only Liberty
  view and are estimates; the three corners' SPEF hold the same RC.
- Sign-off was not run on an ECO database, and the ECO stage did not
  complete on r04's database (see ECO).
