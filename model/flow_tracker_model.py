from dataclasses import dataclass, field, replace

# REGISTER ADDRESSES
CONTROL = 0x0001
HASH_SEED = 0x0002
IDLE_TIMEOUT = 0x0003
MIN_EVICT_AGE = 0x0004
SCAN_INTERVAL = 0x0005
TICK_CYCLES = 0x0006

REGISTER_DEFAULTS = {
    CONTROL: 0,
    HASH_SEED: 0,
    IDLE_TIMEOUT: 30_000_000,
    MIN_EVICT_AGE: 1_000_000,
    SCAN_INTERVAL: 256,
    TICK_CYCLES: 118,
}

REGISTER_MASKS = {
    CONTROL: 0x1,
    HASH_SEED: 0xFFFFFFFF,
    IDLE_TIMEOUT: 0xFFFFFFFF,
    MIN_EVICT_AGE: 0xFFFFFFFF,
    SCAN_INTERVAL: 0xFFFF,
    TICK_CYCLES: 0xFF,
}

COUNTER_NAMES = ("PACKETS", "UNTRACKED", "EXPORTED", "EXPORT_DROPS", "DEFERRED", "INSERTS")

# TCP FLAGS
FIN = 0x01
SYN = 0x02
RST = 0x04
PSH = 0x08
ACK = 0x10

TCP = 6

# TCP STATES
MIDSTREAM = 0
SYN_SENT = 1
SYN_ACKED = 2
ESTABLISHED = 3
FIN_LOWER = 4
FIN_UPPER = 5
CLOSED_FIN = 6
CLOSED_RST = 7

# EXPORT REASONS
REASON_NONE = 0
REASON_CLOSED = 1
REASON_AGED = 2
REASON_SATURATED = 3

# ANNOTATION BITS
# The flags of a packet's outcome are kept in the 1,024-flow part's layout,
# and each part places them in its own word.
ANNOT_DIRECTION = 1 << 5
ANNOT_NEW = 1 << 4
ANNOT_RETRANSMISSION = 1 << 3
ANNOT_OUT_OF_ORDER = 1 << 2
ANNOT_CLOSED = 1 << 1
ANNOT_UNTRACKED = 1 << 0

# TABLE AND COUNTER SIZES
WAYS = 2
PORTS = 24
PACKETS_MAX = 0xFFFF
BYTES_MAX = 0xFFFFF
EVENTS_MAX = 0xF
MASK32 = 0xFFFFFFFF
MASK31 = 0x7FFFFFFF


# PARTS
# Bit positions of the annotation fields, None where the word has no room.
@dataclass(frozen=True)
class Part:
    set_bits: int
    set_low: int
    way: int
    direction: int
    new: int
    retransmission: int
    out_of_order: int
    closed: int | None
    untracked: int

    @property
    def sets(self):
        return 1 << self.set_bits

    @property
    def flows(self):
        return WAYS * self.sets

    def fold(self, mixed):
        mask = self.sets - 1
        folded = 0
        for shift in range(0, 32, self.set_bits):
            folded ^= mixed >> shift & mask
        return folded

    def _flag_bits(self):
        return (
            (ANNOT_NEW, self.new),
            (ANNOT_RETRANSMISSION, self.retransmission),
            (ANNOT_OUT_OF_ORDER, self.out_of_order),
            (ANNOT_CLOSED, self.closed),
            (ANNOT_UNTRACKED, self.untracked),
        )

    def flags(self, outcome):
        word = 0
        for flag, bit in self._flag_bits():
            if outcome & flag and bit is not None:
                word |= 1 << bit
        return word

    @property
    def flag_mask(self):
        return self.flags(ANNOT_NEW | ANNOT_RETRANSMISSION | ANNOT_OUT_OF_ORDER | ANNOT_CLOSED | ANNOT_UNTRACKED)

    def annotation(self, set_index, way, direction, outcome=0):
        return set_index << self.set_low | way << self.way | direction << self.direction | self.flags(outcome)

    def set_of(self, word):
        return word >> self.set_low & self.sets - 1

    def way_of(self, word):
        return word >> self.way & 1

    def index_of(self, word):
        return word >> self.way


PART_1024 = Part(
    set_bits=9,
    set_low=7,
    way=6,
    direction=5,
    new=4,
    retransmission=3,
    out_of_order=2,
    closed=1,
    untracked=0,
)

# The 2,048-flow part's word has no closed flag; the export reason carries the close.
PART_2048 = Part(
    set_bits=10,
    set_low=6,
    way=5,
    direction=4,
    new=3,
    retransmission=2,
    out_of_order=1,
    closed=None,
    untracked=0,
)


