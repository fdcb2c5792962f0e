-- SIZES

const
  QUEUE_DEPTH: 2;
  INGRESS_DEPTH: 2;

type
  SnoopId: 0..1;

  -- UD is a Unique line that the cores have written without telling anyone.
  LineState: enum { L_I, L_SC, L_SD, L_UC, L_UD };
  ShadowState: enum { S_I, S_SC, S_SD, S_UC };

  Kind: enum { SNP_SHARED, SNP_SHARED_RET, SNP_UNIQUE, SNP_MAKE_INVALID };
  Place: enum { AT_HOME, AT_INGRESS, AT_QUEUE, AT_CLUSTER };

  Entry: record
    kind: Kind;
    id: SnoopId;          -- crossbar snoops only
  end;

  Queue: record
    count: 0..QUEUE_DEPTH;
    entry: array[0..QUEUE_DEPTH-1] of Entry;
  end;

  Ingress: record
    count: 0..INGRESS_DEPTH;
    id: array[0..INGRESS_DEPTH-1] of SnoopId;
  end;

  UpdateOp: enum { U_FILL, U_UPGRADE, U_DOWNGRADE, U_EVICT };

  Update: record
    valid: boolean;
    op: UpdateOp;
    state: ShadowState;
  end;

  Buffer: record
    valid: boolean;
    entry: Entry;
    orphan: boolean;      -- sent before the latest rst_ic_n
  end;

  LossSeq: 0..3;          -- LOSS_SEQ modulo four
  Hold: enum { HOLD_NONE, HOLD_LOSS_HIGH, HOLD_LOSS_LOW, HOLD_LOST_CLEAR };
  ClearState: enum { CLEAR_IDLE, CLEAR_REQUEST, CLEAR_ACK, CLEAR_QUIET };
  Software: enum { SW_IDLE, SW_READ, SW_CLEANED, SW_POLL };

-- STATE

var
  -- crossbar
  place: array[SnoopId] of Place;
  kind: array[SnoopId] of Kind;
  first: array[SnoopId] of boolean;    -- arrived before the other snoop now outstanding

  -- update port
  update: Update;

  -- block, clk_ic
  ingress: Ingress;
  shadow: ShadowState;
  queue: Queue;
  filter_on: boolean;
  live_ic: boolean;
  ack_ic: boolean;
  grant_ic: boolean;
  hold_request: boolean;
  snoop_credit: boolean;
  invalidations_out: 0..QUEUE_DEPTH;
  lost_ic: boolean;
  ic_hold: Hold;        -- after rst_ic_n: no filtering, drained state low

  -- block, hclk
  loss_seq_hclk: LossSeq;
  lost_hclk: boolean;
  clear_state: ClearState;
  clear_value: LossSeq; -- held value of the clear, no reset
  clear_ack_hclk: boolean;

  -- block, clk_aon
  request_aon: boolean;
  wake_req: boolean;
  ack_aon: boolean;
  drained_aon: boolean;
  shadow_lost: boolean;
  loss_seq: LossSeq;
  loss_caught: boolean; -- rst_ic_n caught by the reset synchronizer, not yet on the loss input
  loss_input: boolean;
  request_meta: boolean;
  request_seen: boolean;
  clear_ack: boolean;
  ack_hold: boolean;    -- a loss caught before the take has not reached the loss input

  -- power controller and cluster
  wake_ack: boolean;
  cluster_live: boolean;
  cores: boolean;
  session: boolean;
  credit_out: boolean;
  snoop_buffer: Buffer;
  l2: LineState;

  -- software
  software: Software;
  software_seq: LossSeq; -- LOSS_SEQ read in step 1

  -- observers
  stale: boolean;       -- answered Invalid while the cluster still holds the line SharedClean
  lost: boolean;        -- the shadow has been lost and the L2 not yet cleaned
  read_stale: boolean;  -- a loss has occurred since the read of step 1
  clear_stale: boolean; -- the same for the read behind the held clear
  at_rest: boolean;     -- no loss or clear in progress, set by settle()

