p01 and p02: first placement and the queue depth
=================================================

Both runs take the full-size RTL (1,024 sets of 8 ways, four banks of two
``fakeram_256x128``) through synthesis, floorplan, scan flop swap, global and
detailed placement with ``make place``, on 8 threads. p01 ran with the
planned ``REPLAY_DEPTH`` of 24, p02 with 16.

Cell count and depth
--------------------

The architecture sets ``REPLAY_DEPTH`` after the first synthesis, inside
16 to 28, to come nearest 50,000 placed instances. p01 placed 68,497
instances at a depth of 24, so we set the depth to 16, the lowest value
allowed. p02 placed 65,518.

============================ =========== ===========
figure                       p01 (24)    p02 (16)
============================ =========== ===========
cells at synthesis           not kept    61,652
placed standard cells        61,941      59,099
taps and endcaps             6,548       6,411
placed instances             68,497      65,518
flops (scan flops)           9,898       9,343 (9,337)
============================ =========== ===========

At the lowest depth the design is still 31% over the estimate of 50,000.
The queue is a small part of it. A unit synthesis of the RTL at depth 24
(yosys, ASAP7 RVT) gave each of the four banks about 10,400 cells (write
buffers, forward muxes and eight SEC-DED decoders per macro) and the replay
queue 8,700. No cell was removed to reach the estimate, and none was added.

The usable queue depth for new entries is now 11 (16 less the five snoops in
flight). The testbench's constants follow the design's default.

Timing at placement
-------------------

With ideal clocks, scan flops, the five regional gates, OCV and uncertainty,
both runs meet setup at the slow corner, well inside the bar of -0.059 ns
(5% of the period) set for this stage.

::

  setup WNS (slow)    0.091 ns
  setup TNS (slow)    0.000 ns
  hold WNS (fast)     0.013 ns

The worst path of p02 starts at ``rsp_in_flitv`` (640 ps budget) and ends at
``u_sched.north_enable`` after eight stages, with 91 ps to spare. It is the
north region's gate enable, which will lose the gate's earlier clock arrival
once the tree is built, so it is the first path to watch after CTS.

Outline
-------

Synthesis gives about 8,010 um2 of cells and 11,236 um2 of macros. At 52%
starting utilization the core is 37,010 um2, which as a 2:1 rectangle is
272.1 x 136.0 um, snapped to 272.05 x 135.81 um (52.1%) with a die of
276.38 x 140.35 um. Placement brings utilization to 54.0% with taps.

Not checked
-----------

- No clock tree, routing, extraction or IR analysis in these runs.
- Scan chains are not stitched yet.
- The SRAM view is typical only, so every figure that touches the macros is
  an estimate.
