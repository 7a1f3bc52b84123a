import argparse
import random
from dataclasses import dataclass
from pathlib import Path

from flow_tracker_model import (
    ACK,
    ANNOT_CLOSED,
    ANNOT_NEW,
    ANNOT_OUT_OF_ORDER,
    ANNOT_RETRANSMISSION,
    ANNOT_UNTRACKED,
    CONTROL,
    COUNTER_NAMES,
    FIN,
    HASH_SEED,
    MASK32,
    MIN_EVICT_AGE,
    PART_1024,
    PART_2048,
    Metadata,
    PSH,
    RST,
    SCAN_INTERVAL,
    SYN,
    FlowTracker,
    canonical_key,
    flow_set,
)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

# The 1,024-flow part's cases stand in the folder itself, the other part's
# in a folder of its own.
PART_FOLDERS = ((PART_1024, ""), (PART_2048, "flows_2048"))

# words of a table macro; a part with more sets banks them
BANK_SETS = 512

# Each part's cases draw from seeds of their own.
SEED_BASES = {PART_1024: 0x5EED0000, PART_2048: 0x5EED2000}

CLIENT = 0
SERVER = 1

# 118 MHz core clock, one packet every two cycles
PACKETS_PER_MICROSECOND = 59

# Exports at least this many packets apart keep staging from filling.
EXPORT_SPACING = 3
PEAK_EXPORTS = 2

# EXPECTED ANNOTATION FLAGS
NONE = 0
NEW = ANNOT_NEW
RETRANSMISSION = ANNOT_RETRANSMISSION
OUT_OF_ORDER = ANNOT_OUT_OF_ORDER
CLOSED = ANNOT_CLOSED
UNTRACKED = ANNOT_UNTRACKED

SERVER_PORTS = (502, 44818, 4840, 102, 80, 443)
UDP_PORTS = (2222, 34964, 319, 161)
SEGMENT = 1460
LARGEST_PAYLOAD = 65535

# The SYN flood enters on three ingress ports, so that their packet and
# new-flow counters pass 512.
FLOOD_INGRESS_PORTS = (4, 13, 21)

# packets of the flood for each 1,024 flows of the table
FLOOD_PACKETS = 2000


@dataclass
class Step:
    meta: Metadata
    flags: int | None = None  # outcome flags, in the 1,024-flow part's annotation bits 4:0
    exports: int | None = None
    pace: bool = False
    delay: int | None = None


class Connection:
    def __init__(self, client, server, ingress, sequences):
        self.endpoints = (client, server)
        self.ingress = ingress
        self.sequence = list(sequences)

    def packet(self, side, flags, length=0, sequence=None):
        if sequence is None:
            sequence = self.sequence[side] & MASK32
            following = sequence + length + bool(flags & SYN) + bool(flags & FIN)
            self.sequence[side] = following & MASK32
        sequence &= MASK32
        source_address, source_port = self.endpoints[side]
        destination_address, destination_port = self.endpoints[1 - side]
        return Metadata(
            source_address,
            destination_address,
            source_port,
            destination_port,
            flags,
            sequence,
            length,
            self.ingress[side],
        )

    def key(self):
        return canonical_key(self.packet(CLIENT, ACK, sequence=0))[0]


