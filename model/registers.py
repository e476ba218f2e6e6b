# Symi-TSS register file and ring node
from formats import (
    PORTS, RING_PACKET_WORDS, RING_STATUS_BAD, RING_STATUS_BUSY, RING_STATUS_OK,
    RING_WORD_RESPONSE_DATA, RING_WORD_RESPONSE_STATUS, RING_WORD_WRITE_DATA, STATUS_READ_ERROR, RingHeader,
)

REGISTER_ID = 0x00
REGISTER_STATUS = 0x01
ID_VALUE = 0x7551
PORT_BASES = (0x10, 0x20)

QUANTUM_UNIT = 0
MAX_FRAME = 1
OPEN_LIMIT = 2
SEQ_FRAME_LIMIT = 3
INITIAL_CREDIT = 4
CREDIT = 5
FRAMES_LO = 6
FRAMES_HI = 7
COMPLETIONS = 8
ERRORS = 9

PORT_REGISTER_NAMES = (
    "quantum_unit", "max_frame", "open_limit", "seq_frame_limit", "initial_credit",
    "credit", "frames_lo", "frames_hi", "completions", "errors",
)

RESET_VALUES = {
    "quantum_unit": 2048,
    "max_frame": 2048,
    "open_limit": 3,
    "seq_frame_limit": 256,
    "initial_credit": 8,
}


class PortRegisters:
    def __init__(self):
        self.reset()

    def reset(self):
        for name, value in RESET_VALUES.items():
            setattr(self, name, value)
        self.frames = 0
        self.completions = 0
        self.errors = 0

    def accepts(self, name, value):
        if name == "quantum_unit":
            return value % 16 == 0 and 512 <= value <= 2048 and value >= self.max_frame
        if name == "max_frame":
            return value % 16 == 0 and 16 <= value <= 2048 and value <= self.quantum_unit
        if name == "open_limit":
            return 1 <= value <= 3
        if name == "seq_frame_limit":
            return 1 <= value <= 256
        if name == "initial_credit":
            return 1 <= value <= 32
        return False


class RegisterFile:
    """Control registers and counters, one copy, in the core domain."""

    def __init__(self):
        self.ports = [PortRegisters() for _ in range(PORTS)]
        self.sweep_done = False
        self.port_enabled = [False] * PORTS
        self.credit = [0] * PORTS
        self.host_error = False
        self.limit_written = [False] * PORTS

    def reset(self):
        for registers in self.ports:
            registers.reset()
        self.host_error = False
        self.limit_written = [False] * PORTS

    def completion_taken(self, status):
        if status == STATUS_READ_ERROR:
            self.host_error = True

    def _decode(self, address):
        for port, base in enumerate(PORT_BASES):
            if base <= address < base + len(PORT_REGISTER_NAMES):
                return port, PORT_REGISTER_NAMES[address - base]
        return None, None

    def read(self, address):
        if address == REGISTER_ID:
            return ID_VALUE, RING_STATUS_OK
        if address == REGISTER_STATUS:
            value = int(self.sweep_done) | (int(self.port_enabled[0]) << 1) | (int(self.port_enabled[1]) << 2)
            value |= int(self.host_error) << 3
            return value, RING_STATUS_OK
        port, name = self._decode(address)
        if name is None:
            return 0, RING_STATUS_BAD
        registers = self.ports[port]
        if name == "credit":
            return self.credit[port], RING_STATUS_OK
        if name == "frames_lo":
            return registers.frames & 0xFFFF, RING_STATUS_OK
        if name == "frames_hi":
            return (registers.frames >> 16) & 0xFFFF, RING_STATUS_OK
        if name in ("completions", "errors"):
            return getattr(registers, name) & 0xFFFF, RING_STATUS_OK
        return getattr(registers, name), RING_STATUS_OK

    def write(self, address, value):
        """Returns the register's value after the access and the ring status."""
        port, name = self._decode(address)
        if name is None or name not in RESET_VALUES:
            current, status = self.read(address)
            return (current if status == RING_STATUS_OK else 0), RING_STATUS_BAD
        registers = self.ports[port]
        if not registers.accepts(name, value):
            return getattr(registers, name), RING_STATUS_BAD
        if name in ("quantum_unit", "max_frame", "seq_frame_limit"):
            self.limit_written[port] = True
        setattr(registers, name, value)
        return value, RING_STATUS_OK


class RingNode:
    """Word-level ring node: every word leaves one ring_clk cycle after it arrives."""

    def __init__(self, node_id, register_file, core_in_reset=lambda: False):
        self.node_id = node_id
        self.register_file = register_file
        self.core_in_reset = core_in_reset
        self.reset()

    def reset(self):
        self.position = None
        self.matched = False
        self.response = (0, 0)
        self.output = (0, 0)

    def _access(self, header, data):
        if self.core_in_reset():
            return 0, RING_STATUS_BUSY
        if header.reserved:
            return 0, RING_STATUS_BAD
        if header.write:
            return self.register_file.write(header.address, data)
        return self.register_file.read(header.address)

    def clock(self, word_in):
        """One ring_clk edge: returns the word now on ring_out, takes word_in."""
        word_out = self.output
        frame, data = word_in
        if frame:
            self.position = 0
            self.header = RingHeader.unpack(data)
            self.matched = self.header.node == self.node_id
            self.response = (0, RING_STATUS_BUSY)
        elif self.position is not None:
            self.position += 1
            if self.position >= RING_PACKET_WORDS:
                self.position = None
                self.matched = False

        if self.matched and self.position == RING_WORD_WRITE_DATA:
            self.response = self._access(self.header, data)
        if self.matched and self.position in (RING_WORD_RESPONSE_DATA, RING_WORD_RESPONSE_STATUS):
            if self.core_in_reset():
                self.response = (0, RING_STATUS_BUSY)
            if self.position == RING_WORD_RESPONSE_DATA:
                data = self.response[0]
            else:
                data = self.response[1]
        self.output = (frame, data)
        return word_out

    def transfer(self, words):
        """Pass a word stream through the node, followed by one idle word to flush it."""
        stream = list(words) + [(0, 0)]
        return [self.clock(word) for word in stream][1:]
