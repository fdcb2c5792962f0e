from dataclasses import dataclass, field
from enum import Enum, IntEnum

# PARAMETERS

CLUSTER_NID = 0x20
PROXY_NID = 0x21
REPLAY_DEPTH = 24
REPLAY_RESERVED = 5         # snoops that can be in flight between S1 and Q
SETS = 1024
WAYS = 8
WAYS_PER_MACRO = 4

SNP_RESP = 0x01
SNP_MAKE_INVALID = 0x0A
SNP_DVM_OP = 0x0D
RESP_I = 0

STATUS_FIELDS = {
    "filter_on": (0, 1), "shadow_lost": (1, 1), "clear_busy": (7, 1), "loss_seq": (16, 16),
}
LOSS_SEQ_MASK = 0xFFFF

# Overlap of the three resets, with clk_aon running
AON_PERIOD_NS = 52.083
POWER_ON_MIN_NS = 5 * AON_PERIOD_NS                 # always recognized
POWER_ON_NEVER_BELOW_NS = 3 * AON_PERIOD_NS - 2.5   # never recognized


class State(IntEnum):
    INVALID = 0
    SHARED_CLEAN = 1
    SHARED_DIRTY = 2
    UNIQUE = 3


class UpdateOp(IntEnum):
    FILL = 0
    UPGRADE = 1
    DOWNGRADE = 2
    EVICTION = 3


class Outcome(Enum):
    ANSWERED = "answered SnpResp_I"
    LOGGED = "answered SnpResp_I, invalidation logged, way cleared"
    QUEUED = "queued for the cluster"
    BEHIND = "queued behind a matching entry"


class Kind(IntEnum):
    SNOOP = 0
    INVALIDATION = 1


# FIELD LAYOUTS (lsb, width)

SNP_FIELDS = {
    "qos": (0, 4), "tgt_id": (4, 7), "src_id": (11, 7), "txn_id": (18, 8),
    "opcode": (26, 5), "addr": (31, 36), "ns": (67, 1), "do_not_go_to_sd": (68, 1),
    "ret_to_src": (69, 1), "trace_tag": (70, 1),
}

RSP_FIELDS = {
    "qos": (0, 4), "tgt_id": (4, 7), "src_id": (11, 7), "txn_id": (18, 8),
    "opcode": (26, 5), "resp_err": (31, 2), "resp": (33, 3), "fwd_state": (36, 3),
    "dbid": (39, 8), "pcrd_type": (47, 4), "trace_tag": (51, 1),
}

UPDATE_FIELDS = {"line": (0, 34), "way": (34, 3), "state": (37, 2), "op": (39, 2)}

ENTRY_FIELDS = {
    "line": (0, 34), "chunk": (34, 2), "src_id": (36, 7), "txn_id": (43, 8),
    "opcode": (51, 5), "ns": (56, 1), "do_not_go_to_sd": (57, 1), "ret_to_src": (58, 1),
    "qos": (59, 4), "kind": (63, 1),
}

ECC_LOG_FIELDS = {
    "valid": (0, 1), "uncorrectable": (1, 1), "overflow": (2, 1), "way": (3, 3),
    "set": (6, 10), "syndrome": (16, 6),
}


def pack(fields, **values):
    word = 0
    for name, value in values.items():
        lsb, width = fields[name]
        if value < 0 or value >> width:
            raise ValueError(f"{name}={value:#x} does not fit in {width} bits")
        word |= value << lsb
    return word


def unpack(fields, word):
    return {name: (word >> lsb) & ((1 << width) - 1) for name, (lsb, width) in fields.items()}


def gray(count):
    return count ^ (count >> 1)


def line_of(pa):
    return pa >> 6


def set_of(line):
    return line & (SETS - 1)


def tag_of(line):
    return line >> 10


def is_data_snoop(opcode):
    return 0x01 <= opcode <= 0x0C


# SEC-DED (32,26)

DATA_POSITIONS = [p for p in range(1, 32) if p & (p - 1)]


def hamming_checks(data):
    checks = 0
    for bit, position in enumerate(DATA_POSITIONS):
        if (data >> bit) & 1:
            checks ^= position
    return checks


def parity(word):
    return bin(word).count("1") & 1


