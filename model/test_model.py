import pytest

from flow_tracker_model import (
    ACK,
    ANNOT_CLOSED,
    ANNOT_DIRECTION,
    ANNOT_NEW,
    ANNOT_OUT_OF_ORDER,
    ANNOT_RETRANSMISSION,
    ANNOT_UNTRACKED,
    CLOSED_FIN,
    CLOSED_RST,
    CONTROL,
    ESTABLISHED,
    FIN,
    FIN_LOWER,
    FIN_UPPER,
    FlowTracker,
    HASH_SEED,
    IDLE_TIMEOUT,
    MIDSTREAM,
    MIN_EVICT_AGE,
    Metadata,
    PART_1024,
    PART_2048,
    PSH,
    REASON_AGED,
    REASON_CLOSED,
    REASON_NONE,
    REASON_SATURATED,
    RST,
    Record,
    SCAN_INTERVAL,
    SYN,
    SYN_ACKED,
    SYN_SENT,
    Side,
    canonical_key,
    flow_set,
)

CLIENT = 0x0A000001
SERVER = 0x0A000002
CLIENT_PORT = 1234
SERVER_PORT = 80

# The key (10.0.0.1:1234, 10.0.0.2:80) hashes to set 103 with seed 0.
FLOW_SET = 103


def tracker(minimum_age=None, seed=0, part=PART_1024):
    model = FlowTracker(part)
    model.write_register(HASH_SEED, seed)
    if minimum_age is not None:
        model.write_register(MIN_EVICT_AGE, minimum_age)
    model.write_register(SCAN_INTERVAL, 0)
    model.write_register(CONTROL, 1)
    return model


def lower(flags, sequence=0, length=0, timestamp=0, port=CLIENT_PORT):
    return Metadata(CLIENT, SERVER, port, SERVER_PORT, flags, sequence, length, 1, timestamp)


def upper(flags, sequence=0, length=0, timestamp=0, port=CLIENT_PORT):
    return Metadata(SERVER, CLIENT, SERVER_PORT, port, flags, sequence, length, 2, timestamp)


def ports_in_one_set(count, seed=0, part=PART_1024):
    found = {}
    port = 1024
    while True:
        key, _ = canonical_key(lower(ACK, port=port))
        ports = found.setdefault(flow_set(key, seed, part), [])
        ports.append(port)
        if len(ports) == count:
            return flow_set(key, seed, part), ports
        port += 1


def port_in_set(set_index, part, seed=0):
    port = 1024
    while flow_set(canonical_key(lower(ACK, port=port))[0], seed, part) != set_index:
        port += 1
    return port


def establish(model, timestamp=0, port=CLIENT_PORT):
    model.packet(lower(SYN, 0x1000, 0, timestamp, port))
    model.packet(upper(SYN | ACK, 0x8000, 0, timestamp, port))
    model.packet(lower(ACK, 0x1001, 0, timestamp, port))


def stored(model, way=0, set_index=FLOW_SET):
    return model.table[set_index][way]


# HASH AND KEY
def test_hash_of_known_key_with_zero_seed():
    assert flow_set((0x0A000001, 0x0A000002, 1234, 80), 0) == 103


def test_hash_of_known_key_with_seed():
    assert flow_set((0xC0A80001, 0xC0A80102, 8080, 80), 0x9E3779B9) == 312


def test_both_directions_share_the_key():
    key, direction = canonical_key(lower(ACK))
    assert key == (CLIENT, SERVER, CLIENT_PORT, SERVER_PORT)
    assert direction == 0
    assert canonical_key(upper(ACK)) == (key, 1)


def test_equal_addresses_are_ordered_by_port():
    meta = Metadata(CLIENT, CLIENT, 9000, 80, ACK)
    assert canonical_key(meta) == ((CLIENT, CLIENT, 80, 9000), 1)


def test_equal_endpoints_give_direction_zero():
    meta = Metadata(CLIENT, CLIENT, 80, 80, ACK)
    assert canonical_key(meta) == ((CLIENT, CLIENT, 80, 80), 0)


# WORD LAYOUTS
def test_metadata_word_layout():
    meta = Metadata(CLIENT, SERVER, 0x04D2, 0x0050, 0x12, 0x11223344, 0x05DC, 5, 0xDEADBEEF)
    assert meta.word() == 0x0A0000010A00000204D2005006121122334405DC28DEADBEEF
    assert Metadata.from_word(meta.word()) == meta