class Case:
    def __init__(
        self, name, part, seed, minimum_age, start_time=None, line_rate=False, throughput=False, exports_checked=True
    ):
        self.name = name
        self.part = part
        self.rng = random.Random(seed)
        self.seed = self.rng.getrandbits(32)
        self.start_time = self.rng.getrandbits(32) if start_time is None else start_time
        self.clock = self.start_time
        self.model = FlowTracker(part)
        self.config = []
        self.packets = []
        self.annotations = []
        self.line_rate = line_rate
        self.throughput = throughput
        self.exports_checked = exports_checked
        self.last_export = -EXPORT_SPACING
        self.host_ports = {}

        self.configure(HASH_SEED, self.seed)
        self.configure(MIN_EVICT_AGE, minimum_age)
        self.configure(SCAN_INTERVAL, 0)
        self.configure(CONTROL, 1)

    def configure(self, address, data):
        assert self.model.write_register(address, data)
        self.config.append((address, data))

    # ENDPOINTS AND FLOWS
    def host(self):
        address = 0xC0A80000 | self.rng.randrange(1, 0x10000)
        self.host_ports.setdefault(address, self.rng.randrange(24))
        return address

    def set_of(self, connection):
        return flow_set(connection.key(), self.seed, self.part)

    def connection(self, set_index=None, client_lower=None, server_port=None):
        while True:
            client = (self.host(), self.rng.randrange(49152, 65536))
            server = (self.host(), server_port or self.rng.choice(SERVER_PORTS))
            ingress = (self.host_ports[client[0]], self.host_ports[server[0]])
            sequences = (self.rng.getrandbits(32), self.rng.getrandbits(32))
            connection = Connection(client, server, ingress, sequences)
            lower = (client[0] << 16 | client[1]) < (server[0] << 16 | server[1])
            if client_lower is not None and lower != client_lower:
                continue
            if set_index is not None and self.set_of(connection) != set_index:
                continue
            return connection

    def free_set(self, used):
        while True:
            set_index = self.rng.randrange(self.part.sets)
            if set_index not in used:
                used.add(set_index)
                return set_index

    def datagram(self):
        return Metadata(
            self.host(),
            self.host(),
            self.rng.randrange(1024, 65536),
            self.rng.choice(UDP_PORTS),
            0,
            length=self.rng.randrange(20, 300),
            ingress_port=self.rng.randrange(24),
            protocol=17,
        )

    # SENDING
    def delay(self):
        if self.line_rate or self.rng.random() < 0.5:
            return 0
        return self.rng.choice((1, 2, 3, 5, 8, 13, 21, 40))

    def export_ready(self):
        return len(self.packets) - self.last_export >= EXPORT_SPACING

    def send(self, step):
        if self.exports_checked and (step.pace or step.exports):
            while not self.export_ready():
                self.send(Step(self.datagram()))

        meta = step.meta
        if self.line_rate:
            self.clock = self.start_time + len(self.packets) // PACKETS_PER_MICROSECOND
        meta.timestamp = self.clock & MASK32
        exports = len(self.model.exports)
        annotation = self.model.packet(meta)
        exported = len(self.model.exports) - exports
        if exported:
            self.last_export = len(self.packets)

        context = f"{self.name} packet {len(self.packets)}"
        if step.flags is not None:
            assert self.model.outcome == step.flags, f"{context}: annotation {annotation:04x}"
        if step.exports is not None:
            assert exported == step.exports, f"{context}: {exported} exports"

        delay = self.delay() if step.delay is None else step.delay
        self.packets.append(delay << 200 | meta.word())
        self.annotations.append(annotation)
        return annotation

    def packet(self, meta, flags=None, exports=None, delay=None):
        return self.send(Step(meta, flags, exports, delay=delay))

    def interleave(self, streams, longest_run=4):
        streams = [iter(stream) for stream in streams]
        while streams:
            stream = self.rng.choice(streams)
            for _ in range(self.rng.randint(1, longest_run)):
                step = next(stream, None)
                if step is None:
                    streams.remove(stream)
                    break
                self.clock += self.rng.randint(0, 2)
                self.send(step)

    # FILES
    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        model = self.model
        offered = len(model.exports)
        counters = dict(model.counters)

        if self.exports_checked:
            assert model.peak_exports() <= PEAK_EXPORTS, f"{self.name}: exports too dense"
            records = offered
            words = [word for export in model.exports for word in export.words]
        else:
            records = MASK32
            words = []
            counters["EXPORTED"] = MASK32
            counters["EXPORT_DROPS"] = MASK32

        flags = int(self.throughput)
        write_hex(folder / "sizes.hex", [len(self.config), len(self.packets), records, offered, flags], 8)
        write_hex(folder / "config.hex", [address << 32 | data for address, data in self.config], 12)
        write_hex(folder / "packets.hex", self.packets, 64)
        write_hex(folder / "annotations.hex", self.annotations, 4)
        write_hex(folder / "exports.hex", words, 16)
        write_hex(folder / "counters.hex", [counters[name] for name in COUNTER_NAMES], 8)
        ports = [packets << 64 | octets << 24 | new for packets, octets, new in model.ports()]
        write_hex(folder / "ports.hex", ports, 24)

    def summary(self):
        counters = self.model.counters
        return (
            f"{self.name}: {len(self.packets)} packets, {len(self.model.exports)} exports "
            f"(peak {self.model.peak_exports()} in 6 packets), {counters['INSERTS']} inserts, "
            f"{counters['UNTRACKED']} untracked"
        )