def encode(tag, state):
    data = (int(state) << 24) | tag
    low_checks = hamming_checks(data)
    word = data | (low_checks << 26)
    return word | (parity(word) << 31)


@dataclass
class Decoded:
    codeword: int
    syndrome: int
    parity_mismatch: bool
    corrected: int

    @property
    def correctable(self):
        return self.parity_mismatch

    @property
    def uncorrectable(self):
        return self.syndrome != 0 and not self.parity_mismatch

    @property
    def error(self):
        return self.syndrome != 0 or self.parity_mismatch

    @property
    def log_syndrome(self):
        return (int(self.parity_mismatch) << 5) | self.syndrome

    @property
    def tag(self):
        return self.corrected & 0xFFFFFF

    @property
    def state(self):
        return State((self.corrected >> 24) & 3)


def codeword_position(bit):
    if bit < 26:
        return DATA_POSITIONS[bit]
    if bit < 31:
        return 1 << (bit - 26)
    return 0


def decode(codeword):
    data = codeword & ((1 << 26) - 1)
    syndrome = hamming_checks(data) ^ ((codeword >> 26) & 0x1F)
    mismatch = parity(codeword) == 1
    corrected = codeword
    if mismatch:
        if syndrome == 0:
            corrected ^= 1 << 31
        else:
            bit = next(b for b in range(31) if codeword_position(b) == syndrome)
            corrected ^= 1 << bit
    return Decoded(codeword, syndrome, mismatch, corrected)


# SHADOW STORE

class ShadowStore:
    def __init__(self):
        self.words = {}

    def word(self, set_index, way):
        return self.words.get((set_index, way), 0)

    def write(self, set_index, way, codeword):
        self.words[(set_index, way)] = codeword

    def holds(self, decoded, tag):
        return not decoded.uncorrectable and decoded.state != State.INVALID and decoded.tag == tag


@dataclass
class EccStatus:
    log: int = 0
    corrected: int = 0
    uncorrectable: int = 0

    def record(self, set_index, way, decoded):
        if decoded.uncorrectable:
            self.uncorrectable += 1
        else:
            self.corrected += 1
        if self.log & 1:
            self.log |= 1 << ECC_LOG_FIELDS["overflow"][0]
            return
        self.log = pack(ECC_LOG_FIELDS, valid=1, uncorrectable=int(decoded.uncorrectable),
                        way=way, set=set_index, syndrome=decoded.log_syndrome)


# REFERENCE MODEL

@dataclass
class Result:
    outcome: Outcome
    response: int = None        # own response flit, when the block answers


