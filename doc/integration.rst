Merano-SNP integration notes
============================

The interconnect carries two Merano-SNP instances, one in front of each
collapsible cluster, in its always-on domain. Every snoop for a cluster
enters its instance on SNP in, and every response from that cluster leaves on
RSP out. The block answers what its shadow of the L2 tags allows and forwards
the rest to the cluster's snoop port once the cluster is awake. It stays
correct only if the interconnect, the cluster and the power controller keep
the rules below.

Figures in these notes come from run r08, the first implementation of
release 1.2, and each one names its source, except in the section Speed
grades, which gives run r18's figures of release 2.3's database. Release 1.2 has the logic of
release 1.1, with the power-on change of the wake unit in the RTL, laid out
again with far fewer hold buffers. Its pins, outline and ports are those of
1.1. Release 1.1's figures are in its run records (runs r04 and r06).
Run r09 built the release commit again from a fresh clone with the same
figures, and its views give the model figures below.

Instances and node IDs
----------------------

Each instance answers with ``CLUSTER_NID`` as SrcID and sends its replayed
invalidations with SrcID ``PROXY_NID``. Both are parameters fixed at
synthesis, as is ``REPLAY_DEPTH``, and the hand-off views are built with the
defaults: 7'h20, 7'h21 and a replay depth of 16, usable 11 (interface
specification, section Replay queue). A cluster with other node IDs needs a
separate build with the parameters set.

- ``PROXY_NID`` must differ from the node ID of every home node that snoops
  the cluster, because the block absorbs each RSP-in response whose TgtID is
  ``PROXY_NID``. It never reaches the crossbar.
- All snoops to a cluster must pass through its instance, whether the cluster
  is up or down, to keep the shadow exact and the order per line.

Interconnect
------------

The shadow stays exact only if the interconnect reports on the update port:

- every fill, upgrade and eviction of the running cluster
- every invalidation or downgrade of a line in the cluster that a snoop
  forwarded by the block causes (op downgrade or eviction)

Each report must be accepted in a cycle before the flit of any snoop that
the interconnect sends for a later request to that line. Completing the report
before the later request completes is not enough, because a snoop sees only
updates accepted at least one cycle before its flit arrives.

The shadow tag holds PA[39:16] and no NS bit, and the update port carries no
NS bit either. One physical line cached under both security states would
share one way, and a clear for one copy would remove the other. The system
must not let the cluster cache one line under both states. ``upd_data`` must
stay stable while ``upd_valid`` is high and ``upd_ready`` low, and
``upd_ready`` may be low in any cycle. The encoding is given in the interface
specification, section Update.

The crossbar links (SNP in and RSP out) are credited and reset with
``rst_ic_n``, and the crossbar must drop its credits for the block whenever
that reset is asserted. The block grants up to four SNP-in credits and
grants none until its store has been initialized, 256 cycles after the reset
ends. Responses that the block gives and responses passed from the cluster
reach RSP out in no fixed order against each other.

Cluster snoop port
------------------

- The cluster links (SNP out and RSP in) live for one link session, which is
  one four-phase cycle of the wake handshake. Each session starts with zero
  credits on both links, and both ends drop every credit when it ends. The
  cluster grants SNP-out credits only while ``wake_ack`` is high, and the
  block grants RSP-in credits only while it sees ``wake_ack`` high.
- A session can outlast ``rst_ic_n``. The cluster keeps the RSP-in credits
  that it holds, and the block grants it no more than its four places less
  those. A session requested before the reset and granted after it carries
  no snoop, and may get fewer RSP-in credits or none (interface
  specification, section Wake handshake).
- The snoop port must answer every snoop it has accepted before the power
  controller lowers ``wake_ack``.
- A SnpMakeInvalid with SrcID ``PROXY_NID`` is answered on RSP in with TgtID
  ``PROXY_NID``, like any other snoop.
- A dirty line is returned on the cluster's data channel. The block does not
  see that channel and does not wait for it.
