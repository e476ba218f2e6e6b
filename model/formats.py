# Symi-TSS words and layouts: descriptors, completions, frames, contexts, ring packets
from dataclasses import dataclass, fields

XID_BITS = 11
CONTEXTS = 1 << XID_BITS
PORTS = 2
CHUNKS = 32
CHUNKS_PER_PORT = 16
CHUNK_BYTES = 512
BEAT_BYTES = 16
AXI_BEAT_BYTES = 32
MAX_LENGTH = 1 << 20
ADDRESS_SPACE = 1 << 40
ADDRESS_MASK = (1 << 40) - 1

STATE_IDLE = 0
STATE_ACTIVE = 1
STATE_IN_VISIT = 2
STATE_DRAINING = 3

STATUS_DONE = 0
STATUS_REFUSED_LIVE = 1
STATUS_REFUSED_BAD = 2
STATUS_READ_ERROR = 3
STATUS_LINK_RESET = 4

ERROR_KIND_READ = 0
ERROR_KIND_LINK = 1


class FieldRangeError(ValueError):
    pass


class Layout:
    def __init__(self, name, width, entries):
        self.name = name
        self.width = width
        self.entries = entries
        used = 0
        for field_name, lsb, bits in entries:
            mask = ((1 << bits) - 1) << lsb
            if used & mask:
                raise ValueError(f"{name}.{field_name} overlaps another field")
            used |= mask
        if used != (1 << width) - 1:
            raise ValueError(f"{name} leaves bits unassigned")

    def pack(self, values):
        word = 0
        for field_name, lsb, bits in self.entries:
            value = values.get(field_name, 0)
            if not 0 <= value < (1 << bits):
                raise FieldRangeError(f"{self.name}.{field_name} = {value} does not fit {bits} bits")
            word |= value << lsb
        return word

    def unpack(self, word):
        if not 0 <= word < (1 << self.width):
            raise FieldRangeError(f"{self.name} word wider than {self.width} bits")
        return {field_name: (word >> lsb) & ((1 << bits) - 1) for field_name, lsb, bits in self.entries}

    def field(self, field_name):
        for entry in self.entries:
            if entry[0] == field_name:
                return entry
        raise KeyError(field_name)


COMMAND_LAYOUT = Layout("command", 128, [
    ("oxid", 0, 16),
    ("port", 16, 1),
    ("weight", 17, 4),
    ("reserved_low", 21, 3),
    ("address", 24, 40),
    ("length", 64, 21),
    ("reserved_high", 85, 43),
])

COMPLETION_LAYOUT = Layout("completion", 64, [
    ("oxid", 0, 16),
    ("port", 16, 1),
    ("status", 17, 3),
    ("reserved_low", 20, 4),
    ("bytes", 24, 21),
    ("seq_id", 45, 8),
    ("reserved_high", 53, 11),
])

FRAME_LAYOUT = Layout("frame", 64, [
    ("oxid", 0, 16),
    ("seq_id", 16, 8),
    ("seq_cnt", 24, 8),
    ("ro", 32, 20),
    ("length_m1", 52, 11),
    ("last", 63, 1),
])

CONTEXT_LAYOUT = Layout("context", 128, [
    ("state", 0, 2),
    ("port", 2, 1),
    ("error", 3, 1),
    ("oxid_high", 4, 5),
    ("weight", 9, 4),
    ("base", 13, 34),
    ("remaining", 47, 21),
    ("ro", 68, 20),
    ("seq_id", 88, 8),
    ("seq_cnt", 96, 8),
    ("open", 104, 2),
    ("deficit", 106, 11),
    ("link", 117, 11),
])

DEFICIT_LIMIT = (1 << CONTEXT_LAYOUT.field("deficit")[2]) - 1


@dataclass
class Command:
    oxid: int
    port: int
    weight: int
    address: int
    length: int
    reserved_low: int = 0
    reserved_high: int = 0

    def pack(self):
        return COMMAND_LAYOUT.pack(self.__dict__)

    @classmethod
    def unpack(cls, word):
        return cls(**COMMAND_LAYOUT.unpack(word))

    @property
    def xid(self):
        return self.oxid & (CONTEXTS - 1)

    def check(self):
        """Return 0 when the fields are legal, else the refusal status."""
        if self.weight == 0 or self.reserved_low or self.reserved_high:
            return STATUS_REFUSED_BAD
        if self.address & 0x3F:
            return STATUS_REFUSED_BAD
        if not 1 <= self.length <= MAX_LENGTH:
            return STATUS_REFUSED_BAD
        if self.address + self.length > ADDRESS_SPACE:
            return STATUS_REFUSED_BAD
        return 0