@dataclass
class ReferenceModel:
    depth: int = REPLAY_DEPTH
    store: ShadowStore = field(default_factory=ShadowStore)
    ecc: EccStatus = field(default_factory=EccStatus)
    queue: list = field(default_factory=list)
    invalidations_out: int = 0
    invalidations_sent: int = 0
    filter_enable: bool = False
    filter_on: bool = False
    online: bool = False
    shadow_lost: bool = False
    losses: int = 0             # LOSS_SEQ before its Gray coding
    hold_request: bool = False
    inject_mask: int = 0
    filtered: int = 0
    wakes: int = 0
    request: bool = False

    # Lookups

    def lookup(self, line):
        set_index = set_of(line)
        decoded = []
        for way in range(WAYS):
            word = decode(self.store.word(set_index, way))
            if word.error:
                self.ecc.record(set_index, way, word)
                if word.correctable:
                    self.store.write(set_index, way, word.corrected)
            decoded.append(word)
        return decoded

    def snoop(self, flit):
        snp = unpack(SNP_FIELDS, flit)
        line = snp["addr"] >> 2
        ways = self.lookup(line)
        hits = [way for way, word in enumerate(ways) if self.store.holds(word, tag_of(line))]

        if any(entry["line"] == line for entry in self.queue):
            outcome = Outcome.BEHIND
        elif not self.filter_on or not is_data_snoop(snp["opcode"]):
            outcome = Outcome.QUEUED
        elif any(word.uncorrectable for word in ways) or len(hits) > 1:
            outcome = Outcome.QUEUED
        elif not hits:
            outcome = Outcome.ANSWERED
        elif ways[hits[0]].state != State.SHARED_CLEAN:
            outcome = Outcome.QUEUED
        elif snp["ret_to_src"] or self.online:
            outcome = Outcome.QUEUED
        else:
            outcome = Outcome.LOGGED

        if outcome in (Outcome.QUEUED, Outcome.BEHIND):
            self.enqueue(entry_from_snoop(snp))
            self.settle_request()
            return Result(outcome)

        if outcome == Outcome.LOGGED:
            self.enqueue(dict(line=line, chunk=0, src_id=PROXY_NID, txn_id=0,
                              opcode=SNP_MAKE_INVALID, ns=snp["ns"], do_not_go_to_sd=0,
                              ret_to_src=0, qos=snp["qos"], kind=Kind.INVALIDATION))
            self.clear(set_of(line), hits[0], tag_of(line))
        self.filtered += 1
        self.settle_request()
        return Result(outcome, own_response(snp))

    def clear(self, set_index, way, tag):
        word = decode(self.store.word(set_index, way))
        if self.store.holds(word, tag):
            self.store.write(set_index, way, encode(tag, State.INVALID))

    # Updates

    def update(self, data):
        upd = unpack(UPDATE_FIELDS, data)
        set_index = set_of(upd["line"])
        tag = tag_of(upd["line"])
        first = (upd["way"] // WAYS_PER_MACRO) * WAYS_PER_MACRO
        for way in range(first, first + WAYS_PER_MACRO):
            word = decode(self.store.word(set_index, way))
            new = word.codeword if word.uncorrectable else word.corrected
            if way == upd["way"]:
                writes = upd["op"] == UpdateOp.FILL or self.store.holds(word, tag)
                if upd["op"] == UpdateOp.FILL:
                    new = encode(tag, upd["state"])
                elif writes:
                    state = State.INVALID if upd["op"] == UpdateOp.EVICTION else upd["state"]
                    new = encode(tag, state)
                if writes:
                    new ^= self.inject_mask
                    self.inject_mask = 0
            self.store.write(set_index, way, new)

    # Replay queue

    def usable_depth(self):
        return self.depth - REPLAY_RESERVED

    def full(self, in_flight=REPLAY_RESERVED):
        return self.depth - len(self.queue) <= in_flight

    def enqueue(self, entry):
        if len(self.queue) >= self.depth:
            raise OverflowError("replay queue overflow")
        self.queue.append(entry)

    def drain(self):
        entry = self.queue.pop(0)
        fields = dict(qos=entry["qos"], tgt_id=CLUSTER_NID, src_id=entry["src_id"],
                      txn_id=entry["txn_id"], opcode=entry["opcode"],
                      addr=(entry["line"] << 2) | entry["chunk"], ns=entry["ns"],
                      do_not_go_to_sd=entry["do_not_go_to_sd"], ret_to_src=entry["ret_to_src"])
        if entry["kind"] == Kind.INVALIDATION:
            fields["txn_id"] = self.invalidations_sent & 0xFF
            self.invalidations_sent += 1
            self.invalidations_out += 1
        self.settle_request()
        return pack(SNP_FIELDS, **fields)

    def response_in(self, flit):
        rsp = unpack(RSP_FIELDS, flit)
        if rsp["tgt_id"] == PROXY_NID:
            self.invalidations_out = max(self.invalidations_out - 1, 0)
            return None
        return flit

    # Wake

    def settle_request(self):
        request = self.wake_request()
        if request and not self.request:
            self.wakes += 1
        self.request = request

    def wake_request(self):
        if self.hold_request:
            return False
        forward = any(entry["kind"] == Kind.SNOOP for entry in self.queue)
        return forward or self.full() or (self.online and bool(self.queue))

    def wake_drained(self):
        logged = any(entry["kind"] == Kind.INVALIDATION for entry in self.queue)
        return (self.online and not self.hold_request and not logged
                and self.invalidations_out == 0 and not self.shadow_lost)

    def set_online(self, online):
        self.online = online
        self.settle_request()

    def session_ended(self):
        self.invalidations_out = 0
        self.hold_request = False
        self.settle_request()

    # Registers and resets

    def write_filter_enable(self, value):
        if value and self.shadow_lost:
            value = False
        if value and not self.filter_enable:
            self.filter_on = True
        if not value:
            self.filter_on = False
        self.filter_enable = value

    # The handshake takes no time here, so CLEAR_BUSY reads 0. A loss during
    # it sets SHADOW_LOST again afterwards, as in the RTL.
    def read_status(self):
        return pack(STATUS_FIELDS, filter_on=int(self.filter_on), shadow_lost=int(self.shadow_lost),
                    loss_seq=self.loss_seq())

    def write_status(self, word):
        status = unpack(STATUS_FIELDS, word)
        if status["shadow_lost"] and self.shadow_lost and status["loss_seq"] == self.loss_seq():
            self.shadow_lost = False

    def clear_shadow_lost(self):
        status = unpack(STATUS_FIELDS, self.read_status())
        if status["shadow_lost"]:
            self.write_status(pack(STATUS_FIELDS, shadow_lost=1, loss_seq=status["loss_seq"]))
        return not self.shadow_lost

    def loss_seq(self):
        return gray(self.losses & LOSS_SEQ_MASK)

    def lose_shadow(self):
        self.losses += 1
        self.shadow_lost = True

    def clear_ic_domain(self):
        self.store = ShadowStore()
        self.ecc = EccStatus()
        self.queue = []
        self.invalidations_out = 0
        self.invalidations_sent = 0
        self.filter_on = False
        self.hold_request = True
        self.filtered = 0
        self.wakes = 0
        self.request = False

    def reset_ic(self):
        self.clear_ic_domain()
        self.lose_shadow()

    def reset_h(self):
        self.filter_enable = False
        self.filter_on = False
        self.inject_mask = 0

    def reset_aon(self):
        self.lose_shadow()

    # All three resets together, recognized as power-on. LOSS_SEQ restarts at
    # 0 and steps once as clk_aon comes out of reset.
    def power_on(self):
        self.clear_ic_domain()
        self.reset_h()
        self.losses = 0
        self.reset_aon()

    # All three resets together, not recognized as power-on. Each acts as it
    # does alone, but the loss on rst_ic_n falls under rst_aon_n and is covered
    # by its step, so LOSS_SEQ steps once. A reset released at the instant
    # another asserts is not an overlap, and is modelled as the single resets
    # in their order.
    def reset_overlap(self):
        self.clear_ic_domain()
        self.reset_h()
        self.reset_aon()

    # Between the two widths the block may take either path, so the caller
    # names one by calling power_on or reset_overlap.
    def resets_together(self, width_ns):
        if width_ns >= POWER_ON_MIN_NS:
            self.power_on()
        elif width_ns < POWER_ON_NEVER_BELOW_NS:
            self.reset_overlap()
        else:
            raise ValueError(f"an overlap of {width_ns} ns may or may not be recognized as power-on")


def entry_from_snoop(snp):
    return dict(line=snp["addr"] >> 2, chunk=snp["addr"] & 3, src_id=snp["src_id"],
                txn_id=snp["txn_id"], opcode=snp["opcode"], ns=snp["ns"],
                do_not_go_to_sd=snp["do_not_go_to_sd"], ret_to_src=snp["ret_to_src"],
                qos=snp["qos"], kind=Kind.SNOOP)


def own_response(snp):
    return pack(RSP_FIELDS, qos=snp["qos"], tgt_id=snp["src_id"], src_id=CLUSTER_NID,
                txn_id=snp["txn_id"], opcode=SNP_RESP, resp=RESP_I)


def snoop_flit(pa, opcode=0x01, src_id=0x10, txn_id=0, qos=0, ns=0, ret_to_src=0,
               do_not_go_to_sd=0, trace_tag=0):
    return pack(SNP_FIELDS, qos=qos, src_id=src_id, txn_id=txn_id, opcode=opcode,
                addr=pa >> 4, ns=ns, do_not_go_to_sd=do_not_go_to_sd,
                ret_to_src=ret_to_src, trace_tag=trace_tag)


def update_data(pa, way, op, state=State.INVALID):
    return pack(UPDATE_FIELDS, line=line_of(pa), way=way, state=int(state), op=int(op))
