r08: release 1.2, hold-buffer recovery
======================================

Release 1.1 carries 8,912 hold buffers, 12% of its cells. Run r03 raised the
hold repair margin from 15 to 25 ps for every path, and at that margin every
scan hop between two flops of one clock leaf, which has about 22 ps of hold
slack at FF, got a buffer. Hops between leaves got one too, because the
chains were stitched by location before the leaves existed. Run r08 is the
first implementation of release 1.2, the same logic with the chains stitched
again by leaf after the tree and a hold margin by path class. It passed
every sign-off check but the record, whose rows still held 1.1's figures,
and every own check.

Reference: release 1.1 built again
----------------------------------

The build cache of r07 was gone, so release 1.1 was built again from a
fresh clone at a47fd1c (325f176 with only the README and run records
changed) by ``make eco-poweron NUM_CORES=8``: the 1.0 stages in 35 minutes
and the ECO stage in another hour, beside the r08 stages. Its ECO database
gave 1.1's abstract (``make views-lef``), whose outline and 481 pins are now
the table ``flow/views/merano_snp_1_1_lef.tsv``, and ``signoff run
signoff/merano_snp_eco.toml --only power`` on it gave 53.9 mW, 1.1's recorded
figure.

Hold buffers by final sink (``scripts/hold_buffers.py``; a buffer in a chain
of buffers counts once, with the chain's sink; the plan counted sink pins,
in brackets)::

                       tree stage (4_cts)   final (ECO database)
  hold buffers         8,814                8,912
  SI, same leaf        4,846 (4,843 pins)   4,873
  SI, cross leaf       3,436 (3,083 pins)   3,490
  SI, from a port      2                    2
  D                    79 (82 pins)         79
  logic input          451                  468
  cells                71,601               71,822
  cells besides them   62,787               62,910

The final count is 8,814 from the tree stage, 93 from global route, 6 from
the ECO stage, less one removed with the old power-on logic.

Worst hold by path class (``scripts/hold_classes.tcl``, one corner a
session, ps): the tree stage's estimate with its own constraints, and the
routed ECO database with its SPEF under the sign-off modes. Shift gives the
scan hops and func the rest; the routed figures of both modes agree within
0.1 ps. ::

  class           corner  tree estimate  routed  gap
  same-leaf hop   SS      57.3           53.4     3.9
                  TT      37.8           33.6     4.2
                  FF      25.0           20.1     4.9
  cross-leaf hop  SS      55.3           53.8     1.5
                  TT      36.4           34.8     1.6
                  FF      24.9           19.4     5.5
  port paths      SS      41.4           23.8    17.6
                  TT      32.8           19.1    13.7
                  FF      25.1           10.8    14.3
  functional      SS      47.4           54.0    -6.6
                  TT      37.0           36.6     0.4
                  FF      22.1           21.1     1.0

Same-leaf figures are from the 1.0 database of the same build, since the
worst same-leaf hop of the ECO database is one of the ECO's own flops,
which the tree stage never saw. The worst port path at SS is ``scan_in[7]``
into the first flop of chain 7, as in r02 and r04, and at FF
``snp_in_flit`` into ``capture_entry_q``. The flow's repair sees both
corners in one session, which reads the FF corner up to 2.6 ps better than a
session of its own on one XNOR path, so that much comes on top at FF.

The margins were set from this table: 10 ps for functional paths and
same-leaf hops (gap at most 4.9, 7.5 with the two-corner reading), 14 ps
for cross-leaf hops (at most 5.5), and 25 ps for port paths (14.3 at FF,
17.6 at SS, and at least 18 ps by the plan). The flow holds one margin, so
the classes above 10 ps get theirs as extra hold uncertainty on the
capturing clock pin, in the flow's constraints only. A margin by corner was
not set, since the repair takes one margin for both of its corners, so each
class takes its largest gap.

The run
-------

