import pytest

from snp_ref import (
    AON_PERIOD_NS, CLUSTER_NID, ENTRY_FIELDS, POWER_ON_MIN_NS, POWER_ON_NEVER_BELOW_NS, PROXY_NID,
    RSP_FIELDS, SNP_DVM_OP, SNP_FIELDS, SNP_MAKE_INVALID,
    STATUS_FIELDS, UPDATE_FIELDS, ECC_LOG_FIELDS, Kind, Outcome, ReferenceModel, State, UpdateOp,
    decode, encode, gray, pack, set_of, snoop_flit, tag_of, line_of, unpack, update_data,
)

PA = 0x12_3456_7840          # set 0x1E1, tag 0x123456
SRC = 0x10


def filtering_model():
    model = ReferenceModel()
    model.write_filter_enable(True)
    return model


def fill(model, pa, way, state):
    model.update(update_data(pa, way, UpdateOp.FILL, state))


# SEC-DED

def test_invalid_way_with_zero_tag_is_all_zeros():
    assert encode(0, State.INVALID) == 0
    assert not decode(0).error


def test_hand_computed_codewords():
    assert encode(0x000001, State.INVALID) == 0x8C000001      # position 3, c[1:0] and c[5]
    assert encode(0x000000, State.SHARED_CLEAN) == 0xF9000000  # d[24] at position 30


def test_every_single_bit_error_is_corrected():
    word = encode(tag_of(line_of(PA)), State.UNIQUE)
    for bit in range(32):
        decoded = decode(word ^ (1 << bit))
        assert decoded.correctable
        assert decoded.corrected == word


def test_single_bit_error_log_fields():
    word = encode(0x123456, State.SHARED_CLEAN)
    decoded = decode(word ^ 1)                 # d[0] sits at Hamming position 3
    assert decoded.syndrome == 3
    assert decoded.log_syndrome == 0b100011
    assert decode(word ^ (1 << 31)).log_syndrome == 0b100000


def test_double_bit_error_is_uncorrectable():
    decoded = decode(encode(0x123456, State.SHARED_CLEAN) ^ 0b11)
    assert decoded.uncorrectable
    assert decoded.syndrome == 3 ^ 5
    assert not decoded.parity_mismatch


# LOOKUPS

def test_miss_is_answered_with_own_response():
    model = filtering_model()
    result = model.snoop(snoop_flit(PA, src_id=SRC, txn_id=0x5A, qos=7))
    assert result.outcome == Outcome.ANSWERED
    rsp = unpack(RSP_FIELDS, result.response)
    assert rsp == dict(qos=7, tgt_id=SRC, src_id=CLUSTER_NID, txn_id=0x5A, opcode=1,
                       resp_err=0, resp=0, fwd_state=0, dbid=0, pcrd_type=0, trace_tag=0)
    assert model.filtered == 1


def test_shared_clean_hit_offline_logs_and_clears():
    model = filtering_model()
    fill(model, PA, 5, State.SHARED_CLEAN)
    assert model.snoop(snoop_flit(PA)).outcome == Outcome.LOGGED
    assert decode(model.store.word(set_of(line_of(PA)), 5)).state == State.INVALID
    entry = pack(ENTRY_FIELDS, **model.queue[0])
    assert entry >> 63 == Kind.INVALIDATION
    assert entry & ((1 << 34) - 1) == line_of(PA)
    assert model.snoop(snoop_flit(PA + 0x10)).outcome == Outcome.BEHIND
    assert not model.wake_drained()


@pytest.mark.parametrize("state, ret_to_src, online", [
    (State.UNIQUE, 0, False),
    (State.SHARED_DIRTY, 0, False),
    (State.SHARED_CLEAN, 1, False),
    (State.SHARED_CLEAN, 0, True),
])
def test_hits_that_need_the_cluster_are_queued(state, ret_to_src, online):
    model = filtering_model()
    model.set_online(online)
    fill(model, PA, 0, state)
    assert model.snoop(snoop_flit(PA, ret_to_src=ret_to_src)).outcome == Outcome.QUEUED
    assert model.wake_request()


def test_filter_off_and_dvm_are_queued():
    model = ReferenceModel()
    assert model.snoop(snoop_flit(PA)).outcome == Outcome.QUEUED
    model = filtering_model()
    assert model.snoop(snoop_flit(PA, opcode=SNP_DVM_OP)).outcome == Outcome.QUEUED


def test_uncorrectable_way_queues_and_is_logged():
    model = filtering_model()
    model.inject_mask = 0b11
    fill(model, PA, 2, State.SHARED_CLEAN)
    assert model.snoop(snoop_flit(PA)).outcome == Outcome.QUEUED
    log = unpack(ECC_LOG_FIELDS, model.ecc.log)
    assert log == dict(valid=1, uncorrectable=1, overflow=0, way=2, set=set_of(line_of(PA)),
                       syndrome=3 ^ 5)
    assert model.ecc.uncorrectable == 1