- While the cluster's snoop port is unpowered, ``rsp_in_flitv``,
  ``rsp_in_flit`` and ``snp_out_lcrdv`` must be isolated to 0. The block
  takes ``rsp_in_flitv`` on every edge, so a floating or high clamp passes
  invented responses to RSP out, and one that looks like an answer to an own
  invalidation lets ``wake_drained`` rise early.

Power controller
----------------

The handshake is strictly four-phase on ``clk_aon``. The controller raises
``wake_ack`` only in answer to ``wake_req``, once the cluster's snoop port is
live and a new link session has started. It keeps ``wake_ack`` high while
``wake_req`` is high, and lowers it only after the snoop port has answered
every snoop it accepted and the session has ended.

Every wake, requested or not, shows on ``cluster_live``, which must be high
before the cores run and may fall only after they have stopped. The block
reads it to decide whether a SharedClean hit may be answered here. After a
wake from a collapsed state with the L2 retained, the cores are released only
once ``wake_drained`` is high. A cold start, in which the L2 starts empty,
does not wait for it. After lowering ``cluster_live`` the controller must see
``wake_drained`` low before it raises ``cluster_live`` again.

``wake_req`` and ``wake_drained`` are driven by clk_aon flops and must be
synchronized by the controller. ``wake_ack`` and ``cluster_live`` are
synchronized inside the block and must be glitch-free levels.

Software
--------

Filtering is on only after ``CTRL.FILTER_EN`` has been written from 0 to 1
since the latest reset of the hclk and clk_ic domains. Every release of
``rst_ic_n``, the one at power-on included, sets ``STATUS.SHADOW_LOST``, so
boot software clears it once the cluster's L2 has been initialized, and then
writes 1 to ``CTRL.FILTER_EN``. ``STATUS.FILTER_ON`` shows when filtering has
started. A write of 1 clears ``SHADOW_LOST`` only as the interface
specification, section Resets, subsection Clearing SHADOW_LOST, describes.

A reset of ``rst_ic_n`` alone loses the shadow and the logged invalidations
while the cluster's L2 keeps its lines. ``STATUS.SHADOW_LOST`` is then set,
``wake_drained`` is held low, and a write of 1 to ``FILTER_EN`` writes 0.
To recover, software must:

1. clean and invalidate the cluster's L2
2. clear ``STATUS.SHADOW_LOST`` by that procedure and read it back as 0
3. write ``CTRL.FILTER_EN`` to 0, then to 1

Until step 3, every snoop is forwarded to the cluster, which keeps the
system correct at the cost of wakes. The registers are listed in the
interface specification, section Registers.

Speed grades
------------

From release 2.0 one database serves two speed grades of ``clk_ic``. The
function is the same at both, cycle for cycle at the ports, as are the pins,
outline and abstract, so the top takes either grade from the same macro and
chooses it by its own clock and constraints.

=========================== ============================ ============================
                            850 MHz grade                1 GHz grade
=========================== ============================ ============================
``clk_ic`` period, ``func`` 1,176 ps                     1,000 ps
crossing bound              1,176 ps                     1,000 ps
SDC views                   ``merano_snp_func.sdc``,     ``merano_snp_1g_func.sdc``,
                            ``merano_snp_shift.sdc``     ``merano_snp_1g_shift.sdc``
sign-off configuration      ``merano_snp``               ``merano_snp_1g``
=========================== ============================ ============================

The outside budgets of the ports are absolute and the same at both grades,
so the block keeps less of the cycle at 1 GHz:

========================= ============ ================= ===============
group                     outside (ps) inside, 850 MHz   inside, 1 GHz
========================= ============ ================= ===============
SNP in, RSP out           470          671               495
update                    530          611               435
SNP out, RSP in           640          501               325
scan, chains 0 to 7       a fifth      905.8 (235.2 out) 765 (200 out)
========================= ============ ================= ===============

