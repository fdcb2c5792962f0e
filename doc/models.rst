Protocol models
===============

Two Murphi models check the snoop protocol of Merano-SNP before the RTL of
the scheduler, the bank pipeline and the replay queue is written. The message
model follows snoops, updates, link credits and the wake handshake between the
crossbar, the block, the cluster and the power controller. The pipeline model
follows one bank cycle by cycle, with the two macros of the mainline and
again with the one macro of the wide derivative. A Python reference model
gives the transaction-level results that the testbench compares against. All
three are written from the interface specification.

Both Murphi models are checked with rumur, compiled with ``cc -O2 -mcx16`` and
run on two threads. ``model/run_models.sh`` (called by ``make model``) builds
and runs them and the reference model's self-test, and fails on an error, a
time-out of five minutes per model or a missing tool. Scratch files and logs
go to ``build/model/``.

======================== =============================== ============ ============== ========
check                    size                            states       run time       verdict
======================== =============================== ============ ============== ========
message model            one line                        4,351,575    73 s (82 s)    no error
pipeline model           one bank of two macros, one row 4,588,114    195 s (207 s)  no error
pipeline model, wide     one bank of one macro, one row  1,167,900    31 s (41 s)    no error
reference self-test      32 tests                                     0.2 s          pass
======================== =============================== ============ ============== ========

The run times are the verifiers' own, with the wall time including the build
in parentheses. They were taken on a shared machine with a load of 1 to 2
and vary with the load. Most of the message model's time goes to its
liveness checks. The mainline's pipeline run uses about two thirds of its
five minutes, so a heavier load can make it time out.

Message model
-------------

``model/snp_msg.m`` holds one cache line and these agents:

- The crossbar sends SnpShared, SnpShared with RetToSrc and SnpUnique to the
  line, with up to two snoops outstanding, so that two requests to one line
  can meet in the block.
- The block has a two-entry ingress FIFO, the shadow state of the line, a
  replay queue of two entries with logged invalidations, the filter enable,
  synchronized copies of ``cluster_live``, ``wake_ack``, the grant and
  SHADOW_LOST, and the wait after ``rst_ic_n`` for the loss input high, low
  and then SHADOW_LOST clear. Its clk_aon part holds ``wake_req``, its own
  copy of ``wake_ack``, the drained state, SHADOW_LOST, LOSS_SEQ, the loss
  input with the reset synchronizer that catches ``rst_ic_n``, the two flops
  of the clear request synchronizer and the acknowledge. Its hclk part holds
  the synchronized SHADOW_LOST, LOSS_SEQ and acknowledge, the clear request
  with its held value, and CLEAR_BUSY with the 64-edge quiet time.
- The cluster holds the line Invalid, SharedClean, SharedDirty, Unique clean or
  Unique dirty. Unique clean turns dirty without an update. Its snoop port
  has one buffer place, so one credit per session, and answers every snoop it
  accepted before the session ends.
- The power controller powers the cluster up for its own reasons or for
  ``wake_req``, runs the four-phase handshake, releases the cores only on
  ``wake_drained`` and powers the cluster down.
- The interconnect reports fills, upgrades and evictions of the running cores,
  and the downgrades and invalidations that forwarded snoops cause, on an
  update port of one place.
- Software enables and disables the filter and clears SHADOW_LOST by the four
  steps of the specification, with the L2 cleaned in step 2. ``rst_ic_n``
  alone, ``rst_aon_n`` alone and ``hresetn`` alone can occur at any point of
  a clear. ``rst_ic_n`` and ``rst_aon_n`` wait until the crossbar has no snoop
  at the block.

The model checks the following properties.

- The block never answers SnpResp_I while the cluster may hold the line dirty.
  It answers SnpResp_I for a line that the cluster holds SharedClean only
  while an invalidation for it is queued or outstanding (ownership).
- The cores never run while the cluster holds a line that was answered
  Invalid.