The stages ran one after another in ``/work/main`` at 8 threads as the
commits came in: synthesis to placement at the fold (11 min), the tree at
c7ef36b (6 min), global and detailed routing (38 min, peak 25.4 GB) and the
final stage (10 min), then ``make signoff`` at e1e33ed (22 min). The first
detailed route was stopped by hand a few minutes in, because it and the 1.1
rebuild's ECO route would not fit in memory together, and was started again
once the other had ended.

Chains, tree stage::

  Scan reorder chain 0: 1416 flops, leaves  72 ->  72, cross-leaf hops  500 ->  71, ...
  Scan reorder chain 4:  960 flops, leaves  52 ->  49, cross-leaf hops  339 ->  48, ...
  Scan reorder chain 9:   45 flops, leaves   4 ->   4, cross-leaf hops    9 ->   3, ...
  Scan reorder: cross-leaf hops 3310 -> 481, wire 19686.8 -> 18852.6 um
  Hold margins: 8936 same-leaf, 481 cross-leaf and 10 port scan hops, 237 port data endpoints;
    margin 10 ps, cross-leaf 14 ps, ports 25 ps
  [INFO RSZ-0032] Inserted 644 hold buffers.
  After repair (slow): setup WNS 37.9 ps, TNS 0.0 ps, hold WNS 33.9 ps
  After repair (fast): setup WNS 247.4 ps, TNS 0.0 ps, hold WNS 9.8 ps

Global route inserted 24 more hold buffers with no overflow (16.5% of the
resources), setup +24.0 ps at SS. Detailed routing ended with 0
violations.

Sign-off (``signoff run signoff/merano_snp.toml``)::

  SIGNOFF FAIL merano_snp (not signed off): 28 passed; failed: record;
    not applicable: frozen, antenna, rebuilt, levels, faults
  FAIL  record  15 of 20 items passed
        fail cell_area_um2: 8866.4, recorded as 9479.7 (within 190)
        fail setup_slack_ns: 0.004572, recorded as 0.047122 (within 0.0235)

The record rows were 1.1's, so the run that declares 1.2 records its own.
The crossings check passed with the samplers' entry in the main
configuration. The own checks passed, the chain check on the tree stage's
and the final database, its five bad copies each failing their rule, and
the hold-buffer count::

  chains_leaf_once PASS cross-leaf hops 0:71 1:70 2:72 3:71 4:48 5:48 6:48 7:35 8:15 9:3 [6_final.odb]
  chains_balance   PASS lengths u_icg_north.u_icg 960/961/961 [6_final.odb]
  scan_shift       PASS 10 chains, 9427 flops [6_final.v]
  RESULT hold_buffers PASS 668 hold buffers of 63161 cells

.. image:: ../doc/images/routed_r08.png
   :alt: r08's routed layout, written by make final-image

Against 1.1
-----------

1.1 is r07's ECO sign-off and the rebuild above; 1.2 is r08's sign-off.

=============================== ==================== ====================
figure                          1.1                  1.2 (r08)
=============================== ==================== ====================
hold buffers                    8,912                668
- SI, same leaf                 4,873                92
- SI, cross leaf                3,490                105
- SI, from a port               2                    6
- D                             79                   80
- logic input                   468                  385
cells                           71,822               63,161
cells besides hold buffers      62,910               62,493
cell area                       9,479.7 um2          8,866.4 um2
power, workload                 53.90 mW             53.53 mW
- SRAMs                         34.36 mW             34.36 mW
- clock network                 4.69 mW              4.66 mW
- sequential                    8.98 mW              9.04 mW
- combinational                 5.87 mW              5.47 mW
- leakage (of the total)        1.148 mW             1.142 mW
setup, func, SS                 +48.0 ps             +4.6 ps
setup, shift, SS                +532.5 ps            +650.7 ps
hold, SS / TT / FF              +24.8 / +19.1 /      +27.0 / +14.9 /
                                +10.8 ps             +5.9 ps
clk_ic insertion, SS            260.9 ps             292.7 ps
clk_ic skew, SS                 57.5 ps              61.7 ps
wire length                     438,592 um           431,756 um
SLVT share                      7.8%                 8.5%
make signoff, 8 threads         2 h 3 min (r07)      87 min of stages
=============================== ==================== ====================