def write_hex(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


# CONVERSATIONS
def handshake(connection):
    yield Step(connection.packet(CLIENT, SYN))
    yield Step(connection.packet(SERVER, SYN | ACK))
    yield Step(connection.packet(CLIENT, ACK))


def segments(connection, side, lengths, rng, disorder=0.015):
    built = [connection.packet(side, ACK | PSH, length) for length in lengths]
    i = 0
    while i < len(built):
        if i + 1 < len(built) and rng.random() < disorder:
            yield Step(built[i + 1])
            yield Step(built[i])
            i += 2
            continue
        yield Step(built[i])
        if rng.random() < disorder:
            yield Step(Metadata(**vars(built[i])))
        i += 1


def fin_close(connection, first):
    second = 1 - first
    yield Step(connection.packet(first, FIN | ACK))
    yield Step(connection.packet(second, ACK))
    yield Step(connection.packet(second, FIN | ACK), pace=True)
    yield Step(connection.packet(first, ACK))


def conversation(connection, rng, midstream):
    if not midstream:
        yield from handshake(connection)

    for _ in range(rng.randint(1, 8)):
        yield from segments(connection, CLIENT, [rng.choice((12, 40, 64, 200, 512))], rng)
        answer = [SEGMENT] * rng.randint(0, 3) + [rng.randrange(8, SEGMENT)]
        yield from segments(connection, SERVER, answer, rng)
        yield Step(connection.packet(CLIENT, ACK))

    ending = rng.random()
    if ending < 0.6:
        yield from fin_close(connection, rng.choice((CLIENT, SERVER)))
    elif ending < 0.8:
        yield Step(connection.packet(rng.choice((CLIENT, SERVER)), RST | ACK), pace=True)


# WORKLOAD
def workload(part):
    case = Case("workload", part, SEED_BASES[part] + 1, 1_000_000, line_rate=True, throughput=True)
    rng = case.rng
    active = []

    while len(case.packets) < 3000:
        if len(active) < 40 or rng.random() < 0.04:
            midstream = rng.random() < 0.2
            stream = conversation(case.connection(), rng, midstream)
            active.append([stream, next(stream)])
            continue

        if rng.random() < 0.05:
            case.send(Step(case.datagram()))
            continue

        entry = rng.choice(active)
        sent = 0
        for _ in range(rng.randint(2, 8)):
            if entry[1].pace and not case.export_ready():
                break
            case.send(entry[1])
            sent += 1
            entry[1] = next(entry[0], None)
            if entry[1] is None:
                active.remove(entry)
                break
        if not sent:
            case.send(Step(case.datagram()))

    return case


# SYN FLOOD
def synflood(part):
    case = Case("synflood", part, SEED_BASES[part] + 2, 0, line_rate=True, throughput=True, exports_checked=False)
    rng = case.rng
    server = (0xC0A8000A, 502)
    used = set()

    def attacker(set_index=None):
        while True:
            client = (rng.getrandbits(32), rng.randrange(1024, 65536))
            ingress = (rng.choice(FLOOD_INGRESS_PORTS), 0)
            connection = Connection(client, server, ingress, (rng.getrandbits(32), 0))
            key = connection.key()
            if key in used:
                continue
            if set_index is not None and case.set_of(connection) != set_index:
                continue
            used.add(key)
            return connection

    # Two flows for every set first, so that the table is full after as many
    # packets as the part has flows and every later packet evicts.
    filling = []
    buckets = {}
    while len(filling) < part.flows:
        connection = attacker()
        bucket = buckets.setdefault(case.set_of(connection), [])
        if len(bucket) < 2:
            bucket.append(connection)
            filling.append(connection)
        else:
            used.discard(connection.key())
    rng.shuffle(filling)

    for connection in filling:
        case.packet(connection.packet(CLIENT, SYN), NEW, 0)
    for _ in range(FLOOD_PACKETS * part.flows // 1024 - len(filling)):
        case.packet(attacker().packet(CLIENT, SYN), NEW, 1)
    return case


# TCP STATES
def tcp_states(part):
    case = Case("tcp_states", part, SEED_BASES[part] + 3, 1_000_000, 0xFFFFFF00)
    rng = case.rng
    used = set()

    def flow(client_lower=None, server_port=None):
        return case.connection(set_index=case.free_set(used), client_lower=client_lower, server_port=server_port)

    def lower_first_close():
        connection = flow(client_lower=True)
        yield Step(connection.packet(CLIENT, SYN), NEW)
        yield Step(connection.packet(CLIENT, SYN, sequence=connection.sequence[CLIENT] - 1), RETRANSMISSION)
        yield Step(connection.packet(SERVER, SYN | ACK), NONE)
        yield Step(connection.packet(CLIENT, ACK), NONE)
        yield from segments(connection, CLIENT, [300, 300], rng, 0)
        yield from segments(connection, SERVER, [SEGMENT, 200], rng, 0)
        yield Step(connection.packet(CLIENT, ACK, sequence=connection.sequence[CLIENT] - 1), NONE)
        yield Step(connection.packet(CLIENT, FIN | ACK), NONE)
        yield Step(connection.packet(SERVER, ACK), NONE)
        yield Step(connection.packet(SERVER, FIN | ACK), CLOSED, 1)
        yield Step(connection.packet(CLIENT, ACK), CLOSED, 0)

    def upper_first_close():
        connection = flow(client_lower=False)
        yield Step(connection.packet(CLIENT, SYN), NEW)
        yield Step(connection.packet(SERVER, SYN | ACK), NONE)
        yield Step(connection.packet(CLIENT, ACK), NONE)
        yield from segments(connection, CLIENT, [40, 40, 40], rng, 0)
        yield from segments(connection, SERVER, [500], rng, 0)
        yield Step(connection.packet(CLIENT, FIN | ACK), NONE)
        yield Step(connection.packet(CLIENT, FIN | ACK, sequence=connection.sequence[CLIENT] - 1), RETRANSMISSION)
        yield Step(connection.packet(SERVER, FIN | ACK), CLOSED, 1)
        yield Step(connection.packet(CLIENT, ACK), CLOSED, 0)

    def sequence_wrap():
        connection = flow()
        connection.sequence = [0xFFFFF000, 0xFFFFFFFF]
        yield Step(connection.packet(CLIENT, SYN), NEW)
        yield Step(connection.packet(SERVER, SYN | ACK), NONE)
        yield Step(connection.packet(CLIENT, ACK), NONE)
        sent = []
        for _ in range(5):
            sent.append(connection.sequence[CLIENT])
            yield Step(connection.packet(CLIENT, ACK | PSH, 1000), NONE)
        assert connection.sequence[CLIENT] < sent[-1]
        yield Step(connection.packet(CLIENT, ACK | PSH, 1000, sequence=sent[-2]), RETRANSMISSION)
        skipped = connection.packet(CLIENT, ACK | PSH, 1000)
        yield Step(connection.packet(CLIENT, ACK | PSH, 1000), OUT_OF_ORDER)
        yield Step(skipped, RETRANSMISSION)
        yield Step(connection.packet(CLIENT, ACK | PSH, 1000), NONE)
        yield Step(connection.packet(SERVER, ACK | PSH, 64), NONE)
        yield Step(connection.packet(SERVER, ACK | PSH, 64, sequence=0xFFFFFFF0), RETRANSMISSION)
        yield Step(connection.packet(CLIENT, ACK, sequence=connection.sequence[CLIENT] - 1), NONE)
        yield Step(connection.packet(SERVER, RST | ACK), CLOSED, 1)

    def retransmissions(count):
        connection = flow()
        yield from handshake(connection)
        sent = []
        for i in range(count):
            if i % 4 == 0:
                sent.append(connection.sequence[SERVER])
                yield Step(connection.packet(SERVER, ACK | PSH, 100), NONE)
            exports = int(i >= 15 and i % 15 == 0)
            resend = connection.packet(SERVER, ACK | PSH, 100, sequence=rng.choice(sent))
            yield Step(resend, RETRANSMISSION, exports)
            if i % 8 == 7:
                yield Step(connection.packet(CLIENT, ACK), NONE)

    def out_of_order_saturation():
        connection = flow()
        yield from handshake(connection)
        for i in range(16):
            connection.sequence[SERVER] += 200
            yield Step(connection.packet(SERVER, ACK, 100), OUT_OF_ORDER, int(i == 15))

    def byte_saturation():
        connection = flow()
        yield from handshake(connection)
        yield Step(connection.packet(SERVER, ACK | PSH, 700), NONE)
        for i in range(17):
            yield Step(connection.packet(CLIENT, ACK, LARGEST_PAYLOAD), NONE, int(i == 16))
        yield Step(connection.packet(SERVER, ACK), NONE)
        yield from fin_close(connection, SERVER)

    def close_with_saturation_then_restart():
        connection = flow(client_lower=True)
        yield from handshake(connection)
        yield Step(connection.packet(SERVER, FIN | ACK), NONE)
        for _ in range(16):
            yield Step(connection.packet(CLIENT, ACK, LARGEST_PAYLOAD), NONE, 0)
        yield Step(connection.packet(CLIENT, FIN | ACK, 100), CLOSED, 1)
        yield Step(connection.packet(SERVER, ACK), CLOSED, 0)
        connection.sequence[CLIENT] = rng.getrandbits(32)
        yield Step(connection.packet(CLIENT, SYN), NEW, 1)
        yield Step(connection.packet(SERVER, SYN | ACK), NONE)
        yield Step(connection.packet(CLIENT, ACK), NONE)
        yield Step(connection.packet(CLIENT, ACK | PSH, 20), NONE)
        yield Step(connection.packet(CLIENT, RST | ACK), CLOSED, 1)

    def midstream_then_other_direction():
        connection = flow(client_lower=True)
        connection.sequence = [0xC0000000, 0x10000000]
        yield Step(connection.packet(SERVER, ACK | PSH, 500), NEW)
        yield Step(connection.packet(SERVER, ACK | PSH, 500), NONE)
        yield Step(connection.packet(CLIENT, ACK | PSH, 300), NONE)
        yield Step(connection.packet(CLIENT, ACK | PSH, 300), NONE)
        yield Step(connection.packet(SERVER, ACK), NONE)
        yield Step(connection.packet(CLIENT, SYN), NONE)
        yield Step(connection.packet(SERVER, SYN | ACK), NONE)
        yield Step(connection.packet(CLIENT, ACK), NONE)
        yield Step(connection.packet(SERVER, RST), CLOSED, 1)

    def restart_after_reset():
        connection = flow()
        yield from handshake(connection)
        yield Step(connection.packet(CLIENT, ACK | PSH, 80), NONE)
        yield Step(connection.packet(SERVER, RST | ACK), CLOSED, 1)
        yield Step(connection.packet(CLIENT, ACK | PSH, 80), CLOSED, 0)
        yield Step(connection.packet(SERVER, SYN | RST), CLOSED, 0)
        connection.sequence = [rng.getrandbits(32), rng.getrandbits(32)]
        yield Step(connection.packet(SERVER, SYN), NEW, 0)
        yield Step(connection.packet(CLIENT, SYN | ACK), NONE)
        yield Step(connection.packet(SERVER, ACK), NONE)
        yield Step(connection.packet(SERVER, ACK | PSH, 90), NONE)
        yield from fin_close(connection, CLIENT)

    def first_seen_with_fin():
        connection = flow()
        yield Step(connection.packet(SERVER, FIN | ACK, 30), NEW)
        yield Step(connection.packet(CLIENT, ACK), NONE)
        yield Step(connection.packet(CLIENT, FIN | ACK), CLOSED, 1)

    def reset_misses():
        for _ in range(3):
            connection = flow()
            yield Step(connection.packet(CLIENT, RST), UNTRACKED, 0)
            yield Step(connection.packet(SERVER, RST | ACK), UNTRACKED, 0)

    def odd_packets():
        while True:
            endpoint = (case.host(), rng.randrange(49152, 65536))
            ingress = case.host_ports[endpoint[0]]
            loopback = Connection(endpoint, endpoint, (ingress, ingress), [rng.getrandbits(32)] * 2)
            if case.set_of(loopback) not in used:
                used.add(case.set_of(loopback))
                break
        yield Step(loopback.packet(CLIENT, SYN), NEW)
        yield Step(loopback.packet(SERVER, ACK), NONE)

        connection = flow()
        yield Step(case.datagram(), UNTRACKED)
        far = connection.packet(CLIENT, SYN)
        far.ingress_port = 27
        yield Step(far, NEW)
        reserved = connection.packet(SERVER, SYN | ACK)
        reserved.reserved = 5
        yield Step(reserved, NONE)

    case.interleave(
        [
            lower_first_close(),
            upper_first_close(),
            sequence_wrap(),
            retransmissions(16),
            retransmissions(160),
            out_of_order_saturation(),
            byte_saturation(),
            close_with_saturation_then_restart(),
            midstream_then_other_direction(),
            restart_after_reset(),
            first_seen_with_fin(),
            reset_misses(),
            odd_packets(),
        ]
    )

    # SYN WITH ACK ON CLOSED RECORDS
    # These flows come after the others, so that the earlier packets of the case keep their places.
    def syn_ack_on_closed(by_fin, client_lower):
        connection = flow(client_lower=client_lower)
        yield from handshake(connection)
        yield from segments(connection, CLIENT, [120], rng, 0)
        if by_fin:
            yield Step(connection.packet(CLIENT, FIN | ACK), NONE)
            yield Step(connection.packet(SERVER, FIN | ACK), CLOSED, 1)
        else:
            yield Step(connection.packet(SERVER, RST | ACK), CLOSED, 1)
        yield Step(connection.packet(SERVER, SYN | ACK), CLOSED, 0)
        yield Step(connection.packet(CLIENT, ACK), CLOSED, 0)
        yield Step(connection.packet(SERVER, SYN | ACK | RST), CLOSED, 0)
        connection.sequence = [rng.getrandbits(32), rng.getrandbits(32)]
        yield Step(connection.packet(CLIENT, SYN), NEW, 0)
        yield Step(connection.packet(SERVER, SYN | ACK), NONE)
        yield Step(connection.packet(CLIENT, ACK), NONE)
        yield Step(connection.packet(CLIENT, RST | ACK), CLOSED, 1)

    def syn_ack_on_waiting_record():
        connection = flow(client_lower=True)
        yield from handshake(connection)
        yield Step(connection.packet(SERVER, FIN | ACK), NONE)
        for _ in range(16):
            yield Step(connection.packet(CLIENT, ACK, LARGEST_PAYLOAD), NONE, 0)
        yield Step(connection.packet(CLIENT, FIN | ACK, 100), CLOSED, 1)
        yield Step(connection.packet(SERVER, SYN | ACK), CLOSED, 0)
        connection.sequence[CLIENT] = rng.getrandbits(32)
        yield Step(connection.packet(CLIENT, SYN), NEW, 1)
        yield Step(connection.packet(SERVER, RST), CLOSED, 1)

    case.interleave(
        [
            syn_ack_on_closed(False, True),
            syn_ack_on_closed(False, False),
            syn_ack_on_closed(True, True),
            syn_ack_on_closed(True, False),
            syn_ack_on_waiting_record(),
        ]
    )
    return case


# COLLISIONS
def collisions(part):
    minimum_age = 1000
    case = Case("collisions", part, SEED_BASES[part] + 4, minimum_age, 0xFFFFF7F0)
    used = set()

    def flows(count, **options):
        set_index = case.free_set(used)
        return [case.connection(set_index=set_index, **options) for _ in range(count)]

    def poll(connection, flags, exports=0):
        case.packet(connection.packet(CLIENT, ACK | PSH, 12), flags, exports)
        case.packet(connection.packet(SERVER, ACK | PSH, 29), flags & ~NEW, 0)

    def wait(microseconds):
        case.clock += microseconds

    # Three polling flows in one set: the third stays untracked until the first
    # has been idle for the minimum age, which ends across the timestamp wrap.
    first, second, third = flows(3, server_port=502)
    for connection, flags in ((first, NONE), (second, NONE)):
        case.packet(connection.packet(CLIENT, SYN), NEW)
        case.packet(connection.packet(SERVER, SYN | ACK), flags)
        case.packet(connection.packet(CLIENT, ACK), flags)
    case.packet(third.packet(CLIENT, SYN), UNTRACKED)
    case.packet(third.packet(SERVER, SYN | ACK), UNTRACKED)
    case.packet(third.packet(CLIENT, ACK), UNTRACKED)
    while case.clock < 0xFFFFFB00:
        wait(100)
        for connection, flags in ((first, NONE), (second, NONE), (third, UNTRACKED)):
            poll(connection, flags)
    case.clock = 0xFFFFFD00
    poll(first, NONE)
    last_seen = case.clock
    while case.clock < last_seen + 900:
        wait(100)
        poll(second, NONE)
        poll(third, UNTRACKED)
    case.clock = last_seen + 999
    poll(third, UNTRACKED)
    case.clock = last_seen + 1000
    poll(third, NEW, 1)
    wait(10)
    poll(first, UNTRACKED)
    poll(second, NONE)

    # Victims whose last seen differs only in bit 0 tie, so way 0 goes.
    wait(50)
    case.clock &= ~1
    older, newer, intruder, late = flows(4)
    case.packet(newer.packet(CLIENT, ACK | PSH, 64), NEW)
    case.packet(older.packet(CLIENT, ACK | PSH, 64), NEW)
    case.packet(older.packet(SERVER, ACK), NONE)
    wait(1)
    case.packet(newer.packet(SERVER, ACK), NONE)
    wait(minimum_age + 100)
    annotation = case.packet(intruder.packet(CLIENT, SYN), NEW, 1)
    assert part.way_of(annotation) == 0
    annotation = case.packet(late.packet(CLIENT, SYN), NEW, 1)
    assert part.way_of(annotation) == 1

    # Back-to-back packets of one flow and of two flows in one set
    wait(20)
    left, right, third = flows(3)
    for step in handshake(left):
        case.packet(step.meta, delay=0)
    for step in handshake(right):
        case.packet(step.meta, delay=0)
    for _ in range(3):
        case.packet(left.packet(CLIENT, ACK | PSH, 100), NONE, delay=0)
        case.packet(right.packet(CLIENT, ACK | PSH, 100), NONE, delay=0)
    for _ in range(4):
        case.packet(left.packet(SERVER, ACK | PSH, SEGMENT), NONE, delay=0)
    resend = left.sequence[SERVER]
    case.packet(left.packet(SERVER, ACK | PSH, SEGMENT), NONE, delay=0)
    case.packet(left.packet(SERVER, ACK | PSH, SEGMENT, sequence=resend), RETRANSMISSION, delay=0)
    left.sequence[SERVER] += SEGMENT
    case.packet(left.packet(SERVER, ACK | PSH, SEGMENT), OUT_OF_ORDER, delay=0)
    case.packet(right.packet(CLIENT, FIN | ACK), NONE, delay=0)
    case.packet(right.packet(SERVER, FIN | ACK), CLOSED, 1, delay=0)
    case.packet(right.packet(CLIENT, ACK), CLOSED, 0, delay=0)
    case.packet(third.packet(CLIENT, SYN), NEW, 0, delay=0)
    case.packet(third.packet(SERVER, SYN | ACK), NONE, delay=0)
    case.packet(left.packet(CLIENT, ACK), NONE, delay=0)
    case.packet(third.packet(CLIENT, ACK), NONE, delay=0)

    # A closed flow's set refilled
    wait(30)
    first, second, third, fourth = flows(4)
    for connection in (first, second):
        for step in handshake(connection):
            case.send(step)
    for step in fin_close(first, CLIENT):
        case.send(step)
    case.packet(first.packet(SERVER, ACK), CLOSED, 0)
    case.packet(third.packet(CLIENT, SYN), NEW, 0)
    retry = fourth.sequence[CLIENT]
    case.packet(fourth.packet(CLIENT, SYN), UNTRACKED)
    case.packet(second.packet(SERVER, RST | ACK), CLOSED, 1)
    case.packet(fourth.packet(CLIENT, SYN, sequence=retry), NEW, 0)
    first.sequence[CLIENT] = case.rng.getrandbits(32)
    case.packet(first.packet(CLIENT, SYN), UNTRACKED)

    # A closed way and an older open way: the larger idle time wins.
    wait(30)
    stale, closing, newcomer = flows(3)
    case.packet(stale.packet(CLIENT, ACK | PSH, 40), NEW)
    wait(400)
    for step in handshake(closing):
        case.send(step)
    case.packet(closing.packet(SERVER, RST), CLOSED, 1)
    wait(minimum_age)
    annotation = case.packet(newcomer.packet(CLIENT, SYN), NEW, 1)
    assert part.way_of(annotation) == 0

    # A record waiting to leave is evicted and leaves with its own reason.
    wait(30)
    steady, waiting, newcomer = flows(3, client_lower=True)
    case.packet(steady.packet(CLIENT, ACK | PSH, 10), NEW)
    for step in handshake(waiting):
        case.send(step)
    case.packet(waiting.packet(SERVER, FIN | ACK), NONE)
    for _ in range(16):
        case.packet(waiting.packet(CLIENT, ACK, LARGEST_PAYLOAD), NONE, 0)
    case.packet(waiting.packet(CLIENT, FIN | ACK, 500), CLOSED, 1)
    case.packet(steady.packet(SERVER, ACK | PSH, 10), NONE)
    case.packet(waiting.packet(SERVER, ACK), CLOSED, 0)
    annotation = case.packet(newcomer.packet(CLIENT, SYN), NEW, 1)
    assert part.way_of(annotation) == 1
    case.packet(steady.packet(CLIENT, ACK), NONE)

    # Window depth: A, B and A in consecutive slots, the third read before
    # the first insert is written.
    wait(30)
    first, second = flows(2)
    annotation = case.packet(first.packet(CLIENT, ACK | PSH, 64), NEW)
    case.packet(second.packet(CLIENT, SYN), NEW, delay=0)
    assert part.index_of(case.packet(first.packet(SERVER, ACK | PSH, 300), NONE, delay=0)) == part.index_of(annotation)
    case.packet(first.packet(CLIENT, RST | ACK), CLOSED, 1)

    # A write moved to R+7: A and B in consecutive slots, one empty slot, and A again.
    wait(30)
    first, second = flows(2)
    annotation = case.packet(first.packet(CLIENT, ACK | PSH, 64), NEW)
    case.packet(second.packet(CLIENT, SYN), NEW, delay=0)
    assert part.index_of(case.packet(first.packet(CLIENT, ACK | PSH, 80), NONE, delay=2)) == part.index_of(annotation)
    case.packet(first.packet(SERVER, RST | ACK), CLOSED, 1)

    if part.sets > BANK_SETS:
        bank_collisions(case, used, minimum_age)
    return case


# BANKS
# Two sets that differ only in the bank bit share every macro word address.
def set_pair(case, used, low=None):
    while low is None or low in used or low + BANK_SETS in used:
        low = case.rng.randrange(BANK_SETS)
    used.update((low, low + BANK_SETS))
    return low, low + BANK_SETS


def bank_collisions(case, used, minimum_age):
    part = case.part

    def wait(microseconds):
        case.clock += microseconds

    def in_set(set_index, count=1):
        return [case.connection(set_index=set_index) for _ in range(count)]

    def index(set_index, way):
        return set_index << 1 | way

    # Two flows in each set of a pair, inserted and then updated in
    # consecutive slots that alternate between the banks. Each set keeps its
    # own two ways, so no flow of one bank is taken for the other's.
    wait(30)
    low, high = set_pair(case, used)
    first_low, second_low = in_set(low, 2)
    first_high, second_high = in_set(high, 2)
    order = (first_low, first_high, second_low, second_high)
    annotations = [case.packet(connection.packet(CLIENT, SYN), NEW, delay=0) for connection in order]
    assert [part.index_of(annotation) for annotation in annotations] == [
        index(low, 0),
        index(high, 0),
        index(low, 1),
        index(high, 1),
    ]
    for connection in order:
        case.packet(connection.packet(SERVER, SYN | ACK), NONE, delay=0)
    for connection in order:
        case.packet(connection.packet(CLIENT, ACK), NONE, delay=0)
    for length in (100, 700, 1460):
        for connection in order:
            case.packet(connection.packet(CLIENT, ACK | PSH, length), NONE, delay=0)
            case.packet(connection.packet(SERVER, ACK), NONE, delay=0)

    # A third live flow in either set stays untracked, and a close in one
    # bank frees a way there only.
    third_low, third_high = in_set(low) + in_set(high)
    retry_low = third_low.sequence[CLIENT]
    retry_high = third_high.sequence[CLIENT]
    case.packet(third_high.packet(CLIENT, SYN), UNTRACKED, delay=0)
    case.packet(third_low.packet(CLIENT, SYN), UNTRACKED, delay=0)
    case.packet(first_high.packet(SERVER, RST | ACK), CLOSED, 1, delay=0)
    case.packet(third_low.packet(CLIENT, SYN, sequence=retry_low), UNTRACKED, delay=0)
    annotation = case.packet(third_high.packet(CLIENT, SYN, sequence=retry_high), NEW, 0, delay=0)
    assert part.index_of(annotation) == index(high, 0)
    case.packet(first_low.packet(CLIENT, ACK | PSH, 10), NONE, delay=0)
    case.packet(third_high.packet(SERVER, SYN | ACK), NONE, delay=0)
    case.packet(third_high.packet(CLIENT, ACK), NONE, delay=0)

    # Three live flows in the bank-1 set: the fourth flow of the pair's high
    # set waits until one of them has been idle for the minimum age, while the
    # flows at the same words of bank 0 stay live and are never chosen.
    wait(10)
    fourth_high = in_set(high)[0]
    case.clock &= ~1
    last_seen = case.clock
    case.packet(second_high.packet(CLIENT, ACK | PSH, 12), NONE)
    pollers = (
        (third_high, NONE),
        (first_low, NONE),
        (second_low, NONE),
        (fourth_high, UNTRACKED),
        (third_low, UNTRACKED),
    )
    while case.clock < last_seen + 900:
        wait(100)
        for connection, flags in pollers:
            case.packet(connection.packet(CLIENT, ACK | PSH, 12), flags)
    case.clock = last_seen + minimum_age - 1
    case.packet(fourth_high.packet(CLIENT, ACK | PSH, 12), UNTRACKED)
    case.clock = last_seen + minimum_age
    annotation = case.packet(fourth_high.packet(CLIENT, ACK | PSH, 12), NEW, 1)
    assert part.index_of(annotation) == index(high, 1)
    assert case.model.exports[-1].record.key == second_high.key()
    case.packet(third_low.packet(CLIENT, ACK | PSH, 12), UNTRACKED)
    case.packet(second_high.packet(SERVER, ACK | PSH, 12), UNTRACKED)

    # The last sets of both banks, one flow packet after packet in each
    wait(30)
    last_sets = set_pair(case, used, BANK_SETS - 1)
    assert last_sets == (BANK_SETS - 1, part.sets - 1)
    for set_index in last_sets:
        every_slice(case, in_set(set_index)[0])


# One flow, a packet in every slot, each packet moving every slice of the
# record: last seen (slices 1 and 2), state and counters (2 and 4) and the
# next sequences (3). The sixteenth out-of-order segment saturates the record
# and the RST closes it, so the whole record leaves twice.
def every_slice(case, connection):
    def send(side, flags, length, expected, exports=0, sequence=None):
        case.clock += 1
        sent = len(case.packets)
        case.packet(connection.packet(side, flags, length, sequence), expected, exports, delay=0)
        assert len(case.packets) == sent + 1, "a paced export broke the run of slots"

    case.clock &= ~1
    send(CLIENT, SYN, 0, NEW)
    send(SERVER, SYN | ACK, 0, NONE)
    send(CLIENT, ACK, 0, NONE)
    for i in range(16):
        send(CLIENT, ACK | PSH, 100 + i, NONE)
        connection.sequence[SERVER] += 300
        send(SERVER, ACK | PSH, 200 + i, OUT_OF_ORDER, int(i == 15))
        if i % 5 == 4:
            send(CLIENT, ACK | PSH, 100, RETRANSMISSION, sequence=connection.sequence[CLIENT] - 100)
    send(SERVER, ACK | PSH, 64, NONE)
    send(CLIENT, FIN | ACK, 0, NONE)
    send(SERVER, ACK, 0, NONE)
    send(SERVER, RST | ACK, 0, CLOSED, 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", type=Path, default=CASES)
    arguments = parser.parse_args()

    for part, folder in PART_FOLDERS:
        cases = []
        for build in (workload, synflood, tcp_states, collisions):
            case = build(part)
            case.write(arguments.output / folder / case.name)
            cases.append(case)
            print(f"{part.flows} flows, {case.summary()}")
        if folder:
            write_readme(arguments.output / folder, part, cases)


# The 1,024-flow part's cases keep the README of their folder as it is.
BANKED_CONTENTS = {
    "workload": "Throughput run, built as the 1,024-flow part's.",
    "synflood": "Every packet is a SYN of a new flow with ``MIN_EVICT_AGE`` at 0. The first 2,048 fill "
    "both ways of every set, and each later packet evicts a record.",
    "tcp_states": "The flows of the 1,024-flow part's case, in sets of the 10-bit hash.",
    "collisions": "The 1,024-flow part's collisions, then two sets that differ only in bit 9. Their four "
    "flows are inserted and updated in consecutive slots that alternate between the banks, a third "
    "flow in either set stays untracked, and a close in bank 1 frees a way there only. Three live "
    "flows in the bank-1 set keep a fourth out until one has been idle for the minimum age. Last, one "
    "flow in set 511 and one in set 1,023 send a packet in every slot, each moving every slice, and "
    "leave twice, saturated and closed.",
}


def write_readme(folder, part, cases):
    rows = []
    for case in cases:
        records = len(case.model.exports)
        rows.append(
            f"   * - ``{case.name}``\n     - {len(case.packets):,}\n     - {records:,}"
            f"{'' if case.exports_checked else ' offered'}\n     - {BANKED_CONTENTS[case.name]}\n"
        )
    text = (
        f"Bench cases of the {part.flows:,}-flow part\n"
        f"{'=' * (29 + len(f'{part.flows:,}'))}\n\n"
        "These folders are written by ``model/generate_cases.py`` from the reference\n"
        "model, together with the cases of the 1,024-flow part one folder up, and are\n"
        "not edited by hand. Their files and rules are those of the cases one folder\n"
        f"up, with the part's own annotation layout and a {part.set_bits}-bit set. The\n"
        "bench built with ``FLOWS_2048`` reads them.\n\n"
        ".. list-table::\n   :header-rows: 1\n\n"
        "   * - Case\n     - Packets\n     - Records\n     - Contents\n"
        + "".join(rows)
    )
    (folder / "README.rst").write_text(text)


if __name__ == "__main__":
    main()