- Whenever no update is pending, the shadow covers the cluster's state, apart
  from a line whose invalidation is pending. Filtering is never on with a lost
  shadow (data).
- clk_aon clears SHADOW_LOST only if no loss has occurred since the read of
  step 1 that gave the written LOSS_SEQ value, apart from a loss caught in
  clk_aon but not yet on its loss input, whose order against the take the
  specification leaves free. A ``rst_ic_n`` caught while the loss input is
  high, or before it has risen, is the same loss (clear).
- A forwarded snoop reaches the cluster only after every older snoop to the
  line has left the block (order).
- No snoop is sent outside a session or without a buffer place, and the block
  never holds more credits than the cluster has places.
- From every state, a state with no snoop outstanding can be reached, and so
  can a state with the cores running and a state with SHADOW_LOST clear
  (deadlock).

A message that a state does not expect (a response for a snoop the crossbar
is not waiting for, an own response with none outstanding, an update on a busy
port) fails an assertion.

When each rule listed under Findings is taken out again, the model gives the
counterexample shown there. Without the words "or outstanding" in the
condition for ``wake_drained``, the cores run while an own invalidation waits
in the cluster's snoop buffer. These runs were repeated with the SHADOW_LOST
clear in place.

The clk_ic synchronizers settle in a few nanoseconds, so the model lets the
power controller act only when the block's clk_ic copies of its signals are
up to date. Crossings into clk_aon take up to two 52 ns cycles and are left
free. The rule keeps out failures that would need the power controller to
react within a few nanoseconds.

The SHADOW_LOST clear rests on these timing rules of the specification.

- hclk and clk_ic see every change of SHADOW_LOST, LOSS_SEQ, the loss input
  and the acknowledge, and act on it, before the next clk_aon edge, because
  each value lasts at least one 52 ns clk_aon cycle.
- Each reset is one step. A ``rst_ic_n`` stays caught in clk_aon until a
  clk_aon edge puts it on the loss input, and no update is accepted until the
  loss input has fallen again, since that happens within the initialization.
- The acknowledge stays high until a loss caught before the take has reached
  the loss input, which the four-edge hold ensures.
- The 64-edge quiet time ends only when clk_aon holds no sample of a request
  that ``hresetn`` cut short.
- LOSS_SEQ is counted modulo four. A reset that would bring it back to the
  value that software kept in step 1, or to the value hclk holds for its
  clear, is not applied. This stands for the 10 ms bound on the procedure.

When no loss or clear is in progress, the model renumbers LOSS_SEQ to 0.
Only equality and succession of its values matter, so this merges states
that differ by a rotation of the count.

We ran copies of the model with parts of the clear rule changed, and each
fails:

- With the earlier clear, in which hclk holds one level from a write of 1
  until it sees SHADOW_LOST clear and clk_aon clears the bit whenever that
  level is high and the loss input is low, the clear check fails after 15
  steps: ``rst_aon_n``, the read of step 1, power-up, the clean, the write,
  a second ``rst_aon_n``, and the level reaching clk_aon clears the bit for
  the second loss. With that check removed, the copy reaches filtering with a
  lost shadow after about 30 steps, in which the cores fill the line after
  the clean and ``rst_ic_n`` loses it before the level is taken.
- A loss report that falls as soon as clk_ic sees SHADOW_LOST set, so that a
  short ``rst_ic_n`` is missed (row R3-1 of the Merano-SNP design review),
  fails the clear check.
- A clear that names a LOSS_SEQ read during the clean (row R3-3) reaches
  filtering with a lost shadow.
- ``rst_aon_n`` returning LOSS_SEQ to a reset value (row R3-10) fails the
  clear check, as does a take that does not compare LOSS_SEQ.
- clk_ic waiting only for SHADOW_LOST seen set and then clear (row R3-11)
  reaches filtering with a lost shadow.
- A clk_ic drained state that does not wait for the loss to settle (row
  R3-12) releases the cores over a line answered Invalid.