def test_record_word_layout():
    record = Record(
        key=(CLIENT, SERVER, 0x04D2, 0x0050),
        state=ESTABLISHED,
        first_seen=0x01020304,
        last_seen=0x0A0B0C0D,
        reason=REASON_CLOSED,
        sides=[
            Side(0x11111111, True, 0x0123, 0x45678, 2, 3),
            Side(0x22222222, False, 0x0456, 0x9ABCD, 4, 5),
        ],
    )
    assert record.words() == (
        0x0A0000010A000002,
        0x8505860604D20050,
        0xB501020304012323,
        0x1111111122222222,
        0x456789ABCD045645,
    )
    assert Record.from_words(record.words()) == record


def test_insert_annotation_and_record():
    model = tracker()
    assert model.packet(lower(SYN, 0x1000, 0, 77)) == FLOW_SET << 7 | ANNOT_NEW
    assert model.packet(upper(SYN | ACK, 0x8000, 0, 78)) == FLOW_SET << 7 | ANNOT_DIRECTION
    record = stored(model)
    assert record.state == SYN_ACKED
    assert (record.first_seen, record.last_seen) == (77, 78)
    assert record.sides[0] == Side(0x1001, True, 1, 0, 0, 0)
    assert record.sides[1] == Side(0x8001, True, 1, 0, 0, 0)
    assert model.counters["INSERTS"] == 1


def test_fin_insert_takes_the_fin_state_of_its_direction():
    model = tracker()
    model.packet(upper(FIN | ACK, 0x500, 10))
    record = stored(model)
    assert record.state == FIN_UPPER
    assert record.sides[1].next_sequence == 0x50B
    assert not record.sides[0].known


# SEQUENCE CHECKS
def test_sequence_wraps_at_32_bits():
    model = tracker()
    model.packet(lower(SYN, 0xFFFFFFF0))
    assert model.packet(lower(ACK, 0xFFFFFFF1, 0x20)) == FLOW_SET << 7
    assert stored(model).sides[0].next_sequence == 0x11
    assert model.packet(lower(ACK, 0x11, 0x10)) == FLOW_SET << 7
    assert model.packet(lower(ACK, 0xFFFFFFF1, 0x20)) == FLOW_SET << 7 | ANNOT_RETRANSMISSION
    assert stored(model).sides[0].next_sequence == 0x21
    assert model.packet(lower(ACK, 0x31, 0x10)) == FLOW_SET << 7 | ANNOT_OUT_OF_ORDER
    assert stored(model).sides[0].next_sequence == 0x41


def test_retransmission_keeps_next_and_out_of_order_moves_it():
    model = tracker()
    establish(model)
    model.packet(lower(ACK, 0x1001, 100))
    assert model.packet(lower(ACK, 0x1001, 100)) & ANNOT_RETRANSMISSION
    assert stored(model).sides[0].next_sequence == 0x1065
    assert model.packet(lower(ACK, 0x2000, 100)) & ANNOT_OUT_OF_ORDER
    assert stored(model).sides[0].next_sequence == 0x2064
    assert model.packet(lower(ACK, 0x1065, 100)) & ANNOT_RETRANSMISSION
    side = stored(model).sides[0]
    assert (side.retransmissions, side.out_of_order, side.packets) == (2, 1, 6)


def test_empty_segment_off_sequence_changes_nothing():
    model = tracker()
    establish(model)
    assert model.packet(lower(ACK, 0x5000)) == FLOW_SET << 7
    side = stored(model).sides[0]
    assert side.next_sequence == 0x1001
    assert (side.retransmissions, side.out_of_order) == (0, 0)


def test_half_range_difference_is_a_retransmission():
    model = tracker()
    establish(model)
    assert model.packet(lower(ACK, 0x80001001, 1)) & ANNOT_RETRANSMISSION


def test_other_direction_starts_unknown_after_midstream_insert():
    model = tracker()
    model.packet(upper(ACK, 0x10000000, 500))
    assert stored(model).state == MIDSTREAM
    assert model.packet(lower(ACK, 0xC0000000, 300)) == FLOW_SET << 7
    record = stored(model)
    assert record.sides[0] == Side(0xC000012C, True, 1, 300, 0, 0)
    assert record.sides[1].next_sequence == 0x100001F4