def test_correctable_error_is_corrected_before_the_compare():
    model = filtering_model()
    model.inject_mask = 1 << 10
    fill(model, PA, 1, State.SHARED_CLEAN)
    assert model.snoop(snoop_flit(PA)).outcome == Outcome.LOGGED
    assert model.ecc.corrected == 1


# UPDATES

def test_upgrade_and_eviction_need_the_tag():
    model = filtering_model()
    fill(model, PA, 3, State.SHARED_CLEAN)
    other = PA ^ (1 << 20)
    model.update(update_data(other, 3, UpdateOp.UPGRADE, State.UNIQUE))
    model.update(update_data(other, 3, UpdateOp.EVICTION))
    assert decode(model.store.word(set_of(line_of(PA)), 3)).state == State.SHARED_CLEAN
    model.update(update_data(PA, 3, UpdateOp.UPGRADE, State.UNIQUE))
    assert decode(model.store.word(set_of(line_of(PA)), 3)).state == State.UNIQUE
    model.update(update_data(PA, 3, UpdateOp.EVICTION))
    assert model.snoop(snoop_flit(PA)).outcome == Outcome.ANSWERED


def test_injection_waits_for_an_update_that_writes_its_way():
    model = filtering_model()
    fill(model, PA, 3, State.UNIQUE)
    model.inject_mask = 1 << 4
    model.update(update_data(PA ^ (1 << 20), 3, UpdateOp.DOWNGRADE, State.SHARED_CLEAN))
    assert model.inject_mask == 1 << 4
    model.update(update_data(PA, 3, UpdateOp.DOWNGRADE, State.SHARED_CLEAN))
    assert model.inject_mask == 0
    assert model.snoop(snoop_flit(PA)).outcome == Outcome.LOGGED
    assert model.ecc.corrected == 1


# REPLAY QUEUE AND FLITS

def test_queue_depth_and_drain_order():
    model = ReferenceModel()
    assert model.usable_depth() == 19
    for txn in range(19):
        model.snoop(snoop_flit(PA + (txn << 6), txn_id=txn))
    assert model.full()
    for txn in range(19):
        snp = unpack(SNP_FIELDS, model.drain())
        assert snp["txn_id"] == txn
        assert snp["tgt_id"] == CLUSTER_NID
        assert snp["trace_tag"] == 0


def test_own_invalidation_flit_and_its_response():
    model = filtering_model()
    fill(model, PA + 0x30, 0, State.SHARED_CLEAN)
    model.snoop(snoop_flit(PA + 0x30, qos=3, ns=1))
    snp = unpack(SNP_FIELDS, model.drain())
    assert snp["opcode"] == SNP_MAKE_INVALID
    assert snp["src_id"] == PROXY_NID
    assert snp["txn_id"] == 0
    assert snp["addr"] == (line_of(PA) << 2)
    assert model.invalidations_out == 1
    model.set_online(True)
    assert not model.wake_drained()
    answer = pack(RSP_FIELDS, tgt_id=PROXY_NID, src_id=CLUSTER_NID, opcode=1)
    assert model.response_in(answer) is None
    assert model.wake_drained()


def test_layouts():
    flit = snoop_flit(PA, opcode=0x03, src_id=0x7F, txn_id=0xFF, qos=0xF, ns=1,
                      do_not_go_to_sd=1, ret_to_src=1, trace_tag=1)
    assert flit >> 71 == 0
    assert (flit >> 31) & ((1 << 36) - 1) == PA >> 4
    assert update_data(PA, 7, UpdateOp.EVICTION) == (line_of(PA) | 7 << 34 | 3 << 39)
    assert pack(ENTRY_FIELDS, kind=1) == 1 << 63
    assert sum(width for _, width in UPDATE_FIELDS.values()) == 41
    with pytest.raises(ValueError):
        pack(SNP_FIELDS, txn_id=0x100)


# REGISTERS AND RESETS

def test_filter_enable_after_resets():
    model = filtering_model()
    model.reset_ic()
    assert model.shadow_lost and not model.filter_on
    model.write_filter_enable(True)
    assert not model.filter_on and not model.filter_enable
    model.clear_shadow_lost()
    model.write_filter_enable(True)
    assert model.filter_on
    model.reset_aon()
    assert model.shadow_lost


# CLEARING SHADOW_LOST

def read_status(model):
    return unpack(STATUS_FIELDS, model.read_status())


def clear_word(loss_seq):
    return pack(STATUS_FIELDS, shadow_lost=1, loss_seq=loss_seq)