-- BLOCK STATUS

function queued_forward(): boolean;
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue.count then
      if queue.entry[i].kind != SNP_MAKE_INVALID then return true; end;
    end;
  end;
  return false;
end;

function queued_invalidation(): boolean;
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue.count then
      if queue.entry[i].kind = SNP_MAKE_INVALID then return true; end;
    end;
  end;
  return false;
end;

function request_ic(): boolean;
begin
  if hold_request then return false; end;
  return queued_forward() | queue.count = QUEUE_DEPTH | (live_ic & queue.count > 0);
end;

-- After rst_ic_n the count of invalidations sent is gone, so the block waits
-- for the session end as it does for its request.
function drained_ic(): boolean;
begin
  return live_ic & !hold_request & ic_hold = HOLD_NONE & !queued_invalidation()
    & invalidations_out = 0;
end;

function wake_drained(): boolean;
begin
  return drained_aon & !shadow_lost;
end;

function grant_aon(): boolean;
begin
  return wake_req & ack_aon;
end;

-- The clk_ic synchronizers settle within a few ns, long before the power
-- controller can act again on its 52 ns clock.
function ic_settled(): boolean;
begin
  return live_ic = cluster_live & ack_ic = wake_ack & grant_ic = grant_aon();
end;

function invalidation_pending(): boolean;
begin
  if queued_invalidation() | invalidations_out > 0 then return true; end;
  if snoop_buffer.valid then
    if snoop_buffer.entry.kind = SNP_MAKE_INVALID then return true; end;
  end;
  return false;
end;

function snoops_idle(): boolean;
begin
  return forall id: SnoopId do place[id] = AT_HOME end;
end;

function covers(s: ShadowState; l: LineState): boolean;
begin
  switch l
    case L_I: return true;
    case L_SC: return s != S_I;
    case L_SD: return s = S_SD | s = S_UC;
  else
    return s = S_UC;
  end;
end;

function dirty(l: LineState): boolean;
begin
  return l = L_SD | l = L_UC | l = L_UD;
end;

function next_seq(v: LossSeq): LossSeq;
begin
  return (v + 1) % 4;
end;

function clear_busy(): boolean;
begin
  return clear_state != CLEAR_IDLE | clear_ack_hclk;
end;

-- hclk and clk_ic see every change of SHADOW_LOST, LOSS_SEQ, the loss input
-- and the clear acknowledge, and act on it, before the next clk_aon edge.
function fast_settled(): boolean;
begin
  if loss_seq_hclk != loss_seq | lost_hclk != shadow_lost | lost_ic != shadow_lost then
    return false;
  end;
  if clear_ack_hclk != clear_ack | clear_ack_hclk != (clear_state = CLEAR_ACK) then
    return false;
  end;
  switch ic_hold
    case HOLD_LOSS_HIGH: return !loss_input;
    case HOLD_LOSS_LOW: return loss_input;
    case HOLD_LOST_CLEAR: return lost_ic;
  else
    return true;
  end;
end;

-- A clear procedure lasts less than 10 ms, too short for LOSS_SEQ to come
-- back to the value that software or hclk holds. The resets, not the loss
-- input, wait on this, so that it cannot hold up the handshake.
function loss_seq_may_advance(): boolean;
begin
  if software != SW_IDLE then
    if next_seq(loss_seq) = software_seq then return false; end;
  end;
  if !isundefined(clear_value) then
    if next_seq(loss_seq) = clear_value then return false; end;
  end;
  return true;
end;

-- no snoop, update or sent invalidation in progress
function block_quiet(): boolean;
begin
  return snoops_idle() & !update.valid & invalidations_out = 0 & ic_settled();
end;

function clear_at_rest(): boolean;
begin
  return !loss_caught & !loss_input & !ack_hold & clear_state = CLEAR_IDLE & !clear_ack
    & !request_meta & !request_seen & software = SW_IDLE & fast_settled();