# STATE MACHINE
def test_fin_close_exports_and_last_ack_hits_closed_record():
    model = tracker()
    establish(model, 10)
    assert stored(model).state == ESTABLISHED
    model.packet(lower(FIN | ACK, 0x1001, 0, 20))
    assert stored(model).state == FIN_LOWER
    model.packet(upper(FIN | ACK, 0x8001, 0, 21))
    record = stored(model)
    assert (record.state, record.reason) == (CLOSED_FIN, REASON_NONE)
    assert len(model.exports) == 1
    exported = model.exports[0].record
    assert (exported.state, exported.reason, exported.valid) == (CLOSED_FIN, REASON_CLOSED, True)
    assert exported.sides[1].next_sequence == 0x8002

    assert model.packet(lower(ACK, 0x1002, 0, 30)) == FLOW_SET << 7 | ANNOT_CLOSED
    assert stored(model) == record
    assert model.counters["INSERTS"] == 1


def test_fin_repeated_by_one_side_does_not_close():
    model = tracker()
    establish(model)
    model.packet(upper(FIN | ACK, 0x8001))
    model.packet(upper(FIN | ACK, 0x8001))
    assert stored(model).state == FIN_UPPER
    assert model.exports == []


def test_rst_closes_an_open_flow():
    model = tracker()
    establish(model)
    assert model.packet(upper(RST, 0x8001)) == FLOW_SET << 7 | ANNOT_DIRECTION | ANNOT_CLOSED
    assert stored(model).state == CLOSED_RST
    assert model.exports[0].record.reason == REASON_CLOSED


def test_syn_ack_miss_is_inserted_as_syn_acked():
    model = tracker()
    assert model.packet(upper(SYN | ACK, 0x8000, 0, 3)) == FLOW_SET << 7 | ANNOT_DIRECTION | ANNOT_NEW
    record = stored(model)
    assert (record.state, record.first_seen) == (SYN_ACKED, 3)
    assert record.sides[1] == Side(0x8001, True, 1, 0, 0, 0)
    assert model.counters["INSERTS"] == 1


def test_syn_states_from_midstream():
    model = tracker()
    model.packet(lower(ACK, 0x100, 10))
    model.packet(lower(SYN, 0x200))
    assert stored(model).state == SYN_SENT
    model.packet(upper(SYN | ACK, 0x900))
    assert stored(model).state == SYN_ACKED
    model.packet(lower(ACK, 0x201))
    assert stored(model).state == ESTABLISHED


def test_rst_miss_is_not_inserted():
    model = tracker()
    assert model.packet(lower(RST, 0x1000)) == ANNOT_UNTRACKED
    assert stored(model) is None
    assert (model.counters["UNTRACKED"], model.counters["INSERTS"]) == (1, 0)


def test_syn_restarts_a_closed_record():
    model = tracker()
    establish(model, 5)
    model.packet(lower(RST, 0x1001, 0, 6))
    assert model.packet(upper(SYN | RST, 0x9000, 0, 7)) == FLOW_SET << 7 | ANNOT_DIRECTION | ANNOT_CLOSED
    assert model.packet(lower(SYN, 0x7000, 0, 8)) == FLOW_SET << 7 | ANNOT_NEW
    record = stored(model)
    assert (record.state, record.first_seen, record.reason) == (SYN_SENT, 8, REASON_NONE)
    assert record.sides[0] == Side(0x7001, True, 1, 0, 0, 0)
    assert record.sides[1] == Side()
    assert len(model.exports) == 1
    assert model.counters["INSERTS"] == 2


def closed_flow(model, closing):
    establish(model, 5)
    if closing == RST:
        model.packet(lower(RST | ACK, 0x1001, 0, 6))
    else:
        model.packet(lower(FIN | ACK, 0x1001, 0, 6))
        model.packet(upper(FIN | ACK, 0x8001, 0, 6))
    assert stored(model).closed
    return stored(model).copy()