AHB, the scan chains of ``hclk`` and ``clk_aon`` and the ``shift`` mode are
the same at both grades. The grade's figures, from run r18 (release 2.3),
are in this section. The rest of these notes gives release 1.2's unless it says
otherwise.

================================= ============================ ============================
figure, run r18                   850 MHz grade                1 GHz grade
================================= ============================ ============================
setup at SS, ``func``             +214.5 ps                    +38.5 ps
setup at SS, ``shift``            +579.5 ps                    +403.5 ps
hold at SS, TT, FF                +25.6, +14.4, +4.4 ps        the same
power, sign-off workload          52.49 mW                     56.26 mW
power split (see below)           34.44, 4.58, 9.03, 4.44 mW   36.02, 5.17, 10.16, 4.90 mW
static IR drop, worst rail        0.59% (4.2 mV)               0.68% (4.8 mV)
clk_ic insertion, SS (own report) 287.4 ps                     the same
skew, SS (own report)             59.9 ps                      the same
regions' mean arrivals, SS        within 1.1 ps                the same
================================= ============================ ============================

The power split gives the SRAMs, the clock tree, the other sequential
cells and the combinational cells, in that order. The workload is the same
number of transfers at each grade, so the 1 GHz
figure is the higher power of a shorter run. The IR figures assume each
SRAM at 2.5 mW, as the specification's limits set, and the top's own drop
to the M9 pins adds to them. Both grades are signed off in release 2.3
(run r18, a fresh build of commit 52c799e). Release 2.0's 1 GHz grade was open on one bound of the
testbench, counted in clk_ic cycles across a wait fixed in clk_aon edges
(below); from 2.1 the testbench counts that wait in each clock's edges,
and the block's cycles did not change. The figures in the table are run
r18's.

- The wait from ``wake_ack`` to the first SNP-out flit of a session is fixed
  in edges of each clock (interface specification, section Wake handshake):
  the grant at the third ``clk_aon`` edge, and ``snp_out_flitv`` at the
  tenth or eleventh clk_ic edge after it. From a ``wake_ack`` driven at a
  ``clk_aon`` edge that is at most 169.2 ns (143.9 clk_ic cycles) at 850 MHz
  and 167.3 ns (167.3 cycles) at 1 GHz. A cluster or power controller that bounds it in clk_ic
  cycles must allow for the longer count at 1 GHz.
- Every SRAM figure at either grade rests on the macro's typical-only
  Liberty view and is an estimate. The 1 GHz grade keeps its SRAM read
  paths at least 40 ps inside the cycle at SS for that reason.