end;

-- ACTIONS

procedure retire(id: SnoopId);
begin
  place[id] := AT_HOME;
  undefine kind[id];
  for other: SnoopId do first[other] := false; end;
end;

procedure post_update(op: UpdateOp; state: ShadowState);
begin
  assert !update.valid "update port overrun";
  update.valid := true;
  update.op := op;
  update.state := state;
end;

procedure answer_invalid(id: SnoopId);
begin
  assert !dirty(l2) "answered Invalid for a line the cluster may hold dirty";
  if l2 = L_SC then
    assert invalidation_pending() "answered Invalid while the cluster keeps the line";
    stale := true;
  end;
  retire(id);
end;

procedure end_clear();
begin
  undefine clear_value;
  undefine clear_stale;
end;

procedure end_procedure();
begin
  software := SW_IDLE;
  undefine software_seq;
  undefine read_stale;
end;

procedure note_loss();
begin
  if software != SW_IDLE then read_stale := true; end;
  if !isundefined(clear_stale) then clear_stale := true; end;
end;

procedure advance_loss_seq();
begin
  loss_seq := next_seq(loss_seq);
  shadow_lost := true;
  drained_aon := false;
end;

-- With no loss or clear in progress, LOSS_SEQ is renumbered to 0. Only
-- equality and succession of its values matter, so this merges states that
-- differ by a rotation.
procedure settle();
begin
  at_rest := clear_at_rest();
  if at_rest then
    loss_seq := 0;
    loss_seq_hclk := 0;
  end;
end;

procedure enqueue(e: Entry);
begin
  assert queue.count < QUEUE_DEPTH "replay queue overflow";
  queue.entry[queue.count] := e;
  queue.count := queue.count + 1;
end;

-- START

startstate
begin
  for id: SnoopId do
    place[id] := AT_HOME;
    undefine kind[id];
    first[id] := false;
  end;
  undefine update;
  update.valid := false;
  undefine ingress;
  ingress.count := 0;
  shadow := S_I;
  undefine queue;
  queue.count := 0;
  filter_on := false;
  live_ic := false;
  ack_ic := false;
  grant_ic := false;
  hold_request := false;
  snoop_credit := false;
  invalidations_out := 0;
  lost_ic := false;
  ic_hold := HOLD_NONE;
  loss_seq_hclk := 0;
  lost_hclk := false;
  clear_state := CLEAR_IDLE;
  end_clear();
  clear_ack_hclk := false;
  request_aon := false;
  wake_req := false;
  ack_aon := false;
  drained_aon := false;
  shadow_lost := false;
  loss_seq := 0;
  loss_caught := false;
  loss_input := false;
  request_meta := false;
  request_seen := false;
  clear_ack := false;
  ack_hold := false;
  at_rest := true;
  wake_ack := false;
  cluster_live := false;
  cores := false;
  session := false;
  credit_out := false;
  undefine snoop_buffer;
  snoop_buffer.valid := false;
  l2 := L_I;
  end_procedure();
  stale := false;
  lost := false;
end;

-- CROSSBAR

ruleset id: SnoopId; k: Kind do
-- The interconnect has every earlier update accepted before it sends a snoop.
rule "crossbar sends a snoop"
  place[id] = AT_HOME & k != SNP_MAKE_INVALID & ingress.count < INGRESS_DEPTH & !update.valid
  & at_rest
==>
begin
  place[id] := AT_INGRESS;
  kind[id] := k;
  for other: SnoopId do
    if other != id & place[other] != AT_HOME then first[other] := true; end;
  end;
  ingress.id[ingress.count] := id;
  ingress.count := ingress.count + 1;
end;
end;

-- BLOCK, CLK_IC

rule "lookup"
  ingress.count > 0 & queue.count < QUEUE_DEPTH