@pytest.mark.parametrize("closing", [RST, FIN], ids=["rst", "fin"])
@pytest.mark.parametrize("answer", [lower, upper], ids=["lower", "upper"])
def test_syn_ack_on_a_closed_record_writes_nothing(closing, answer):
    model = tracker()
    record = closed_flow(model, closing)
    direction = ANNOT_DIRECTION if answer is upper else 0
    assert model.packet(answer(SYN | ACK, 0x9000, 0, 7)) == FLOW_SET << 7 | direction | ANNOT_CLOSED
    assert stored(model) == record
    assert len(model.exports) == 1
    assert model.counters["INSERTS"] == 1

    assert model.packet(lower(SYN, 0x7000, 0, 8)) == FLOW_SET << 7 | ANNOT_NEW
    record = stored(model)
    assert (record.state, record.first_seen) == (SYN_SENT, 8)
    assert record.sides[1] == Side()
    assert len(model.exports) == 1
    assert model.counters["INSERTS"] == 2
    assert model.ports()[1][2] == 2


def test_syn_ack_with_rst_on_a_closed_record_writes_nothing():
    model = tracker()
    record = closed_flow(model, RST)
    assert model.packet(upper(SYN | ACK | RST, 0x9000, 0, 7)) == FLOW_SET << 7 | ANNOT_DIRECTION | ANNOT_CLOSED
    assert stored(model) == record
    assert len(model.exports) == 1
    assert model.counters["INSERTS"] == 1


# SATURATION
def test_packets_saturate_at_65535():
    model = tracker()
    model.packet(lower(ACK, 0, 0, 1))
    for _ in range(65534):
        model.packet(lower(ACK, 0, 0, 2))
    assert model.exports == []
    assert stored(model).sides[0].packets == 65535

    model.packet(lower(ACK, 0, 0, 3))
    exported = model.exports[0].record
    assert (exported.reason, exported.sides[0].packets, exported.first_seen) == (REASON_SATURATED, 65535, 1)
    record = stored(model)
    assert (record.sides[0].packets, record.first_seen, record.last_seen) == (1, 3, 3)
    assert record.reason == REASON_NONE


def test_bytes_saturate_at_20_bits():
    model = tracker()
    establish(model)
    model.packet(upper(ACK, 0x8001, 700))
    sequence = 0x1001
    for _ in range(16):
        model.packet(lower(ACK, sequence, 65535))
        sequence += 65535
    assert model.exports == []
    annotation = model.packet(lower(ACK, sequence, 16))
    assert annotation == FLOW_SET << 7
    exported = model.exports[0].record
    assert (exported.reason, exported.sides[0].bytes, exported.sides[1].bytes) == (REASON_SATURATED, 1048560, 700)
    record = stored(model)
    assert record.sides[0] == Side((sequence + 16) & 0xFFFFFFFF, True, 1, 16, 0, 0)
    assert record.sides[1] == Side(0x8001 + 700, True, 0, 0, 0, 0)
    assert record.state == ESTABLISHED


def retransmit(model, count):
    model.packet(lower(SYN, 0x1000))
    model.packet(lower(ACK | PSH, 0x1001, 50))
    for _ in range(count):
        assert model.packet(lower(ACK | PSH, 0x1001, 50)) & ANNOT_RETRANSMISSION


def test_sixteen_retransmissions_export_once():
    model = tracker()
    retransmit(model, 16)
    assert len(model.exports) == 1
    exported = model.exports[0].record.sides[0]
    assert (exported.packets, exported.retransmissions, exported.bytes) == (17, 15, 800)
    side = stored(model).sides[0]
    assert (side.packets, side.retransmissions, side.bytes) == (1, 1, 50)


def test_160_retransmissions_lose_none():
    model = tracker()
    retransmit(model, 160)
    assert len(model.exports) == 10
    counts = [export.record.sides[0].retransmissions for export in model.exports]
    assert counts == [15] * 10
    assert stored(model).sides[0].retransmissions == 10
    packets = sum(export.record.sides[0].packets for export in model.exports)
    assert packets + stored(model).sides[0].packets == 162


def test_out_of_order_saturates_at_15():
    model = tracker()
    model.packet(lower(ACK, 0, 10))
    for i in range(16):
        model.packet(lower(ACK, 100 * (i + 1), 10))
    exported = model.exports[0].record.sides[0]
    assert (exported.out_of_order, exported.packets) == (15, 16)
    assert stored(model).sides[0].out_of_order == 1