A copy whose request synchronizer and acknowledge reset to 0 in clk_aon
passes. A request carried across ``rst_aon_n`` names a LOSS_SEQ value from
before the step at the release, so it is dropped anyway.

Run on a draft of the rule in which hclk kept a two-bit LOSS_SEQ from the
last read and clk_ic dropped its report once it saw SHADOW_LOST set, the
model found the fault of row R3-1 after eight steps.

The message model leaves out the following.

- A second line, the other seven ways and ECC.
- SnpDVMOp and the other codes that are always queued.
- The RSP-in credits. Responses reach the block at once.
- A cold start, and every later power-on. The model has none of the three
  resets together, so the power-on rule of release 1.1 leaves it unchanged,
  and it was not run again for that release. The reference model and the
  bench carry that rule.
- A reset while the crossbar has a snoop at the block. The interface
  specification ends those transactions, and a reset there would also stand in
  for progress in the deadlock check.
- Fairness. The deadlock check asks that progress be possible, not that it
  happen.
- A clear started while a snoop or an update is at the block, an own
  invalidation is outstanding, or clk_ic has not yet seen the power
  controller's last change. Such a clear can still meet a queued invalidation
  or one that ``rst_ic_n`` left in the cluster's snoop buffer.
- Snoop traffic, the replay, the cluster's snoop port, the link session,
  ``wake_req``, power-down and the cores' upgrades, evictions, silent writes
  and stops while a loss or a clear is in progress. Fills, the release of the
  cores, power-up, FILTER_EN and the drained state go on. With everything
  running, an earlier version of the model passed 50 million states without
  finishing in ten minutes.
- STATUS reads other than those of the procedure, the quiet time after an
  ``hresetn`` with no clear in progress, and the value of LOSS_SEQ beyond its
  count modulo four.

Pipeline model
--------------

``model/snp_pipe.m`` follows one bank with two macros, one row and one way per
macro, which holds Invalid or a SharedClean line with one of two tags. Each
rule firing is one clock edge with the inputs of that cycle. The model
contains the following.

- S1 as the scheduler builds it. A snoop needs a write place in every macro
  of its bank, a clear-FIFO place for every snoop in flight and no older
  update to its set in the update FIFO. An update needs a write place in its
  macro and no older snoop to its set. A clear needs a write place and, until
  it is due, an edge on which no snoop is ready for its bank. Updates take
  the read-modify-write slot ahead of clears unless the clear is due or four
  clears wait and the clears have the turn. An update that has waited a
  cycle, or a due clear, takes the bank ahead of the snoop.
- The scheduler's count of write places, three per macro. A write is counted
  from its issue until the edge after it lands, because the landing reaches
  S1 through a register. A scrub is counted from the edge on which it enters
  the write register.
- C0, the macro read, C1 and C2 with the three forwarding sources (write
  register, write buffer, last written row).
- The write register and a two-entry write buffer per macro. A macro read on
  an edge takes no write.
- Scrubs of correctable errors, which take a write place only under the rule
  of finding P2.
- The outcome register after C2 and the Q stage, which queues a clear for a
  SharedClean hit answered offline in a clear FIFO of eight places.
- Idle cycles.

The model counts write places as ``snp_sched`` does. The RTL's registered
count takes an issue on its own edge, but a scrub and a landed write only one
edge later, and S1 reads it together with the scrub that entered the write
register on the last edge. Worked through edge by edge, what S1 reads equals
the writes issued or scrubbed and not yet landed, plus one for a write that
landed on the last edge, which is the model's count. This follows from the
RTL's update of the count read edge by edge, and no simulation compares the
two.

Three inputs of each edge stand for what one bank cannot see.

- A held snoop. S1 may hold the bank's snoop on any edge, as another bank's
  snoop ahead of it, places reserved by the other banks' snoops in flight or
  a full replay queue would.
- The clears' turn. The alternation flag and the number of waiting clears
  depend on every bank's updates and clears, so a clear may go ahead of a
  ready update on any edge.
