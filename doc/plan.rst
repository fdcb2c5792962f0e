Merano-SNP plan
===============

Merano-SNP answers coherent snoops for one CPU cluster while that cluster is
power-collapsed. It sits between the interconnect's crossbar and the cluster's
snoop port, in the interconnect's always-on domain, and the interconnect
carries one instance for each collapsible cluster. The block keeps an
inclusive shadow of the cluster's L2 tags (512 KB, 8 ways, 1,024 sets of
64-byte lines), answers misses and clean hits itself, and queues whatever only
the cluster can answer until the cluster is awake.

Ports, flit layouts, registers and ordering rules are given in the interface
specification and are not repeated here. Sizes and budgets are planning
figures until the first runs are recorded in runs/, and figures that rest on
the typical-only SRAM view are marked as estimates.

Units
-----

The design is one flat level, ``merano_snp``. At about 50,000 instances a
flat run is practical, and one trunk with five regional gates is easier to
balance and report without partition boundaries.

================================= ======= ============================================
module                            region  job
================================= ======= ============================================
``snp_ingress``                   north   SNP-in link receiver, credits, 4-entry FIFO
``upd_ingress``                   north   update capture, FIFO and ``upd_ready``
``snp_sched``                     north   stage S1: bank arbitration, reservations,
                                          issue, in-flight snoop tracker
``snp_bank`` (x4)                 bank    bank pipeline, write buffers, forwarding,
                                          SEC-DED, tag compare, RMW merge
``snp_ecc_dec``, ``snp_ecc_enc``  bank    SEC-DED decode and encode of one way
``snp_sram`` (x8)                 bank    wrapper around ``fakeram_256x128``
``snp_replay``                    north   replay queue, line CAM, allocation, drain
``snp_resp``                      north   block responses, RSP-in pass-through,
                                          RSP-out arbitration and credits
``snp_wake_ic``                   west    wake request, online flag, drain count
``snp_wake_aon``                  west    four-phase handshake, ``SHADOW_LOST``
``snp_status``                    west    counters and ECC log (clk_ic)
``snp_regs``                      west    AHB-Lite registers, status snapshot (hclk)
``snp_icg``                       all     regional clock gate wrapper
``snp_sync``                      all     two-flop synchronizer wrapper
``snp_rst_sync``                  all     reset synchronizer wrapper
================================= ======= ============================================

``REPLAY_DEPTH`` sizes the replay queue. It is planned at 24 and may be set
from 16 to 28 after the first synthesis, to come nearest 50,000 placed
instances.

Shadow store
------------

Set ``s`` lives in bank ``s[1:0]`` at row ``s[9:2]``, which fills the 256 rows
of each macro. Each bank has two macros. Macro 0 holds ways 0 to 3 and macro 1
holds ways 4 to 7, each way as one 32-bit codeword in a lane of the 128-bit
row. The codeword layout and the SEC-DED code are given in the
interface specification, section SEC-DED code.

A lookup reads both macros of its bank. An RMW (an update, a clear issued by
Q, or a scrub) reads and writes one macro. The macros have no write mask, and
a write always covers a whole row.

After ``rst_ic_n`` is released, all eight macros are written in parallel with
zero rows for 256 cycles. An Invalid way with a zero tag encodes as all zeros,
and initialization needs no encoder.

Bank pipeline
-------------

Every operation enters at S1 and follows one fixed schedule.

===== ======= ============== ==============================================
edge  stage   region         work
===== ======= ============== ==============================================
1     S0      north          capture at the port, on the ungated branch
2     C0      north to bank  S1 schedules, bank operation register
3     macro   bank           SRAM read (``addr_in``, ``ce_in``)
4     C1      bank           read-data register, 256 bits
5     C2      bank           forward, correct, compare or merge, encode
6     R       north          outcome register, about 10 bits per bank
7     Q       north          queue CAM and allocation, response to RSP out
===== ======= ============== ==============================================

A snoop whose flit is on ``snp_in`` in cycle 0 leaves on ``rsp_out`` in
cycle 7, one cycle inside the limit. To reach cycle 7, Q writes its response
straight into the RSP-out register when the response FIFO is empty, a credit
is held and the round robin allows it. Only the outcome travels north, and the
256-bit read data stays in the bank tile. The remaining snoop fields wait in
the tracker in the north band, aligned with the pipeline.

Hazard rules, which the pipeline model checks:

- Lookups never change the store. Each change of state is an RMW.
- A write waits in a two-entry write buffer per macro until an edge on which
  that macro is not read. The write register ahead of the macro holds one
  more write, so up to three writes per macro are counted.
- A row is forwarded twice. In the cycle of the macro read, the decoded row
  is replaced by the newest matching row in the write register or the write
  buffer. At C2 it is replaced again if the write register took a matching
  row on the edge in between. A read is two edges ahead of its C2 and at most
  one write lands in between, so no operation reads a row older than one
  that left S1 before it. The row written on the last edge needs no register
  of its own, because the first forward already saw it in the write register
  or the buffer.
- An update accepted in cycle t is seen by each snoop that arrives in cycle
  t+1 or later. S1 holds a snoop while an earlier update to the same set waits
  in the update FIFO, and never issues an update while an older snoop to its
  set waits. An update that has waited a cycle otherwise takes its bank ahead
  of snoops. The update and snoop ingress paths have equal depth.
- S1 issues an RMW only when its macro has a free write place, counting RMWs
  already in flight to it. S1 issues all reads and therefore knows which edges
  are free. When three writes are counted for a macro, S1 stops reading that
  macro until one has landed. Traffic that needs more than one access per
  macro per cycle is slowed, never lost.
- A scrub takes a write place only while at most one other write is counted
  for that macro, which leaves a place for every RMW already issued and one
  that S1 may issue on the same edge. Otherwise it is dropped and counted in
  ``SCRUB_DROP``, and the error is corrected again at the next lookup.
- A clear waits in the clear FIFO (eight places) for an edge on which its
  bank is free, and never takes a snoop's slot.
- S1 issues a snoop only when the replay queue, the response FIFO and the
  clear FIFO each have a free place for every snoop in flight, to avoid any
  stall in C2 or Q.
- A way with an uncorrectable error is written back verbatim by any RMW and
  stays detectable. A lookup that meets one, or finds the tag in more than
  one way, sends the snoop to the cluster.
- Credits and ``upd_ready`` stay low until initialization is done.

Lookups and replay queue
------------------------

Stage Q decides each outcome by the table in the interface specification,
section Lookups. The first matching row wins, and a line that matches a queue
entry is always queued behind it. The CAM compares the 34-bit line address
with every valid entry and allocates in the same cycle. The next cycle's
snoop to the same line therefore sees the new entry.

The queue is a circular buffer of ``REPLAY_DEPTH`` entries of 64 bits in flops,
with the layout given in the interface specification, section Replay queue.
Entries leave in the order they were entered, at most one per cycle, while
the wake is granted and an SNP-out credit is held. New snoops for the cluster
enter behind all queued entries.

- Up to five snoops are in flight between S1 and Q (C0, macro, C1, C2 and R).
  S1 reserves a place for each, and the usable depth is ``REPLAY_DEPTH``
  less five. "Full" means no free place beyond the reservations. A full queue
  holds S1 and requests wake.
- An offline SharedClean hit is answered Invalid, logged as a queue entry of
  kind 1, and a clear RMW enters the clear FIFO. The clear writes Invalid
  only if the way still holds the logged tag.
- A logged invalidation replays as SnpMakeInvalid with SrcID ``PROXY_NID``.
  A counter in ``snp_wake_ic`` rises when one is sent and falls when a
  response with TgtID ``PROXY_NID`` is absorbed from RSP in.
- Other responses on RSP in pass to RSP out. The block does not track the
  completion of forwarded snoops, because a dirty line is answered with data
  on a channel that the block does not see.

Wake and resets
---------------

The handshake rules, link sessions and the meaning of ``wake_drained`` are
given in the interface specification, section Wake handshake. The block
implements them in two halves.

- ``snp_wake_ic`` forms the request in clk_ic, keeps the count of logged
  invalidations sent and not yet answered, and reads ``cluster_live``
  through a synchronizer to decide whether the cluster is online.
- ``snp_wake_aon`` runs the four-phase handshake on ``clk_aon``, forms the
  grant (``wake_req`` AND the synchronized ``wake_ack``) and drives
  ``wake_drained`` from one flag sent by clk_ic (online, nothing logged
  queued or outstanding) and ``SHADOW_LOST``.
- The grant returns to clk_ic through a synchronizer and is gated there by
  the request, to stop sending in the cycle in which the request falls.
- ``SHADOW_LOST`` is set when clk_aon sees the flag that clk_ic raises after
  every release of ``rst_ic_n``, the power-on reset included. The flag falls
  once clk_ic sees ``SHADOW_LOST`` set. Boot software clears it after the
  cluster's L2 has been initialized, so a cold start needs one extra write.