def test_close_and_saturation_on_one_packet():
    model = tracker()
    establish(model, 1)
    model.packet(upper(FIN | ACK, 0x8001, 0, 2))
    sequence = 0x1001
    for _ in range(16):
        model.packet(lower(ACK, sequence, 65535, 3))
        sequence += 65535
    annotation = model.packet(lower(FIN | ACK, sequence, 100, 9))
    assert annotation == FLOW_SET << 7 | ANNOT_CLOSED
    assert len(model.exports) == 1
    exported = model.exports[0].record
    assert (exported.state, exported.reason, exported.sides[0].bytes) == (FIN_UPPER, REASON_SATURATED, 1048560)
    record = stored(model)
    assert (record.state, record.reason, record.first_seen) == (CLOSED_FIN, REASON_CLOSED, 9)
    assert record.sides[0] == Side((sequence + 101) & 0xFFFFFFFF, True, 1, 100, 0, 0)
    assert record.sides[1] == Side(0x8002, True, 0, 0, 0, 0)

    before = stored(model).copy()
    assert model.packet(upper(SYN | ACK, 0x9000, 0, 10)) == FLOW_SET << 7 | ANNOT_DIRECTION | ANNOT_CLOSED
    assert stored(model) == before
    assert len(model.exports) == 1

    assert model.packet(lower(SYN, 0x3000, 0, 10)) == FLOW_SET << 7 | ANNOT_NEW
    assert len(model.exports) == 2
    waiting = model.exports[1].record
    assert (waiting.reason, waiting.state, waiting.first_seen) == (REASON_CLOSED, CLOSED_FIN, 9)


# INSERTION AND VICTIM CHOICE
def test_victims_differing_in_last_seen_bit_0_tie_to_way_0():
    model = tracker(minimum_age=100)
    set_index, (first, second, third) = ports_in_one_set(3)
    model.packet(lower(ACK, 0, 0, 1001, first))
    model.packet(lower(ACK, 0, 0, 1000, second))
    assert model.packet(lower(SYN, 0, 0, 2000, third)) == set_index << 7 | ANNOT_NEW
    assert model.exports[0].record.key[2] == first
    assert model.exports[0].record.reason == REASON_AGED
    assert stored(model, 1, set_index).key[2] == second


def test_older_way_is_the_victim():
    model = tracker(minimum_age=100)
    set_index, (first, second, third) = ports_in_one_set(3)
    model.packet(lower(ACK, 0, 0, 1004, first))
    model.packet(lower(ACK, 0, 0, 1000, second))
    assert model.packet(lower(SYN, 0, 0, 2000, third)) == set_index << 7 | 1 << 6 | ANNOT_NEW
    assert model.exports[0].record.key[2] == second


def test_three_polling_flows_in_one_set():
    model = tracker(minimum_age=1000)
    set_index, (first, second, third) = ports_in_one_set(3)
    model.packet(lower(ACK, 0, 0, 100, first))
    for time in range(100, 1100, 10):
        model.packet(lower(ACK, 0, 0, time, second))
        assert model.packet(lower(ACK, 0, 0, time + 1, third)) == ANNOT_UNTRACKED
    assert model.exports == []
    assert model.counters["UNTRACKED"] == 100

    assert model.packet(lower(ACK, 0, 0, 1099, third)) == ANNOT_UNTRACKED
    assert model.packet(lower(ACK, 0, 0, 1100, third)) == set_index << 7 | ANNOT_NEW
    assert model.exports[0].record.key[2] == first


def test_idle_time_wraps_with_the_timestamp():
    model = tracker(minimum_age=32)
    set_index, (first, second, third) = ports_in_one_set(3)
    model.packet(lower(ACK, 0, 0, 0xFFFFFFF0, first))
    model.packet(lower(ACK, 0, 0, 0xFFFFFFF0, second))
    assert model.packet(lower(ACK, 0, 0, 0x0000000F, third)) == ANNOT_UNTRACKED
    assert model.packet(lower(ACK, 0, 0, 0x00000010, third)) == set_index << 7 | ANNOT_NEW