- A due clear. Instead of counting 16 cycles, which would multiply the
  states, a clear that has been passed over once may be due on any later
  edge, and need not stay due.

Each of these inputs allows every value that the RTL can give on that edge.
Apart from the cuts listed below, every run of the bank in the RTL is
therefore also a run of the model, and the safety checks below cover it. The
model also makes runs that the RTL cannot (a clear that is due on its second
edge at S1), so a counterexample must be checked against the RTL's wait
before it is taken as a fault. A due clear that goes ahead of a ready snoop
leaves the same state as a held snoop, so the due rule adds no state to the
run.

A reference copy of the store, updated when each read-modify-write passes C2,
gives the checks.

- Every lookup and read-modify-write sees the row written by every operation
  that left S1 before it.
- The store with its pending writes always equals the reference copy, and
  neither a write buffer nor the clear FIFO overflows.
- A snoop never passes an update accepted before it, and an update never
  passes a snoop that arrived before it.

The clear FIFO holds at most one clear of this bank, because the replay queue
makes later snoops to the logged line wait. Its overflow check and its
reservation therefore never act in this model, and they did not act with the
earlier five places either. That eight places never overflow rests on the
reservation of one place per snoop in flight across all banks, which no
model checks.

Copies of the model with temporary assertions showed that both variants reach
a clear that goes ahead of a ready update, a due clear ahead of a ready snoop,
a waiting clear passed over while a snoop issues, a lookup held at a full
count, a count that is full only because of the write that landed on the last
edge, a full write buffer, a taken and a dropped scrub, a clear beside a valid
way and a lookup whose row comes from the last written row. Neither reaches a
write in the write register while the buffer is full, so three writes never
wait at one macro.

The pipeline model leaves out the following.

- A second row. With two rows the model had explored 21 million states after
  seven minutes, so the row compare of the forwarding paths is not checked.
- More than one place in the update and snoop FIFOs. A place freed on an edge
  takes a new input on that edge, so updates can still arrive in every cycle.
- Updates other than fills. Conditional writes come from clears.
- Errors in way 1 (macro 1 in the mainline), and uncorrectable errors.
- An update and a snoop in the same cycle, whose order the interface leaves
  free.
- More than one logged line. The replay queue makes later snoops to a logged
  line wait, so one clear is pending at a time.
- The S0 capture stage (equal on both paths), the replay queue and the
  own-response FIFO.
- The north R stage. Q takes the outcome on the edge after C2, one edge
  earlier than in the RTL, so at most four snoops are in flight and a clear
  can issue one edge sooner after its lookup. A trial with the stage doubled
  the state count.
- The other banks' clears in the clear FIFO. They enter only through the
  clears' turn and the held snoop. A trial that queued them in the FIFO had
  explored 12 million states after nine minutes.
- The other banks' updates and clears in the read-modify-write slot. This
  bank's update or clear never waits for one of them. A trial that let
  another bank's clear take the slot on any edge had about half as many
  states again.

We left out each of the last three to keep the mainline's run within five
minutes.

When the rule of finding P1 or P2 is taken out again, the model fails the
same check. For P1 the trace is now three edges long, because a held snoop
stands where the full write buffer stood. We also took out the rules in the
table below, one at a time, in copies of both variants. Each failing copy gave
its shortest trace on one thread, and the two variants fail alike.

============================================= ======================================== ======
rule taken out                                result in both variants                  edges
============================================= ======================================== ======
last-written-row forwarding source            lookup reads a stale row                 7
write-place check of an update                write buffer overflow                    8
three write places (four counted)             write buffer overflow                    8
lookup hold while a macro has no place        write buffer overflow                    8
scrub rule of finding P2                      write buffer overflow                    8
snoop's wait for an older update to its set   no error
clear-FIFO reservation for snoops in flight   no error
clear's wait for an edge without a snoop      no error
due clear ahead of the snoop                  no error
write-place check of a clear, due or not      no error
count up to the landing edge only             no error
============================================= ======================================== ======

