Merano-SNP design review
========================

Before any design work the plan was reviewed against the requirements by
working concrete cases through it and recomputing its budgets. Each row below
is a fault shown with its failing case. Rows DR1 to DR12 are fixed in the
plan. Rows R2-1 to R2-6 come from a second reading of the plan and are fixed
in the interface specification. Rows R3-1 to R3-23 come from three readings of the changed
rule for clearing ``SHADOW_LOST``, each given only the requirements and the
interface specification, made before the RTL changed. Each reading worked
cases edge by edge and found faults in the text it was given, which was
then rewritten. The text after the third reading has not been read again.
The covering runs are those of the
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
   * - R3-1
     - serious
     - A short ``rst_ic_n`` while SHADOW_LOST is already set drops its loss
       report before clk_aon samples it, and a clear in flight then removes a
       loss that software never read.
     - clk_aon sees ``rst_ic_n`` through a reset synchronizer of its own, which
       catches every assertion, and counts losses in LOSS_SEQ.
     - ``resets`` run (clear crossing sweep), message model
   * - R3-2
     - serious
     - A loss asserted just before the take lets SHADOW_LOST read 0 for a few
       clk_aon periods before it is set again.
     - The order within three clk_aon periods of the take is stated as free,
       and LOSS_SEQ advances in both orders. CLEAR_BUSY falls only after the
       new loss shows (R3-13).
     - ``resets`` run
   * - R3-3
     - serious
     - hclk kept the LOSS_SEQ of any STATUS read, so a read during the clean
       armed a clear for a loss that the clean did not cover.
     - A clear names in the written data the LOSS_SEQ value that software read
       before its clean.
     - ``resets`` run, message model
   * - R3-4
     - serious
     - Software could not tell a refused write from a clear in flight, and
       looped for ever after a dropped clear.
     - STATUS shows LOSS_SEQ and CLEAR_BUSY, and the four-step procedure says
       when to repeat the write and when to clean again.
     - ``resets`` run
   * - R3-5
     - minor
     - A stale acknowledge after ``rst_aon_n`` ended a new request before
       clk_aon saw it.
     - hclk starts a clear only after 64 hclk edges of acknowledge low, and a
       refused write leaves CLEAR_BUSY 0.
     - ``resets`` run
   * - R3-6
     - minor
     - ``hresetn`` during a handshake left hclk either waiting for an
       acknowledge that never came or ending a new request on a late one.
     - The 64-edge wait is counted from the release of ``hresetn``, and the
       held clear value has no reset.
     - ``resets`` run
   * - R3-7
     - minor
     - ``wake_drained`` waiting for a fresh drained state was not defined.
     - The clk_ic drained state waits for the loss to settle and a clear after
       it (R3-12).
     - ``resets`` run
   * - R3-8
     - serious
     - A loss while the cluster is collapsed with its L2 retained holds
       ``wake_drained`` low, and nothing said how the cores get to clean the
       L2.
     - The specification states the recovery: the power controller releases the
       cores into a routine that runs with caches off, cleans the L2 and clears
       SHADOW_LOST.
     - not simulated (power-controller behaviour)
   * - R3-9
     - minor
     - LOSS_SEQ returned to 0 under ``rst_aon_n``, changing several bits at
       once, and two steps on one edge were not excluded.
     - LOSS_SEQ is not reset by ``rst_aon_n`` (R3-10) and advances at most one
       step an edge.
     - message model
   * - R3-10
     - serious
     - ``rst_aon_n`` with ``rst_ic_n`` inside it returned LOSS_SEQ to its
       power-on value, so a value kept from boot matched again and filtering
       turned on over an empty shadow.
     - LOSS_SEQ is reset only at power-on, while all three resets are asserted
       together, and advances once after each ``rst_aon_n``.
     - ``resets`` run, message model
   * - R3-11
     - serious
     - A clear of an older loss, taken before clk_aon saw a new ``rst_ic_n``,
       met clk_ic's rule of SHADOW_LOST seen set and then cleared, so filtering
       turned on over an empty shadow.
     - After ``rst_ic_n`` the clk_ic domain waits for clk_aon's loss input
       high, then low, and only then for SHADOW_LOST low.
     - ``resets`` run, message model
   * - R3-12
     - serious
     - After ``rst_ic_n`` emptied the queue, the drained state reached clk_aon
       one edge before the loss, and ``wake_drained`` rose for one clk_aon
       period.
     - The clk_ic drained state waits for the same condition as filtering.
     - ``resets`` run, message model
   * - R3-13
     - minor
     - CLEAR_BUSY could fall before a loss asserted just ahead of the take
       showed in STATUS.
     - clk_aon keeps the acknowledge high for at least four edges after the
       take, and step 4 also checks LOSS_SEQ.
     - ``resets`` run
   * - R3-14
     - minor
     - A four-bit LOSS_SEQ wraps within a few microseconds of repeated resets,
       well inside an L2 clean.
     - LOSS_SEQ is 16 bits, so a wrap takes at least 10 ms.
     - not simulated
   * - R3-15
     - minor
     - The edge at which the loss input counts, the first acting edge after
       ``rst_aon_n`` and the loss input's reset value were open.
     - Each is stated in the subsection Clearing SHADOW_LOST.
     - message model
   * - R3-16
     - minor
     - Wording allowed a dropped request without an acknowledge, and left step
       1 open when SHADOW_LOST reads 0.
     - Both are stated.
     - none needed
   * - R3-17
     - serious
     - All three resets asserted together, which resets LOSS_SEQ, can also be a
       warm reset of the interconnect subsystem, after which a value kept from
       boot matches again.
     - The specification defines all three resets together as this block's
       power-on, to be asserted only when the software that runs the clear
       procedure restarts too. A glitch of the combined reset is listed as a
       weakness.
     - not simulated (system rule)
   * - R3-18
     - serious
     - If only the last flop of the clk_aon drained copy were cleared, a stale
       high sample in the synchronizer could raise ``wake_drained`` for one
       period after a take.
     - Both synchronizer stages are held clear while SHADOW_LOST is set, and
       the clk_ic drained state waits for the loss to settle.
     - ``resets`` run
   * - R3-19
     - minor
     - The edges of the acknowledge hold and of the loss input were counted
       from different references.
     - The acknowledge falls no earlier than the fourth edge after the take
       edge, and a loss asserted before the take edge is seen by the third.
     - ``resets`` run
   * - R3-20
     - minor
     - ``hresetn`` cleared CLEAR_BUSY at once, and writes during the 64-edge
       wait were refused without a sign.
     - CLEAR_BUSY covers the request, the acknowledge and the 64-edge wait.
     - ``resets`` run
   * - R3-21
     - minor
     - The hclk copies of SHADOW_LOST and LOSS_SEQ after ``hresetn`` were not
       stated.
     - They keep sampling through ``hresetn``, so the first served read shows
       current values.
     - ``resets`` run
   * - R3-22
     - minor
     - The wrap bound was stated on steps 1 to 3, while retries of step 3
       extend the interval.
     - The bound runs from the read of step 1 to the take of the last write of
       step 3.
     - not simulated
   * - R3-23
     - minor
     - Step 4 did not say how filtering resumes after the clear.
     - Software writes FILTER_EN 0 and then 1 once the clear is done.
     - ``filter`` run