# A header stamped a little earlier can follow its neighbour, so a last seen
# ahead of the packet's timestamp is the common case of a negative idle time.
def test_last_seen_ahead_of_the_timestamp_is_not_idle():
    model = tracker()
    set_index, (first, second, third) = ports_in_one_set(3)
    model.packet(lower(SYN, 0, 0, 1_000_000, first))
    model.packet(lower(SYN, 0, 0, 1_000_000, second))
    assert model.packet(lower(SYN, 0, 0, 999_998, third)) == ANNOT_UNTRACKED
    assert model.counters["UNTRACKED"] == 1
    assert model.exports == []
    assert [stored(model, way, set_index).key[2] for way in (0, 1)] == [first, second]
    assert model.packet(upper(SYN | ACK, 0, 0, 1_000_000, first)) == set_index << 7 | ANNOT_DIRECTION
    assert model.packet(upper(SYN | ACK, 0, 0, 1_000_000, second)) == set_index << 7 | 1 << 6 | ANNOT_DIRECTION


# In 2 us units the idle time runs to 2^30 - 1; one unit more reads as ahead.
def test_insertion_idle_time_ends_at_half_the_range():
    model = tracker(minimum_age=2)
    set_index, (first, second, third) = ports_in_one_set(3)
    model.packet(lower(ACK, 0, 0, 0x10, first))
    model.packet(lower(ACK, 0, 0, 0x10, second))
    assert model.packet(lower(SYN, 0, 0, 0x80000010, third)) == ANNOT_UNTRACKED
    assert model.packet(lower(SYN, 0, 0, 0x8000000E, third)) == set_index << 7 | ANNOT_NEW
    assert model.exports[0].record.key[2] == first


def test_closed_way_with_last_seen_ahead_is_evictable():
    model = tracker()
    set_index, (first, second, third) = ports_in_one_set(3)
    model.packet(lower(ACK, 0, 0, 500, first))
    model.packet(lower(ACK, 0, 0, 500, second))
    model.packet(lower(RST, 0, 0, 500, second))
    assert model.packet(lower(SYN, 0, 0, 496, third)) == set_index << 7 | 1 << 6 | ANNOT_NEW
    assert len(model.exports) == 1


def test_closed_way_is_taken_without_export():
    model = tracker(minimum_age=1000)
    set_index, (first, second, third) = ports_in_one_set(3)
    model.packet(lower(ACK, 0, 0, 10, first))
    model.packet(lower(ACK, 0, 0, 10, second))
    model.packet(lower(RST, 0, 0, 11, second))
    assert len(model.exports) == 1
    assert model.packet(lower(SYN, 0, 0, 12, third)) == set_index << 7 | 1 << 6 | ANNOT_NEW
    assert len(model.exports) == 1


def test_waiting_record_leaves_with_its_reason_when_evicted():
    model = tracker(minimum_age=1000)
    set_index, (first, second, third) = ports_in_one_set(3)
    model.packet(lower(ACK, 0, 0, 10, second))
    model.packet(upper(FIN, 0x500, 0, 10, first))
    sequence = 0
    for _ in range(16):
        model.packet(lower(ACK, sequence, 65535, 11, first))
        sequence += 65535
    model.packet(lower(FIN, sequence, 100, 12, first))
    assert stored(model, 1, set_index).reason == REASON_CLOSED
    model.packet(lower(ACK, 0, 0, 13, second))
    assert model.packet(lower(SYN, 0, 0, 14, third)) == set_index << 7 | 1 << 6 | ANNOT_NEW
    evicted = model.exports[-1].record
    assert (evicted.key[2], evicted.reason, evicted.state) == (first, REASON_CLOSED, CLOSED_FIN)


# AGING SCANNER
def test_scanner_ages_flows_idle_for_the_timeout():
    model = tracker()
    model.write_register(IDLE_TIMEOUT, 1000)
    set_index, (first, second) = ports_in_one_set(2)
    model.packet(lower(SYN, 0, 0, 5000, first))
    model.packet(lower(SYN, 0, 0, 5001, second))
    model.packet(lower(RST, 1, 0, 5001, second))
    model.settle_scan(5999)
    assert len(model.exports) == 1
    model.settle_scan(6000)
    assert len(model.exports) == 2
    aged = model.exports[1].record
    assert (aged.key[2], aged.reason) == (first, REASON_AGED)
    assert stored(model, 0, set_index) is None
    assert stored(model, 1, set_index).closed
    model.settle_scan(6001)
    assert stored(model, 1, set_index) is None
    assert len(model.exports) == 2