==>
var id: SnoopId; e: Entry;
begin
  id := ingress.id[0];
  for i: 1..INGRESS_DEPTH do
    if i < ingress.count then ingress.id[i-1] := ingress.id[i]; end;
  end;
  ingress.count := ingress.count - 1;
  undefine ingress.id[ingress.count];

  e.kind := kind[id];
  e.id := id;
  if !filter_on | queue.count > 0 | shadow = S_SD | shadow = S_UC then
    place[id] := AT_QUEUE;
    enqueue(e);
  elsif shadow = S_SC & (kind[id] = SNP_SHARED_RET | live_ic) then
    place[id] := AT_QUEUE;
    enqueue(e);
  elsif shadow = S_SC then
    undefine e;
    e.kind := SNP_MAKE_INVALID;
    enqueue(e);
    shadow := S_I;
    answer_invalid(id);
  else
    answer_invalid(id);
  end;
end;

-- The store initializes after rst_ic_n for longer than the loss input takes
-- to rise and fall.
rule "update accepted"
  update.valid & !loss_caught & !loss_input
==>
begin
  switch update.op
    case U_FILL: shadow := update.state;
    case U_UPGRADE, U_DOWNGRADE: if shadow != S_I then shadow := update.state; end;
    case U_EVICT: shadow := S_I;
  end;
  undefine update;
  update.valid := false;
end;

rule "replay to the cluster"
  at_rest & queue.count > 0 & request_ic() & grant_ic & snoop_credit
==>
var e: Entry;
begin
  e := queue.entry[0];
  for i: 1..QUEUE_DEPTH do
    if i < queue.count then queue.entry[i-1] := queue.entry[i]; end;
  end;
  queue.count := queue.count - 1;
  undefine queue.entry[queue.count];
  snoop_credit := false;

  assert session "snoop sent outside a link session";
  assert !snoop_buffer.valid "snoop sent without a buffer place";
  snoop_buffer.valid := true;
  snoop_buffer.entry := e;
  snoop_buffer.orphan := false;
  if e.kind = SNP_MAKE_INVALID then
    invalidations_out := invalidations_out + 1;
  else
    for other: SnoopId do
      if other != e.id & first[other] then
        assert place[other] != AT_INGRESS & place[other] != AT_QUEUE "snoops to one line reach the cluster out of order";
      end;
    end;
    place[e.id] := AT_CLUSTER;
  end;
end;

rule "cluster_live synchronized"
  live_ic != cluster_live
==>
begin
  live_ic := cluster_live;
end;

-- SNP-out credits live as long as the link session, which ends when
-- wake_ack falls. They are kept while the request is low, because the
-- request can rise again within the same session.
rule "wake_ack synchronized"
  ack_ic != wake_ack | (hold_request & !wake_ack)
==>
begin
  if ack_ic & !wake_ack then snoop_credit := false; end;
  ack_ic := wake_ack;
  if !wake_ack then hold_request := false; end;
end;

rule "grant synchronized"
  at_rest & grant_ic != grant_aon()
==>
begin
  grant_ic := grant_aon();
end;

rule "SHADOW_LOST synchronized"
  lost_ic != shadow_lost
==>
begin
  lost_ic := shadow_lost;
  settle();
end;

-- After rst_ic_n, clk_ic waits for the loss input high, then low, and then
-- for SHADOW_LOST clear.
rule "loss seen by clk_ic"
  (ic_hold = HOLD_LOSS_HIGH & loss_input) | (ic_hold = HOLD_LOSS_LOW & !loss_input)
  | (ic_hold = HOLD_LOST_CLEAR & !lost_ic)
==>
begin
  switch ic_hold
    case HOLD_LOSS_HIGH: ic_hold := HOLD_LOSS_LOW;
    case HOLD_LOSS_LOW: ic_hold := HOLD_LOST_CLEAR;
  else
    ic_hold := HOLD_NONE;
  end;
  settle();
end;

-- BLOCK, HCLK

rule "LOSS_SEQ synchronized in hclk"
  loss_seq_hclk != loss_seq
==>
begin
  loss_seq_hclk := loss_seq;
  settle();