The last six removals change nothing that the checks can see. The
reservation never acts (above), and a held snoop gives every state that a due
clear gives. A clear is the only extra write, and lookups are held at a full
count, so one write beyond the three places still finds room. With one place
in each FIFO, the snoop's wait for an older update is covered by the update's
priority once it has waited and by the lookup hold, since an update that
lacks a place also holds lookups to its bank. The clear's wait for an edge
without a snoop serves the rate, which the model does not check.

With three counted places the lookup hold is a safety rule. Without it, in
eight edges, three fills of way 0 issue back to back and snoops follow. The
snoops keep reading the macro, so none of the fills' writes lands, and the
third finds the buffer full. With the earlier count of two places the buffer
could not overflow, and the hold served progress only.

One macro per bank
~~~~~~~~~~~~~~~~~~

The source takes the number of macros per bank from the constant ``MACROS``
and spreads the two modelled ways over them, way ``w`` in lane ``w % LANES``
of macro ``w / LANES``. The mainline is ``MACROS`` 2. For the wide derivative,
``model/run_models.sh`` writes a copy with ``MACROS`` 1 to
``build/model/snp_pipe_wide.m`` and runs it after the mainline. The run fails
if the source has no ``MACROS: 2`` line to change.

With one macro per bank the model differs from the mainline's as follows.

- Both ways share one macro row. Every lookup and every read-modify-write
  reads the one macro, so a write lands only on the edge after one on which
  S1 issued nothing.
- A read-modify-write of either way reads and writes the whole row, and
  writes the other way back corrected. A fill of way 1 therefore removes the
  error that a fill of way 0 injected, and no lookup sees it.
- The write register, the two-entry write buffer, the write-place count, the
  scrub rule and the three forwarding sources are kept per bank. A lookup
  that finds errors asks for at most one scrub, which writes the whole row.

The checks are the mainline's, with the reference copy kept per way. The
derivative's run leaves out nothing beyond the mainline's cuts. As there,
only way 0 takes injected errors. Like the mainline's run, it checks safety
only, so the derivative's narrower full-rate rule and the rate of dropped
scrubs are not checked here.

Besides the cases listed for the mainline, a copy of the derivative with a
temporary assertion showed that its run reaches a fill of way 1 that corrects
way 0.

With the rule of finding P2 taken out, the derivative fails with a write
buffer overflow. In the shortest trace (eight edges, on one thread) two fills
of way 0, the second with an injected error, are followed by four snoops. The
first lookup reaches C2 with one place left while the fills' writes wait, and
its scrub takes that place. The lookups behind it keep the macro reading, so
on the next edge the scrub in the write register finds the buffer full.

A copy whose forwarding skips the write buffer reads a stale row after seven
edges. A lookup reads the macro before a fill's write lands, and the next
lookup's read sends that write into the buffer.

Reference model
---------------

``model/snp_ref.py`` works at transaction level. It contains the shadow store
with the (32,26) SEC-DED code, the update rules, the lookup outcome table, the
replay queue with logged invalidations and its usable depth
(``REPLAY_DEPTH`` less five), the wake request and ``wake_drained``
conditions, the filter enable rules and the field layouts of the SNP and RSP
flits, the update and the queue entry. It counts every ``rst_ic_n`` and
``rst_aon_n`` in LOSS_SEQ, shown as a Gray value in STATUS, and restarts the
count at power-on. A write of STATUS clears SHADOW_LOST only if it names the
current LOSS_SEQ. The handshake takes no time in this model, so CLEAR_BUSY
reads 0, and a loss during a real handshake ends with SHADOW_LOST set as a
loss just after the write does here. ``model/test_snp_ref.py`` checks it
against cases of the specification, among them the all-zero codeword of an
Invalid way, two hand-computed codewords, every single-bit error, a
double-bit error and the ECC_LOG fields.