Release 1.1: power-on rule
--------------------------

The power-on rule of release 1.1 (interface specification, Power-on) was
read once, before the RTL patch was written, by a reviewer given only the
requirements and the specification. Rows P1 to P6 are its findings, each
with a failing case, and the specification was rewritten for each. The
design itself did not change: P3 asked for the step after ``rst_aon_n`` to
wait for the end of power-on, which the patch does. The rewritten text has
not been read again.

Rows E1 to E5 come from a review of the plan for the ECO (the requirements,
the plan's section on the ECO, and the 1.0 specification, RTL, sign-off
configuration and ECO stage), made before the patch was written. Each is
fixed in the plan and in the ECO as built.

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - P1
     - high
     - The text said that an overlap shorter than the minimum width keeps
       LOSS_SEQ, while overlaps between 153.7 ns and 5 periods may be
       recognized. After software reads 0001, a 160 ns overlap without a
       restart can be recognized, LOSS_SEQ returns to 0001 and a stale clear
       is taken.
     - The system may give an overlap of 153.7 ns or more only at a power-on
       that restarts every agent that may hold a LOSS_SEQ it has read. Only
       shorter overlaps are said to keep the count.
     - specification only
   * - P2
     - medium
     - The filter counts sampled edges, so two 150 ns overlaps joined by a
       5 ns release that no edge samples, or overlaps on both sides of a
       stop of clk_aon, add up to a recognized power-on.
     - The specification states that such overlaps count as one, and the
       system rule of P1 covers the joined width.
     - specification only
   * - P3
     - minor
     - The list under Clearing SHADOW_LOST and the Power-on text disagreed on
       when LOSS_SEQ steps after ``rst_aon_n`` when the sampler sees the
       release one edge after the reset synchronizer.
     - The step is defined once, at the first edge after ``rst_aon_n`` where
       the clk_aon logic acts and power-on is not recognized.
     - ``resets`` run (power-on cases), four-state check of 1.1
   * - P4
     - minor
     - A 1 ns margin under 3 periods did not cover the difference between
       the three port-to-sampler paths, which can lengthen the overlap seen
       by the samplers.
     - The never-recognized bound is 3 periods less 2.5 ns (153.7 ns), since
       the constraints bound each path to 1.176 ns.
     - sign-off timing of 1.1 (reset bound to the samplers)
   * - P5
     - minor
     - A STATUS read soon after a power-on can show LOSS_SEQ before its step
       to 0001.
     - Step 1 of the clear procedure waits for CLEAR_BUSY to read 0, and
       the text states when the step is visible.
     - specification only
   * - P6
     - minor
     - A late start of clk_aon inside the overlap was not covered, and a scan
       shift can leave any value in LOSS_SEQ.
     - The 5 periods must run inside the overlap, and the block needs a
       power-on after scan test.
     - specification only
   * - E1
     - high
     - Samplers reset by ``rst_aon_n`` to asserted let ``rst_ic_n`` with
       ``rst_aon_n`` (``hresetn`` high) count as power-on, and LOSS_SEQ
       return to 0001. Reset to released, power-on is never seen.
     - No reset, raw or synchronized, clears the samplers, the filter or
       LOSS_SEQ, and LOSS_SEQ is known K + 2 edges after clk_aon starts.
     - ``resets`` run (short overlap and release-at-assert cases), four-state
       check of 1.1
   * - E2
     - high
     - Both modes' constraints bound the reset ports to the power-on reset
       synchronizer that the ECO removes, and editing them in place would
       change the 1.0 database. The design file pointed sign-off at the 1.0
       RTL.
     - The ECO patches the constraints and the design file too, in copies
       that the stage, its sign-off configuration and the views read.
     - sign-off of the ECO database in both modes
   * - E3
     - medium
     - The bench released ``rst_aon_n`` before the first clk_aon edge, so
       LOSS_SEQ would stay unknown in four-state simulation after the ECO.
     - The bench holds power-on for the minimum width with clk_aon running,
       and the own checks of 1.1 run on the patched copy.
     - bench and four-state check of 1.1
   * - E4
     - medium
     - The change's flops come from synthesis as plain flops, so the scan
       check finds non-scan flops and chain 9's stated length is wrong.
     - New flops are scan flops stitched into chain 9, and the chain lengths
       are restated.
     - scan shift simulation and floorplan check of the ECO database
   * - E5
     - medium
     - New flops on the clk_aon root and on the raw reset ports would add
       port buffering outside the change and clock the samplers about 57 ps
       ahead of LOSS_SEQ, a hold miss at FF.
     - Clock pins join the leaf net of the removed synchronizer, samplers
       take the existing port buffer outputs, and hold buffers go on changed
       nets only, counted as cells added.
     - hold at FF in sign-off of the ECO database, frozen figures