@dataclass
class Metadata:
    source_address: int
    destination_address: int
    source_port: int
    destination_port: int
    flags: int
    sequence: int = 0
    length: int = 0
    ingress_port: int = 0
    timestamp: int = 0
    protocol: int = TCP
    reserved: int = 0

    def word(self):
        return (
            self.source_address << 168
            | self.destination_address << 136
            | self.source_port << 120
            | self.destination_port << 104
            | self.protocol << 96
            | self.flags << 88
            | self.sequence << 56
            | self.length << 40
            | self.ingress_port << 35
            | self.reserved << 32
            | self.timestamp
        )

    @classmethod
    def from_word(cls, word):
        return cls(
            source_address=word >> 168 & MASK32,
            destination_address=word >> 136 & MASK32,
            source_port=word >> 120 & 0xFFFF,
            destination_port=word >> 104 & 0xFFFF,
            protocol=word >> 96 & 0xFF,
            flags=word >> 88 & 0xFF,
            sequence=word >> 56 & MASK32,
            length=word >> 40 & 0xFFFF,
            ingress_port=word >> 35 & 0x1F,
            reserved=word >> 32 & 0x7,
            timestamp=word & MASK32,
        )


@dataclass
class Side:
    next_sequence: int = 0
    known: bool = False
    packets: int = 0
    bytes: int = 0
    retransmissions: int = 0
    out_of_order: int = 0


@dataclass
class Record:
    key: tuple
    state: int
    first_seen: int
    last_seen: int
    reason: int = REASON_NONE
    valid: bool = True
    sides: list = field(default_factory=lambda: [Side(), Side()])

    @property
    def closed(self):
        return self.state in (CLOSED_FIN, CLOSED_RST)

    def copy(self):
        return replace(self, sides=[replace(side) for side in self.sides])

    def words(self):
        lower_address, upper_address, lower_port, upper_port = self.key
        lower, upper = self.sides
        return (
            lower_address << 32 | upper_address,
            int(self.valid) << 63 | (self.last_seen >> 1) << 32 | lower_port << 16 | upper_port,
            (self.last_seen & 1) << 63
            | self.state << 60
            | self.reason << 58
            | int(upper.known) << 57
            | int(lower.known) << 56
            | self.first_seen << 24
            | lower.packets << 8
            | lower.retransmissions << 4
            | lower.out_of_order,
            lower.next_sequence << 32 | upper.next_sequence,
            lower.bytes << 44
            | upper.bytes << 24
            | upper.packets << 8
            | upper.retransmissions << 4
            | upper.out_of_order,
        )

    @classmethod
    def from_words(cls, words):
        slice0, slice1, slice2, slice3, slice4 = words
        key = (slice0 >> 32, slice0 & MASK32, slice1 >> 16 & 0xFFFF, slice1 & 0xFFFF)
        lower = Side(
            next_sequence=slice3 >> 32,
            known=bool(slice2 >> 56 & 1),
            packets=slice2 >> 8 & PACKETS_MAX,
            bytes=slice4 >> 44,
            retransmissions=slice2 >> 4 & EVENTS_MAX,
            out_of_order=slice2 & EVENTS_MAX,
        )
        upper = Side(
            next_sequence=slice3 & MASK32,
            known=bool(slice2 >> 57 & 1),
            packets=slice4 >> 8 & PACKETS_MAX,
            bytes=slice4 >> 24 & BYTES_MAX,
            retransmissions=slice4 >> 4 & EVENTS_MAX,
            out_of_order=slice4 & EVENTS_MAX,
        )
        return cls(
            key=key,
            state=slice2 >> 60 & 0x7,
            first_seen=slice2 >> 24 & MASK32,
            last_seen=(slice1 >> 32 & MASK31) << 1 | slice2 >> 63,
            reason=slice2 >> 58 & 0x3,
            valid=bool(slice1 >> 63),
            sides=[lower, upper],
        )


@dataclass
class Export:
    words: tuple
    packet_index: int

    @property
    def record(self):
        return Record.from_words(self.words)


# KEY AND HASH
def canonical_key(meta):
    source = meta.source_address << 16 | meta.source_port
    destination = meta.destination_address << 16 | meta.destination_port
    if source <= destination:
        return (meta.source_address, meta.destination_address, meta.source_port, meta.destination_port), 0
    return (meta.destination_address, meta.source_address, meta.destination_port, meta.source_port), 1


def rotate_left(value, amount):
    return (value << amount | value >> (32 - amount)) & MASK32


def flow_set(key, seed, part=PART_1024):
    lower_address, upper_address, lower_port, upper_port = key
    word0 = lower_address
    word1 = upper_address
    word2 = lower_port << 16 | upper_port
    mixed = (
        (word0 + seed) & MASK32
        ^ (word1 + rotate_left(seed, 11)) & MASK32
        ^ (word2 + rotate_left(seed, 22)) & MASK32
    )
    return part.fold(mixed)