Each reset is asserted asynchronously and released through ``snp_rst_sync`` in
the domain it resets. What each reset alone does is given in the interface
specification, section Resets.

All crossings between clk_ic, hclk and clk_aon use two-flop synchronizers or
the held-snapshot handshake of the status registers. Each crossing is bounded
by ``set_max_delay 1.176 -ignore_clock_latency`` with ``set_false_path -hold``.
The bound keeps each crossing inside one sampling window of the fastest clock,
which fixes the handshake latency to the synchronizer depth and keeps the
wires short. The SDC has no ``set_clock_groups``, because groups would remove
these bounds.

Clock plan
----------

- One clk_ic trunk runs from the pin at the middle of the north edge to five
  taps, one per bank tile and one for the north band, and to one ungated
  branch. Each tap carries one regional ICG (``ICGx*_ASAP7_75t_*``) behind
  ``snp_icg``. Local trees are built by ``clock_tree_synthesis -clk_nets`` on
  the five gated nets and the ungated branch.
- A bank's gate opens for an operation waiting for that bank at S1, or while
  its pipeline, write buffers or initialization are busy. The north gate opens
  for any valid ingress, a non-empty queue or FIFO, or an operation in flight.
  Enables come only from registers.
- Each register that must change while nothing is queued or in flight sits
  on the ungated branch: link capture registers, the valid and credit
  registers of the output ports, credit counters, ``upd_ready``, the
  initialization state, the snapshot responder, synchronizers, reset
  synchronizers and the enable registers. That is about 400 flops, or 5% of
  the clk_ic flops, against the 8% that the 92% gating target allows.
- The flit data registers of RSP out and SNP out sit behind the north gate.
  They load only in a cycle that sends a flit, and a send needs the north
  gate open, while the valid register beside them clears on the ungated
  branch.
- The ungated branch has no ICG and gets about 50 ps of buffer delay at its
  root to line up with the gated leaves.
- There are no leaf clock gates, and register enables recirculate through a
  mux. A leaf ICG under a regional gate adds 60 to 100 ps to some flops and not
  to their neighbours, which breaks the skew or insertion limit.
- The SRAM clock pins hang on their bank's gated net and arrive about 25 ps
  ahead of the bank flops. This covers half of the macros' 50 ps input hold
  (an estimate from the typical-only view) without long buffer chains on
  about 1,100 SRAM inputs.

Scan. In ``shift`` mode ``scan_en`` drives the test enable of each ICG, which
forces all gates open, and each clock shifts at 100 MHz on its pin. Each of
the eight clk_ic chains stays inside one region, which avoids lockup latches.
There is one chain per bank, three in the north region and one on the ungated
branch. Chain 8 is clocked by ``hclk`` and chain 9 by ``clk_aon``. Reset
synchronizers are not scanned, and no chain ends on the first stage of a
synchronizer. The chains are stitched by location at placement, and again
leaf by leaf once the tree exists (see Release 1.2).

Floorplan and power
-------------------

The core is a 2:1 rectangle with its long side north, about 272 x 136 um at
the first estimate (see Outline below).

- The four bank tiles stand side by side along the south edge, bank 0 in the
  west. Each tile has its two macros flush with the south core edge. The
  fakeram pins are all on one edge (M4), so the west macro is mirrored and
  both pin edges face a logic channel of about 30 um, which holds the bank
  pipeline.
- The regional gate of each bank sits at the north end of its channel,
  beside the SRAM clock pins, which lie at the north end of the pin edge.
- The north band, about 50 um deep, holds from west to east the registers
  and wake logic, the ingress, S1, the responses, the replay queue and the
  cluster-port logic. S1 sits near the middle so that its four bank paths are
  of similar length.
- Halos and soft blockages keep logic out of the gaps between tiles.

The north edge carries 363 pins in the order given in the integration notes,
section Pin order: SNP in, RSP out and the update port west of ``clk_ic``, and
SNP out and RSP in east of it. The 206 crossbar-side pins and the 156
cluster-side pins stand at pitches of about 0.66 and 0.87 um on M5, whose track
pitch is 0.048 um. The 116 west-edge pins (AHB-Lite, wake, resets and scan)
are placed in the top 52 um of that edge (about 0.45 um apart on M4), beside
the register and wake logic, because bank 0's west macro fills the edge
below.

