r10: release 1.2 timed at 1.000 ns
==================================

Release 2.0 is a 1 GHz speed grade of the same block. Before any change we
timed release 1.2's databases of run r08 (commit 3ab08ea) at a clk_ic period
of 1.000 ns in ``func``, with ``CLK_IC_PERIOD_PS=1000`` and
``scripts/worst_paths.py``: the routed database with sign-off's parasitics at
SS, TT and FF, one corner per session, and the placed, tree and
global-route databases with the flow's own estimates at SS. Nothing was
implemented in this run. Every RTL and flow change of release 2.0 names a
line of these tables as its reason.

Routed database at 1.000 ns
---------------------------

Setup at SS in ``func`` by class of the worst-path table. Failing endpoints
and total negative slack are counted per class, each endpoint once::

  class                       slack (ps)  failing  TNS (ps)
  SRAM read into C1               +30.1        0         0
  C2 compare                      +23.5        0         0
  C2 ECC and merge               -139.3      444   -17,529
  replay CAM and allocation      +260.4        0         0
  regional gate enables          +502.9        0         0
  bank feedback to S1             -44.4       58      -874
  ports, SNP in                    +0.7        0         0
  ports, RSP out                  +54.1        0         0
  ports, update                   -13.3       10      -110
  ports, SNP out                   -3.1        1        -3
  ports, RSP in                  -171.4       49    -3,933
  ports, AHB                     +2227.1       0         0
  bounded crossings              +474.7        0         0
  all endpoints                               561   -22,449

The class "bank feedback to S1" (from a bank register into the
scheduler, the update ingress, the snoop ingress or the queue) was added to
the table after a first reading left 58 failing endpoints outside the
classes; one endpoint falls in two classes. At TT only RSP in fails
(-22.3 ps, 16 endpoints), because the outside budget of 640 ps does not
shrink with the cells, and at FF nothing fails. Hold does not depend on the
period and stays at +27.0, +14.9 and +5.9 ps at SS, TT and FF.

The worst path of each failing or short class (delays in ps, clock arrivals
at the register clock pins)::

  class             launch              logic            wires  largest cells                     capture
  C2 ECC and merge  291 + 131 (SDFHx1)  15 cells, 852    85     BUFx3 97, OA211x2 85, AND5x1 74   244
  RSP in            923 (input)         7 cells, 381     54     BUFx2 118, BUFx5 77, BUFx4 47     237
  update            813 (input)         7 cells, 336     55     BUFx5 76, AND2x2 70, BUFx2 44     242
  SNP out           276 + 103 (reset)   5 cells, 201     31     BUFx5 55, BUFx3 49, BUFx3 43      output
  SNP in            753 (input)         8 cells, 389     49     INVx1 79, AND5x1 66, AND4x1 62    242
  SRAM read into C1 259 + 240 (macro)   13 cells, 641    12     INVx1 77, NAND2x1 71, XOR2x2 68   226
  C2 compare        289 + 98 (SDFHx1)   12 cells, 719    86     OR4x1 93, BUFx2 93, BUFx3 77      245
  bank feedback     285 + 127 (SDFHx1)  15 cells, 791    27     OA21x2 123, BUFx3 88, OAI21x1 81  238

- C2 ECC and merge runs from ``u_bank0.c1_lane_q[1]`` to
  ``u_bank0.write_data_q[31]``: the named lane's select, the late forward
  mux and the merge of the corrected row into the write data, fifteen cells
  deep.
- RSP in runs from ``rsp_in_flitv`` into the enables of
  ``u_resp.capture_flit_q``. The valid fans out to 56 flit enables, and
  placement repair left a BUFx2 (``place7867``) driving 35 of them at
  181 ps of slew.
- Update runs from ``upd_valid`` into the enables of
  ``u_upd_ingress.capture_entry_q``, the same pattern on a smaller scale.
- SNP out runs from the reset synchronizer's output through five buffers
  of the reset net into the AND that gates ``snp_out_flitv``. RSP out,
  whose gate is on the same net, keeps +54.1 ps.
- SNP in runs from ``snp_in_flitv`` to ``u_sched.north_enable``.
- SRAM read into C1 keeps +30.1 ps, short of the +40 ps that the grade's
  SRAM paths must keep on an estimated macro view.
- Bank feedback runs from ``u_bank3.write_valid_q[0]`` (its QN with a
  fan-out of nine) through the scrub qualifier and S1's issue logic into
  ``u_sched.pending[9]``, launched 47 ps later than it is captured, since
  bank 3's clock arrives that much after the north region's.

