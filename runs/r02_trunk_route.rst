r02: own clock trunk, scan chains and the first routed layout
=============================================================

This run goes from synthesis to GDS with ``make final`` on 8 threads, from
the RTL frozen at commit 36d2687 (queue depth 16). It differs from r01 in
three ways:

- Global placement now stitches ten scan chains by location, and the flow's
  constraints leave ``scan_en`` free, so that the placement and tree stages
  buffer it and hold repair sees the shift paths.
- The tree stage builds the clk_ic trunk by its own script (the clock trunk
  report gives the design), then runs the tree builder only below the five
  gates, the two ungated taps, hclk and clk_aon.
- Clock buffers are SLVT, with leaf clusters of up to 30 sinks within 70 um.

Choosing the trunk
------------------

The trunk was tried on p02's placement in a scratch session before the run,
each trial being the tree stage without timing repair (about 7 minutes).
Figures are from the project's clock report, with clock wires estimated at
19 ohm/um (M5) or at the platform's 51 ohm/um, as marked.

===== ============================================= ================================
trial change                                        result (insertion, skew, gates)
===== ============================================= ================================
1     LVT, a tap buffer ahead of every gate         mean flop arrivals padded to
                                                    about 390 ps, no report taken
A     no tap buffer at the gates                    mean arrivals padded to 340 ps
B     as A, SLVT clock buffers                      349.2, 115.1, 46.0 ps (51)
C     as B, clusters of 30 within 70 um             293.1, 79.5, 6.8 ps (19)
D     as C, two ungated taps                        289.5, 67.0, 9.1 ps (19)
E     as D, fixed balance target, a buffer of its   286.9, 73.8, 9.1 ps (19)
      own for each SRAM clock pin
===== ============================================= ================================

- In trial 1 each padding round raised the latest region, so the regions
  chased each other past 390 ps. The balance target is now the latest
  region before any padding.
- LVT buffers put the mean flop arrival near 320 ps, so the clock buffers
  became SLVT (10.6% of cells are SLVT in the end).
- Hanging an SRAM clock pin straight on a tree net made the net's driver
  slow enough that the SRAMs came 20 ps after their flops. Each pin now has
  a buffer beside it, whose source net is chosen again once the delay from
  net to pin has been measured.

Stages
------

=================== ========= ============================================
stage               wall time result
=================== ========= ============================================
synthesis           4 min     64,423 cells
floorplan           3 min     core 272.65 x 136.08 um, 52.1% utilization
placement           18 min    68,141 placed instances (61,715 cells, 6,418
                              taps, 8 macros), 54% utilization
clock tree          11 min    1,508 hold buffers; setup +60.7 ps (SS),
                              hold +14.0 ps (FF) at placement estimates
global route        15 min    no overflow, 151 more hold buffers
detailed route      93 min    0 violations after 7 passes, peak 25.1 GB
fill, report, GDS   7 min     setup +72.1 ps at SS with the flow's SPEF
=================== ========= ============================================

::

  [INFO RSZ-0032] Inserted 1508 hold buffers.
  After repair (slow): setup WNS 60.7 ps, TNS 0.0 ps, hold WNS 18.3 ps
  After repair (fast): setup WNS 270.3 ps, TNS 0.0 ps, hold WNS 14.0 ps
  [INFO DRT-0199]   Number of violations = 18652.
  [INFO DRT-0199]   Number of violations = 1922.
  [INFO DRT-0199]   Number of violations = 1064.
  [INFO DRT-0199]   Number of violations = 9.
  [INFO DRT-0199]   Number of violations = 0.

Global routing used 28.5% of M2 and 32.7% of M3, and under 3% of M6 and
M7. Detailed routing spent 27 and 21 minutes on its first two passes, then
converged quickly. The final layout has 70,224 placed instances besides
fill (63,798 cells), 55% of the core.

The flow's own final report, with its constraints and ``scan_en`` free,
shows one hold miss of 4.7 ps at SS on ``scan_in[7]`` into the first flop of
chain 7. That path only exists in shift mode, where sign-off judges it
against the shift constraints.

Sign-off on the final stage
---------------------------

``signoff run`` on the final database, both modes, slow, typical and fast
corners, took 23 minutes and gave SIGNOFF FAIL with 26 checks passed and two
failed. Every check of function, logic, layout and decks passed, as did
setup and hold in both modes.

::

  FAIL  electrical   12 of 13 items passed, 312 s
          fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_in[4], scan_in[7], scan_out[0], scan_out[8], scan_out[9]
  PASS  slack        42 of 42 items passed, 322 s
  PASS  lvs          7 of 7 items passed, 612 s
  FAIL  clocks       20 of 22 items passed, 922 s
          fail slew/func/TT: 126.32 ps (at most 60), u_sched.bank_enable[3]$_SDFF_PN1_/CLK; 37 of 9343 pins over
  PASS  ir           2 of 2 items passed, 1101 s
  PASS  drc          3 of 3 items passed, 1378 s
  PASS  routing      5 of 5 items passed, 1389 s