Rows H1 to H5 come from a review of the plan for release 1.2 (section
Release 1.2: hold-buffer recovery), made before any work on it, with the
requirements, the plan and the 1.1 project as input. Each is fixed in the
plan and in the flow as built.

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - H1
     - medium
     - The plan put the tree stage's optimism at about 14 ps, but on the
       scan input port path at SS it was 17.5 ps in r02 and 17.6 ps in r04,
       so a margin from the lower figure lands near -3.5 ps at sign-off. The
       ECO stage that would catch it read the SPEF once without corners, had
       no TT, routed again every net within 2 um of a new cell (28,438 nets
       for 303 cells in a trial) and never timed again after its reroute.
     - Margins by path class from the measured gap, at least 18 ps for
       scan and input ports at SS. The ECO stage reads the SPEF for SS, TT
       and FF, routes again only changed nets, nets whose wires cross a new
       cell and the nets that the router needs (DRT-1231), and extracts and
       times again until clean.
     - the run record's table of estimate, routed and sign-off hold by
       class and corner, hold in sign-off
   * - H2
     - medium
     - The chains were to be ordered again after the tree, but the chain
       check ran only on the globally placed database, where no leaf nets
       exist, and the scan shift simulation traces clocks with no delay. A
       chain that crosses from the north gate to the ungated branch, leaves
       a leaf twice or is 700 flops against 1,220 within one root passed
       both.
     - The chain check runs on the tree stage's and the final database
       within ``make signoff``, with one root per chain, each leaf left once
       and the length spread per root.
     - the chain check and its bad cases in ``tests/cases/``
   * - H3
     - medium
     - Folding 1.1's design patch as text names files under ``build/`` that
       no longer exist. The samplers' crossing entry lived only in the ECO
       configuration, so retiring it lets the reset entry take those
       crossings and fail. CI's bench step would apply the RTL patch to
       already patched text.
     - The design file keeps its own paths, the samplers' entry moves into
       the main configuration ahead of the reset entry, and CI runs the
       mainline bench, all in the fold commit.
     - CI, and the crossings check of the first sign-off of 1.2
   * - H4
     - medium
     - With 1.1's bench in the lock, the release commits 6144028 and
       325f176 fail the lock check when built again beside it. The views'
       LEF comparison took its reference from the mainline's own final
       database, which after the fold is 1.2's, so a 1.2 LEF would pass
       without a 1.1 LEF.
     - Older releases are built from their commits with a lock of their own
       limits only, as the README says. 1.2's LEF is compared with a table
       written from 1.1's LEF, built from its release commit.
     - the views check of 1.2 against the 1.1 table
   * - H5
     - minor
     - The plan set setup at SS to at least +0.047 ns, 1.1's figure, but the
       binding path (``rsp_in_flitv`` to the north gate's enable register)
       and the next class carry no hold buffer, and a new synthesis and
       placement can move them by a picosecond either way.
     - Setup at or above 0 in both modes, with a loss of more than 10 ps on
       any class explained in the run record.
     - sign-off timing, and the worst paths by class before and after


Rows G1 to G5 come from a review of the plan for release 2.0 (section
Release 2.0: 1 GHz speed grade), made before any work on it, with the
requirements, the plan, the locked limits and bench, and the 1.2 project as
input. Each is fixed in the plan and in the project as built.

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - high
     - The grade kept every target of 1.2, among them less power than
       53.9 mW and at most 66,000 cells with no logic added. The grade's
       sign-off runs the workload at 1.000 ns and the SRAMs' power is per
       edge, so r08's split scaled by 1,176/1,000 gives about 62.7 mW
       (SRAMs alone 40.4 mW), and the RTL changes add logic.
     - 2.0 has its own cell target (at most 70,000, every RTL change named)
       and power targets (at most 55 mW at 850 MHz and 65 mW at 1 GHz,
       split by group), and IR is judged at the 1 GHz power, with each
       grade's figure in the integration notes.
     - the power goals of both configurations, sign-off's power and IR in
       both, the run record's before-and-after table
   * - G2
     - medium
     - The grade read "both modes' constraints with clk_ic at 1,000 ps",
       but the shift constraints put a fixed 2,000 ps budget on every clk_ic
       port, which misses setup by more than 1 ns at that period. A period
       variable with no default also stops the main configuration, CI's
       early run and the flow, and a grade using ``design.json`` runs the
       bench at 1.176 ns.
     - The variable sets ``func``'s clk_ic period and the crossings' bound;
       ``shift`` keeps 10 ns in both configurations; each configuration's
       modes set the variable, and make passes it to the flow and the own
       scripts; the grade has its own design file that differs only in
       clk_ic's period and target.
     - ``signoff validate`` and sign-off of both configurations in both
       modes, ``make check-grades`` with its two bad copies, CI's early run
       of both configurations
   * - G3
     - medium
     - Detailed routing was to start with setup at SS within 5% of the
       period (-50 ps). Nothing repairs setup after global route (the
       setup repair margin was 0, and the ECO stage fixes slew and hold
       only), so such a run lands near -70 ps and costs a long route and
       one of the three attempts.
     - Route only when setup at SS at global route covers the measured
       loss from global route to sign-off, measured by class, and set the
       setup repair margin from that gap (run r10: the flow's own slack
       read 32 ps high because hold-margin pins had lost their setup
       uncertainty, fixed in ``flow/hold_margins.tcl``; read one corner at a
       time the largest class gap is 5.5 ps, and the margin is 10 ps).
     - the run records' table of setup at placement, tree, global route and
       sign-off by class
   * - G4
     - medium
     - The plan gave SNP out and RSP in 360 ps inside the block; the
       specification's rule gives 325 ps. Its remedy, port registers with
       nothing between them and the pin, would delete the AND that gates
       ``snp_out_flitv`` with the synchronized reset, so a valid, credit or
       ready would stay asserted until the first clk_ic edge after
       ``rst_ic_n`` asserts, and logic in reset could take a transfer. The
       locked bench ignores the first two cycles after a reset.
     - 325 ps stated. The gating stays but leaves the data path: a copy of
       the reset synchronizer beside each port group, with its own
       asynchronous clear. A shared first stage feeding five second stages
       failed sign-off's crossings check in run r11, so each copy is a
       whole synchronizer, and copies may release an edge apart, which the
       gated registers, held clear by the logic's reset, do not show. A
       directed test outside the locked bench checks the outputs on the
       first edges after assertion, seen failing on a copy without the
       gating.
     - the reset-gating test and its bad copy, and the port classes of the
       worst-path table
   * - G5
     - minor
     - SRAM read into C1 was put at about +30 ps at 1 GHz, on the macro's
       typical-only view (218 ps clock to output, 240 ps with the 10%
       derate). A macro slowing as much as the cells from TT to SS (1.27)
       would take 277 ps and put the class near -7 ps.
     - The macro read paths keep at least +40 ps at SS at 1.000 ns, and the
       README and integration notes state that the grade's SRAM paths rest
       on an estimated view.
     - ``make worst-paths`` with ``--class-min`` on the SRAM class at SS in
       the 1 GHz grade (r08's database fails it at +30.1 ps)


Release 2.1: wake grant bound
-----------------------------

Row W1 comes from a failing run, not from a reading of the plan: the
locked testbench's credits run failed at 1.000 ns on every RTL that keeps
the cycles of release 1.2 at the ports (run r11). It is a fault of the
testbench, and neither the RTL's cycles nor its synchronizers changed.
The fix is the diff of commit 5dcfdbc. Since the lock check compares
``tb/`` with the locked copy and cannot be left open, it was held as a
patch until the locked copy took it; from release 2.1 it is the text of
the locked copy and of ``tb/``. The row is closed by run r16.

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - W1
     - high
     - The ``request_pulse`` case of the credits run allowed 100 clk_ic
       cycles from the SNP-out credits to the first SNP-out flit. That wait
       holds the grant's crossing, which the interface specification fixes
       in clk_aon edges, so the flit came 97 cycles after the credits at
       1.176 ns and 113 at 1.000 ns. The case failed at every period below
       about 1.145 ns on RTL that meets the specification, and at 1.176 ns
       it held by three cycles.
     - The specification gives the wait edge by edge (section Wake
       handshake): the grant at the third clk_aon edge after ``wake_ack``,
       ``snp_out_flitv`` at the tenth clk_ic edge after the grant's edge,
       or the eleventh when the synchronizer misses. The case counts the
       clk_aon edges on clk_aon and allows the flit by the eleventh clk_ic
       edge, which is 98 cycles after the credits at 1.176 ns and 114 at
       1.000 ns (the diff of 5dcfdbc). Every other bound of the testbench that counts clk_ic
       cycles across a clk_aon or hclk wait was checked against the
       specification at both periods and kept (run record r14).
     - closed: the credits run at both periods, ``make grant-bound`` with a
       copy whose grant rises one clk_aon edge late and a copy that drops
       the SNP-out credit kept while the request is low (both fail
       ``request_pulse`` at both periods), ``make bench-periods`` (all
       twelve runs at both periods), and sign-off of both configurations
       with the fix in ``tb/``: run r14 before the lock took it, and run
       r16, the fresh build of release 2.1, with SIGNOFF PASS in both