Setup by stage and class
------------------------

Setup at SS in ``func`` by class at placement (ideal clocks, placement
estimate), after the tree (placement estimate), at global route (its
estimate) and at sign-off (extracted), at both periods::

                       1.000 ns                          1.176 ns
  class                place   tree  groute  sign-off    place   tree  groute  sign-off
  SRAM read into C1    +13.4  +21.5   +12.4    +30.1    +189.4 +197.5  +188.4   +206.1
  C2 compare           +69.6  +61.5   +26.4    +23.5    +245.6 +237.5  +202.4   +199.5
  C2 ECC and merge     -85.6 -101.6  -133.8   -139.3     +90.4  +74.4   +42.2    +36.7
  ports, SNP in        -10.6  -46.5   -36.1     +0.7    +165.4 +129.5  +139.9   +176.7
  ports, RSP out       +45.2  +42.4   +10.7    +54.1    +221.2 +218.4  +186.7   +230.1
  ports, update        -22.2  -25.0   -38.0    -13.3    +153.8 +151.0  +138.0   +162.7
  ports, SNP out       -30.2  -27.7   -43.1     -3.1    +145.8 +148.3  +132.9   +172.9
  ports, RSP in        -75.8 -168.7  -180.8   -171.4    +100.2   +7.3    -4.8     +4.6
  failing endpoints       96    305     641      561         0      0       4        0

Read one corner at a time with sign-off's constraints, global route is
pessimistic for the port classes (the estimate of the routed clock tree is
later than the routed tree) and optimistic by 2.9 ps for C2 compare and
5.5 ps for C2 ECC and merge at 1.000 ns.

The flow's own figures for r08 at 1.176 ns tell another story: +95.5 ps
after placement, +24.0 ps at global route and +36.7 ps in its final report,
against sign-off's +4.6 ps. The 19 ps "loss from global route to sign-off"
in the plan is this gap. It comes from the hold margins by class of release
1.2. ``flow/hold_margins.tcl`` put a hold uncertainty on 715 capture clock
pins (the port classes and the scan hops between leaves), and a pin's
uncertainty replaces its clock's for setup too, so the flow timed those
endpoints with no setup uncertainty. On r08's final database, in the flow's
own session, ``rsp_in_flitv`` to ``u_resp.capture_flit_q[40]`` reads
+42.2 ps with no uncertainty line; with ``set_clock_uncertainty -setup 35``
on that one pin it reads 35 ps less, as sign-off does. The flow's repairs
therefore did not see the RSP in class as critical, which most likely
explains its fall from about +47 ps in release 1.1 to +4.6 ps in 1.2 and
the small buffer left driving 35 enables.

Clock regions
-------------

The balance step compares the regions' mean flop arrivals by placement
estimate. Its last estimate in r08 and the own clock report on the routed
database at SS::

  region    estimate  routed   gap    gap less the mean gap
  bank 0    294.6     276.4   -18.2     +7.0
  bank 1    300.8     282.2   -18.6     +6.6
  bank 2    292.7     269.6   -23.1     +2.1
  bank 3    296.7     257.8   -38.9    -13.7
  north     294.3     268.3   -26.0     -0.8
  ungated   289.8     263.1   -26.7     -1.5

Bank 3, the latest region by estimate and the one every other region was
padded up to, came out the earliest after routing, 24.4 ps from bank 1.

What follows
------------

- Flow: each pin that takes a hold margin also takes its clock's setup
  uncertainty again (FLW 943 and 944 stop the stage where that can't be
  done); the setup repair margin goes from 0 to 10 ps, above the largest
  class gap of 5.5 ps; the balance step adds the last column above to each
  region's estimate and sizes each region's last pad buffer; the own clock
  report judges the regions' spread (limit 10 ps; r08 fails it at 24.4 ps).
- RTL, cycle for cycle at the ports: the C2 ECC and merge path, the flit
  enables behind ``rsp_in_flitv`` and ``upd_valid``, ``snp_in_flitv`` to
  the north gate enable, and the reset gating of the valid, credit and
  ready outputs, which must leave the reset net's buffers. SRAM read into
  C1 and C2 compare need margin too.

Not run: the shift mode at 1.000 ns (its clocks stay at 10 ns in both
grades), and hold by class, which does not depend on the period.
