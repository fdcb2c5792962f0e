Merano-SNP design review
========================

Before any design work the plan was reviewed against the requirements by
working concrete cases through it and recomputing its budgets. Each row below
is a fault shown with its failing case. Rows DR1 to DR12 are fixed in the
plan. Rows R2-1 to R2-6 come from a second reading of the plan and are fixed
in the interface specification. The covering runs are those of the
testbench and the two Murphi models. Every testbench run passes on the RTL
as committed, and both models find no error at the rules now specified
(the protocol models note gives their sizes). The clock findings (DR9, DR12) wait for
the first clock tree and sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR1
     - serious
     - An update to line L lands in its macro row between a lookup's read of
       that row and the lookup's C2, and C2 finds it in neither the write
       register nor the write buffer. The lookup answers Invalid for a line
       held Unique, or an RMW of another way in the set erases the fill.
     - A third forwarding source per macro holds the row written on the last
       edge. A read leads its C2 by two edges and at most one write lands in
       between.
     - ``ordering`` run (fills, then lookups of the set 1 to 4 cycles later),
       pipeline model
   * - DR2
     - serious
     - Snoops read one macro on every edge while updates to it arrive every
       second cycle. Reads win, the two-entry write buffer does not drain, and
       the third update has no place because C2 cannot stall. The fill is
       lost.
     - S1 reserves a write-buffer place for each RMW in flight to a macro. A
       full buffer writes on the next edge while S1 holds that bank's lookups
       for a cycle. Throughput is stated for traffic that leaves writes a free
       edge.
     - ``ordering`` run (snoops and updates aimed at one macro), ``workload``
       run, pipeline model
   * - DR3
     - serious
     - A fill of L waits in the update FIFO behind an update stalled for its
       bank. A snoop to L arrives the cycle after the fill was accepted, finds
       its bank free and misses.
     - An update accepted in cycle t is seen by each snoop arriving in cycle
       t+1 or later. S1 holds a snoop while an earlier update to its set
       waits, and a waiting update takes its bank ahead of snoops.
     - ``ordering`` run (stalled update, snoop to its line one cycle later),
       pipeline model
   * - DR4
     - serious
     - After the block drops its request and the ack falls, the block still
       sees ack high for about 100 ns and sends snoops to a port going down.
       After a wake the block did not ask for, forwarded snoops raise no
       request, and ack can fall with them in flight. The snoop is lost and
       its requester hangs.
     - Each snoop queued for the cluster raises the request. The queue drains
       only while the wake is granted (request and synchronized ack both
       high, gated by the request in clk_ic). The power controller holds ack
       while the request is high and lowers it only once the snoop port is
       idle.
     - ``queue`` run (wake ended with traffic in flight, unrequested wake),
       message model
   * - DR5
     - serious
     - Offline, a SharedClean line is answered Invalid and logged, and the
       requester writes it. An interrupt wakes the cluster, and its cores read
       the old line before the logged invalidation has left the queue.
     - A new output, ``wake_drained``. After any wake the power controller
       releases the cores only once it is high.
     - ``queue`` run (logged invalidations, then an unrequested wake), message
       model
   * - DR6
     - serious
     - ``rst_ic_n`` alone empties the queue and writes every way Invalid while
       the L2 keeps its lines. Once filtering is enabled again, a snoop to a
       dirty line misses and is answered Invalid.
     - The specification states what ``rst_ic_n`` alone loses. A sticky status
       bit refuses the enable until software has cleaned and invalidated the
       L2 and cleared the bit.
     - ``resets`` run (``rst_ic_n`` alone in mid-traffic, then an enable),
       message model
   * - DR7
     - serious
     - Online, a forwarded Unique hit is answered with data on a channel that
       the block does not see. A count of unanswered forwarded snoops does not
       return to zero, the request stays high and the cluster cannot sleep
       again.
     - The block does not track forwarded snoops. The cluster's snoop port
       answers every snoop it accepted before it goes down, and cluster-link
       credits restart at each wake.
     - ``queue`` run (forwarded Unique hits, then a return to sleep), message
       model
   * - DR8
     - serious
     - After ``rst_ic_n`` the credit counters and ``upd_ready`` sit behind the
       north gate, whose enable terms are all false on an idle block. No
       credit is ever sent and the block deadlocks. A lone response or an AHB
       snapshot request stalls the same way.
     - Registers that must change while nothing is queued or in flight sit on
       the ungated branch (credit counters, port output registers,
       ``upd_ready``, initialization state, snapshot responder), about 400
       flops.
     - ``resets`` run (traffic in the first cycle after each reset), on RTL and
       netlist, no model
   * - DR9
     - serious
     - Leaf ICGs inferred under the regional gates add 60 to 100 ps to some
       flops and not their neighbours. The tree builder does not balance gated
       branches, and an ICG on a 300 ps tree exceeds the 350 ps insertion
       limit.
     - No leaf clock gates. Enables recirculate through a mux, and the
       regional gates alone cover about 95% of the clk_ic flops.
     - clock report of the first routed run (insertion, skew, gating share)
   * - DR10
     - minor
     - One lookup can need two scrubs and a clear, but S1 reserved one
       internal FIFO place per snoop. Two such lookups overflow it.
     - Scrubs go through the bank's write buffer, and a scrub that finds no
       place is dropped and counted. The clear FIFO holds only clears.
     - ``ecc`` run (correctable errors in both macros of one lookup), pipeline
       model
   * - DR11
     - minor
     - With five snoops between S1 and Q, S1 needs six free places to issue.
       The queue is full at 19 of 24 entries, not 24, and misses slow down
       beyond 18.
     - No change to the design. The specification states the usable depth
       (``REPLAY_DEPTH`` less five) and what full means.
     - ``queue`` run (queue filled offline, point at which wake is requested),
       no model
   * - DR12
     - minor
     - ``set_clock_groups -asynchronous`` between the three clocks would
       remove the ``set_max_delay`` bounds on the crossings.
     - The SDC bounds each crossing with ``set_max_delay
       -ignore_clock_latency`` and ``set_false_path -hold``, and has no clock
       groups.
     - ``signoff run --early`` (constrained, exceptions) and the sign-off
       timing report
   * - R2-1
     - serious
     - A snoop forwarded to the running cluster invalidates a line there, but
       the shadow keeps the old SharedClean way. A later fill of the line as
       Unique into another way leaves two ways with its tag. Offline, a lookup
       that takes the stale way answers Invalid while the cluster holds the
       line dirty.
     - The interconnect reports invalidations and downgrades caused by
       forwarded snoops on the update port (op downgrade or eviction). A
       lookup that finds the tag in more than one way goes to the cluster.
     - ``updates`` run, message model
   * - R2-2
     - serious
     - The request rises again while the power controller is taking the
       cluster down, before the old ``wake_ack`` has fallen. The block reads
       that ack as a grant and sends snoops to a port that is going down.
     - A strict four-phase handshake in which ``wake_ack`` answers
       ``wake_req`` alone. Wakes that the block did not ask for show on a
       separate input, ``cluster_live``.
     - ``queue`` run (request rising during a power-down), message model
   * - R2-3
     - serious
     - ``wake_drained`` rose once the logged invalidations had been sent,
       while they could still wait in the cluster's snoop buffer. Released
       cores could read a stale line first.
     - Each logged invalidation is outstanding until its response (TgtID
       ``PROXY_NID``) is absorbed. ``wake_drained`` rises only when the
       cluster is online and that count is zero.
     - ``credits`` run (slowly answering cluster), message model
   * - R2-4
     - serious
     - ``rst_ic_n`` alone during a session loses the block's count of
       cluster-link credits while the cluster keeps its count. The block can
       hang waiting for credits that the cluster has already granted.
     - Link sessions bound to the four-phase cycle, with zero credits at each
       start. After ``rst_ic_n`` the request stays low until ``wake_ack`` has
       been seen low, and RSP-in flits are accepted until the session ends.
     - ``resets`` run (``rst_ic_n`` during a live session), message model
   * - R2-5
     - serious
     - After ``rst_ic_n`` alone, the cores could be released after a wake
       although the invalidations logged for them were lost with the queue.
       They then ran on lines already answered Invalid.
     - ``SHADOW_LOST`` in the clk_aon domain, cleared only by ``rst_aon_n``
       or software. It holds ``wake_drained`` low and refuses ``FILTER_EN``.
     - ``resets`` run (``SHADOW_LOST`` holding ``wake_drained`` low and
       refusing ``FILTER_EN``), message model
   * - R2-6
     - serious
     - An ECC scrub takes the last write-buffer place of a macro while an RMW
       to that macro is already in flight. The RMW's write then has no place,
       and C2 cannot stall.
     - A scrub takes a place only if one remains for every RMW already issued
       to that macro. Otherwise it is dropped and counted in ``SCRUB_DROP``.
     - ``ecc`` run (scrub competing with an RMW for one write buffer),
       pipeline model