- Hold inside the block is at least +9.4 ps at FF at sign-off (run r18,
  both grades), and from an input port at least +4.4 ps
  (``snp_in_flit[34]``, with the port's minimum input delay of 0). Timed
  flat at a top, hold inside a block has read 4 to 6 ps worse than alone
  (the sign-off tool's closing notes, section asap7 at 20,000 cells and
  more), which the inner margin covers. The port margin counts from the
  mean clock arrival at the port registers (section Port timing).
- A few clock cells at the top of each clk_ic region are LVT or RVT in
  place of SLVT, chosen on the routed database to balance the regions
  (trunk report, section Regions); the views carry the result.
- The valid, credit and ready outputs are gated by five copies of the
  ``rst_ic_n`` synchronizer, one per port group, so they fall at once when
  ``rst_ic_n`` asserts, as before.

Clocks
------

The three clocks are asynchronous to each other, and the block has no path
that needs them related. Every crossing inside it is a synchronizer or a
held value qualified by one.

=========== =========== ======================= ========================
clock       period      setup uncertainty       hold uncertainty
=========== =========== ======================= ========================
``clk_ic``  1,176 ps    35 ps                   8 ps
``hclk``    5,000 ps    150 ps                  8 ps
``clk_aon`` 52,083 ps   150 ps                  8 ps
=========== =========== ======================= ========================

``clk_ic`` enters at the middle of the north edge and reaches its flops and
SRAMs through one trunk and five regional clock gates. The top sees its
insertion at the pin, which the clock trunk report gives in its section
Measured arrivals for run r08, with no derate:

====== ====================== ======================= ====================
corner earliest sink (ps)     mean flop arrival (ps)  latest sink (ps)
====== ====================== ======================= ====================
SS     231.0 (an SRAM)        257.8 to 282.2          292.7
TT     178.8 (a flop)         198.4 to 220.3          229.8
FF     148.3 (an SRAM)        166.3 to 187.2          196.3
====== ====================== ======================= ====================

The middle column is the range of the six regions' means. With sign-off's
5% OCV the mean register arrival is 263.2 ps at SS, 203.6 ps at TT and
171.6 ps at FF (r08 sign-off). Each Liberty view carries the block's
earliest and latest arrival as its ``min_clock_tree_path`` and
``max_clock_tree_path``.

The port budgets below count from the mean arrival at the block's own
registers. The top should therefore balance ``clk_ic`` to this pin as a sink
whose insertion is that mean, so that the registers on both sides of a port
see the same edge. ``hclk`` clocks the 163 flops of scan chain 8 and
``clk_aon`` the 45 of chain 9 (36 in release 1.0), besides their reset
synchronizers, with a mean register arrival of 78.2 ps and 56.6 ps at SS
(r08 sign-off).

Resets
------

``rst_ic_n``, ``hresetn`` and ``rst_aon_n`` are active low. Each is asserted
asynchronously and released through a reset synchronizer in its own clock
domain, whose logic acts from the third edge of that clock after the release.
Each clock must run for at least four of its edges while its reset is
asserted, at power-on as at any other time, and keep running after the
release, ``clk_ic`` for at least six ``clk_aon`` periods after the release of
``rst_ic_n``.

At power-on all three are asserted together. Their releases need no order,
because every port refuses transfers until the logic behind it runs, and the
interface specification, section Resets, defines what each reset alone does
at any later time. In short:

============= ===============================================================
reset alone   effect seen at the top
============= ===============================================================
``rst_ic_n``  The shadow, queue, counters and log are lost. Credits and
              ``upd_ready`` return 256 cycles after the release.
              ``SHADOW_LOST`` is set and filtering stays off until software
              recovers as above. A cluster session open at the reset keeps
              the RSP-in credits that the cluster holds, and from the end of
              initialization the block grants at most the rest of its four
              places, so that the cluster can answer what it owes and the
              power controller can end the session. Later snoops go out in
              a new session.
``hresetn``   The registers are cleared, so filtering turns off. An AHB
              transfer in progress is dropped. Counters are kept.
``rst_aon_n`` The handshake restarts with ``wake_req`` and ``wake_drained``
              low, and ``SHADOW_LOST`` is set. Filtering that is on stays on.
============= ===============================================================

No port accepts a transfer while the logic behind it is in reset or
initializing. Each reset pin is timed only to its synchronizers, within one
``clk_ic`` period, and has no timing arc in the Liberty views.

Power-on
~~~~~~~~

From release 1.1 the block recognizes power-on in clk_aon, from the three
reset pins sampled there, and only power-on returns LOSS_SEQ to its start
(interface specification, section Resets, subsection Power-on). The system
must keep these rules:

- At power-on, hold ``rst_ic_n``, ``hresetn`` and ``rst_aon_n`` low together
  for at least 5 ``clk_aon`` periods (260.4 ns at 19.2 MHz) during which
  ``clk_aon`` runs, and keep ``clk_aon`` running for two periods after the
  first of them is released. ``clk_aon`` may start late, as long as those
  5 running periods lie inside the overlap. LOSS_SEQ then reads Gray 0001.
- Outside power-on, never hold the three low together for 153.7 ns or more.
  Two overlaps joined by a release shorter than one ``clk_aon`` period plus
  1 ns, or by a stop of ``clk_aon``, count as one. A shorter overlap is never
  taken for power-on: LOSS_SEQ keeps its count, apart from the step after
  ``rst_aon_n`` and one for a loss on ``rst_ic_n``, and ``SHADOW_LOST`` is
  set. An overlap between 153.7 ns and the minimum width may or may not be
  taken for power-on, so the system gives one only at a power-on that also
  restarts the software that reads LOSS_SEQ.
- A scan shift leaves arbitrary values in LOSS_SEQ and the power-on filter,
  so the block needs a power-on after scan test.
- After a power-on, software waits for ``STATUS.CLEAR_BUSY`` to read 0
  before it reads LOSS_SEQ for a clear.

Release 1.0 took any overlap of the three resets, however short, for
power-on. An integration that met the 1.0 notes and asserts the three
together for less than 5 running ``clk_aon`` periods at power-on must
lengthen that overlap for release 1.1.

Port timing
-----------

Every data port is registered next to its pin. Each budget below is the
outside delay that the block allows, counted from the mean clock arrival at
its port registers, with a minimum of 0 on every port. The requirements give
the outside delays of the wide interfaces and AHB-Lite, and the block keeps
the rest of the cycle less the setup uncertainty, as the plan, section
Budgets, derives. The SDC states every budget in the section of its
interface.

========================= ======================================== ========== ============ =============
group                     ports                                    clock      outside (ps) inside (ps)
========================= ======================================== ========== ============ =============
SNP in                    ``snp_in_flitv``, ``snp_in_flit``,       clk_ic     470          671
                          ``snp_in_lcrdv``
RSP out                   ``rsp_out_flitv``, ``rsp_out_flit``,     clk_ic     470          671
                          ``rsp_out_lcrdv``
update                    ``upd_valid``, ``upd_ready``,            clk_ic     530          611
                          ``upd_data``
SNP out                   ``snp_out_flitv``, ``snp_out_flit``,     clk_ic     640          501
                          ``snp_out_lcrdv``
RSP in                    ``rsp_in_flitv``, ``rsp_in_flit``,       clk_ic     640          501
                          ``rsp_in_lcrdv``
AHB                       ``hsel`` to ``hresp``                    hclk       2,000        2,850
scan, chains 0 to 7       ``scan_in[7:0]``, ``scan_out[7:0]``      clk_ic     235.2        905.8
scan, chain 8             ``scan_in[8]``, ``scan_out[8]``          hclk       1,000        3,850
scan, chain 9             ``scan_in[9]``, ``scan_out[9]``          clk_aon    10,416.6     41,516.4
========================= ======================================== ========== ============ =============

- The scan ports carry no function in this mode, but the stitched chains
  start and end real paths at them, so each gets a fifth of its chain's
  clock period.
- ``wake_ack`` and ``cluster_live`` have no clock. Each is bounded by
  ``set_max_delay`` of one ``clk_ic`` period (1,176 ps) from the pin to its
  synchronizers, with no hold check. ``wake_req`` and ``wake_drained`` are
  bounded the same way from their registers to the pins.
- Every input is driven by a BUFx2_ASAP7_75t_R and every output sees 4 fF,
  the boundary of the specification's limits.

Sign-off timed every budget at SS, TT and FF in run r08, with 5% OCV, and
met them all. The tightest is RSP in, from ``rsp_in_flitv`` to the flit
capture register ``u_resp.capture_flit_q[40]``, with 4.6 ps of setup slack
at SS.

Scan
----

In ``shift`` mode ``scan_en`` is high, every clock gate is forced open, and
each clock shifts at 100 MHz on its own pin. The ten chains stay inside one
clock and one clock region each, so no chain needs a lockup latch. Lengths
are those of the scan shift simulation of the r18 final netlist.

========= ========== ================ ============= =====================================
chain     clock      region           flops         ports
========= ========== ================ ============= =====================================
0 to 3    clk_ic     bank 0 to bank 3 1,417 each    ``scan_in[3:0]``, ``scan_out[3:0]``
4, 5, 6   clk_ic     north            962, 962, 963 ``scan_in[6:4]``, ``scan_out[6:4]``
7         clk_ic     ungated branch   676           ``scan_in[7]``, ``scan_out[7]``
8         hclk       registers        198           ``scan_in[8]``, ``scan_out[8]``
9         clk_aon    wake             45 (1.0: 36)  ``scan_in[9]``, ``scan_out[9]``
========= ========== ================ ============= =====================================

Every flop is on a chain except the 18 of the nine reset synchronizers: six
copies for ``rst_ic_n``, one each for ``hresetn`` and ``rst_aon_n``, and the
``clk_aon`` copy of ``rst_ic_n``. The power-on samplers and filter are scan
flops on chain 9.

- In ``shift`` every clocked port, scan ports included, has 2,000 ps of the
  10 ns period on each side, counted as in functional mode. The crossings
  keep their 1,176 ps bound.
- ``scan_en`` is a mode pin. Sign-off holds it at 1 in ``shift`` and at 0
  in ``func`` and times no path from it, so the top must change it only while
  all three clocks are stopped, at least one shift period before the next
  edge.
- Every output toggles with the chain data while shifting, ``wake_req`` and
  ``wake_drained`` included, so the crossbar, the cluster port and the power
  controller must ignore the block in ``shift``.
- Every scan port has a buffer of its own beside its pin, placed when the
  chains are stitched. No chain ends on a register that drives a functional
  output. ``scan_out[9]`` leaves from the second stage of the ``rst_aon_n``
  power-on sampler (``u_wake_aon.u_aon_sample.q``) through its buffer, so a
  load on the scan output moves no functional port's timing (r08 final
  database).