def test_scanner_keeps_flows_last_seen_ahead_of_now():
    model = tracker()
    set_index, (first, second, other) = ports_in_one_set(3)
    model.packet(lower(SYN, 0, 0, 0x00000005, first))
    model.packet(lower(SYN, 0, 0, 0x00000005, second))
    for now in (0x00000004, 0xFFFFFFF0, 0x80000006):
        model.settle_scan(now)
    assert model.exports == []
    assert [stored(model, way, set_index).key[2] for way in (0, 1)] == [first, second]
    assert model.packet(upper(SYN | ACK, 0, 0, 0x00000006, first)) == set_index << 7 | ANNOT_DIRECTION
    model.settle_scan(0x80000004)
    assert [export.record.reason for export in model.exports] == [REASON_AGED] * 2


# REGISTERS, COUNTERS AND PORTS
def test_seed_write_clears_the_table_only_while_disabled():
    model = tracker()
    model.packet(lower(SYN))
    assert not model.write_register(HASH_SEED, 0x1234)
    assert stored(model) is not None
    model.write_register(CONTROL, 0)
    assert model.write_register(HASH_SEED, 0x1234)
    assert all(way is None for ways in model.table for way in ways)


def test_untracked_counting_and_port_statistics():
    model = FlowTracker()
    assert model.packet(lower(SYN, 0, 100)) == ANNOT_UNTRACKED
    model.write_register(CONTROL, 1)
    other = lower(ACK, 0, 40)
    other.protocol = 17
    assert model.packet(other) == ANNOT_UNTRACKED
    model.packet(lower(SYN, 0, 60))
    beyond = upper(ACK, 0, 1000)
    beyond.ingress_port = 24
    model.packet(beyond)
    assert model.counters["PACKETS"] == 4
    assert model.counters["UNTRACKED"] == 0
    assert model.ports()[1] == (3, 200, 1)
    assert model.ports()[2] == (0, 0, 0)
    assert sum(packets for packets, _, _ in model.ports()) == 3


def test_peak_exports_over_a_window_of_packets():
    model = tracker()
    for port in (1000, 1001):
        model.packet(lower(SYN, port=port))
    for port in (1000, 1001):
        model.packet(lower(RST, 1, port=port))
    for _ in range(5):
        model.packet(Metadata(1, 2, 3, 4, ACK, protocol=17))
    model.packet(lower(SYN, port=1002))
    model.packet(lower(RST, 1, port=1002))
    assert model.peak_exports() == 2
    assert model.peak_exports(window=8) == 2
    assert model.peak_exports(window=9) == 3


# 2,048-FLOW PART
# The key (10.0.0.1:1234, 10.0.0.2:80) hashes to set 158 of the 10-bit hash with seed 0.
BANKED_FLOW_SET = 158


def banked_word(set_index, way=0, direction=0, new=0, retransmission=0, out_of_order=0):
    return set_index << 6 | way << 5 | direction << 4 | new << 3 | retransmission << 2 | out_of_order << 1


def test_banked_hash_of_known_keys():
    assert flow_set((0x0A000001, 0x0A000002, 1234, 80), 0, PART_2048) == BANKED_FLOW_SET
    assert flow_set((0xC0A80001, 0xC0A80102, 8080, 80), 0x9E3779B9, PART_2048) == 990


def test_hash_folds_the_top_bits_by_part():
    # s = w0 with a zero seed and the other words zero
    assert flow_set((0x80000000, 0, 0, 0), 0) == 0x010
    assert flow_set((0x80000000, 0, 0, 0), 0, PART_2048) == 0x002
    assert flow_set((0x00080200, 0, 0, 0), 0) == 0x001 ^ 0x002
    assert flow_set((0x00080200, 0, 0, 0), 0, PART_2048) == 0x200 ^ 0x200
    assert flow_set((0x00000200, 0, 0, 0), 0, PART_2048) == 0x200


def test_parts_by_flows():
    assert (PART_1024.sets, PART_1024.flows) == (512, 1024)
    assert (PART_2048.sets, PART_2048.flows) == (1024, 2048)
    assert len(FlowTracker().table) == 512
    assert len(FlowTracker(PART_2048).table) == 1024