@dataclass
class Completion:
    oxid: int
    port: int
    status: int
    bytes: int = 0
    seq_id: int = 0

    def pack(self):
        return COMPLETION_LAYOUT.pack(self.__dict__)

    @classmethod
    def unpack(cls, word):
        values = COMPLETION_LAYOUT.unpack(word)
        if values.pop("reserved_low") or values.pop("reserved_high"):
            raise FieldRangeError("completion reserved bits set")
        return cls(**values)


@dataclass
class FrameDescriptor:
    oxid: int
    seq_id: int
    seq_cnt: int
    ro: int
    length: int
    last: int

    def pack(self):
        if not 1 <= self.length <= 2048:
            raise FieldRangeError(f"frame length {self.length} outside 1..2048")
        values = dict(self.__dict__)
        values["length_m1"] = values.pop("length") - 1
        return FRAME_LAYOUT.pack(values)

    @classmethod
    def unpack(cls, word):
        values = FRAME_LAYOUT.unpack(word)
        values["length"] = values.pop("length_m1") + 1
        return cls(**values)

    @property
    def beats(self):
        return (self.length + BEAT_BYTES - 1) // BEAT_BYTES


@dataclass
class Context:
    state: int = STATE_IDLE
    port: int = 0
    error: int = 0
    oxid_high: int = 0
    weight: int = 0
    base: int = 0
    remaining: int = 0
    ro: int = 0
    seq_id: int = 0
    seq_cnt: int = 0
    open: int = 0
    deficit: int = 0
    link: int = 0

    def pack(self):
        return CONTEXT_LAYOUT.pack(self.__dict__)

    @classmethod
    def unpack(cls, word):
        return cls(**CONTEXT_LAYOUT.unpack(word))

    def copy(self):
        return Context(**{f.name: getattr(self, f.name) for f in fields(self)})

    def oxid(self, xid):
        return (self.oxid_high << XID_BITS) | xid

    @property
    def address(self):
        return self.base << 6

    @property
    def error_kind(self):
        return self.seq_cnt & 1


def context_bank(xid):
    return (xid & 7) ^ ((xid >> 3) & 7) ^ ((xid >> 6) & 7) ^ ((xid >> 9) & 3)


def context_row(xid):
    return xid >> 3


def naive_context_bank(xid):
    return xid & 7


def payload_location(chunk, host_address):
    """Bank and row of the 16-byte host word at host_address staged in chunk."""
    word = (host_address % CHUNK_BYTES) // BEAT_BYTES
    return word & 3, (chunk << 3) | (word >> 2)


def axi_beat_locations(chunk, slot):
    """Both halves of AXI beat slot (0..15) of a chunk: low half first."""
    row = (chunk << 3) | (slot >> 1)
    return ((slot & 1) << 1, row), (((slot & 1) << 1) | 1, row)


# register ring

RING_PACKET_WORDS = 10
RING_WORD_WRITE_DATA = 1
RING_WORD_RESPONSE_DATA = 8
RING_WORD_RESPONSE_STATUS = 9

RING_STATUS_NONE = 0
RING_STATUS_OK = 1
RING_STATUS_BUSY = 2
RING_STATUS_BAD = 3


@dataclass
class RingHeader:
    node: int
    write: int
    address: int
    reserved: int = 0

    def pack(self):
        if not (0 <= self.node < 64 and self.write in (0, 1) and 0 <= self.address < 256 and self.reserved in (0, 1)):
            raise FieldRangeError("ring header field out of range")
        return (self.node << 10) | (self.write << 9) | (self.reserved << 8) | self.address

    @classmethod
    def unpack(cls, word):
        return cls(node=(word >> 10) & 0x3F, write=(word >> 9) & 1, address=word & 0xFF, reserved=(word >> 8) & 1)


def ring_packet(node, write, address, data=0):
    """The ten (frame, data) words that a sender puts on the ring."""
    if not 0 <= data < (1 << 16):
        raise FieldRangeError("ring data wider than 16 bits")
    words = [(1, RingHeader(node, write, address).pack()), (0, data if write else 0)]
    words += [(0, 0)] * (RING_PACKET_WORDS - 2)
    return words


def ring_response(words):
    """Response data and status of a returned packet (its first ten words)."""
    if len(words) < RING_PACKET_WORDS or words[0][0] != 1 or any(frame for frame, _ in words[1:RING_PACKET_WORDS]):
        raise ValueError("not a complete ring packet")
    status = words[RING_WORD_RESPONSE_STATUS][1]
    if status & ~3:
        raise FieldRangeError("ring status with reserved bits set")
    return words[RING_WORD_RESPONSE_DATA][1], status