The store is corrected at every lookup, as if every scrub finds a place. The
ECC counters and SCRUB_DROP therefore match the RTL only while SCRUB_DROP
stays 0. The model does not predict when the queue becomes full under
traffic. It gives the usable depth, and the RTL may hold up to
``REPLAY_DEPTH`` entries when fewer snoops are in flight.

Findings
--------

Each finding is a counterexample of a model run against the rules of the
interface specification. The fix is in the model, and the interface
specification needs the rule given.

M1. Update not yet accepted when the snoop arrives
  The cores fill the line. The fill is offered on the update port but not yet
  accepted when the crossbar sends a snoop to the line. The block misses and
  answers SnpResp_I while the cluster holds the line. The section Update says
  only that the update is reported before another request completes.

  Rule (section Update): the interconnect has every update accepted in a cycle
  before the flit of any snoop that it sends for a later request to that line.

  Test ``fill_then_snoop``: a fill accepted in cycle t and a snoop to its line
  in cycle t+1 give an answer from the filled state.

M2. rst_aon_n clears SHADOW_LOST
  ``rst_ic_n`` alone loses the shadow while the cluster holds the line and sets
  SHADOW_LOST. ``rst_aon_n`` alone then clears it, software writes FILTER_EN
  from 0 to 1 and the filter is on with a lost shadow.

  Rule (section Resets): ``rst_aon_n`` sets SHADOW_LOST. Software clears it
  after a cold start or after cleaning the L2.

  Test ``reset_ic_then_aon``: fill lines, reset clk_ic alone, then clk_aon
  alone, then write FILTER_EN 0 and 1. FILTER_ON must stay 0.

M3. Fast power cycle with a stale ``wake_drained``
  The cores stop and ``cluster_live`` falls. A snoop that hits SharedClean is
  answered and logged while ``wake_drained`` in clk_aon still shows the last
  wake. ``cluster_live`` rises again and the power controller releases the
  cores with the invalidation still queued. The section Wake handshake
  requires the power controller to see ``wake_drained`` low before it raises
  ``cluster_live`` again. The model needs that rule and finds this trace
  without it.

  Test ``power_cycle_with_log``: drop and raise ``cluster_live`` quickly with a
  SharedClean hit answered in between. ``wake_drained`` stays low until the
  invalidation is answered.

M4. SHADOW_LOST cleared over a stale drained state
  As in M3, but ``wake_drained`` was low only because SHADOW_LOST was set, so
  the power controller could raise ``cluster_live``. Software then clears
  SHADOW_LOST and ``wake_drained`` rises from the old synchronized state while
  a logged invalidation is queued.

  Rule (section Wake handshake): clearing SHADOW_LOST also clears the
  synchronized drained state, so ``wake_drained`` waits for a fresh sample.

  Test ``lost_clear_with_log``: with SHADOW_LOST set and a logged invalidation
  queued, clear SHADOW_LOST. ``wake_drained`` stays low until the invalidation
  is answered.

M5. Own invalidation left in the snoop buffer across ``rst_ic_n``
  A logged SnpMakeInvalid waits in the cluster's snoop buffer when
  ``rst_ic_n`` clears the count of outstanding invalidations. The L2 held
  nothing, so software clears SHADOW_LOST. ``wake_drained`` rises, the cores
  fill the line Unique and write it, and the old SnpMakeInvalid then discards
  the dirty line.

  Rule (section Wake handshake): after ``rst_ic_n``, ``wake_drained`` stays low
  until the block has seen ``wake_ack`` low, as the request does.

  Test ``reset_ic_with_invalidation_out``: send an own invalidation, hold its
  response, reset clk_ic alone. ``wake_drained`` stays low until ``wake_ack``
  falls.