Floorplan at the top
--------------------

The block is a 276.983 by 140.652 um rectangle (CLASS BLOCK), with its long
side north. Its core is inset by 2.16 um on every side.

Pins
~~~~

All signal pins are on the north and west edges, in the order of the
pin-order file, which does not change after the first floorplan. North pins
are on M5 and west pins on M4, each a 0.024 um by 0.192 um rectangle at the
die edge on the layer's track.

=========== ===== =========================================================
group       pins  ports, west to east
=========== ===== =========================================================
SNP in      98    ``snp_in_flitv``, ``snp_in_flit[0:95]``, ``snp_in_lcrdv``
RSP out     58    ``rsp_out_flitv``, ``rsp_out_flit[0:55]``, ``rsp_out_lcrdv``
update      50    ``upd_valid``, ``upd_ready``, ``upd_data[0:47]``
clock       1     ``clk_ic``
SNP out     98    ``snp_out_flitv``, ``snp_out_flit[0:95]``, ``snp_out_lcrdv``
RSP in      58    ``rsp_in_flitv``, ``rsp_in_flit[0:55]``, ``rsp_in_lcrdv``
=========== ===== =========================================================

The crossbar side, west of ``clk_ic``, runs from x 7.164 to 136.476 um at a
pitch of 0.631 um. ``clk_ic`` sits at x 138.492 um, the middle of the edge,
and the cluster side runs from x 140.508 to 269.820 um at a pitch of
0.834 um. Positions are pin centres from the block's origin in the abstract
of release 1.1, which release 1.2 keeps. The r08 database has the same
rectangle for every signal pin.