UNTRACKED_PLACE = (0, 0, 0)


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


def signed31(value):
    value &= MASK31
    return value - (1 << 31) if value & 0x40000000 else value


# IDLE TIMES
# Both are signed, so a last seen ahead of the reference gives a negative idle
# time and never reaches a limit.
def scanner_idle(now, last_seen):
    return signed32(now - last_seen)


def insertion_idle(timestamp, last_seen):
    return signed31((timestamp >> 1) - (last_seen >> 1))


# STATE MACHINE
def next_state(state, flags, direction):
    fin = bool(flags & FIN)
    syn = bool(flags & SYN)
    ack = bool(flags & ACK)
    own_fin_state = FIN_UPPER if direction else FIN_LOWER
    other_fin_state = FIN_LOWER if direction else FIN_UPPER

    if flags & RST:
        return CLOSED_RST
    if fin and MIDSTREAM <= state <= ESTABLISHED:
        return own_fin_state
    if fin and state == other_fin_state:
        return CLOSED_FIN
    if syn and not ack and state == MIDSTREAM:
        return SYN_SENT
    if syn and ack and state in (MIDSTREAM, SYN_SENT):
        return SYN_ACKED
    if ack and not syn and state == SYN_ACKED:
        return ESTABLISHED
    return state


def inserted_state(flags, direction):
    if flags & SYN:
        return SYN_ACKED if flags & ACK else SYN_SENT
    if flags & FIN:
        return FIN_UPPER if direction else FIN_LOWER
    return MIDSTREAM


def segment_length(meta):
    return meta.length + bool(meta.flags & SYN) + bool(meta.flags & FIN)


