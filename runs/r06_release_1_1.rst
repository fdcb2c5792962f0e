r06: release 1.1, the power-on ECO
==================================

Release 1.1 changes how the block recognizes power-on (interface
specification, section Resets, subsection Power-on). The change was made as
a functional ECO on the signed-off 1.0 database: ``rtl/``, ``tb/`` and
``constraints/`` keep the 1.0 text, the change is a set of patches in
``eco/``, and a scripted stage (``make eco-poweron``, flow variant
``poweron``) carries it into the routed 1.0 database.

Run r06 is ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` at commit
f97829c, in the clone of run r05 (``/var/tmp/r05/main``), whose
``build/`` held r05's build of the 1.0 stages from an empty folder. Every
1.0 stage was kept by its content stamp, since none of their inputs has
changed since r05, and the run then signed off the 1.0 database, ran the
own checks on it, synthesized the patched copy, ran the ECO stage, signed
off the ECO database with its own configuration and ran the own checks on
it. It took 2 h 22 min on 8 threads, with CI beside it for its first 30 minutes.

The change
----------

``flow/eco_change.py`` compares the synthesized netlist of the patched copy
with the 1.0 one, register by register inside ``u_wake_aon`` (synthesis maps
unchanged logic differently from one run to the next, so a comparison over
the whole block found 6,201 changed registers), with buffers, inverter pairs,
drive strength and threshold voltage taken out of the comparison::

  eco_change: 2 registers removed, 9 added, 19 changed, 168 cone cells

The two removed registers are the power-on reset synchronizer. The nine
added are the three samplers of two flops each and the three filter flops.
The 19 changed are the 16 LOSS_SEQ flops and ``started_q``, whose next state
changed, and ``shadow_lost`` and ``wake_drained``, whose cones synthesis
built differently around the changed logic. The stage copies the 168 cells
of their cones from the patched synthesis, new flops as scan flops
(``SDFHx1``), and removes what is left driving nothing::

  ECO: 2 registers removed, 177 cells added
  ECO: 109 cells removed in all
  ECO: 9 flops stitched ahead of u_wake_aon.loss_seq\[4\]$_SDFFE_PN0P_
  ECO: 6 hold buffers
  ECO: 380 changed nets, 125 nets with wires across new cells
  ECO: 535 nets with old wires across a gcell line on their own pins
  ECO: 1009 nets routed again
  [INFO DRT-0199]   Number of violations = 1886.
  [INFO DRT-0199]   Number of violations = 169.
  [INFO DRT-0199]   Number of violations = 126.
  [INFO DRT-0199]   Number of violations = 0.
  ECO: 109086 fillers in the start database, 256 of them not in place again

The new flops take the clock leaf net of the removed synchronizer
(``clknet_2_1__leaf_clk_aon``), and each sampler's first stage takes the
output of its reset port's input buffer (``input170``, ``input72`` and
``input169``). They are stitched into chain 9 ahead of the LOSS_SEQ flop
nearest to their centre, which is not the chain's first flop, since that one
takes its scan input from the port through hold buffers. Chain 9 grows from
36 to 45 flops. Six hold buffers went on the new flops' scan inputs, where
the estimate at the fast corner read 15.8 to 19.8 ps against the stage's
20 ps margin. No other net got a buffer.

Frozen figures
--------------

Sign-off compares the ECO database with the 1.0 database in ports, pins,
pin order, outline and placement. Its exceptions are the 109 removed cells,
written by ``flow/eco_frozen.py`` from the stage's record.

=============== ======= ================================================
figure          r06     bound and source
=============== ======= ================================================
cells added     183     183: 177 of the patch's synthesis, 6 hold buffers
cells removed   109     109: the synchronizer, its OR and ties, old cones
cells moved     0       0
cells resized   0       0
nets rerouted   883     1,009: the stage's list (below)
=============== ======= ================================================

The stage routes again the 380 nets whose pins changed, the 125 nets whose
old wires crossed a new cell, and the 535 nets whose old wires cross a gcell
line on one of their own pins, which the router needs wherever it works
(DRT-1231, see the trials below). Sign-off counts 883 nets whose wires
differ from the start, since the router put some back as they were. The
trial of the 1.0 stage on r04's database had routed 28,438 nets again for
303 cells. 256 fillers that new cells displaced, or whose gaps changed, were
placed again; sign-off leaves fillers out of the comparison.

Timing before and after
-----------------------

Sign-off slack in ns, with 5% OCV and the limits' uncertainty. Before is
the 1.0 database (r05, equal to r04); after is r06's ECO database.

=========== ============ ============ ============ ============
corner      setup func   setup shift  hold func    hold shift
=========== ============ ============ ============ ============
SS before   +0.0471      +0.5326      +0.0238      +0.0238
SS after    +0.0472      +0.5325      +0.0238      +0.0238
TT before   +0.1823      +0.7178      +0.0191      +0.0191
TT after    +0.1824      +0.7177      +0.0186      +0.0186
FF before   +0.2509      +0.8229      +0.0109      +0.0109
FF after    +0.2515      +0.8229      +0.0108      +0.0108
=========== ============ ============ ============ ============

The new paths are short: the samplers, the filter and LOSS_SEQ sit on the
same clock leaves as before, and the reset ports reach the samplers within
the 1.176 ns bound that both modes' constraints set, with their hold false
path.

Sign-off and own checks
-----------------------

::

  SIGNOFF PASS merano_snp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS merano_snp_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  scan_shift       PASS 10 chains, 9427 flops [6_final.v]

The record check was not applicable in both, since the run wrote its
figures to ``runs/signoff.csv``. Every own check passed on both databases;
on the ECO database the four-state check ran on the patched RTL, and chain
9 shifts 45 flops. Not yet run: ``make views`` from the ECO database and
``signoff run signoff/merano_snp_eco.toml --release``.

The changed area
----------------

.. image:: ../doc/images/eco_area_trial3.png

The picture, from the third trial's database after its fill step was run
again (``make eco-image``, cell outlines only, the 183 added cells
highlighted) spans the added cells with a 3 um margin. They lie within x
3.7 to 24.7 um and y 112.3 to 124.2 um, among the LOSS_SEQ flops at the
west end of the north band, below the reset and wake pins. The reset ports'
input buffers stand on the west edge at y 98.6 and 132.6 um, outside the
picture.

Trials
------

Three trials of the stage ran in the development checkout, on 8 threads,
from the same 1.0 database.

- The first reached zero routing violations and then stopped on a Tcl error,
  because the stage's script was edited while it ran, and OpenROAD reads a
  script as it goes.
- The second routed again only those of the 535 crossing nets within 20 um
  of a new cell (498 nets in all). Detailed routing stopped with
  ``[ERROR DRT-1231] Pin u_bank2.write_data_q\[53\]$_DFF_P_/SE does not have
  access point``, far from the change, so the router meets such wires
  across the whole block and the full list stays.
- The third completed (detailed routing 1,874, then 167, ... 0 violations in
  35 min at a peak of 27.1 GB), but it had put the start fillers back by
  hand before the filler step, which then filled every gap again: sign-off
  failed on overlapping fillers, 61,761 LVS shorts and 18 DRC markers
  (LIG.LISD.S.9A) where the two fills differed. It also failed its
  crossings, since the reset entry took the samplers' crossings before their
  own entry, and its frozen table, which listed only the synchronizer. The
  fill step was then run again alone on its routed database, which with the
  stage's fix gave a database on which every check but the old frozen table
  passed, DRC and LVS included. r06 was run from the start with the fixed stage and configuration;
  its detailed routing differed slightly (1,886 violations after the first
  pass against 1,874) and it routed 883 nets again against the trial's 887.

What went unchecked
-------------------

- Sign-off's DRC ran on 84 of the 420 windows, and ``equiv`` rests on random
  cycles for 1,203 of 29,716 compare points, as for 1.0.
- The mutant check's survivor (the north gate's enable stuck at 1) is 1.0's.
- The band of overlaps between 153.7 ns and 5 clk_aon periods, which the
  specification leaves open, is not simulated, and the bench's short overlap
  is simulated at one phase and one width.
- The bench's case of a release at the instant of another assertion fails on
  the 1.0 RTL only because the bench lowers ``rst_aon_n`` one delta cycle
  before it raises ``hresetn``; in the other order 1.0 passes it.
