r12: release 2.0 candidate, both grades
=======================================

Run r12 implements release 2.0 at commit 3b7bad9 (RTL frozen at d5d4877)
in a build of its own on 8 threads, by ``make groute``, ``make final`` and
``make signoff SIGNOFF_FLAGS=--record``; the last ran at 99dd8f2, whose
changes after 3b7bad9 are the clock report's judging of the regions at SS
alone and records, so no stage ran again. It takes r11's flow with three
fixes: each reset copy is a whole synchronizer, the chain reorder moves a
whole leaf to a chain's end where its last leaf may not end it, and the
region balance takes r11's measured offsets and a 5 ps step. The 850 MHz
grade is signed off (SIGNOFF PASS, 28 checks). The 1 GHz grade is SIGNOFF
OPEN: every check passes but the locked bench's credits run and the
coverage, mutant and netlist runs behind it, which are on the pending list.
One own check fails, the regions' spread at SS.

Setup by stage and class
------------------------

Setup at SS in ``func`` at 1.000 ns, read as in r10 and r11::

  class                  r08 sign-off   place   tree  groute  sign-off
  SRAM read into C1          +30.1      +75.2   +70.7   +55.6   +70.0
  C2 compare                 +23.5     +164.9  +133.4  +129.0   +156.4
  C2 ECC and merge          -139.3      +76.2   +65.3   +52.8   +57.2
  bank feedback to S1        -44.4     +106.8   +58.0   +25.0   +38.3
  ports, SNP in               +0.7     +165.1  +132.2  +118.9   +147.7
  ports, RSP out             +54.1     +256.2  +210.9  +177.1   +185.5
  ports, update              -13.3     +162.1  +100.0   +94.9   +103.7
  ports, SNP out              -3.1       +7.2   +17.9   +14.0   +36.8
  ports, RSP in             -171.4      +12.8   +13.7   +14.7   +36.8
  failing endpoints            561          0       0       0        0

The flow read +8.7 ps after the tree, +13.4 ps at global route and
+38.3 ps in its final report; sign-off reads +36.8 ps. Global route had no
overflow, and no class read below the 5.5 ps gap of r10, so the detailed
route started and ended with no violation.

Before and after
----------------

::

  figure                        1.2 (r08)        r12, 850 MHz     r12, 1 GHz
  setup, SS, func               +4.6 ps          +212.8 ps        +36.8 ps
  setup, SS, shift              +650.7 ps        +641.1 ps        +465.1 ps
  hold, SS / TT / FF            +27.0 / +14.9 / +5.9 ps  +35.1 / +19.9 / +8.0 ps, both grades and modes
  power, workload               53.53 mW         52.55 mW         56.33 mW
    SRAMs                       34.36            34.45            36.03
    clock                       4.66             4.59             5.19
    sequential                  9.04             9.05             10.18
    combinational               5.47             4.47             4.93
  static IR drop                0.56%            0.66%            0.73%
  cells (placed)                63,161           60,020
  cell area                     8,866 um2        8,692 um2
  hold buffers                  668              725
  SLVT share                    8.5%             5.1%
  SRAM read into C1, SS         +206.1 ps        +246.0 ps        +70.0 ps
  insertion, SS                 292.7 ps         282.5 ps
  skew, SS                      61.7 ps          67.7 ps
  regional gate pins, SS        17.3 ps          15.1 ps
  regions' mean arrivals, SS    24.4 ps          15.2 ps (limit 10, failing)
  latency, rates                7 cycles, 1000 and 500 per mille at both periods
  make signoff                  89 min (r09)     33 min

Clock regions
-------------

The balance step's corrected estimate had the regions within 10.2 ps,
wider than r11's 6.2 ps: with a 5 ps step, regions 5 to 10 ps below the
latest took a pad of about 15 ps and overshot, and the last pad's size
trimmed 3 to 4 ps at most. Routed, bank 3 came out earliest (256.7 ps)
and bank 2 latest (271.9 ps). The offsets measured so far, each region's
routed mean at SS less its estimate, less the mean of those gaps::

  region    r08      r11      r12      mean
  bank 0    +7.0     +1.7     +3.0     +3.9
  bank 1    +6.6     +3.4     +7.6     +5.9
  bank 2    +2.1     +1.2     +3.4     +2.2
  bank 3   -13.7     -6.1     -9.0     -9.6
  north     -0.8     -1.8     -3.3     -2.0
  ungated   -1.5     +1.6     -1.7     -0.5

Bank 3's estimate reads 6 to 14 ps later than its routed arrival relative
to the others in every run, but each offset moves by 3 to 4 ps from run to
run, so one run's offsets leave a spread of that order before the pads'
step is counted. A third attempt would take the mean offsets and pick,
for every region, the number and size of pads that land closest to a
common target, instead of padding to the latest region; it has not run.

Other checks
------------

- Crossings pass in both configurations with the five reset copies as
  whole synchronizers.
- The chain check passes: chain 7's last leaf had no flop allowed to end
  it, and the reorder moved the leaf holding the nearest allowed flop to
  the end whole (FLW-0935).
- Hold by class on the routed database: the worst is functional (+35.1 ps
  at SS, +19.9 ps at TT); at FF the worst is 8.0 ps.
- Port fan-out, Vt mix (SLVT 5.1%), gating share, the four-state check, the
  reset-gating test at both periods and the scan shift of all ten chains
  pass.

With r12's figures in ``runs/signoff.csv``, ``signoff run
signoff/merano_snp.toml --release`` gave SIGNOFF PASS with 29 checks, lock
and record included (13 minutes). The 1 GHz configuration's ``--release``
run was not made, since its open rows cannot pass the release bars. ``make
views -j3`` (8 minutes) wrote every view from r12's database, the SDC of
both grades among them, and the views check passed its 39 items, with
each model arc within 2 ps of sign-off's port timing, both ``func`` SDC at
their grade's period, and the abstract's outline and 481 pins equal to
1.1's table; its self-test rejected the three bad copies.

CI from a fresh clone at e51069c with an empty HOME passed its 8 steps in
14 minutes on 8 threads.

Wall time on 8 threads: synthesis to placement 11 minutes, the tree 11,
global route 5, detailed route 35, final report and GDS 5, and ``make
signoff`` 33 minutes.

.. image:: ../doc/images/routed.png
   :width: 800
   :alt: Routed layout of run r12