end;

rule "SHADOW_LOST synchronized in hclk"
  lost_hclk != shadow_lost
==>
begin
  lost_hclk := shadow_lost;
  settle();
end;

rule "clear acknowledge synchronized in hclk"
  clear_ack_hclk != clear_ack
==>
begin
  clear_ack_hclk := clear_ack;
  if clear_ack_hclk then
    clear_state := CLEAR_ACK;
  elsif clear_state = CLEAR_ACK then
    clear_state := CLEAR_QUIET;
  end;
  settle();
end;

rule "hclk follows the clear acknowledge"
  clear_ack_hclk != (clear_state = CLEAR_ACK)
==>
begin
  if clear_ack_hclk then
    clear_state := CLEAR_ACK;
  else
    clear_state := CLEAR_QUIET;
  end;
  settle();
end;

-- The 64 hclk edges of acknowledge low outlast a request that hresetn cut
-- short but clk_aon has already sampled.
rule "clear quiet time ends"
  clear_state = CLEAR_QUIET & !clear_ack & !request_meta & !request_seen
==>
begin
  clear_state := CLEAR_IDLE;
  end_clear();
  settle();
end;

-- BLOCK, CLK_AON

rule "request synchronized"
  at_rest & request_aon != request_ic()
==>
begin
  request_aon := request_ic();
end;

rule "wake_ack synchronized in clk_aon"
  at_rest & ack_aon != wake_ack
==>
begin
  ack_aon := wake_ack;
end;

-- The drained synchronizer is held clear while SHADOW_LOST is set.
rule "drained synchronized"
  drained_aon != (drained_ic() & !shadow_lost)
==>
begin
  drained_aon := drained_ic() & !shadow_lost;
end;

rule "wake_req rises"
  at_rest & !wake_req & request_aon & !ack_aon
==>
begin
  wake_req := true;
end;

rule "wake_req falls"
  at_rest & wake_req & !request_aon & ack_aon
==>
begin
  wake_req := false;
end;

rule "loss input rises"
  fast_settled() & loss_caught & !loss_input
==>
begin
  loss_caught := false;
  loss_input := true;
  ack_hold := false;
  advance_loss_seq();
  settle();
end;

rule "loss input stays high"
  fast_settled() & loss_caught & loss_input
==>
begin
  loss_caught := false;
  ack_hold := false;
  settle();
end;

rule "loss input falls"
  fast_settled() & loss_input & !loss_caught
==>
begin
  loss_input := false;
  settle();
end;

-- Clearing SHADOW_LOST also clears the drained synchronizer, so that
-- wake_drained waits for a fresh sample of the queue.
rule "clear request synchronized"
  fast_settled() & (request_meta != (clear_state = CLEAR_REQUEST) | request_seen != request_meta)
==>
begin
  if request_meta & !request_seen then
    if loss_seq = clear_value & !loss_input then
      assert !clear_stale | loss_caught "SHADOW_LOST cleared for a loss after the read that the clear names";
      shadow_lost := false;
      drained_aon := false;
    end;
    clear_ack := true;
    ack_hold := loss_caught;
  end;
  request_seen := request_meta;
  request_meta := clear_state = CLEAR_REQUEST;
  settle();
end;

-- The acknowledge stays high for four edges after the take, by when a loss
-- caught before the take has reached the loss input.
rule "clear acknowledge falls"
  fast_settled() & clear_ack & !request_seen & !ack_hold
==>
begin
  clear_ack := false;
  settle();
end;

-- CLUSTER SNOOP PORT

-- Credits flow only once wake_ack is high, so that a block reset before
-- the acknowledge cannot lose credits of the new session.
rule "cluster grants a snoop credit"
  at_rest & session & wake_ack & !credit_out & !snoop_buffer.valid
==>
begin
  credit_out := true;
  assert !snoop_credit "credit beyond the cluster's buffer";
  snoop_credit := true;
end;