def test_banked_annotation_of_insert_and_update():
    model = tracker(part=PART_2048)
    assert model.packet(lower(SYN, 0x1000, 0, 77)) == banked_word(BANKED_FLOW_SET, new=1)
    assert model.packet(upper(SYN | ACK, 0x8000, 0, 78)) == banked_word(BANKED_FLOW_SET, direction=1)
    assert model.packet(lower(ACK, 0x1001, 0, 79)) == banked_word(BANKED_FLOW_SET)
    assert stored(model, set_index=BANKED_FLOW_SET).state == ESTABLISHED
    assert model.packet(lower(ACK, 0x1001, 100)) == banked_word(BANKED_FLOW_SET)
    assert model.packet(lower(ACK, 0x1001, 100)) == banked_word(BANKED_FLOW_SET, retransmission=1)
    assert model.packet(upper(ACK, 0x9000, 100)) == banked_word(BANKED_FLOW_SET, direction=1, out_of_order=1)
    side = stored(model, set_index=BANKED_FLOW_SET).sides[1]
    assert (side.next_sequence, side.out_of_order, side.packets) == (0x9064, 1, 2)


def test_banked_close_has_no_annotation_flag():
    model = tracker(part=PART_2048)
    establish(model)
    assert model.packet(upper(RST, 0x8001)) == banked_word(BANKED_FLOW_SET, direction=1)
    assert model.outcome == ANNOT_CLOSED
    assert model.exports[0].record.reason == REASON_CLOSED
    assert model.packet(lower(ACK, 0x1001)) == banked_word(BANKED_FLOW_SET)
    assert model.outcome == ANNOT_CLOSED
    assert model.packet(lower(SYN, 0x7000)) == banked_word(BANKED_FLOW_SET, new=1)


def test_banked_untracked_word():
    model = tracker(part=PART_2048)
    assert model.packet(lower(RST, 0x1000)) == 0x0001
    other = lower(ACK)
    other.protocol = 17
    assert model.packet(other) == 0x0001
    assert model.counters["UNTRACKED"] == 1


def test_part_flags_and_fields():
    assert PART_1024.flags(ANNOT_CLOSED) == 0x02
    assert PART_2048.flags(ANNOT_CLOSED) == 0
    assert PART_1024.flag_mask == 0x1F
    assert PART_2048.flag_mask == 0x0F
    word = banked_word(0x3A5, way=1, direction=1, new=1)
    assert (PART_2048.set_of(word), PART_2048.way_of(word), PART_2048.index_of(word)) == (0x3A5, 1, 0x3A5 << 1 | 1)
    word = 0x1A5 << 7 | 1 << 6 | ANNOT_DIRECTION | ANNOT_CLOSED
    assert (PART_1024.set_of(word), PART_1024.way_of(word), PART_1024.index_of(word)) == (0x1A5, 1, 0x1A5 << 1 | 1)


def test_sets_that_differ_in_bit_9_are_separate():
    model = tracker(minimum_age=1000, part=PART_2048)
    low_set, (first, second, third) = ports_in_one_set(3, part=PART_2048)
    high_set = low_set ^ 0x200
    other = port_in_set(high_set, PART_2048)
    model.packet(lower(ACK, 0, 0, 10, first))
    model.packet(lower(ACK, 0, 0, 10, second))
    assert model.packet(lower(ACK, 0, 0, 11, third)) == 0x0001
    assert model.packet(lower(ACK, 0, 0, 12, other)) == banked_word(high_set, new=1)
    assert stored(model, 0, high_set).key[2] == other
    assert [stored(model, way, low_set).key[2] for way in (0, 1)] == [first, second]
    assert model.packet(lower(ACK, 0, 0, 1010, third)) == banked_word(low_set, new=1)
    assert model.exports[0].record.key[2] == first
    assert stored(model, 0, high_set).key[2] == other


def test_banked_seed_write_clears_every_set():
    model = tracker(part=PART_2048)
    port = port_in_set(990, PART_2048)
    model.packet(lower(SYN, port=port))
    assert stored(model, set_index=990) is not None
    model.write_register(CONTROL, 0)
    assert model.write_register(HASH_SEED, 0x1234)
    assert len(model.table) == 1024
    assert all(way is None for ways in model.table for way in ways)
