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

  -- block, clk_aon
  request_aon: boolean;
  wake_req: boolean;
  ack_aon: boolean;
  drained_aon: boolean;
  shadow_lost: boolean;

  -- power controller and cluster
  wake_ack: boolean;
  cluster_live: boolean;
  cores: boolean;
  session: boolean;
  credit_out: boolean;
  snoop_buffer: Buffer;
  l2: LineState;

  -- observers
  stale: boolean;       -- answered Invalid while the cluster still holds the line SharedClean
  lost: boolean;        -- the shadow has been lost and the L2 not yet cleaned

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
  return live_ic & !hold_request & !queued_invalidation() & invalidations_out = 0;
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
  request_aon := false;
  wake_req := false;
  ack_aon := false;
  drained_aon := false;
  shadow_lost := false;
  wake_ack := false;
  cluster_live := false;
  cores := false;
  session := false;
  credit_out := false;
  undefine snoop_buffer;
  snoop_buffer.valid := false;
  l2 := L_I;
  stale := false;
  lost := false;
end;

-- CROSSBAR

ruleset id: SnoopId; k: Kind do
-- The interconnect has every earlier update accepted before it sends a snoop.
rule "crossbar sends a snoop"
  place[id] = AT_HOME & k != SNP_MAKE_INVALID & ingress.count < INGRESS_DEPTH & !update.valid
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

rule "update accepted"
  update.valid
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
  queue.count > 0 & request_ic() & grant_ic & snoop_credit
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
  grant_ic != grant_aon()
==>
begin
  grant_ic := grant_aon();
end;

-- BLOCK, CLK_AON

rule "request synchronized"
  request_aon != request_ic()
==>
begin
  request_aon := request_ic();
end;

rule "wake_ack synchronized in clk_aon"
  ack_aon != wake_ack
==>
begin
  ack_aon := wake_ack;
end;

rule "drained synchronized"
  drained_aon != drained_ic()
==>
begin
  drained_aon := drained_ic();
end;

rule "wake_req rises"
  !wake_req & request_aon & !ack_aon
==>
begin
  wake_req := true;
end;

rule "wake_req falls"
  wake_req & !request_aon & ack_aon
==>
begin
  wake_req := false;
end;

-- CLUSTER SNOOP PORT

-- Credits flow only once wake_ack is high, so that a block reset before
-- the acknowledge cannot lose credits of the new session.
rule "cluster grants a snoop credit"
  session & wake_ack & !credit_out & !snoop_buffer.valid
==>
begin
  credit_out := true;
  assert !snoop_credit "credit beyond the cluster's buffer";
  snoop_credit := true;
end;

rule "cluster answers a snoop"
  snoop_buffer.valid & !update.valid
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
  cores & l2 = L_SC & !update.valid & snoops_idle()
==>
begin
  l2 := L_UC;
  post_update(U_UPGRADE, S_UC);
end;

rule "cores write the line silently"
  cores & l2 = L_UC
==>
begin
  l2 := L_UD;
end;

rule "cores evict the line"
  cores & l2 != L_I & !update.valid
==>
begin
  l2 := L_I;
  post_update(U_EVICT, S_I);
end;

rule "cores stop"
  cores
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
  wake_req & !wake_ack & cluster_live & !session & ic_settled()
==>
begin
  session := true;
end;

rule "wake_ack rises"
  wake_req & !wake_ack & session & ic_settled()
==>
begin
  wake_ack := true;
end;

rule "session ends"
  !wake_req & wake_ack & !snoop_buffer.valid & ic_settled()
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
  cluster_live & !cores & !session & !wake_ack & ic_settled()
==>
begin
  cluster_live := false;
end;

rule "firmware cleans the L2"
  cluster_live & lost & !update.valid
==>
begin
  if l2 != L_I then post_update(U_EVICT, S_I); end;
  l2 := L_I;
  stale := false;
  lost := false;
end;

-- SOFTWARE

rule "FILTER_EN written 0 then 1"
  !filter_on & !shadow_lost
==>
begin
  filter_on := true;
end;

rule "FILTER_EN cleared or hresetn"
  filter_on
==>
begin
  filter_on := false;
end;

-- Clearing SHADOW_LOST also clears the drained synchronizer, so that
-- wake_drained waits for a fresh sample of the queue.
rule "SHADOW_LOST cleared"
  shadow_lost & !lost
==>
begin
  shadow_lost := false;
  drained_aon := false;
end;

-- RESETS
-- Applied only while the crossbar has no snoop at the block, so that a reset
-- never stands in for progress in the liveness checks. The clk_ic
-- synchronizers refill during the 256-cycle initialization, so they keep
-- their values here.

rule "rst_ic_n alone"
  snoops_idle()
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
  shadow_lost := true;
  if snoop_buffer.valid then snoop_buffer.orphan := true; end;
  if l2 != L_I then lost := true; end;
end;

rule "rst_aon_n alone"
  snoops_idle()
==>
begin
  request_aon := false;
  wake_req := false;
  ack_aon := false;
  drained_aon := false;
  shadow_lost := true;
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