rule "cluster answers a snoop"
  at_rest & snoop_buffer.valid & !update.valid
==>
var e: Entry; before: LineState;
begin
  e := snoop_buffer.entry;
  before := l2;
  switch e.kind
    case SNP_SHARED, SNP_SHARED_RET:
      if l2 = L_UC then l2 := L_SC; end;
      if l2 = L_UD then l2 := L_SD; end;
    case SNP_UNIQUE:
      l2 := L_I;
    case SNP_MAKE_INVALID:
      assert !dirty(l2) "own invalidation meets a dirty line";
      l2 := L_I;
  end;
  if l2 = L_I then stale := false; end;

  if e.kind = SNP_MAKE_INVALID then
    if !snoop_buffer.orphan then
      assert invalidations_out > 0 "own response with no invalidation outstanding";
      invalidations_out := invalidations_out - 1;
    end;
  else
    assert place[e.id] = AT_CLUSTER "response for a snoop the crossbar does not expect";
    retire(e.id);
    if l2 = L_I & before != L_I then post_update(U_EVICT, S_I); end;
    if l2 = L_SC & before != L_SC then post_update(U_DOWNGRADE, S_SC); end;
    if l2 = L_SD & before != L_SD then post_update(U_DOWNGRADE, S_SD); end;
  end;
  undefine snoop_buffer;
  snoop_buffer.valid := false;
  credit_out := false;
end;

-- CORES

rule "cores fill the line"
  cores & l2 = L_I & !update.valid & snoops_idle()
==>
begin
  l2 := L_SC;
  post_update(U_FILL, S_SC);
end;

rule "cores fill the line unique"
  cores & l2 = L_I & !update.valid & snoops_idle()
==>
begin
  l2 := L_UC;
  post_update(U_FILL, S_UC);
end;

rule "cores upgrade the line"
  at_rest & cores & l2 = L_SC & !update.valid & snoops_idle()
==>
begin
  l2 := L_UC;
  post_update(U_UPGRADE, S_UC);
end;

rule "cores write the line silently"
  at_rest & cores & l2 = L_UC
==>
begin
  l2 := L_UD;
end;

rule "cores evict the line"
  at_rest & cores & l2 != L_I & !update.valid
==>
begin
  l2 := L_I;
  post_update(U_EVICT, S_I);
end;

rule "cores stop"
  at_rest & cores
==>
begin
  cores := false;
end;

-- POWER CONTROLLER

-- cluster_live rises only while wake_drained is low. Otherwise a wake_drained
-- left high from the last wake could release the cores.
rule "cluster powers up"
  !cluster_live & !wake_drained() & ic_settled()
==>
begin
  cluster_live := true;
end;

rule "session starts"
  at_rest & wake_req & !wake_ack & cluster_live & !session & ic_settled()
==>
begin
  session := true;
end;

rule "wake_ack rises"
  at_rest & wake_req & !wake_ack & session & ic_settled()
==>
begin
  wake_ack := true;
end;

rule "session ends"
  at_rest & !wake_req & wake_ack & !snoop_buffer.valid & ic_settled()
==>
begin
  session := false;
  credit_out := false;
  wake_ack := false;
end;

rule "cores released"
  cluster_live & !cores & wake_drained() & ic_settled()
==>
begin
  cores := true;
end;

rule "cluster powers down"
  at_rest & cluster_live & !cores & !session & !wake_ack & ic_settled()
==>
begin
  cluster_live := false;
end;

-- SOFTWARE

-- hclk refuses FILTER_EN while it sees SHADOW_LOST, and clk_ic turns
-- filtering on only once the loss after its last reset has settled.
rule "FILTER_EN written 0 then 1"
  !filter_on & !lost_hclk & !lost_ic & ic_hold = HOLD_NONE
==>
begin
  filter_on := true;
end;

rule "FILTER_EN cleared"
  filter_on
==>
begin
  filter_on := false;
end;