The west edge carries 116 pins from north to south, from y 133.260 down to
90.492 um at a pitch of 0.372 um, in this order: ``hclk``, ``hresetn``, ``hsel``,
``haddr[0:11]``, ``htrans[0:1]``, ``hwrite``, ``hsize[0:2]``,
``hwdata[0:31]``, ``hready``, ``hreadyout``, ``hrdata[0:31]``, ``hresp``,
``wake_req``, ``wake_ack``, ``cluster_live``, ``wake_drained``, ``clk_aon``,
``rst_aon_n``, ``rst_ic_n``, ``scan_en``, ``scan_in[0:9]`` and
``scan_out[0:9]``. Bank 0's west SRAM fills the edge below them.

Supply, keep-outs and routing over the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The supply pins are the block's M9 straps, which are also the feed points of
its IR analysis. They run north to south from y 2.151 to 138.249.

======= ====== ======= ============================ ===========
pin     layer  straps  x of the west edge (um)      width (um)
======= ====== ======= ============================ ===========
``VSS`` M9     13      6.76 + 21.6 k, k = 0 to 12   1.6
``VDD`` M9     13      9.96 + 21.6 k, k = 0 to 12   1.6
======= ====== ======= ============================ ===========

- The top's M9 grid should land on these straps at the same pitch, so that
  every strap is fed.