def test_power_on_sets_shadow_lost_and_steps_loss_seq():
    model = ReferenceModel()
    model.power_on()
    assert read_status(model) == dict(filter_on=0, shadow_lost=1, clear_busy=0, loss_seq=1)
    model.write_filter_enable(True)
    assert not model.filter_on
    assert model.clear_shadow_lost()
    model.write_filter_enable(True)
    assert model.filter_on


def test_loss_seq_is_a_gray_count_of_every_loss():
    model = ReferenceModel()
    model.power_on()
    seen = [read_status(model)["loss_seq"]]
    for reset in [model.reset_ic, model.reset_aon, model.reset_ic, model.reset_ic]:
        reset()
        seen.append(read_status(model)["loss_seq"])
    assert seen == [gray(count) for count in range(1, 6)]
    assert all(bin(a ^ b).count("1") == 1 for a, b in zip(seen, seen[1:]))
    model.losses = 0xFFFF
    model.reset_ic()
    assert read_status(model)["loss_seq"] == 0


def test_clear_names_the_loss_seq_it_read():
    model = ReferenceModel()
    model.reset_ic()
    status = read_status(model)
    model.write_status(clear_word(status["loss_seq"] ^ 1))
    assert model.shadow_lost
    model.write_status(pack(STATUS_FIELDS, loss_seq=status["loss_seq"]))
    assert model.shadow_lost
    model.write_status(clear_word(status["loss_seq"]))
    assert read_status(model) == dict(status, shadow_lost=0)


# The message model's counterexamples: a loss after the read of step 1
@pytest.mark.parametrize("first, second", [
    (ReferenceModel.reset_ic, ReferenceModel.reset_ic),
    (ReferenceModel.reset_ic, ReferenceModel.reset_aon),
    (ReferenceModel.reset_aon, ReferenceModel.reset_ic),
    (ReferenceModel.reset_aon, ReferenceModel.reset_aon),
], ids=["ic_ic", "ic_aon", "aon_ic", "aon_aon"])
def test_loss_between_read_and_clear_keeps_the_bit(first, second):
    model = ReferenceModel()
    first(model)
    kept = read_status(model)["loss_seq"]
    second(model)
    model.write_status(clear_word(kept))
    assert model.shadow_lost
    assert read_status(model)["loss_seq"] != kept
    model.write_filter_enable(True)
    assert not model.filter_on
    assert model.clear_shadow_lost()


def test_hresetn_keeps_loss_seq_and_shadow_lost():
    model = ReferenceModel()
    model.reset_ic()
    before = read_status(model)
    model.reset_h()
    assert read_status(model) == before
    model.write_status(clear_word(before["loss_seq"]))
    assert not model.shadow_lost


# POWER-ON

def counted_model(losses):
    model = ReferenceModel()
    model.power_on()
    for _ in range(losses - 1):
        model.reset_aon()
    return model


def test_power_on_restarts_loss_seq_from_any_count():
    model = counted_model(6)
    model.write_filter_enable(True)
    model.power_on()
    assert read_status(model) == dict(filter_on=0, shadow_lost=1, clear_busy=0, loss_seq=1)
    assert not model.filter_enable


# Design review row E1: the clear written with 1 must not be taken after an overlap.
def test_overlap_short_of_power_on_keeps_loss_seq():
    model = ReferenceModel()
    model.power_on()
    assert model.clear_shadow_lost()
    model.write_filter_enable(True)
    fill(model, PA, 2, State.SHARED_CLEAN)
    kept = read_status(model)["loss_seq"]
    assert model.store.word(set_of(line_of(PA)), 2) != 0
    model.reset_overlap()
    assert read_status(model) == dict(filter_on=0, shadow_lost=1, clear_busy=0, loss_seq=gray(2))
    assert not model.filter_enable
    assert model.store.word(set_of(line_of(PA)), 2) == 0
    model.write_status(clear_word(kept))
    assert model.shadow_lost
    assert model.clear_shadow_lost()


def test_overlap_widths_from_the_specification():
    assert round(POWER_ON_MIN_NS, 1) == 260.4
    assert round(POWER_ON_NEVER_BELOW_NS, 1) == 153.7
    model = counted_model(6)
    model.resets_together(2.5 * AON_PERIOD_NS)
    assert read_status(model)["loss_seq"] == gray(7)
    model.resets_together(5 * AON_PERIOD_NS)
    assert read_status(model)["loss_seq"] == 1
    with pytest.raises(ValueError):
        model.resets_together(4 * AON_PERIOD_NS)


# rst_ic_n held, hresetn released at the instant rst_aon_n asserts
def test_release_at_an_assertion_is_no_power_on():
    model = counted_model(6)
    seen = []
    for reset in [model.reset_ic, model.reset_h, model.reset_aon]:
        reset()
        seen.append(read_status(model)["loss_seq"])
    assert seen == [gray(7), gray(7), gray(8)]
