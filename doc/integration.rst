Merano-SNP integration notes
============================

The interconnect carries two Merano-SNP instances, one in front of each
collapsible cluster, in its always-on domain. Every snoop for a cluster
enters its instance on SNP in, and every response from that cluster leaves on
RSP out. The block answers what its shadow of the L2 tags allows and forwards
the rest to the cluster's snoop port once the cluster is awake. It stays
correct only if the interconnect, the cluster and the power controller keep
the rules below.

Instances and node IDs
----------------------

Each instance answers with ``CLUSTER_NID`` as SrcID and sends its replayed
invalidations with SrcID ``PROXY_NID``. Both are parameters fixed at
synthesis, and the hand-off views are built with the defaults (7'h20 and
7'h21). A cluster with other node IDs needs a separate build with the
parameters set.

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
must not let the cluster cache one line under both states. ``upd_data`` must stay stable while
``upd_valid`` is high and ``upd_ready`` low, and ``upd_ready`` may be low in
any cycle. The encoding is given in the interface specification, section
Update.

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
  cluster grants SNP-out credits only while ``wake_ack`` is high.
- The snoop port must answer every snoop it has accepted before the power
  controller lowers ``wake_ack``.
- A SnpMakeInvalid with SrcID ``PROXY_NID`` is answered on RSP in with TgtID
  ``PROXY_NID``, like any other snoop.
- A dirty line is returned on the cluster's data channel. The block does not
  see that channel and does not wait for it.

Power controller
----------------

The handshake is strictly four-phase on ``clk_aon``. The controller raises
``wake_ack`` only in answer to ``wake_req``, once the cluster's snoop port is
live and a new link session has started. It keeps ``wake_ack`` high while
``wake_req`` is high, and lowers it only after the snoop port has answered
every snoop it accepted and the session has ended. Every wake, requested or
not, shows on ``cluster_live``, which must be high before the cores run and
may fall only after they have stopped. After a wake from a collapsed state
with the L2 retained, the cores are released only once ``wake_drained`` is
high. A cold start, in which the L2 starts empty, does not wait for it.
After lowering ``cluster_live`` the controller must see ``wake_drained`` low
before it raises ``cluster_live`` again.

``wake_req`` and ``wake_drained`` are driven by clk_aon flops.
``wake_ack`` and ``cluster_live`` are synchronized inside the block and must
be glitch-free levels.

Software
--------

Filtering is on only after ``CTRL.FILTER_EN`` has been written from 0 to 1
since the latest reset of the hclk and clk_ic domains. Every release of
``rst_ic_n``, the one at power-on included, sets ``STATUS.SHADOW_LOST``, so boot
software writes 1 to ``STATUS.SHADOW_LOST`` once the cluster's L2 has been
initialized, and then writes 1 to ``CTRL.FILTER_EN``. ``STATUS.FILTER_ON`` shows when filtering has started.

A reset of ``rst_ic_n`` alone loses the shadow and the logged invalidations
while the cluster's L2 keeps its lines. ``STATUS.SHADOW_LOST`` is then set,
``wake_drained`` is held low, and a write that sets ``FILTER_EN`` is refused.
To recover, software must:

1. clean and invalidate the cluster's L2
2. write 1 to ``STATUS.SHADOW_LOST``
3. write ``CTRL.FILTER_EN`` to 0, then to 1

Until step 3, every snoop is forwarded to the cluster, which keeps the
system correct at the cost of wakes. The registers are listed in the
interface specification, section Registers.

Clocks, resets and supply
-------------------------

The interconnect clock ``clk_ic`` (850 MHz), the fabric clock ``hclk``
(200 MHz) and the power-controller reference ``clk_aon`` (19.2 MHz) are
asynchronous to each other. ``rst_ic_n``, ``hresetn`` and ``rst_aon_n`` are
active low, may be asserted at any time and are released inside the block
through synchronizers. At power-on all three are asserted together. What each
does alone is given in the interface specification, section Resets.
``scan_en`` must be held at 0 in functional mode. In shift mode each clock
runs at 100 MHz on its pin.

The block's IR drop of up to 3% per rail is measured from its M9 supply
straps. The interconnect's grid drop adds to it and must be budgeted at the
top level. The outside delays that the block allows at its ports are given in
the plan, section Budgets.

Pin order
---------

The wide interfaces are on the north edge, from west to east:

=========== ===== ========================================================
group       pins  ports
=========== ===== ========================================================
SNP in      98    ``snp_in_flitv``, ``snp_in_flit[95:0]``, ``snp_in_lcrdv``
RSP out     58    ``rsp_out_flitv``, ``rsp_out_flit[55:0]``, ``rsp_out_lcrdv``
update      50    ``upd_valid``, ``upd_ready``, ``upd_data[47:0]``
clock       1     ``clk_ic``, at the middle of the edge
SNP out     98    ``snp_out_flitv``, ``snp_out_flit[95:0]``, ``snp_out_lcrdv``
RSP in      58    ``rsp_in_flitv``, ``rsp_in_flit[55:0]``, ``rsp_in_lcrdv``
=========== ===== ========================================================

The west edge carries the AHB-Lite port with ``hclk`` and ``hresetn``, the
wake pins with ``clk_aon`` and ``rst_aon_n``, ``rst_ic_n`` and the scan
pins, 116 in all, beside the north band. The pin-order file gives the exact
position of each bit and does not change after the first floorplan.

Hand-off views
--------------

==================== ========================================================
view                 contents
==================== ========================================================
GDS and LEF          layout and abstract, supply pins as M9 straps
Liberty              timing model, one file per sign-off corner
netlist and SPEF     final netlist and extracted parasitics
SDC                  one file each for ``func`` and ``shift``
pin-order file       north and west edge order as above
trunk report         measured arrivals per region and regional gate
==================== ========================================================

The Makefile builds these views from the routed database. Each Liberty file
is written in a separate session from an SDC without driving cells, to
avoid a fast view that carries the slow corner's clock-to-output. Whether the
database they come from is signed off is stated in the README.