The power grid has M1 and M2 rails, M5 and M6 straps that also cross the
macros' M4 supply stripes, and an M8 and M9 mesh joined to M6 through M7.
The block's supply pins are its M9 straps, which are the feed points for the
IR analysis. Signals use M1 to M7 only.

Budgets
-------

Outline
~~~~~~~

The standard-cell area is the figure from the first synthesis, to be fixed at
RTL freeze. Until then we use the first estimate of about 8,000 um2.

- The macros take 8 x 16.72 x 84 um = 11,236 um2.
- The core is (11,236 + 8,000) / 0.52 = 36,992 um2.
- As a 2:1 rectangle it is sqrt(36,992 / 2) = 136 um tall and 272 um wide.
- A tile is 16.72 + 30 + 16.72 = 63.44 um wide. Four tiles take 253.76 um,
  which leaves 18.2 um for the gaps and the ends.
- The 84 um macros and the 50 um band take 134 um of height, which leaves
  2 um.

The tiles and the band set a floor. A core at least 134 um tall is at least
268 x 134 um (35,912 um2), which at 52% holds 18,674 um2, so the tiles fit
at the target utilization only with at least about 7,440 um2 of standard
cells. If the first synthesis gives less, we narrow the channels or the band
rather than start below 52%.

Stage timing
~~~~~~~~~~~~

A clk_ic stage has 1,176 ps at SS (0.63 V, 100 C). The fixed terms are:

- 35 ps of setup uncertainty
- OCV on the unshared clock path, 5% early and late, about 15 ps inside one
  region (150 ps of local tree) and about 30 ps between regions
- about 90 ps of clock-to-Q and 25 ps of setup for the SDFH scan flops, from
  the SS library at middle slew and load
- SRAM clock to ``rd_out`` 218 ps in the typical-only view, 240 ps with the
  10% derate, and 50 ps of SRAM input setup (estimates)
- the SRAM clock arriving about 25 ps ahead of its bank's flops

What is left carries the 5% late derate and is divided by 1.05 (derated).

======= ======================================= ============================= ===== =======
edge    path                                    fixed terms (ps)              left  derated
======= ======================================= ============================= ===== =======
2 (C0)  S0, S1 logic, wire to the bank, C0      35 + 30 + 90 + 25 = 180       996   950
3       C0 to the SRAM inputs (estimate)        35 + 15 + 90 + 50 + 25 = 215  961   915
4 (C1)  SRAM ``rd_out`` to C1 (estimate)        35 + 15 + 240 + 25 - 25 = 290 886   845
5 (C2)  forward, correct, compare, encode       35 + 15 + 90 + 25 = 165       1,011 960
6 (R)   bank tile to the north band             35 + 30 + 90 + 25 = 180       996   950
7 (Q)   CAM, outcome, allocation, RSP out       35 + 30 + 90 + 25 = 180       996   950
======= ======================================= ============================= ===== =======

The C1 stage holds only wire, and its large margin is deliberate because the
SRAM figures are estimates. The R stage spends a whole cycle on at most about
200 um of wire from bank 0 or bank 3.

C2 and Q carry the logic. Taking about 30 ps a gate level with wire at SS,
our planning figure until the first synthesis:

- C2 needs about 6 levels for the forwarding select and mux, 8 for the
  syndrome and correction, 4 for the 24-bit compare and 4 for the outcome
  encode, about 22 levels or 660 ps, which leaves about 300 ps. The RMW branch
  (merge and encode in place of compare) is of the same depth.
- Q needs about 5 levels for the 34-bit compare, 3 to combine
  ``REPLAY_DEPTH`` matches, 3 for the outcome and 4 for the entry enables and
  their fan-out to 64 bits, about 15 levels or 450 ps, plus wire across the
  queue. A depth of 28 adds one level at most.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

At SS the trunk to a regional ICG takes about 120 ps, the ICG about 50 ps and
the local tree about 150 ps. The total of 320 ps leaves 30 ps inside the
350 ps limit. The 80 ps skew limit is spent as 30 ps between the regional
gate clock pins, 25 ps of deliberate SRAM lead and 25 ps of spread inside a
local tree.

Regional gate enables
~~~~~~~~~~~~~~~~~~~~~

A gate's clock pin sits at the trunk tap (about 120 ps), while the registers
that drive its enable sit at full insertion (about 320 ps). The enable path
loses those 200 ps from the period.