# The aging scanner's visits depend on cycle timing, so only the state that
# its rounds settle to at a fixed now is modelled (settle_scan). Cases that
# are checked against this model run with SCAN_INTERVAL at 0.
class FlowTracker:
    def __init__(self, part=PART_1024):
        self.part = part
        self.registers = dict(REGISTER_DEFAULTS)
        self.table = self._empty_table()
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.port_packets = [0] * PORTS
        self.port_bytes = [0] * PORTS
        self.port_new_flows = [0] * PORTS
        self.exports = []
        self.packet_index = 0
        self.outcome = 0

    def _empty_table(self):
        return [[None] * WAYS for _ in range(self.part.sets)]

    # REGISTERS
    def write_register(self, address, data):
        if address not in REGISTER_MASKS:
            raise ValueError(f"register 0x{address:04x} is not writable in the model")
        if address == HASH_SEED and self.tracking:
            return False
        self.registers[address] = data & REGISTER_MASKS[address]
        if address == HASH_SEED:
            self.table = self._empty_table()
        return True

    @property
    def tracking(self):
        return bool(self.registers[CONTROL] & 1)

    def ports(self):
        return [
            (self.port_packets[p], self.port_bytes[p], self.port_new_flows[p])
            for p in range(PORTS)
        ]

    def peak_exports(self, window=6):
        indices = [export.packet_index for export in self.exports]
        peak = 0
        start = 0
        for end, index in enumerate(indices):
            while indices[start] <= index - window:
                start += 1
            peak = max(peak, end - start + 1)
        return peak

    def _count(self, name):
        self.counters[name] = (self.counters[name] + 1) & MASK32

    # Staging is taken as unlimited, so DEFERRED and EXPORT_DROPS stay zero. A
    # case agrees with the design only while peak_exports stays low.
    def _export(self, record, reason):
        staged = record.copy()
        staged.reason = reason
        self.exports.append(Export(staged.words(), self.packet_index))
        self._count("EXPORTED")

    # PACKETS
    # Returns the annotation word of the part; the outcome's flags, closed
    # included, stay in self.outcome.
    def packet(self, meta):
        self._count("PACKETS")
        if self.tracking and meta.protocol == TCP:
            place, outcome = self._track(meta)
        else:
            place, outcome = UNTRACKED_PLACE, ANNOT_UNTRACKED

        if meta.ingress_port < PORTS:
            port = meta.ingress_port
            self.port_packets[port] = (self.port_packets[port] + 1) & MASK32
            self.port_bytes[port] = (self.port_bytes[port] + meta.length) & 0xFF_FFFF_FFFF
            if outcome & ANNOT_NEW:
                self.port_new_flows[port] = (self.port_new_flows[port] + 1) & 0xFFFFFF

        self.packet_index += 1
        self.outcome = outcome
        return self.part.annotation(*place, outcome)

    def _track(self, meta):
        key, direction = canonical_key(meta)
        set_index = flow_set(key, self.registers[HASH_SEED], self.part)
        ways = self.table[set_index]

        for way, record in enumerate(ways):
            if record is not None and record.key == key:
                return self._hit(meta, set_index, way, direction)

        if meta.flags & RST:
            self._count("UNTRACKED")
            return UNTRACKED_PLACE, ANNOT_UNTRACKED

        way = self._insertion_way(ways, meta.timestamp)
        if way is None:
            self._count("UNTRACKED")
            return UNTRACKED_PLACE, ANNOT_UNTRACKED
        if ways[way] is not None:
            self._evict(ways[way])
        ways[way] = self._inserted(meta, key, direction)
        self._count("INSERTS")
        return (set_index, way, direction), ANNOT_NEW

    def _insertion_way(self, ways, timestamp):
        for way, record in enumerate(ways):
            if record is None:
                return way

        minimum_age = self.registers[MIN_EVICT_AGE] >> 1
        chosen = None
        chosen_idle = None
        for way, record in enumerate(ways):
            idle = insertion_idle(timestamp, record.last_seen)
            if (record.closed or idle >= minimum_age) and (chosen is None or idle > chosen_idle):
                chosen = way
                chosen_idle = idle
        return chosen

    def _evict(self, victim):
        if victim.closed and victim.reason == REASON_NONE:
            return
        self._export(victim, victim.reason or REASON_AGED)

    def _inserted(self, meta, key, direction):
        record = Record(
            key=key,
            state=inserted_state(meta.flags, direction),
            first_seen=meta.timestamp,
            last_seen=meta.timestamp,
        )
        side = record.sides[direction]
        side.next_sequence = (meta.sequence + segment_length(meta)) & MASK32
        side.known = True
        side.packets = 1
        side.bytes = meta.length
        return record

    def _hit(self, meta, set_index, way, direction):
        ways = self.table[set_index]
        record = ways[way]
        flags = meta.flags
        place = (set_index, way, direction)

        if record.closed:
            if flags & SYN and not flags & (ACK | RST):
                self._evict(record)
                ways[way] = self._inserted(meta, record.key, direction)
                self._count("INSERTS")
                return place, ANNOT_NEW
            return place, ANNOT_CLOSED

        updated = record.copy()
        side = updated.sides[direction]
        retransmission, out_of_order = self._sequence_check(side, meta)
        side.packets += 1
        side.bytes += meta.length
        side.retransmissions += retransmission
        side.out_of_order += out_of_order
        updated.last_seen = meta.timestamp
        updated.state = next_state(record.state, flags, direction)
        closes = updated.closed
        saturates = (
            side.packets > PACKETS_MAX
            or side.bytes > BYTES_MAX
            or side.retransmissions > EVENTS_MAX
            or side.out_of_order > EVENTS_MAX
        )

        if saturates:
            self._export(record, REASON_SATURATED)
            updated.first_seen = meta.timestamp
            for other in updated.sides:
                other.packets = other.bytes = other.retransmissions = other.out_of_order = 0
            side.packets = 1
            side.bytes = meta.length
            side.retransmissions = int(retransmission)
            side.out_of_order = int(out_of_order)
            if closes:
                updated.reason = REASON_CLOSED
        elif closes:
            self._export(updated, REASON_CLOSED)

        ways[way] = updated
        outcome = 0
        if retransmission:
            outcome |= ANNOT_RETRANSMISSION
        if out_of_order:
            outcome |= ANNOT_OUT_OF_ORDER
        if closes:
            outcome |= ANNOT_CLOSED
        return place, outcome

    # AGING SCANNER
    # Rounds at a fixed now with a free staging entry: a waiting record leaves
    # with its reason first, and an idle record then leaves as aged, or
    # without export when it is closed, and is invalidated.
    def settle_scan(self, now):
        timeout = self.registers[IDLE_TIMEOUT]
        for ways in self.table:
            for way, record in enumerate(ways):
                if record is None:
                    continue
                if record.reason != REASON_NONE:
                    self._export(record, record.reason)
                    record.reason = REASON_NONE
                    if not record.closed:
                        for side in record.sides:
                            side.packets = side.bytes = side.retransmissions = side.out_of_order = 0
                if scanner_idle(now, record.last_seen) >= timeout:
                    if not record.closed:
                        self._export(record, REASON_AGED)
                    ways[way] = None

    @staticmethod
    def _sequence_check(side, meta):
        length = segment_length(meta)
        following = (meta.sequence + length) & MASK32
        if not side.known:
            side.next_sequence = following
            side.known = True
            return False, False

        difference = signed32(meta.sequence - side.next_sequence)
        if difference == 0:
            side.next_sequence = following
        elif length > 0 and difference < 0:
            return True, False
        elif length > 0 and difference > 0:
            side.next_sequence = following
            return False, True
        return False, False
