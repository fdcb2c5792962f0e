Clock trunk report
==================

clk_ic enters at the middle of the north edge and reaches its 9,217 flops
and eight SRAM clock pins through one trunk, five regional clock gates and
an ungated branch. The trunk is built and balanced by the flow's own tree
stage, and the tree builder only adds the local trees below the gates and
the ungated taps. Figures here are from run r02 unless a row says
otherwise.

Trunk
-----

- A root buffer sits below the pin. Three branch buffers follow it: west
  (the gates of banks 0 and 1), east (banks 2 and 3) and centre (the north
  gate and the two ungated taps).
- Each gate is placed at the centre of the middle 80% of its flops, which
  puts the bank gates in their tile's channel and the north gate in the
  north band.
- The ungated flops are spread over the whole north band, so they are split
  at their median x between a west and an east tap.
- Trunk and tap buffers are BUFx12f and BUFx4f, and the local trees use
  BUFx4f to BUFx12f, all SLVT. With LVT buffers the trial on the p02
  placement put the mean flop arrival at about 320 ps, which left no room
  under the 350 ps limit for the spread inside a region.
- The north gate is much closer to the pin than the bank gates. It gets one
  buffer ahead of its clock pin, which brings it within 15 ps of the others.
  The rest of the gap is left in place, because the north region's tree is
  one level deeper than a bank's.

Regions
-------

After the local trees are built, the tree stage compares the mean flop
arrival of each region with the latest one and puts buffers below the gate
or tap of each early region, one per round, until it is within 10 ps. A
buffer below the gate moves the region's flops and leaves the gate clock
pins where the trunk put them. The ungated taps, which have no gate delay,
take four or five such buffers.

Each SRAM clock pin is driven by a buffer of its own, 2 um into the channel
from the pin, so that the macro's pin load stays off the bank's tree. The
buffer hangs on the bank tree net whose arrival, plus the measured delay
from that net to the pin, comes closest to 20 ps ahead of the bank's mean
flop arrival. The stock builder instead put the SRAMs on a macro tree of
their own off the gated net (run r01).

Measured arrivals
-----------------

The figures below are the project's clock report on the routed database of
run r02, with the parasitics that the flow extracted from it, at the slow
corner (SS, 0.63 V, 100 C) and with no derate. The SRAM figures rest on the
macro's typical-only Liberty view and are estimates. Skew and gate spread set
the latest late arrival against the earliest early one.

==================== ===================== ==========
gate                 clock pin arrival     region
==================== ===================== ==========
``u_icg_north``      88.1 ps               north
``u_icg_bank0``      100.5 ps              bank 0
``u_icg_bank1``      100.9 ps              bank 1
``u_icg_bank2``      101.8 ps              bank 2
``u_icg_bank3``      101.9 ps              bank 3
==================== ===================== ==========

============== ======= ========== =========== ==========
region         flops   min (ps)   mean (ps)   max (ps)
============== ======= ========== =========== ==========
bank 0         1,416   225.9      236.6       246.1
bank 1         1,416   228.5      239.5       248.9
bank 2         1,416   226.7      236.0       246.6
bank 3         1,416   224.8      236.7       245.5
north          2,882   224.2      236.5       250.3
ungated        671     227.5      235.2       263.0
============== ======= ========== =========== ==========

============== =================== ===================================
bank           SRAM clk pins (ps)  ahead of the bank's mean flop (ps)
============== =================== ===================================
bank 0         214.9, 216.4        20.9
bank 1         219.9, 220.0        19.5
bank 2         214.6, 215.0        21.2
bank 3         213.2, 214.8        22.7
============== =================== ===================================

=============================================== ========== ==========
figure                                          r02        limit
=============================================== ========== ==========
insertion, latest flop or SRAM clock pin        263.0 ps   350 ps
skew over flops and SRAM clock pins             59.5 ps    80 ps
skew over flops alone                           52.3 ps    80 ps
spread of the five gate clock pins              18.3 ps    30 ps
=============================================== ========== ==========

The latest sink is ``u_sched.bank_enable[3]``, one of the gate enable
registers on the ungated east tap, and the earliest is bank 3's first SRAM.
The stock tree of run r01 gave 477.4 ps, 126.2 ps and 49.9 ps for the same
three figures at placement.

Not measured
------------

- The figures are from the slow corner alone. The fast corner's arrivals
  are only seen through sign-off's hold and clock checks.
- The trunk's balance was set on placement estimates with a 19 ohm/um clock
  wire. The routed north gate came out 13 ps ahead of the bank gates, where
  the estimate had 13 ps too, so the estimate held for the trunk.
