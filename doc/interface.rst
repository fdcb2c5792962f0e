Merano-SNP interface
====================

Merano-SNP answers coherent snoops for one CPU cluster while the cluster is
power-collapsed. It keeps an inclusive shadow of the cluster's L2 tags
(1,024 sets of 8 ways, 64-byte lines, 40-bit physical addresses) and queues
what only the cluster can answer until the cluster is awake. This note gives
everything that is visible at the ports and registers. The testbench and the
reference model are written from it.

A line address is PA[39:6]. The set index is PA[15:6] and the tag is
PA[39:16]. Way states are encoded as follows.

===== ============ =========================================
code  state        needs the cluster on a hit
===== ============ =========================================
0     Invalid      no hit
1     SharedClean  only online, or with RetToSrc set
2     SharedDirty  yes
3     Unique       yes (a silent clean-to-dirty upgrade is possible)
===== ============ =========================================

Ports
-----

All ports are active high unless the name ends in ``_n``. "Cycle" means a
``clk_ic`` cycle unless stated otherwise.

================== ===== ====== ========= ===============================================
port               dir   width  clock     use
================== ===== ====== ========= ===============================================
clk_ic             in    1                interconnect clock, 850 MHz
rst_ic_n           in    1      async     clk_ic domain reset
snp_in_flitv       in    1      clk_ic    snoop flit valid, from the crossbar
snp_in_flit        in    96     clk_ic    snoop flit
snp_in_lcrdv       out   1      clk_ic    one snoop credit granted to the crossbar
rsp_out_flitv      out   1      clk_ic    response flit valid, to the crossbar
rsp_out_flit       out   56     clk_ic    response flit
rsp_out_lcrdv      in    1      clk_ic    one response credit granted by the crossbar
upd_valid          in    1      clk_ic    tag update valid
upd_ready          out   1      clk_ic    tag update ready
upd_data           in    48     clk_ic    tag update
snp_out_flitv      out   1      clk_ic    snoop flit valid, to the cluster
snp_out_flit       out   96     clk_ic    snoop flit
snp_out_lcrdv      in    1      clk_ic    one snoop credit granted by the cluster
rsp_in_flitv       in    1      clk_ic    response flit valid, from the cluster
rsp_in_flit        in    56     clk_ic    response flit
rsp_in_lcrdv       out   1      clk_ic    one response credit granted to the cluster
hclk               in    1                AHB-Lite clock, 200 MHz
hresetn            in    1      async     hclk domain reset
hsel               in    1      hclk      AHB-Lite select
haddr              in    12     hclk      byte address
htrans             in    2      hclk      transfer type
hwrite             in    1      hclk      write
hsize              in    3      hclk      transfer size
hwdata             in    32     hclk      write data
hready             in    1      hclk      bus ready
hreadyout          out   1      hclk      slave ready
hrdata             out   32     hclk      read data
hresp              out   1      hclk      response, always OKAY (0)
clk_aon            in    1                power-controller reference, 19.2 MHz
rst_aon_n          in    1      async     clk_aon domain reset
wake_req           out   1      clk_aon   wake request
wake_ack           in    1      async     wake acknowledge
cluster_live       in    1      async     the cluster is powered (any wake)
wake_drained       out   1      clk_aon   no logged invalidation is outstanding
scan_en            in    1                scan shift enable, 0 in functional mode
scan_in            in    10               scan chain inputs
scan_out           out   10               scan chain outputs
================== ===== ====== ========= ===============================================

The three clocks are asynchronous to each other. Every reset is asserted
asynchronously and released through a synchronizer of its own domain.
``wake_ack`` and ``cluster_live`` are synchronized inside the block.

``cluster_live`` and ``wake_drained`` are not in the requirements' port list.
``cluster_live`` is needed because a wake that the power controller starts
for its own reasons must not look like an answer to ``wake_req``.
``wake_drained`` is needed because request and acknowledge alone cannot hold
the cores on such a wake. Both are explained under `Wake handshake`_.

Node IDs
--------

=================== ======= ====================================================
parameter           default use
=================== ======= ====================================================
``CLUSTER_NID``     7'h20   SrcID of every response the block gives, TgtID of SNP out
``PROXY_NID``       7'h21   SrcID of the block's own replayed invalidations
``REPLAY_DEPTH``    16      replay queue entries, 16 to 28
=================== ======= ====================================================

Snoop flit
----------

SNP in and SNP out use the same 96-bit layout. Reserved bits are ignored on
input and driven 0 on output.

========= ============== =========================================================
bits      field          notes
========= ============== =========================================================
[3:0]     QoS
[10:4]    TgtID          ignored on SNP in, ``CLUSTER_NID`` on SNP out
[17:11]   SrcID          home node that sent the snoop
[25:18]   TxnID
[30:26]   Opcode         see below
[66:31]   Addr           PA[39:4]
[67]      NS
[68]      DoNotGoToSD
[69]      RetToSrc
[70]      TraceTag       not kept through the replay queue; driven 0 on SNP out
[95:71]   reserved
========= ============== =========================================================