- 1,176 - 35 - 200 = 941 ps.
- After 55 ps of ICG enable setup at SS, 90 ps of clock-to-Q and about 20 ps
  of OCV, 776 ps remain, or about 740 ps after the 5% derate.
- That covers a few levels of OR and about 120 um of wire from S1 to the
  farthest bank tap, with wide margin.

Ports
~~~~~

Each port is registered next to its pin, and budgets count from the mean
clock arrival at the port registers. These registers sit on the ungated
branch, except the flit data registers of RSP out and SNP out, which sit
behind the north gate (see Clock plan), and we keep their arrivals within
30 ps of the mean.

=================== ======= ======== ================== ===================
interface           clock   period   outside delay (ps) left inside (ps)
=================== ======= ======== ================== ===================
SNP in, RSP out     clk_ic  1,176    470                1,176 - 470 - 35 = 671
update              clk_ic  1,176    530                611
SNP out, RSP in     clk_ic  1,176    640                501
AHB-Lite            hclk    5,000    2,000              5,000 - 2,000 - 150 = 2,850
=================== ======= ======== ================== ===================

Inside the block each port path is a buffer, a few microns of wire and one
flop, which leaves several hundred ps in each budget. With a minimum delay
of 0, fast-corner hold on the inputs may need a buffer or two. The wake and
``cluster_live`` inputs are asynchronous and bounded like the crossings above.

IR drop
~~~~~~~

The static drop is judged at the typical corner (0.7 V) with the workload's
activity.

- The limit is 3% of 0.7 V, or 21 mV per rail.
- The eight SRAMs, at the specification's 2.5 mW each, draw 20 mW, or
  20 / 0.7 = 28.6 mA on each rail.
- Standard cells add 1.43 mA per mW, once the power run on the workload gives
  their figure.
- With the SRAMs alone the effective resistance from the M9 pins may be at
  most 21 mV / 28.6 mA = 0.73 ohm, and it falls as the cell current is added.

The SRAM current is drawn along the south edge, and we keep the M5 straps
over the tiles at least as dense as elsewhere.

Replay queue depth
~~~~~~~~~~~~~~~~~~

With five snoops in flight the usable depth is ``REPLAY_DEPTH`` - 5. At the
planned 24 entries the queue is full, and requests wake, with 19 entries held.
Over the accepted range of 16 to 28 the usable depth runs from 11 to 23.

Release 1.2: hold-buffer recovery
---------------------------------

Release 1.1 carries 8,814 hold buffers, 12% of its cells. Run r03 raised
the hold repair margin from 15 to 25 ps for every path in both modes, and
most of the buffers went on scan hops, which the 25 ps margin alone made
fail: a hop between two flops on one clock leaf has about 22 ps of hold
slack at FF. The others sat on hops between leaves, because the chains were
stitched by location before the leaves existed. A buffer on the SI branch
of a Q net switches with Q in functional mode too, so it costs dynamic
power as well as area and leakage.

Release 1.2 folds the 1.1 ECO into the mainline and implements the same
logic again, with ports, pin order and outline unchanged:

- After the tree, the chains are stitched again leaf by leaf. Each root
  keeps its chains (no lockup latch), a chain leaves each leaf once, and the
  chains of the north root differ by one flop at most.
- The hold margin of the tree stage and of global route follows the path
  class. The gap between the tree stage's estimate and sign-off is measured
  by class and corner on the existing runs, and each class gets a margin
  that covers its gap. Scan and input ports get at least 18 ps at SS.
- A miss left on the routed database is fixed by the scripted ECO stage,
  which times each corner with its own parasitics and routes again only
  the nets that it changes or must free.
- The 8 ps hold uncertainty, the 5% OCV and every limit stay as they are.

Targets beside those of 1.1: at most 2,000 hold buffers and 66,000 cells,
hold and setup at or above 0 at every corner in both modes, less power at
the sign-off workload than 1.1's 53.9 mW, and the outline and pins of 1.1's
abstract.

Release 2.0: 1 GHz speed grade
------------------------------

Release 1.2 is signed off at 850 MHz. The application processor's
high-performance part runs the interconnect at 1 GHz, so release 2.0 is a
faster speed grade of the same block: one database, implemented at a clk_ic
period of 1.000 ns in ``func`` and signed off both at 1.000 ns and at the
specification's 1.176 ns. Function, cycle for cycle at the ports, ports, pin
order, outline and abstract stay those of 1.1 and 1.2, so the top can take
either grade from the same macro.

What stays:

- The locked testbench runs unchanged and passes at both periods: lookup
  latency 7 cycles, one snoop per clock and one update every two clocks.