M6. SNP-out credits dropped while the session goes on
  The cluster grants its credit while the block's queue is empty between two
  snoops, so the request is low and the block drops the credit, which the
  cluster still counts as granted. The next snoop raises the request before
  clk_aon has sampled the low, so ``wake_req`` stays high and the session
  continues. Neither side holds a credit and the snoop is never sent. In a
  second trace the request stays high across the end of a session, and the
  block brings a credit of the old session into the new one, whose cluster
  grants its place again.

  Rule (section Wake handshake): SNP-out credits are kept while the request is
  low, and sending stops. They are dropped when the block sees ``wake_ack``
  fall.

  Tests ``request_pulse``: let the queue drain, then send a snoop that needs
  the cluster within a few cycles. It is forwarded in the same session.
  ``request_across_session_end``: keep the request high while the session
  ends. No flit of the new session uses an old credit.

M7. Credits granted before ``wake_ack``
  The cluster starts a session and grants a credit before it raises
  ``wake_ack``. ``rst_ic_n`` drops the block's credit, the block sees
  ``wake_ack`` still low and ends its hold, and a new snoop raises the request
  inside the same session. Neither side holds a credit.

  Rule (section Link credits): the cluster grants credits on the cluster links
  only while ``wake_ack`` is high.

  Test ``reset_ic_before_ack``: reset clk_ic between the start of a session
  and ``wake_ack``. The bench's cluster follows the rule and the next snoop is
  forwarded.

P1. An update passes an older snoop
  A snoop to set X waits at S1 because a write buffer is full. An update to
  set X, accepted one cycle later, waits one cycle and then takes the bank
  ahead of snoops. The snoop sees the later update, which the section Ordering
  at shared resources forbids.

  Rule (section Ordering at shared resources): S1 never issues an update while
  an older snoop to the same set waits, just as it never issues a snoop ahead
  of an older update to its set.

  Test ``evict_behind_held_snoop``: fill the write buffer of one macro, send a
  snoop to a SharedClean line offline, and evict that line one cycle later.
  The snoop is answered with a logged invalidation, as it does not see the
  eviction.

P2. Scrub and read-modify-write share the last write place
  A lookup at C2 finds a correctable error in macro 0 while one write place is
  left, and S1 issues a fill to macro 0 on the same edge. Both take the
  place. Further reads of macro 0 on consecutive edges keep the writes waiting
  until the write register finds the buffer full.

  Rule (section Ordering at shared resources): a scrub takes a write place only
  if a place remains beyond every RMW already issued to the macro and the one
  that S1 may issue on the same edge.

  Test ``scrub_with_fills``: inject a correctable error in ways 0 to 3 of a set,
  then offer lookups of that set with back-to-back fills of macro 0. No update
  is lost and SCRUB_DROP counts the dropped scrubs.

Decisions
---------

The specification leaves these points open. We chose as follows, and each
should be written into the interface specification or the plan.

- The clk_ic synchronizers of ``cluster_live`` and ``wake_ack`` settle during
  the 256-cycle initialization. A model that let them restart at 0 answered a
  SharedClean hit offline while the cores ran. Test ``reset_ic_while_running``:
  after ``rst_ic_n`` with the cores running, the first snoop that hits
  SharedClean is queued for the cluster.
- After ``rst_aon_n`` the clk_aon copy of ``wake_ack`` restarts at 0, so
  ``wake_req`` may rise again inside a session. The model found no failure
  from this, and we added no hold.
- In the first version of the pipeline model, clears went ahead of snoops at
  S1 and behind updates that had waited. The interface specification now
  gives the clear's place (section Ordering at shared resources), and the
  model follows it.
- A scrub writes the corrected row that C2 used, whatever its source.
- Errors found by an update's read-modify-write are corrected without being
  logged or counted. Only lookups log and count.
- A clear or an eviction keeps the tag and writes the state Invalid.
- A logged invalidation carries the QoS and NS of the snoop that was answered,
  with DoNotGoToSD and RetToSrc 0.
- The shadow tag and the update carry no NS bit. A line held in both security
  states would share one way, and a clear for one would remove the other. The
  system must not cache one address in both states, or NS must join the tag.