Hold is the same in both modes at each corner. Logic and clock together
(all but the SRAMs) drop from 19.54 to 19.17 mW, 1.9%, most of it in the
combinational group that holds the buffers. The power run does not report
the removed buffers' own share, so the saving is not split further.

Hold by class on r08 (tree estimate without the extra margins, and routed
with the flow's SPEF under the sign-off modes, ps)::

  class           corner  tree estimate  routed  gap
  same-leaf hop   SS/TT/FF  39.2 / 22.6 / 14.2   38.0 / 20.8 / 11.8   1.2 / 1.8 / 2.4
  cross-leaf hop  SS/TT/FF  37.9 / 22.1 / 14.0   35.6 / 20.1 / 11.7   2.3 / 2.0 / 2.3
  port paths      SS/TT/FF  52.5 / 33.7 / 25.1   27.0 / 14.9 /  9.1   25.5 / 18.8 / 16.0
  functional      SS/TT/FF  37.8 / 20.4 /  9.8   37.8 / 18.1 /  5.9   0.0 / 2.3 / 3.9

The port paths' gap at SS grew to 25.5 ps, but at SS they start far above
the margin, and the binding corner, FF, kept 9.1 ps. The functional class
binds at FF with 5.9 ps (``u_bank1.read_state_q[1]/D``).

Setup by class
--------------

Setup at SS stays above 0 (limit met), but five classes lost more than
10 ps against 1.0's r04 table (``make worst-paths``; the 1.1 ECO moved
setup by 0.1 ps)::

  class                  1.1     1.2    worst path in 1.2
  SRAM read into C1      221.7   206.1  u_bank3.u_sram0 rd_out[38] -> c1_data_q[53]
  C2 compare             217.8   199.5  late_match_q[0] -> result_state[0]
  C2 ECC and merge        49.6    36.7  u_bank0.c1_lane_q[1] -> write_data_q[31]
  ports, SNP in          227.6   176.7  snp_in_flitv -> u_sched.north_enable
  ports, RSP in           47.1     4.6  rsp_in_flitv -> u_resp.capture_flit_q[40]

- The clk_ic tree came out taller. Bank 3's flops arrived at 296.7 ps
  after the tree, against 257 to 265 ps for the other banks, and the
  balance step padded the other regions up to it, so insertion at SS rose
  from 260.9 to 292.7 ps. Bank flops now launch 25 to 27 ps later and
  capture 21 ps later, and input ports, whose budgets count from the mean
  arrival, launch 24 ps later with their capture flops about as much later.
- On the routed database the six regions' mean arrivals at SS spread over
  24.4 ps (257.8 to 282.2 ps, clock trunk report), against 6.8 ps in r04,
  wider than the 10 ps that the balance step aims for with its placement
  estimate.
- The bank classes lose the rest in logic and wires of a new synthesis and
  placement: C2 compare 658 + 120 ps against 719 + 86, C2 ECC and merge
  769 + 152 against 852 + 85.
- RSP in loses it in one buffer. Placement repair gave ``rsp_in_flitv``'s
  fan-out to the flit enables a BUFx2 (``place7867``) with 35 loads at
  181 ps of slew, where 1.1 had a BUFx5, and its wires grew from 19 to
  54 ps. Both releases have two hold buffers on this path (57 ps in 1.2),
  from the 25 ps port margin.
- SNP in's worst path was an output in 1.1 and is now ``snp_in_flitv``
  into the north gate's enable, 176.7 ps above the limit.

A taller tree costs every port-bounded path, so the tree's balance step is
the place to win this back in a later run.

Not checked
-----------

- Sign-off's own per-class hold figures were not split by class; the
  routed columns use the flow's SPEF, which gave the same worst figures as
  sign-off's parasitics at each corner here (SS 27.0, TT 14.9, FF 5.9).
- The ECO stage had nothing to fix and did not run.
- Views were not built from r08's database; the release run builds them.