- The port budgets stay absolute (SNP in and RSP out 470 ps, update 530 ps,
  SNP out and RSP in 640 ps outside the block), so SNP out and RSP in leave
  325 ps inside the block at 1.000 ns (period less outside delay less
  35 ps), against 501 ps at 1.176 ns. Uncertainties, OCV and the SRAMs'
  10% derate stay as they are.
- ``shift`` keeps its 10 ns clocks and 2,000 ps port budgets in both grades.
- No port accepts a transfer while the logic behind it is in reset: every
  valid, credit and ready output stays gated by the synchronized
  ``rst_ic_n``, which asserts at once.

Sign-off of the grade. ``signoff/merano_snp_1g.toml`` (name
``merano_snp_1g``) includes the same limits, whose clk_ic period of 1.176 ns
is the longest allowed, and adds a goal of ``period_ns`` at most 1.000. Its
design file ``design_1g.json`` differs from ``design.json`` only in clk_ic's
period and target, so that the bench runs at 1.000 ns. Both configurations
read the same SDC files, whose clk_ic period in ``func`` and crossing bound
of one clk_ic period come from ``CLK_IC_PERIOD_PS``, with no default: each
configuration's modes set it (1176 and 1000), and make passes 1000 to the
flow and each grade's value to the own timing scripts and views.
``make signoff`` builds the database once and signs it off in both
configurations, each with its own record rows.

Work, in order, each step proven from the reports before the run that uses
it (measurement in run r10):

1. Release 1.2's databases timed at 1.000 ns with sign-off's parasitics,
   and at each stage with the flow's estimates, by class.
2. RTL at the cause, cycle for cycle at the ports, only where sizing and
   placement cannot close a path: precomputed enables and registered
   fan-out behind the port valids, flags a stage early in the banks, and
   the reset gating of the port outputs off the reset net's buffers
   (a synchronizer copy per port group), with
   a directed test of the outputs on the first edges after ``rst_ic_n``
   asserts. Where a register's cycle moves, the pipeline model follows.
3. Flow at 1.000 ns: synthesis and repair at 1,000 ps, a setup repair
   margin above the measured gap between global route and sign-off, and
   detailed routing only when setup at global route covers that gap. The
   balance step of the tree takes measured offsets between its estimate
   and the routed arrivals. Those offsets move by 3 to 4 ps from run to
   run and a pad is a 15 ps step, so the regions came out 12.5 and 15.2 ps
   apart in r11 and r12. The final stage therefore measures the regions on
   the routed database, with the final report's extraction, and moves each
   region's mean by giving the cells at the top of its subtree (regional
   gate, pads, first tree buffers) another threshold-voltage flavour. The
   flavours share one footprint and the same pins, so no wire moves and
   the timing after the swap is exact, not estimated.
4. Hold keeps the margins by class, measured again on the first routed
   database at 1.000 ns; a last miss is fixed by the ECO stage.
5. Power at both workloads, split by group, and IR at the 1 GHz power.

Targets of release 2.0, which replace 1.2's cell and power targets and keep
every other target of 1.2: SIGNOFF PASS in both configurations from one
``make signoff``; SRAM read into C1 at least +40 ps at SS at 1.000 ns; at
most 70,000 cells, 2,000 hold buffers and 35% SLVT; at most 55 mW at the
850 MHz workload and 65 mW at the 1 GHz workload; clk_ic insertion at most
350 ps, skew at most 80 ps, regional gate clock pins within 30 ps and the
six regions' mean arrivals within 10 ps at SS on the routed database;
latency 7 cycles and throughput 1000 and 500 per mille at both periods; and
the outline and pins of 1.1's abstract. A target missed by three
different, well-founded attempts stays on the pending list with its best
figure and cause, and 2.0 then states the period it closes at, with 1.2 as
the 850 MHz release.

Verification
------------

- A message model (crossbar, block, cluster and power controller) and a
  cycle model of one bank pipeline are checked in Murphi before the RTL of
  S1, the banks and the queue. Their cuts are noted with the models.
- The self-checking testbench and the reference model are written from the
  interface specification. The ``workload`` run measures
  ``snoop_rate_permille`` (1000) and ``update_rate_permille`` (500) and gives
  the activity for power. ECC errors are injected only through ``ECC_INJ``.
- Project scripts measure insertion delay, skew, regional gate arrivals,
  gating share, Vt mix, utilization and the scan shift through each chain.