- The LEF obstructs M1 to M7 over the whole block from y 2.059, so the top
  routes no signal across it on those layers and reaches every pin from
  outside its edge.
- M8 carries the block's horizontal mesh, 13 straps of 1.6 um at a pitch of
  21.6 um, which the LEF gives as obstructions. The top may route over the
  block on M8 between them and on M9 between the supply pins.
- Inside the block, halos of 2.16 um around the SRAMs and soft blockages
  between the bank tiles keep logic out of the gaps. The top needs no
  keep-out of its own beyond the outline.

Power and IR drop
-----------------

Sign-off's power check on the workload run of the testbench (one snoop every
clock and one update every two clocks at 850 MHz) gave 53.5 mW at TT for
run r08, of which 34.4 mW is in the eight SRAMs, 4.7 mW in the clock tree,
9.0 mW in other sequential cells and 5.5 mW in combinational cells.

The static drop from the M9 pins, with each SRAM taken as 2.5 mW as the
specification's limits set, was 0.56% on VDD (3.9 mV of 0.7 V) and 0.49% on
VSS (3.5 mV) in the r08 sign-off, against a limit of 3% per rail. The block's
drop adds to the drop of the top's grid up to the M9 pins, so a top that
holds 3% per rail overall may drop at most 2.44% (17.1 mV) on VDD and 2.51%
(17.5 mV) on VSS to those pins.

Estimates
---------

The SRAMs have a typical-only Liberty view. Figures that rest on it are
estimates:

- the SRAM share of the power (34.4 mW) and so the total
- the SRAM clock pin arrivals, and with them the earliest sink above at SS
  and FF and the ``min_clock_tree_path`` of the Liberty views
- every internal path through an SRAM at SS and FF, which sign-off times with
  a 10% derate on the typical view

No port arc of the Liberty views passes through an SRAM.

Hand-off views
--------------

``make views`` builds the views from a routed database into
``build/views`` and checks them before it ends. None of them is committed.

========================== ============================================================
view                       contents
========================== ============================================================
``merano_snp.gds``         the layout
``merano_snp.lef``         abstract, supply pins as M9 straps, obstructions as above
``merano_snp_SS.lib``      timing model at SS (0.63 V, 100 C), library ``merano_snp_SS``
``merano_snp_TT.lib``      timing model at TT (0.70 V, 25 C), library ``merano_snp_TT``
``merano_snp_FF.lib``      timing model at FF (0.77 V, 0 C), library ``merano_snp_FF``
``merano_snp.v``           final netlist without supply pins or physical-only cells
``merano_snp_SS.spef`` and extracted parasitics, one file per corner with the same RC,
TT and FF                  since the kit has one extraction model
``merano_snp_func.sdc``    constraints for ``func`` and ``shift`` as the block's netlist
and ``_shift.sdc``         reads them
pin-order file             north and west edge order as above
clock trunk report         measured arrivals per region and regional gate
========================== ============================================================

Timing models
~~~~~~~~~~~~~