procedure read_step_1();
begin
  if lost_hclk then
    software := SW_READ;
    software_seq := loss_seq_hclk;
    read_stale := false;
  else
    end_procedure();
  end;
end;

-- A clear starts only while the block is quiet. Until every loss and clear
-- has settled, the crossbar, the replay, the cluster's snoop port, the link
-- session, wake_req, power-down and the cores' upgrades, evictions, silent
-- writes and stops wait (at_rest in their guards). This keeps the state
-- space small enough to check.
rule "STATUS read, step 1"
  software = SW_IDLE & lost_hclk & at_rest & block_quiet()
==>
begin
  read_step_1();
  settle();
end;

rule "firmware cleans the L2, step 2"
  software = SW_READ & cluster_live & !update.valid
==>
begin
  if l2 != L_I then post_update(U_EVICT, S_I); end;
  l2 := L_I;
  stale := false;
  lost := false;
  software := SW_CLEANED;
  settle();
end;

rule "STATUS written, step 3"
  software = SW_CLEANED
==>
begin
  if lost_hclk & loss_seq_hclk = software_seq & !clear_busy() then
    clear_state := CLEAR_REQUEST;
    clear_value := software_seq;
    clear_stale := read_stale;
  end;
  software := SW_POLL;
  settle();
end;

rule "STATUS read, step 4"
  software = SW_POLL & !clear_busy()
==>
begin
  if loss_seq_hclk != software_seq then
    read_step_1();
  elsif lost_hclk then
    software := SW_CLEANED;
  else
    end_procedure();
  end;
  settle();
end;

-- RESETS
-- Applied only while the crossbar has no snoop at the block, so that a reset
-- never stands in for progress in the liveness checks. The clk_ic
-- synchronizers refill during the 256-cycle initialization, so they keep
-- their values here.

-- rst_ic_n is caught in clk_aon however short it is. One caught while the
-- loss input is high, or before it has risen, is the same loss.
rule "rst_ic_n alone"
  snoops_idle() & fast_settled() & (loss_caught | loss_input | loss_seq_may_advance())
==>
begin
  undefine ingress;
  ingress.count := 0;
  undefine queue;
  queue.count := 0;
  shadow := S_I;
  filter_on := false;
  hold_request := true;
  invalidations_out := 0;
  snoop_credit := false;
  if snoop_buffer.valid then snoop_buffer.orphan := true; end;
  -- A fill still offered on the update port is taken after the initialization.
  if l2 != L_I & !(update.valid & update.op = U_FILL) then lost := true; end;

  if !loss_caught & !loss_input then note_loss(); end;
  loss_caught := true;
  ic_hold := HOLD_LOSS_HIGH;
  settle();
end;

-- LOSS_SEQ keeps its value and steps once at the first edge after the
-- release. The loss input resets high, so a loss caught before the release
-- is covered by that step.
rule "rst_aon_n alone"
  snoops_idle() & fast_settled() & loss_seq_may_advance()
==>
begin
  request_aon := false;
  wake_req := false;
  ack_aon := false;

  note_loss();
  advance_loss_seq();
  loss_caught := false;
  loss_input := true;
  request_meta := true;
  request_seen := true;
  clear_ack := true;
  ack_hold := false;
  settle();
end;

-- hclk keeps its synchronizers and the held clear value, and counts its
-- quiet time from the release.
rule "hresetn alone"
  true
==>
begin
  filter_on := false;
  if !at_rest & clear_state != CLEAR_ACK then
    clear_state := CLEAR_QUIET;
  end;
  settle();
end;

-- PROPERTIES

invariant "cores never run on a line answered Invalid"
  !(cores & stale);

invariant "filtering only with an exact shadow"
  !(filter_on & lost);

invariant "shadow stays inclusive"
  lost | update.valid | covers(shadow, l2) | (l2 = L_SC & invalidation_pending());

liveness "every snoop is answered"
  snoops_idle();

liveness "cores can run again"
  cores;

liveness "SHADOW_LOST can be cleared"
  !shadow_lost;