================================= ================= ==================
figure                            sign-off          limit
================================= ================= ==================
setup slack, func, SS             +0.062 ns         >= 0
setup slack, shift, SS            +0.622 ns         >= 0
hold slack, SS / TT / FF          +0.001 / +0.005 / +0.006 ns   >= 0
port register skew, clk_ic, SS    21.4 ps           58.8 ps
IR drop, VDD / VSS                0.59% / 0.65%     3%
power, workload                   56.0 mW           none
DRC markers beyond stock          0                 0
mutants, all / control            27 of 30 / 20 of 20   26 / 14
================================= ================= ==================

- Clock slew. The worst pins are on one leaf of the ungated east tap
  (``clknet_leaf_10_clk_tap_ungated_east_out``), a BUFx8 driving 30 flops
  spread over about 70 um, which the cluster settings of the tree stage
  allow. The wire, not the driver, sets the slew, so it reads about the
  same at every corner (139 ps at SS).
- Port buffers. Chain stitching after placement ties the scan ports to the
  chain ends, and the resizer's port buffering had already run on other
  nets, so five scan ports reach a flop or its output net directly.
- The hold minimum, on ``scan_in[7]`` into the first flop of chain 7, is
  one of those unbuffered ports.

Own checks
----------

``make own-checks`` on the final database, with the parasitics that the
flow extracted, passed every item: insertion 263.0 ps, skew 59.5 ps
(52.3 ps over flops alone), gate spread 18.3 ps, 92.7% of clk_ic flops
behind a gate, 10.6% SLVT, the four-state check of the RTL in Icarus and
Yosys, and the scan shift simulation of the final netlist through all ten
chains (9,337 flops, about 4 minutes).

ECO
---

``make eco`` runs ``flow/eco.tcl`` on a copy of the final database, as a
flow variant of its own, then the stock final report and GDS. It removes
the fillers, then:

- gives every signal port whose net reaches logic directly a BUFx2 beside
  its pin (7 ports: the 5 that sign-off named, and ``scan_out[1]`` and
  ``scan_out[3]``, whose chain ends drive a repair buffer and the port
  together),
- splits every clock net with a flop pin over 55 ps of slew at SS, by the
  flow's extracted parasitics, into groups at most 20 um across, each behind
  a BUFx4f at its centre (7 leaf nets of the ungated east tap and the north
  region, 27 buffers),
- legalizes only the new cells, with a site clear on each side, and routes
  again every changed net and every signal net on a cell within 2 um of a
  new one (about 3,100 nets).

Three earlier rounds stopped in detailed routing on the same pin of a bank 2
flop:

::

  [ERROR DRT-1231] Pin u_bank2.g_macro\[1\].buffer_data_q\[113\]$_DFFE_PP_/SE does not have access point

Routing the nets near the new cells again, and then padding the new cells,
did not change it. Routing that pin's own net again as well (a branch of
the ``scan_en`` tree) let the fourth round pass the point where the others
stopped. Its first pass left 6,521 violations (the full run's left 18,652)
and its second 415, but its third stopped on the same message for the SE
pin of another flop, in the replay queue. The round was ended there, so
there is no ECO database, GDS or sign-off result.

::

  ECO: clock net clknet_leaf_10_clk_tap_ungated_east_out split into 7 groups of 30 sinks
  ECO: 3114 nets routed again
  [INFO DRT-0199]   Number of violations = 6521.
  [INFO DRT-0199]   Number of violations = 415.
  [ERROR DRT-1231] Pin u_replay.entry_q\[946\]$_DFFE_PP_/SE does not have access point

Both pins are SE pins of scan flops on branches of the ``scan_en`` tree.
Whether a new cell stands beside either was not checked, and the cause was
not looked into further.

Not checked
-----------

- Sign-off on the ECO database, which was never completed.
- The hand-off views were written from the final stage's database
  (``make views`` against ``base/6_final.odb``), not from the ECO's.
- Timing figures that touch the SRAMs rest on their typical-only Liberty
  view and are estimates. The slow and fast SPEF hold the same RC, because
  the kit has one set of extraction rules.
- The clock report covers the slow corner alone.

Next round
----------

- Find why the router loses the access points of SE pins on the routed
  ``scan_en`` tree in an ECO. Routing every ``scan_en`` net again with the
  changed ones is the next thing to try, then ``make signoff`` on the ECO
  database.
- In the next full run, put the scan port buffers into the chain stitch and
  bring the leaf cluster diameter down from 70 um, so that neither needs an
  ECO.
- Hold is met by under 1 ps at SS on the scan input path. The port buffer
  adds margin there, and the flow's hold margin of 15 ps should be checked
  against sign-off's figures once the ECO is signed off.