Opcodes 5'h01 to 5'h0C (SnpShared to SnpStashShared) are data snoops and can
be filtered. SnpDVMOp (5'h0D) and every other code are always queued for the
cluster. The block sends its own invalidations as SnpMakeInvalid (5'h0A) with
SrcID ``PROXY_NID``, TxnID the low eight bits of a count of such snoops sent,
starting at 0 after ``rst_ic_n``, Addr[1:0] (PA[5:4]) zero, the QoS and NS of
the snoop that was answered, and DoNotGoToSD and RetToSrc 0.

A snoop replayed from the queue to the cluster keeps QoS, SrcID, TxnID,
Opcode, Addr, NS, DoNotGoToSD and RetToSrc. TgtID becomes ``CLUSTER_NID`` and
TraceTag 0.

Response flit
-------------

RSP out and RSP in use the same 56-bit layout.

========= ============== =========================================================
bits      field          notes
========= ============== =========================================================
[3:0]     QoS
[10:4]    TgtID
[17:11]   SrcID
[25:18]   TxnID
[30:26]   Opcode         SnpResp is 5'h01
[32:31]   RespErr
[35:33]   Resp           SnpResp_I is 3'b000
[38:36]   FwdState
[46:39]   DBID
[50:47]   PCrdType
[51]      TraceTag
[55:52]   reserved
========= ============== =========================================================

A response that the block gives itself (an own response) has QoS and TxnID of
the snoop, TgtID equal to the snoop's SrcID, SrcID ``CLUSTER_NID``, Opcode
SnpResp, Resp SnpResp_I, and every other field 0.

A response on RSP in whose TgtID is ``PROXY_NID`` answers one of the block's
own invalidations and is absorbed. Every other response on RSP in is passed to
RSP out unchanged.

Update
------

``upd_data`` reports one change of the cluster's L2 tags. The interconnect
reports every fill, upgrade and eviction of the running cluster, and every
invalidation or downgrade that a snoop forwarded by the block causes. Each
update must be accepted in a cycle before the flit of any snoop that the
interconnect sends for a later request to that line. Reporting it before the
later request completes is not enough, because the block answers from the
state that it has been told.

========= ============== =========================================================
bits      field          notes
========= ============== =========================================================
[33:0]    line           PA[39:6]; set is [9:0], tag is [33:10]
[36:34]   way
[38:37]   state          new state (fill, upgrade, downgrade)
[40:39]   op             0 fill, 1 upgrade, 2 downgrade, 3 eviction
[47:41]   reserved
========= ============== =========================================================

- A fill writes the tag and state into the way, whatever it held.
- An upgrade or downgrade writes the state into the way if the way holds the
  tag, and changes nothing otherwise.
- An eviction writes Invalid into the way if the way holds the tag, and
  changes nothing otherwise.

A way holds a tag when its state is not Invalid, it has no uncorrectable
error, and its tag is equal. An eviction or a clear writes the all-zero
codeword (Invalid with a zero tag), since the tag of an Invalid way is never
compared.

Every update is a read-modify-write of one macro row, because the macros have
no write mask. Ways of the row that the update does not name, and the named
way when the update changes nothing, are written back corrected, or verbatim
if they hold an uncorrectable error. Errors that a read-modify-write finds are
corrected in this way but not logged or counted. Only lookups log and count
errors.

An update is accepted in a cycle in which ``upd_valid`` and ``upd_ready`` are
both high. ``upd_data`` must stay stable while ``upd_valid`` is high and
``upd_ready`` low. ``upd_ready`` may be low in any cycle, and is low while
``rst_ic_n`` is asserted and during initialization.

Link credits
------------

Every flit channel is credited. The receiver grants one credit per cycle in
which its ``*_lcrdv`` is high. The sender holds the credits and may send a flit
in a cycle only if it holds a credit, which the flit uses.

============ =========================== ====================================
channel      receiver's buffer            credit rule
============ =========================== ====================================
SNP in       4 flits in the block         up to 4 credits outstanding
RSP out      crossbar                     the block holds up to 15
SNP out      cluster                      the block holds up to 15, per session
RSP in       4 flits in the block         up to 4 credits outstanding, per session
============ =========================== ====================================

The crossbar links (SNP in, RSP out) are reset with ``rst_ic_n``, on both
sides. The cluster links (SNP out, RSP in) live for one link session, which is
one four-phase cycle of the wake handshake (below). The cluster grants
SNP-out credits only while ``wake_ack`` is high, and the block grants RSP-in
credits only while it sees a session open. At the end of a session both
ends drop every credit on both cluster links.

The block grants no SNP-in credit and holds ``upd_ready`` low until the store
has been initialized, 256 cycles after ``rst_ic_n`` is released.

Lookups
-------

Every snoop looks up its set and compares the tag with all eight ways. A way
whose check bits show a correctable error is corrected before the compare,
the error is logged, and the corrected row is written back when a write place
is free (a scrub). A way with an uncorrectable error counts as a hit that
needs the cluster.

The filter is on only while ``CTRL.FILTER_EN`` is set and has been written
from 0 to 1 since the latest reset of the hclk and the clk_ic domains (see
`Resets`_). The cluster is online while the block sees ``cluster_live`` high
through its synchronizer.

The outcome of a data snoop, with the filter on, is decided as follows. The
first row that applies wins.

===================================================== ===================================================
case                                                  outcome
===================================================== ===================================================
line matches a valid queue entry                      queued behind it
uncorrectable error in any way of the set             queued for the cluster
more than one way holds the tag                       queued for the cluster
SharedDirty or Unique hit                             queued for the cluster
SharedClean hit, RetToSrc set                         queued for the cluster
SharedClean hit, cluster online                       queued for the cluster
SharedClean hit, cluster offline                      answered SnpResp_I, invalidation logged, way cleared
miss                                                  answered SnpResp_I
===================================================== ===================================================

With the filter off, and for SnpDVMOp and other codes that are not data
snoops, every snoop is queued for the cluster.

An answered snoop gives one own response. A snoop queued for the cluster is
answered by the cluster, whose response passes to RSP out. A logged
invalidation is a queue entry that replays SnpMakeInvalid to the cluster.

When a SharedClean hit is answered offline, the block issues a clear. The
clear is a read-modify-write that writes Invalid into the way only if the way
still holds the logged tag. The clear runs after the snoop, and an update that
was accepted earlier has already been applied.

Latency: a snoop whose flit is on ``snp_in`` in cycle 0, that misses or hits
SharedClean offline, and that meets no other traffic and an RSP-out credit, is
answered on ``rsp_out`` in cycle 7. The requirement is 8 cycles at most.

Replay queue
------------

The queue holds ``REPLAY_DEPTH`` entries of 64 bits.

========= ============== =========================================================
bits      field          notes
========= ============== =========================================================
[33:0]    line           PA[39:6]
[35:34]   chunk          PA[5:4]
[42:36]   SrcID
[50:43]   TxnID
[55:51]   Opcode
[56]      NS
[57]      DoNotGoToSD
[58]      RetToSrc
[62:59]   QoS
[63]      kind           0 snoop for the cluster, 1 logged invalidation
========= ============== =========================================================

Entries leave in the order in which they were entered. A snoop is issued only
while fewer than ``REPLAY_DEPTH`` - 5 entries are queued (11 at the default
depth). From that count the queue is full: it holds new snoops at the
scheduler and requests wake. Up to five snoops can be in flight between
scheduling and the queue, and they still enter, so the queue holds up to
``REPLAY_DEPTH`` entries.

Entries drain to SNP out while the wake is granted (below) and an SNP-out
credit is held, one per cycle at most. A forwarded snoop needs no answer from
the block. A logged invalidation stays outstanding until its response returns
on RSP in with TgtID ``PROXY_NID``.

Wake handshake
--------------

``wake_req`` and ``wake_ack`` follow a strict four-phase handshake on
``clk_aon``:

1. ``wake_req`` rises only while the block sees ``wake_ack`` low.
2. The power controller raises ``wake_ack`` once the cluster's snoop port is
   live and has started a new link session with zero credits on both cluster
   links.
3. ``wake_req`` falls when the block no longer needs the cluster, and never
   before ``wake_ack`` has risen.
4. The power controller lowers ``wake_ack`` only after the cluster's snoop port
   has answered every snoop it accepted, and ends the link session.

``rst_aon_n`` can lower ``wake_req`` before ``wake_ack`` has risen. The power
controller answers as for any request: it may still raise ``wake_ack``, keeps
it high while ``wake_req`` is high, and lowers it when ``wake_req`` is low and
the port has answered every snoop it accepted.

``wake_ack`` answers ``wake_req`` alone. A wake that the power controller
starts for another reason shows only on ``cluster_live``, which must be high
before the cores run and may fall only after they have stopped.

The block's request (in clk_ic) is high while a snoop is queued for the
cluster, while the queue is full, or while the cluster is online and any entry
is queued. After ``rst_ic_n`` the request stays low until clk_ic, after the
release, sees that ``wake_req`` and ``wake_ack`` were both low at the latest
clk_aon edge. A session that was open at the reset, or requested before it
and granted after it, therefore runs to its end first. In that session the
block sends no snoop. It grants RSP-in credits, as far as its count of
them allows (below), while it sees ``wake_ack`` high, through a synchronizer
of its own in clk_ic, from the end of initialization, so that the cluster
can answer every snoop it accepted and the power controller can end the
session. After a reset that finds ``wake_req`` high and ``wake_ack`` still
low, the first such credit, where the count allows one, is on
``rsp_in_lcrdv`` at the fourth clk_ic edge after ``wake_ack`` rises (the
fifth where the synchronizer resolves late), or at the end of
initialization if that is later. No RSP-in credit is granted while no
session is open, at power-on included.

The block's count of the RSP-in credits that the cluster holds is kept
across ``rst_ic_n``. It takes a credit at each clk_ic edge at which
``rsp_in_lcrdv`` is high, so a credit pulse that the reset cuts is not
counted, and gives one back for every flit on RSP in, including those lost
while ``rst_ic_n`` is asserted and at the first two edges after the
release. It is cleared when clk_ic sees a session end (``wake_ack`` seen
low, below). The block grants up to four outstanding by that count, so after
the reset it grants only the places that the cluster does not hold, and
no flit on RSP in finds all four places taken. Where ``rst_ic_n`` hides a
session's end from clk_ic, that session's credits stay counted until clk_ic
next sees the handshake idle. A session requested before the reset and
granted after it, which carries no snoop, may then get fewer RSP-in credits
or none.

The wake is granted while ``wake_req`` and the synchronized ``wake_ack`` are
both high. The grant reaches clk_ic through a synchronizer and is also gated
by the block's own request there, so sending stops in the cycle in which the
request falls. SNP-out credits are kept while the request is low, since the
session may go on, and are dropped when the session ends (``wake_ack`` seen
low). Flits on RSP in are accepted until then.

The grant rises at the third ``clk_aon`` edge after ``wake_ack`` rises (two
synchronizer stages and the grant register). When ``wake_ack`` is driven from
a ``clk_aon`` edge, the grant rises three edges after that one. The grant
reaches clk_ic through two more stages. With the request high and an
SNP-out credit held, the block then counts clk_ic edges after the grant's
``clk_aon`` edge as follows.

============ ===========================================================
clk_ic edge  event
============ ===========================================================
1            the first synchronizer stage takes the grant
2            the grant arrives at the second stage
3            sending is allowed, gated by the request
4            the block opens its session
5 to 8       ``rsp_in_lcrdv`` is high for one cycle at each of these edges
9            all four RSP-in places have been offered
10           ``snp_out_flitv`` rises with the first flit
============ ===========================================================

A synchronizer may take its input one edge late when the input changes too
close to the edge. The first flit is therefore on SNP out at the tenth or
the eleventh clk_ic edge after the grant's edge, and the cluster takes it at
the next edge. An asynchronous ``wake_ack`` can likewise move the grant by
one ``clk_aon`` edge. With ``wake_ack`` driven from a ``clk_aon`` edge, the wait
from that edge to the first flit is fixed in each clock's own edges, and
its length in clk_ic cycles follows from the two periods.

============================================ ========= =========
wait, ``wake_ack`` driven at a clk_aon edge  850 MHz   1 GHz
============================================ ========= =========
clk_ic period                                1.176 ns  1.000 ns
``wake_ack`` to the grant's edge             156.25 ns 156.25 ns
grant's edge to ``snp_out_flitv``, at most   12.94 ns  11.00 ns
``wake_ack`` to the first flit, at most      169.19 ns 167.25 ns
same in clk_ic cycles, at most               143.9     167.3
============================================ ========= =========

The block sees ``wake_ack`` low at the third ``clk_aon`` edge after it falls
(one later where a synchronizer resolves late), and clk_ic ends the session
two clk_ic edges after that. RSP-in credits can be granted until then. Those
granted after ``wake_ack`` falls belong to the ended session, and the cluster
drops them.

``wake_drained`` is high while the block sees the cluster online, no logged
invalidation is queued or outstanding, no clear waits, and
``STATUS.SHADOW_LOST`` is clear. A snoop whose outcome was taken with the
cluster offline counts as a logged invalidation from that cycle on, so a
rise of ``cluster_live`` during its lookup cannot raise the drained state
before its invalidation has been answered.
After ``rst_ic_n`` it is held low as the request is (above), because an own
invalidation sent before the reset may still wait in the cluster's snoop
buffer, and until the clk_ic domain has seen the
loss settle (subsection Clearing SHADOW_LOST, section Resets). Clearing SHADOW_LOST also clears the
clk_aon copy of the drained state, so ``wake_drained`` waits for a fresh one.
After any wake from a collapsed state, the power controller releases the
cores only once ``wake_drained`` is high. A cold start, in which the cluster's
L2 starts empty, does not wait for it.

The clk_ic drained state follows its conditions one cycle later, and
``cluster_live`` through its synchronizer three cycles later.
``wake_drained`` follows that state at the third ``clk_aon`` edge after it
changes, and falls at the ``clk_aon`` edge at which SHADOW_LOST is set. After
lowering ``cluster_live`` the power controller must therefore see
``wake_drained`` low before it raises ``cluster_live`` again.

Registers
---------

The registers are on AHB-Lite in the hclk domain, 32 bits wide at
word-aligned addresses. Reads return the whole word. A write narrower than 32
bits is ignored. Unmapped addresses read 0 and ignore writes. Every transfer
gets an OKAY response.

====== ============ ====== =========================================================
offset name         access fields
====== ============ ====== =========================================================
0x000  CTRL         rw     [0] FILTER_EN
0x004  STATUS       ro/w1c [0] FILTER_ON, [1] SHADOW_LOST (w1c with LOSS_SEQ),
                           [2] INIT_DONE, [3] WAKE_REQ (the ``wake_req`` port),
                           [4] WAKE_ACK, [5] CLUSTER_LIVE, [6] INJ_PENDING,
                           [7] CLEAR_BUSY, [31:16] LOSS_SEQ
0x008  ECC_INJ      rw     [31:0] mask
0x010  ECC_LOG      ro/wc  [0] valid, [1] uncorrectable, [2] overflow, [5:3] way,
                           [15:6] set, [21:16] syndrome; any write clears it
0x014  ECC_CE_CNT   ro     corrected errors
0x018  ECC_UE_CNT   ro     uncorrectable errors
0x01C  FILT_CNT     ro     snoops answered by the block
0x020  WAKE_CNT     ro     rising edges of the block's request in clk_ic (a rise
                           of ``wake_req`` again after ``rst_aon_n`` for the
                           same request is not counted)
0x024  SCRUB_DROP   ro     scrubs dropped for want of a write place
====== ============ ====== =========================================================

Bits without a field read 0. Counters are 32 bits and wrap. STATUS bits are
read through synchronizers and may lag by a few cycles of their own clock.
SHADOW_LOST is cleared by the procedure of the subsection Clearing
SHADOW_LOST (section Resets).

The registers from 0x010 to 0x024 live in the clk_ic domain. A read of one of
them holds ``hreadyout`` low while a request crosses to clk_ic, all of them are
copied into a held snapshot, and the copy returns. A write to ECC_LOG clears it
the same way. While clk_ic is in reset or initializing, such a read returns 0
and such a write does nothing. Otherwise the access ends when the copy
returns, or after 13 wait states if it has not returned by then, as with
clk_ic stopped. Such a read then returns 0. Such a write clears ECC_LOG when
clk_ic next runs, unless the request of an earlier access that gave up stayed
unanswered through all the write's wait states; then the write does nothing.
The held snapshot has no reset, so a read whose copy returned just before
``rst_ic_n`` asserted returns that copy intact or 0.

FILTER_EN. A write of 1 while SHADOW_LOST is set writes 0, also where
FILTER_EN was 1, so filtering turns off. The clk_ic domain turns filtering on
when it sees a 0 to 1 change of FILTER_EN, and off when it sees FILTER_EN
clear. FILTER_ON shows the clk_ic state.

ECC_INJ. A nonzero write arms a one-shot injection. ECC_INJ reads back the
last value written, and INJ_PENDING is 1 while it is nonzero. The first
update scheduled after the clk_ic domain has taken the mask that writes its
way (a fill, or an upgrade, downgrade or eviction whose tag matches, as
found when the tag is compared) writes that way with the mask XORed into its
32-bit codeword, and ECC_INJ returns to 0. An update that does not write its
way leaves the mask armed. A later write replaces an armed mask, and a write
of 0 withdraws it. Either takes effect in clk_ic a few cycles of each clock
later, and an update scheduled before that can still take the earlier mask.
A mask with one bit set gives a correctable error, two bits an uncorrectable
one.

ECC_LOG holds the first error since it was cleared. Later errors set overflow.
A lookup counts and logs one error, that of its lowest erroneous way. Errors
in its other ways are not counted and do not set overflow.

SEC-DED code
------------

Each way is a 32-bit codeword: tag in [23:0], state in [25:24], check bits in
[31:26]. The 26 data bits d[25:0] = {state, tag} take the Hamming positions 1
to 31 that are not powers of two, in increasing order. Check bit c[i] (i = 0
to 4) is the XOR of the data bits whose position has bit i set, and c[5] is
the XOR of the other 31 bits. An Invalid way with a zero tag encodes as all
zeros.

The syndrome is the recomputed c[4:0] XOR the stored one, with c[5] compared
over the whole word. A nonzero syndrome with a parity mismatch is corrected at
that position. A zero syndrome with a mismatch is an error in c[5]. A nonzero
syndrome with matching parity is uncorrectable. The log's syndrome field holds
{parity mismatch, syndrome[4:0]}.

Ordering at shared resources
----------------------------

- Update and snoop to one set: an update accepted in cycle t is seen by every
  snoop whose flit arrives in cycle t+1 or later. A snoop that arrives in
  cycle t-1 or earlier does not see it, so the scheduler never issues an
  update while an older snoop to its set waits. The order is free for a
  snoop in the same cycle as the update's acceptance, which sees it or not.
- Snoops to one line: answered or queued in arrival order. A snoop that
  matches a queue entry is queued behind it, and the cluster sees them in
  arrival order.
- Clear and update to one way: both are read-modify-writes in scheduling
  order. A clear whose tag no longer matches (a later fill) changes nothing.
- Queue drain and new snoops: new snoops for the cluster enter behind every
  queued entry, so the queue drains in arrival order.
- Own and passed responses on RSP out: round robin between the own-response
  FIFO and the RSP-in FIFO, one flit per credit. Responses from the two
  sources are in no fixed order against each other.
- Counter reads and increments: a snapshot holds every increment up to the
  cycle in which the request arrived in clk_ic and none after it.
- Scrub and RMW to one macro: a scrub takes a write place only if a place is
  left for every RMW already issued to that macro and for one that the
  scheduler may issue on the same edge. Otherwise the scrub is dropped and
  counted in SCRUB_DROP. A scrub writes the corrected row that its lookup
  used.
- Clear and snoops: a clear waits in the clear FIFO (eight places) for a
  cycle in which no snoop reads its bank. Once it has waited 16 cycles it is
  due, and it takes its bank ahead of the snoop in the next cycle in which
  it can write. Later snoops to the logged line are queued behind its logged
  invalidation, and the drained state stays low while a clear waits, so the
  cores cannot refill the line before its clear has run and the delay is
  not seen.
- Clear and update: updates take the read-modify-write slot ahead of clears
  until four clears wait, and the two then alternate. A due clear goes ahead
  of updates too. An update stream of one
  every two cycles to one macro therefore keeps its full rate while snoops to
  other banks hit SharedClean lines.

Throughput
----------

The block accepts one snoop per cycle and one update every two cycles, when
each update goes to a bank that no snoop of its cycle reads. A macro serves
one access per cycle, so a pattern that needs more than that is slowed, never
lost. The scheduler issues one read-modify-write per cycle, an update or a
clear. A clear therefore needs a cycle in which no update issues and no snoop
reads its bank. Where the traffic leaves no such cycle, as with a snoop to
the clear's bank in every cycle, or snoops to it every other cycle and
updates in every cycle between, the clear is due after 16 cycles and costs
one snoop cycle.

Resets
------

==================== ==========================================================
reset alone          effect
==================== ==========================================================
``rst_ic_n``         Loses the shadow, the queue, the counters and the log. The
                     store is initialized again (256 cycles) before credits and
                     ``upd_ready`` return. SHADOW_LOST is set, filtering is off
                     until FILTER_EN is written again from 0 to 1 after
                     SHADOW_LOST has been cleared, and the wake request and
                     ``wake_drained`` stay low as given under `Wake
                     handshake`_.
``hresetn``          Clears CTRL and ECC_INJ, so filtering turns off in clk_ic.
                     A transfer in progress is dropped. Counters are kept.
``rst_aon_n``        Restarts the handshake: ``wake_req`` and
                     ``wake_drained`` fall at the first clk_aon edge after
                     ``rst_aon_n`` asserts. Sets SHADOW_LOST. The shadow is
                     intact, so filtering that is on stays on.
==================== ==========================================================

No port accepts a transfer while the logic behind it is in reset or
initializing. A reset input clears its reset synchronizers at once, and
``rst_ic_n`` with them the gated valid, credit and ready outputs of clk_ic.
The rest of the logic is reset on the edges of its own clock. Each clock must
run for at least four of its edges while its reset is asserted, and keep
running after the release. For clk_ic that means at least six clk_aon periods
after the release of ``rst_ic_n``, so that its domain sees the loss input
(`Clearing SHADOW_LOST`_) fall. The reset synchronizer of each domain
releases its logic after the second edge of its own clock that follows the
release of the reset input, so the logic acts from the third edge on. On
AHB-Lite, a transfer whose address phase is sampled before the third hclk
edge is answered OKAY with read data 0 and has no effect, and a transfer from
that edge on is served. The clk_ic ports refuse transfers by credits and
``upd_ready`` until initialization ends. The response path does not wait for
the store: from the third clk_ic edge after the release of ``rst_ic_n``,
flits on RSP in (sent on credits of the old session) are accepted and passed
to RSP out as usual. Flits that arrive while ``rst_ic_n`` is asserted, or at
the first two clk_ic edges after its release, are lost with the transactions
that the reset ends, and their credits count as returned. A session that the
reset finds open keeps the RSP-in credits that the cluster holds. From the
end of initialization the block grants at most the rest of its four places
in that session (`Wake handshake`_).

At power-on all three resets are asserted together, and the clock rule above
holds for clk_ic and hclk as for clk_aon. SHADOW_LOST is set, so boot
software clears it once the cluster's L2 has been initialized.
The clk_ic synchronizers of ``cluster_live`` and ``wake_ack`` settle during
the 256-cycle initialization, before any snoop is accepted. How the block
recognizes power-on is given under `Power-on`_.

SHADOW_LOST lives in the clk_aon domain, so that neither ``rst_ic_n`` nor
``hresetn`` clears it, and ``rst_aon_n`` sets it. Software clears it after
the cluster's L2 has been cleaned and invalidated, or after a cold start.

Clearing SHADOW_LOST
~~~~~~~~~~~~~~~~~~~~

A clear removes only the loss that software has read. Losses are counted in
clk_aon by LOSS_SEQ, a 16-bit Gray count that STATUS shows, and a clear
names the LOSS_SEQ value that software read before it cleaned the L2.

clk_aon sees ``rst_ic_n`` through a reset synchronizer of its own followed
by a two-flop synchronizer, the loss input. Its value at an edge is the
value that the last synchronizer flop held just before that edge. Every
assertion of ``rst_ic_n``, however short, makes the loss input high within
three clk_aon edges, and it falls at the fourth or fifth edge after the
release. Under ``rst_aon_n`` the loss input and its history reset high.

LOSS_SEQ is reset to 0 only at an edge where power-on is recognized (see
`Power-on`_). LOSS_SEQ advances by exactly one step at an edge where power-on
is not recognized and either of these holds:

- it is the first such edge at which the clk_aon logic acts after
  ``rst_aon_n`` (a loss present at that release is covered by this step), or
- the loss input is high at this edge and was low at the one before.

SHADOW_LOST is set by ``rst_aon_n``, at every edge where LOSS_SEQ advances,
and at every edge where the loss input is high. Since LOSS_SEQ changes by
one bit a step, hclk reads it through one synchronizer a bit and every read
shows a value that it held. The hclk copies of SHADOW_LOST and LOSS_SEQ keep
sampling through ``hresetn``, so the first served read after it shows their
current values.

Software clears SHADOW_LOST in four steps:

1. Read STATUS until CLEAR_BUSY is 0. If SHADOW_LOST is then 0 there is
   nothing to clear. Otherwise keep its LOSS_SEQ.
2. Clean and invalidate the cluster's L2.
3. Write STATUS with SHADOW_LOST (bit 1) set and the kept value in LOSS_SEQ
   (bits 31 to 16).
4. Read STATUS until CLEAR_BUSY is 0. If SHADOW_LOST is then 0 and LOSS_SEQ
   equals the kept value, the clear is done. If LOSS_SEQ has changed, a new
   loss came first: go back to step 1. Otherwise go back to step 3.

Once step 4 has found the clear done, software writes CTRL with FILTER_EN 0
and then 1. The time from the read of step 1 to the take of the last write
of step 3, retries included, must stay under 10 ms (see below).

hclk starts a clear on such a write only if it sees SHADOW_LOST 1 and
LOSS_SEQ equal to the written value, and CLEAR_BUSY is 0. Otherwise the
write does nothing. CLEAR_BUSY is 1 while the request described below is
high, while hclk sees the acknowledge high, and until the acknowledge has
been seen low on 64 hclk edges in a row, counted from the end of a clear or
from the release of ``hresetn``.

A started clear crosses to clk_aon as a four-phase handshake. hclk holds the
written value in a register that changes only when a clear starts, and
raises one request wire. clk_aon takes the request at the first edge where
its synchronized request is high after having been seen low. At that edge it
clears SHADOW_LOST if its LOSS_SEQ equals the held value, LOSS_SEQ does not
advance at this edge, and the loss input is low. Otherwise it leaves
SHADOW_LOST set. It raises the acknowledge in both cases and keeps it high
until it sees the request low, and for at least four edges after the take,
so that it falls no earlier than the fourth edge after the take edge. A
loss asserted before the take edge is seen by the third edge after it, so
it has set SHADOW_LOST and advanced LOSS_SEQ before CLEAR_BUSY can fall.
hclk lowers the request once it sees the acknowledge high.

The request synchronizer and the acknowledge reset to 1 in clk_aon, so a
request still high when ``rst_aon_n`` is released is never taken. ``hresetn``
lowers the request. A request that ``hresetn`` cuts
short may still be taken up to three clk_aon periods later (156 ns), and
hclk sees the acknowledge within two more hclk cycles. The 64-edge wait
(320 ns) outlasts that, so no clear starts while such an acknowledge may
still arrive. This holds while hclk runs no faster than about 400 MHz. The
held value has no reset, so a request that clk_aon catches while
``hresetn`` cuts it short still names the value that software wrote.

After ``rst_ic_n``, the clk_ic domain holds filtering off, and its drained
state low, until it has seen the loss input high, then low, and after that
SHADOW_LOST low. Both stages of the clk_aon synchronizer of the drained
state are held clear while SHADOW_LOST is set, so after a take
``wake_drained`` rises only on a drained state sampled after the take. While the loss input is high no clear is taken, so a
SHADOW_LOST seen low after that comes from a clear whose value was read
after this loss. The clk_ic domain reads the loss input through a
synchronizer of its own.

Two losses count separately when they are at least three clk_aon periods
apart. A second ``rst_ic_n`` asserted while the loss input of the first is
still high counts as the same loss. It falls within the first loss's
initialization, during which no update or snoop is accepted. LOSS_SEQ wraps
after 65,536 counted losses, which take at least 10.2 ms, hence the bound on
the procedure above.

A loss while the cluster is collapsed with its L2 retained holds
``wake_drained`` low. The power controller then releases the cores only into
a routine that runs with caches off, cleans and invalidates the L2 and clears
SHADOW_LOST as above. The block does not tell this release from others.

Power-on
~~~~~~~~

Power-on is the only event that resets LOSS_SEQ. From release 1.1 the block
recognizes it in clk_aon from the three reset ports alone, as follows.
Release 1.0 took any overlap of the three, however short, as power-on, and
a reset released at the instant another asserted could look like one.

- Each of ``rst_ic_n``, ``hresetn`` and ``rst_aon_n`` is sampled at every
  clk_aon edge by a two-flop synchronizer of its own, the power-on samplers.
  As for the loss input, the sampled value of a port at an edge is the value
  that the second flop held just before that edge.
- Power-on is recognized at an edge where the three sampled values are all
  asserted (low) and were all asserted at each of the K - 1 edges before it,
  that is at K successive edges, with K = 4. A filter of K - 1 flops keeps
  the earlier edges' values; with the samplers it is the power-on filter.
- At an edge where power-on is recognized, LOSS_SEQ loads 0 and does not
  advance. It then takes the step after ``rst_aon_n`` given under `Clearing
  SHADOW_LOST`_, at the first later edge where power-on is not recognized
  and the clk_aon logic acts, whichever of the two releases comes first. A
  completed power-on therefore leaves LOSS_SEQ at Gray 0001.
- No reset, raw or synchronized, clears the samplers, the filter or LOSS_SEQ.
  In particular ``rst_aon_n`` does not: if it did, ``rst_ic_n`` asserted
  together with ``rst_aon_n`` would look like power-on, or, with the samplers
  held released, no power-on would ever be seen.

A port sampled at an edge shows its level of two edges before, so power-on
is recognized two clk_aon edges after the fourth successive edge at which
all three ports were low. The filter counts edges, not one unbroken
overlap: two overlaps joined by a release that no clk_aon edge samples
(shorter than one period plus 1 ns), or by a stop of clk_aon, count as one.

Minimum power-on width. At power-on the system holds all three resets
asserted together for at least 5 clk_aon periods (260.4 ns at 19.2 MHz)
during which clk_aon runs, and keeps clk_aon running for at least two
periods after the first of the three is released. A late start of clk_aon
is allowed, provided those 5 running periods fall inside the overlap. Such a
power-on is always recognized, and LOSS_SEQ reads Gray 0001 once the
clk_aon logic acts. An overlap shorter than 3 clk_aon periods less 2.5 ns
(153.7 ns) is never recognized, whatever its phase to clk_aon, and neither
is a reset released at the instant another asserts. Between the two widths
an overlap may or may not be recognized. Both bounds hold at the ports. The
constraints hold the path from each reset port to its sampler under
1.176 ns, so the samplers see an overlap at most 2.4 ns longer than the
ports do, and the rest of the margin covers the sampling aperture.

The system may hold all three resets asserted together for 153.7 ns or
more, counting overlaps joined as above, only at a power-on that also
restarts every agent that may hold a LOSS_SEQ value it has read. Below that
width, LOSS_SEQ keeps its value, apart from the steps that the resets
themselves cause under `Clearing SHADOW_LOST`_: one step after
``rst_aon_n`` and one for a loss on ``rst_ic_n``. Software therefore never
reads an earlier value again, and a clear that names a value read before
the overlap is refused. If no power-on has been recognized since clk_aon's
supply came up, LOSS_SEQ holds an arbitrary value and counts from it.
SHADOW_LOST is set in every case, since ``rst_aon_n`` sets it.

After a power-on, LOSS_SEQ reaches Gray 0001 at the third clk_aon edge
after the release of ``rst_aon_n``, or the fourth where a sampler resolves
late. A STATUS read before hclk has seen that step may show any value, so
step 1 of the procedure above waits for CLEAR_BUSY to read 0, which happens
64 hclk edges after the release of ``hresetn``, or 64 hclk edges after hclk
sees the acknowledge low if that is later. clk_aon lowers the acknowledge at
the fifth clk_aon edge after the release of ``rst_aon_n``, and not before the
third after hclk's first edge in ``hresetn`` (one later where a synchronizer
resolves late). The acknowledge therefore falls after LOSS_SEQ has taken
its step, also where ``rst_aon_n`` is released later than ``hresetn``, and
the read that finds CLEAR_BUSY 0 shows Gray 0001.

In four-state simulation the samplers, the filter and LOSS_SEQ start
unknown. Under a power-on held from the first clk_aon edge, the samplers are
known after the second edge and LOSS_SEQ after the sixth (K + 2). The
specification does not define LOSS_SEQ before that.

Scan
----

``scan_en`` high shifts the ten chains and forces every clock gate open.
Chains 0 to 7 are clocked by ``clk_ic``, chain 8 by ``hclk`` and chain 9 by
``clk_aon``. In functional mode ``scan_en`` is 0 and ``scan_out`` carries no
function. A shift leaves arbitrary values in every flop on the chains,
LOSS_SEQ and the power-on filter included, so the block needs a power-on
after scan test.