Each Liberty view is written in a session of its own at its corner, with the
sign-off constraints, from the SPEF of the same database. The data inputs
are driven by the limits' BUFx2 and each output sees 4 fF. The clock pins are
left undriven, because the top drives them from its own tree. The tool's
model leaves out the SDC's timing derates, so every arc is timed again with
the block's 5% OCV and the SRAM derate and written into the model. The top
must therefore not derate the model's arcs again.

- Each setup and hold arc at an input is the worst over the port's paths at
  that corner, counted from the clock edge at the clock pin, for a rising and
  a falling data edge.
- The reset pins carry no arc, since they are timed only to their
  synchronizers.
- Each output has one clock-to-output arc, the latest arrival, in a table
  over its load. A receiver's hold check needs the earliest arrival, which the
  model does not carry. The table below gives it for run r08.

========== ======= ======= =======
group      SS (ps) TT (ps) FF (ps)
========== ======= ======= =======
SNP in     377.3   274.8   217.3
RSP out    323.3   241.0   195.0
update     341.7   252.7   203.8
SNP out    329.2   245.5   198.5
RSP in     364.6   274.6   223.7
AHB        156.0   114.7   91.7
scan       144.9   102.4   78.5
========== ======= ======= =======

Each figure is the earliest arrival at any output of the group, from the
clock edge at the clock pin, with 5% OCV and 4 fF, as the check of the
views times it (``scripts/views/port_timing.tcl``), here from the inputs of
r08's sign-off. The credit and ready outputs (``snp_in_lcrdv``,
``rsp_in_lcrdv``, ``upd_ready``) arrive much earlier than their arcs say,
because their latest path starts at the ``rst_ic_n`` synchronizer.

Check of the views
~~~~~~~~~~~~~~~~~~

The check holds the LEF, the three Liberty views, the netlist and the
pin-order file to each other: the same pins, the same directions, each pin
on the edge and layer of its group, and the pins of each edge in the order
of the pin-order file. It also asks for the M9 supply pins, the M1 to M7
obstructions, M8 open between its straps and M9 free, and SDC that states
its units, gives every budget as a number and neither sources nor names a
file.

For timing, the check takes sign-off's own run of the same database
(``VIEW_SIGNOFF_DIR``, by default ``build/signoff``), loads the libraries,
layout, parasitics and constraints that sign-off loaded at each corner, and
times every port path again. Each arc of each view must lie within 2 ps of
that timing, which leaves room for reading the output tables at 4 fF between
their index points. ``make views`` ends with the check's own test, which
must see it reject a LEF with two pins swapped and a TT view with one setup
arc edited (``make views-check-selftest`` runs that test alone).

The views of release 1.2 were built by ``make views -j3`` in run r09, from
the fresh-clone build of the release commit and against the inputs of its
own sign-off, in 8 minutes. The check passed every item (37), its test
rejected both bad copies, and the abstract's outline and 481 pins equal
release 1.1's. The arcs at the inputs and the clock-to-output tables agreed
with sign-off to within 0.1 ps at every corner.

============================ =============================================
item                         r09 views
============================ =============================================
pins, LEF against the others 479 signal pins, north 363 and west 116, in
                             order, directions equal in all five views
LEF against release 1.1      outline and 481 pins equal
supply pins                  13 ``VDD`` and 13 ``VSS`` straps on M9
obstructions                 M1 to M7 covered, 14% of M8, none on M9
SDC, ``func`` and ``shift``  936 port delays as numbers, units stated
timing SS, TT and FF         nine port groups within 2 ps at each corner
``min_clock_tree_path``,     ``clk_ic`` 207.8 and 292.1 ps at SS, 162.0 and
``max_clock_tree_path``      231.2 ps at TT, 135.3 and 199.0 ps at FF
============================ =============================================

The clock tree figures leave out a driver on the pin. Sign-off's mean
arrivals above count the limits' BUFx2 driving the clock pin, which adds
about 12 ps at SS.

Views written before this check used the tool's model unchanged. Against the
same timing its input arcs were up to 60 ps optimistic at SS, and those
views should not be used.
