#!/usr/bin/env python3
# Symi-TSS reference model at transaction level, cycle-approximate in core_clk and mac_clk
import argparse
import json
import random
import sys
import zlib
from collections import Counter, deque
from dataclasses import dataclass, field

from formats import (
    ADDRESS_MASK, AXI_BEAT_BYTES, BEAT_BYTES, CHUNK_BYTES, CHUNKS, CHUNKS_PER_PORT, CONTEXTS,
    ERROR_KIND_LINK, ERROR_KIND_READ, MAX_LENGTH, PORTS, STATE_ACTIVE, STATE_DRAINING, STATE_IDLE,
    STATE_IN_VISIT, STATUS_DONE, STATUS_LINK_RESET, STATUS_READ_ERROR, STATUS_REFUSED_LIVE,
    Command, Completion, Context, FrameDescriptor, axi_beat_locations, context_bank,
    payload_location, ring_packet, ring_response,
)
from registers import PORT_BASES, PORT_REGISTER_NAMES, RegisterFile, RingNode

CORE_PERIOD_PS = 1250
MAC_PERIOD_PS = 2222
RING_PERIOD_PS = 10000
SYNC_STAGES = 2
RESET_MIN_PS = 8 * RING_PERIOD_PS
SWEEP_CYCLES = 256
FRAME_ISSUE_QUEUE = 4
STALL_CYCLES = 50_000
AXI_OKAY = 0


def units(length):
    return (length + BEAT_BYTES - 1) // BEAT_BYTES


def align_up(value, step):
    return (value + step - 1) // step * step


class HostMemory:
    """Deterministic host memory: a 64 KB pattern, xor-ed with a key per 64 KB page."""

    def __init__(self, seed=1):
        self.pattern = random.Random(seed).randbytes(1 << 16)
        self.keys = [bytes(value ^ key for value in range(256)) for key in range(256)]

    def _key(self, address):
        return ((address >> 16) * 0x9D + (address >> 24) + 0x35) & 0xFF

    def read(self, address, length):
        data = bytearray()
        while length > 0:
            offset = address & 0xFFFF
            take = min(length, (1 << 16) - offset)
            data += self.pattern[offset:offset + take].translate(self.keys[self._key(address)])
            address = (address + take) & ADDRESS_MASK
            length -= take
        return bytes(data)


class FoldedAddressMemory:
    """Host memory whose every byte is the xor of the five bytes of its own address."""

    def read(self, address, length):
        data = bytearray(length)
        for index in range(length):
            value = (address + index) & ADDRESS_MASK
            data[index] = (value ^ (value >> 8) ^ (value >> 16) ^ (value >> 24) ^ (value >> 32)) & 0xFF
        return bytes(data)


@dataclass
class Timing:
    core_period_ps: int = CORE_PERIOD_PS
    mac_period_ps: int = MAC_PERIOD_PS
    # mac_clk edges start off the core_clk grid, as two unrelated clocks would
    mac_phase_ps: int = 317
    axi_latency_cycles: int = 80
    read_delay: object = None
    ar_ready: object = None
    read_response: object = None
    rrdy_delay: object = None
    desc_ready: object = None
    data_ready: object = None
    cpl_ready: object = None
    # the link partner returns R_RDY counted from the descriptor instead of the last beat
    rrdy_from_descriptor: bool = False

    def latency(self, address, length):
        return self.axi_latency_cycles + (0 if self.read_delay is None else self.read_delay(address, length))

    def arready(self, cycle):
        return True if self.ar_ready is None else self.ar_ready(cycle)

    def rresp(self, address):
        return AXI_OKAY if self.read_response is None else self.read_response(address)

    def rrdy_mac_cycles(self, port, frame_number):
        return 8 if self.rrdy_delay is None else self.rrdy_delay(port, frame_number)

    def mac_desc_ready(self, port, mac_cycle):
        return True if self.desc_ready is None else self.desc_ready(port, mac_cycle)

    def mac_data_ready(self, port, mac_cycle):
        return True if self.data_ready is None else self.data_ready(port, mac_cycle)

    def completion_ready(self, cycle):
        return True if self.cpl_ready is None else self.cpl_ready(cycle)


@dataclass
class FrameRecord:
    port: int
    xid: int
    desc: FrameDescriptor
    decided_cycle: int
    payload: bytearray = field(default_factory=bytearray)
    accepted_ps: int = None
    finished_ps: int = None
    rrdy_ps: int = None
    read_cycle: int = None
    aborted: bool = False
    lost: bool = False
    beats_seen: int = 0


@dataclass
class Chunk:
    port: int
    index: int
    busy: bool = False
    valid: bool = False
    filled: bool = False
    error: bool = False
    filling: bool = False
    release_on_fill: bool = False
    xid: int = 0
    off: int = 0
    length: int = 0
    read_end: int = 0


@dataclass
class ReadRequest:
    chunk: int
    address: int
    arlen: int
    xid: int
    issued_cycle: int
    accepted_cycle: int = None
    beat: int = 0


class CrossingFifo:
    """Dual-clock FIFO seen from both sides with a two-stage synchronizer on each pointer."""

    def __init__(self, depth, read_delay_ps, write_delay_ps):
        self.depth = depth
        self.read_delay_ps = read_delay_ps
        self.write_delay_ps = write_delay_ps
        self.flush()

    def flush(self):
        self.entries = deque()
        self.pops = deque()

    def space(self, now):
        while self.pops and self.pops[0] + self.write_delay_ps <= now:
            self.pops.popleft()
        return self.depth - len(self.entries) - len(self.pops)

    def push(self, now, item):
        self.entries.append((now + self.read_delay_ps, item))

    def peek(self, now):
        if self.entries and self.entries[0][0] <= now:
            return self.entries[0][1]
        return None

    def pop(self, now):
        self.pops.append(now)
        return self.entries.popleft()[1]


class ContextStore:
    """Eight banks of 256 contexts, kept as packed 128-bit words beside their decoded copies."""

    def __init__(self):
        self.words = [Context().pack()] * CONTEXTS
        self.contexts = [Context() for _ in range(CONTEXTS)]
        self.accesses = Counter()
        self.max_deficit = 0

    def read(self, xid, count=True):
        if count:
            self.accesses[xid] += 1
        return self.contexts[xid]

    def write(self, xid, context, count=True):
        if count:
            self.accesses[xid] += 1
        self.words[xid] = context.pack()
        self.contexts[xid] = context
        self.max_deficit = max(self.max_deficit, context.deficit)

    def sweep(self):
        idle = Context()
        self.words = [idle.pack()] * CONTEXTS
        self.contexts = [Context() for _ in range(CONTEXTS)]

    def bank_loads(self, bank_function=context_bank):
        loads = Counter()
        for xid, count in self.accesses.items():
            loads[bank_function(xid)] += count
        return loads


class MacSide:
    """MAC port registers and the bench's MAC: takes descriptors and beats, returns R_RDY."""

    def __init__(self, port):
        self.port = port
        self.reset()

    def reset(self):
        self.waiting = deque()
        self.in_flight = 0
        self.rrdy_due = deque()
        self.beats = 0
        self.accepted_count = 0
        self.last_rrdy_cycle = -1


class TssModel:
    def __init__(self, fifo_depth=8, timing=None, memory=None, node_id=5):
        if not 6 <= fifo_depth <= 10:
            raise ValueError("FIFO_DEPTH outside 6..10")
        self.fifo_depth = fifo_depth
        self.timing = timing or Timing()
        self.memory = memory or HostMemory()
        self.registers = RegisterFile()
        self.ring = RingNode(node_id, self.registers, lambda: self.core_in_reset)
        self.node_id = node_id
        self.now = 0
        self.next_core_ps = 0
        self.next_mac_ps = self.timing.mac_phase_ps
        self.mac_cycle = 0
        self.commands = deque()
        self.completions = []
        self.frames = [[] for _ in range(PORTS)]
        self.decided = [[] for _ in range(PORTS)]
        self.read_log = []
        self.events = []
        self.decisions = [0] * PORTS
        self.decision_cycles = [[] for _ in range(PORTS)]
        self.passes = [0] * PORTS
        self.visits = []
        self.pass_reasons = Counter()
        self.removals = [0] * PORTS
        self.mac = [MacSide(port) for port in range(PORTS)]
        self.desc_fifo = [CrossingFifo(fifo_depth, self._to_mac(), self._to_core()) for _ in range(PORTS)]
        self.data_fifo = [CrossingFifo(fifo_depth, self._to_mac(), self._to_core()) for _ in range(PORTS)]
        self.rrdy_events = [deque() for _ in range(PORTS)]
        self.axi_bursts = deque()
        self.axi_draining = set()
        self.ar_pending = None
        self.core_in_reset = False
        self.mac_in_reset = False
        self.store = ContextStore()
        self.cycle = 0
        self.slot_base = 0
        self.live = set()
        self._core_state_reset()
        self.sweep_left = 0
        self.registers.sweep_done = True
        for port in range(PORTS):
            self._enable_port(port)

    def _to_mac(self):
        return SYNC_STAGES * self.timing.mac_period_ps

    def _to_core(self):
        return SYNC_STAGES * self.timing.core_period_ps

    # core state that a core reset clears

    def _core_state_reset(self):
        self.lists = [deque() for _ in range(PORTS)]
        self.credit = [0] * PORTS
        self.enabled = [False] * PORTS
        self.old_frames_wait = [False] * PORTS
        self.close_queues = [deque() for _ in range(PORTS)]
        self.credits_to_close = [0] * PORTS
        self.issue_queues = [deque() for _ in range(PORTS)]
        self.walkers = [None] * PORTS
        self.ar_turn = 0
        self.restarting = [False] * PORTS
        self.chunks = [Chunk(index // CHUNKS_PER_PORT, index) for index in range(CHUNKS)]
        self.buffer = [[bytes(BEAT_BYTES)] * 256 for _ in range(4)]
        self.completion_queue = deque()
        self.registers.reset()

    def _enable_port(self, port):
        self.rrdy_events[port].clear()
        self.credit[port] = self.registers.ports[port].initial_credit
        self.enabled[port] = True
        self.old_frames_wait[port] = False
        self.registers.port_enabled[port] = True
        self.registers.credit[port] = self.credit[port]

    # stimulus

    def submit(self, command, cycle=0):
        self.commands.append((cycle, command))

    def write_register(self, address, value):
        return ring_response(self.ring.transfer(ring_packet(self.node_id, 1, address, value)))

    def read_register(self, address):
        return ring_response(self.ring.transfer(ring_packet(self.node_id, 0, address)))

    def configure(self, port, **settings):
        # max_frame may not exceed quantum_unit, so the pair is written in the order that keeps it legal
        names = ["quantum_unit", "max_frame"]
        if settings.get("max_frame", 0) <= self.registers.ports[port].quantum_unit:
            names.reverse()
        names += [name for name in settings if name not in names]
        for name in names:
            if name in settings:
                _, status = self.write_register(PORT_BASES[port] + PORT_REGISTER_NAMES.index(name), settings[name])
                if status != 1:
                    raise ValueError(f"port {port} {name} = {settings[name]} refused")

    def reload_credit(self):
        """Load every enabled port's credit from initial_credit, as at the end of a mac reset."""
        for port in range(PORTS):
            if self.enabled[port]:
                self._enable_port(port)

    def schedule_reset(self, kind, cycle, length_ps=RESET_MIN_PS):
        if kind not in ("core", "mac", "ring", "axi"):
            raise ValueError(kind)
        self.events.append((cycle, kind, length_ps))
        self.events.sort(key=lambda event: event[0])

    # main loop

    def progress(self):
        return (sum(self.decisions), sum(self.removals), len(self.completions), len(self.commands),
                len(self.read_log), sum(len(frames) for frames in self.frames))

    def run(self, max_cycles=2_000_000, until_cycle=None):
        stop = until_cycle if until_cycle is not None else max_cycles
        quiet = 0
        last_progress = (self.cycle, self.progress())
        while self.cycle < stop:
            if self.cycle - last_progress[0] >= STALL_CYCLES:
                if self.progress() == last_progress[1] and not self.idle():
                    raise RuntimeError(f"no progress for {STALL_CYCLES} cycles at cycle {self.cycle}: {self.busy_reason()}")
                last_progress = (self.cycle, self.progress())
            if self.next_mac_ps < self.next_core_ps:
                self.now = self.next_mac_ps
                self._mac_edge()
                self.next_mac_ps += self.timing.mac_period_ps
                continue
            self.now = self.next_core_ps
            self._core_edge()
            self.next_core_ps += self.timing.core_period_ps
            if until_cycle is None:
                quiet = quiet + 1 if self.idle() else 0
                if quiet > 64:
                    return True
        if until_cycle is None:
            raise RuntimeError(f"model still busy after {max_cycles} cycles: {self.busy_reason()}")
        return self.idle()

    def idle(self):
        return not self.busy_reason()

    def busy_reason(self):
        if self.commands:
            return "commands waiting"
        if self.events or self.core_in_reset or self.mac_in_reset or self.sweep_left:
            return "reset in progress"
        if any(self.lists) or any(self.close_queues) or any(self.issue_queues) or self.completion_queue:
            return "exchanges in progress"
        if self.live:
            return "contexts not idle"
        if any(chunk.busy for chunk in self.chunks) or self.axi_bursts or self.ar_pending:
            return "reads in progress"
        for port in range(PORTS):
            if (self.mac[port].waiting or self.mac[port].rrdy_due or self.rrdy_events[port] or not self.enabled[port]
                    or self.desc_fifo[port].entries or self.data_fifo[port].entries):
                return f"port {port} busy"
        return ""

    # core_clk edge

    def _core_edge(self):
        self._apply_resets()
        if self.core_in_reset:
            self._axi_read_data(discard_only=True)
            self._axi_address()
            self.cycle += 1
            return
        self._credit_returns()
        self._axi_read_data()
        self._axi_address()
        for port in range(PORTS):
            self._frame_issue(port)
            self._restart_staging(port)
        self._decide((self.cycle - self.slot_base) & 1)
        for port in range(PORTS):
            self.registers.credit[port] = self.credit[port]
        for port in (self.ar_turn, 1 - self.ar_turn):
            self._walk(port)
        self._intake()
        self._completion_output()
        if self.sweep_left:
            self.sweep_left -= 1
            if not self.sweep_left:
                self.store.sweep()
                self.registers.sweep_done = True
        self.cycle += 1

    def _apply_resets(self):
        while self.events and self.events[0][0] <= self.cycle:
            _, kind, length_ps = self.events.pop(0)
            end_cycle = self.cycle + -(-length_ps // self.timing.core_period_ps)
            if kind == "core":
                self._core_reset_begin()
                self.pending_core_release = end_cycle + SYNC_STAGES
            elif kind == "mac":
                self._mac_reset_begin()
                self.pending_mac_release = self.now + length_ps + self._to_mac() + self._to_core()
            elif kind == "ring":
                self.ring.reset()
            elif kind == "axi":
                self._axi_reset()
        if self.core_in_reset and self.cycle >= self.pending_core_release:
            self._core_reset_end()
        if self.mac_in_reset and self.now >= self.pending_mac_release:
            self._mac_reset_end()
        for port in range(PORTS):
            if (self.old_frames_wait[port] and not self.core_in_reset and not self.mac_in_reset
                    and self.mac[port].in_flight == 0 and not self.mac[port].waiting and not self.desc_fifo[port].entries):
                self._enable_port(port)

    # credit return and sequence close

    def _credit_returns(self):
        for port in range(PORTS):
            events = self.rrdy_events[port]
            returned = 0
            while events and events[0] + SYNC_STAGES * self.timing.core_period_ps <= self.now:
                events.popleft()
                returned += 1
            if not self.enabled[port]:
                continue
            self.credit[port] += returned
            self.credits_to_close[port] += returned
            self._retire_closes(port)

    def _retire_closes(self, port):
        # An entry retires once its credit is back and frame issue has read or dropped its
        # payload, so the exchange completes, and its xid is free, only after its last lookup.
        queue = self.close_queues[port]
        while self.credits_to_close[port] and queue and queue[0][2].read_cycle is not None:
            self.credits_to_close[port] -= 1
            self._close_one(port)
        if self.credits_to_close[port] > len(queue):
            raise AssertionError(f"port {port}: R_RDY without a frame in flight")

    def _close_one(self, port, lost=False):
        queue = self.close_queues[port]
        if not queue:
            raise AssertionError(f"port {port}: R_RDY without a frame in flight")
        xid, last, _ = queue.popleft()
        if not last and not lost:
            return
        context = self.store.read(xid)
        if lost and not context.error:
            context.error = 1
            context.seq_cnt = ERROR_KIND_LINK
        if last:
            context.open -= 1
            self._after_close(xid, context)
        else:
            self.store.write(xid, context)

    def _after_close(self, xid, context):
        if context.open < 0:
            raise AssertionError(f"xid {xid}: open sequences below zero")
        if context.state == STATE_DRAINING and context.open == 0:
            self._complete(xid, context)
        else:
            self.store.write(xid, context)

    def _complete(self, xid, context):
        if context.error:
            status = STATUS_LINK_RESET if context.error_kind == ERROR_KIND_LINK else STATUS_READ_ERROR
        else:
            status = STATUS_DONE
        decided = context.ro
        if decided == 0 and context.remaining == 0:
            decided = MAX_LENGTH
        completion = Completion(context.oxid(xid), context.port, status, decided, context.seq_id)
        self._post_completion(completion)
        self.store.write(xid, Context())
        self.live.discard(xid)

    def _post_completion(self, completion):
        counters = self.registers.ports[completion.port]
        if completion.status == STATUS_DONE:
            counters.completions += 1
        else:
            counters.errors += 1
        self.completion_queue.append(completion)

    def _completion_output(self):
        if self.completion_queue and self.timing.completion_ready(self.cycle):
            completion = self.completion_queue.popleft()
            self.completions.append((self.cycle, completion))
            self.registers.completion_taken(completion.status)

    # intake

    def _intake(self):
        if self.sweep_left or not self.commands or self.commands[0][0] > self.cycle:
            return
        _, command = self.commands.popleft()
        status = command.check()
        xid = command.xid
        context = self.store.read(xid)
        if not status and context.state != STATE_IDLE:
            status = STATUS_REFUSED_LIVE
        if status:
            self._post_completion(Completion(command.oxid, command.port, status))
            return
        fresh = Context(
            state=STATE_ACTIVE, port=command.port, oxid_high=command.oxid >> 11,
            weight=command.weight, base=command.address >> 6, remaining=command.length,
        )
        members = self.lists[command.port]
        if members:
            tail = members[-1]
            tail_context = self.store.read(tail)
            tail_context.link = xid
            self.store.write(tail, tail_context)
            fresh.link = members[0]
        else:
            fresh.link = xid
        members.append(xid)
        self.store.write(xid, fresh)
        self.live.add(xid)

    # picker

    def _decide(self, port):
        members = self.lists[port]
        if not self.enabled[port] or self.credit[port] == 0 or not members or self.restarting[port]:
            return
        if len(self.issue_queues[port]) >= FRAME_ISSUE_QUEUE:
            return
        registers = self.registers.ports[port]
        xid = members[0]
        context = self.store.read(xid, count=False)

        # error: leave the list
        if context.error:
            self._remove_head(port)
            self._note_head_change(port, xid)
            if context.state == STATE_IN_VISIT:
                self._close_suspended(port, xid, context)
            context.state = STATE_DRAINING
            self._release_from(xid, context.ro)
            self.removals[port] += 1
            if context.open == 0:
                self._complete(xid, context)
            else:
                self.store.write(xid, context)
            return

        # eligibility
        length = min(registers.max_frame, context.remaining)
        if context.state == STATE_ACTIVE and context.open >= registers.open_limit:
            reason = "open_limit"
        elif not self._staged(xid, context, length):
            reason = "suspended" if context.state == STATE_IN_VISIT else "not_staged"
        else:
            reason = None
        if reason:
            self.passes[port] += 1
            self.pass_reasons[reason] += 1
            members.rotate(-1)
            self._note_head_change(port, xid)
            self.store.write(xid, context, count=False)
            return

        # frame decision
        if context.state == STATE_ACTIVE:
            context.deficit += context.weight * registers.quantum_unit // BEAT_BYTES
            context.open += 1
            context.seq_id = (context.seq_id + 1) & 0xFF
            context.seq_cnt = 0
            context.state = STATE_IN_VISIT
        frame = FrameDescriptor(context.oxid(xid), context.seq_id, context.seq_cnt, context.ro, length, 0)
        context.deficit = max(context.deficit - units(length), 0)
        context.remaining -= length
        next_ro = context.ro + length
        context.ro = next_ro % MAX_LENGTH
        context.seq_cnt += 1
        following = min(registers.max_frame, context.remaining)
        last = (context.remaining == 0 or context.deficit < units(following)
                or context.seq_cnt >= registers.seq_frame_limit)
        if last:
            frame.last = 1
            context.seq_cnt &= 0xFF
            if context.remaining == 0:
                context.state = STATE_DRAINING
                self._remove_head(port)
            else:
                context.state = STATE_ACTIVE
                context.deficit = min(context.deficit, registers.max_frame // BEAT_BYTES - 1)
                members.rotate(-1)
            self._note_head_change(port, xid)
            self._release_from(xid, next_ro)
            self.visits.append((port, context.oxid(xid), context.seq_id, context.seq_cnt, context.deficit))
        self.store.write(xid, context, count=False)

        record = FrameRecord(port, xid, frame, self.cycle)
        self.decided[port].append(record)
        self.credit[port] -= 1
        self.decisions[port] += 1
        self.decision_cycles[port].append(self.cycle)
        registers.frames = (registers.frames + 1) & 0xFFFFFFFF
        self.close_queues[port].append([xid, bool(last), record])
        self.issue_queues[port].append([record, 0, False])

    def _close_suspended(self, port, xid, context):
        # The suspended sequence has no frame marked last. Its youngest frame still in
        # the close queue takes the mark, so the sequence closes when that R_RDY returns.
        for entry in reversed(self.close_queues[port]):
            if entry[0] == xid:
                if entry[1]:
                    raise AssertionError(f"xid {xid}: suspended sequence behind a closed one")
                entry[1] = True
                return
        context.open -= 1

    def _note_head_change(self, port, retiring):
        self.store.accesses[retiring] += 1
        if self.lists[port]:
            self.store.accesses[self.lists[port][0]] += 1

    def _remove_head(self, port):
        members = self.lists[port]
        xid = members.popleft()
        if members:
            tail = members[-1]
            tail_context = self.store.read(tail)
            tail_context.link = members[0]
            self.store.write(tail, tail_context)
        return xid

    # chunk table

    def _chunks_of(self, xid, port):
        first = port * CHUNKS_PER_PORT
        return [chunk for chunk in self.chunks[first:first + CHUNKS_PER_PORT]
                if chunk.valid and not chunk.release_on_fill and chunk.xid == xid]

    def _staged(self, xid, context, length):
        start, end = context.ro, context.ro + length
        covered = start
        for chunk in sorted(self._chunks_of(xid, context.port), key=lambda item: item.off):
            if chunk.off + chunk.length <= covered or chunk.off >= end:
                continue
            if chunk.off > covered:
                return False
            if not chunk.filled or chunk.error:
                return False
            covered = chunk.off + chunk.length
            if covered >= end:
                return True
        return covered >= end

    def _free(self, chunk):
        chunk.valid = chunk.filled = chunk.error = chunk.release_on_fill = False
        chunk.busy = chunk.filling

    def _release_from(self, xid, ro):
        port = self.store.contexts[xid].port
        for chunk in self._chunks_of(xid, port):
            if chunk.off >= ro:
                if chunk.filling:
                    chunk.release_on_fill = True
                else:
                    self._free(chunk)
            elif chunk.off + chunk.length > ro:
                chunk.length = ro - chunk.off
                if chunk.read_end >= ro:
                    self._free(chunk)

    def _restart_staging(self, port):
        # After a write of a limit the staged chunks can fall short of an exchange's next frame or
        # visit. The port decides nothing until every decided beat has been read, then gives back
        # all its chunks.
        if self.registers.limit_written[port]:
            self.registers.limit_written[port] = False
            self.restarting[port] = True
        if not self.restarting[port] or self.issue_queues[port]:
            return
        for chunk in self.chunks[port * CHUNKS_PER_PORT:(port + 1) * CHUNKS_PER_PORT]:
            if chunk.valid and not chunk.release_on_fill:
                if chunk.filling:
                    chunk.release_on_fill = True
                else:
                    self._free(chunk)
        self.walkers[port] = None
        self.restarting[port] = False

    # prefetch walker

    def _walk(self, port):
        members = self.lists[port]
        if not members:
            self.walkers[port] = None
            return
        xid = self.walkers[port]
        if xid is None:
            xid = self.walkers[port] = members[0]
        context = self.store.read(xid)
        if context.state not in (STATE_ACTIVE, STATE_IN_VISIT) or context.port != port or context.error:
            self.walkers[port] = members[0]
            return
        registers = self.registers.ports[port]
        quantum = context.weight * registers.quantum_unit if context.state == STATE_ACTIVE else 0
        visit = min(context.remaining, registers.seq_frame_limit * registers.max_frame,
                    max(registers.max_frame, context.deficit * BEAT_BYTES + quantum))
        base = context.address
        end = min(align_up(base + context.ro + visit, CHUNK_BYTES) - base, context.ro + context.remaining)
        start = context.ro
        for chunk in self._chunks_of(xid, port):
            start = max(start, chunk.off + chunk.length)
        if start >= end:
            self.walkers[port] = context.link
            return
        if self.ar_pending is not None:
            return
        free = [chunk for chunk in self.chunks[port * CHUNKS_PER_PORT:(port + 1) * CHUNKS_PER_PORT]
                if not chunk.busy and chunk.index not in self.axi_draining]
        if not free:
            return
        chunk = free[0]
        host = (base + start) & ADDRESS_MASK
        length = min(CHUNK_BYTES - host % CHUNK_BYTES, end - start)
        chunk.busy = chunk.valid = chunk.filling = True
        chunk.filled = chunk.error = chunk.release_on_fill = False
        chunk.xid, chunk.off, chunk.length = xid, start, length
        chunk.read_end = start
        first_beat = host - host % AXI_BEAT_BYTES
        last_beat = (host + length - 1) - (host + length - 1) % AXI_BEAT_BYTES
        self.ar_pending = ReadRequest(chunk.index, first_beat, (last_beat - first_beat) // AXI_BEAT_BYTES, xid, self.cycle)
        self.ar_turn = 1 - port

    # AXI

    def _axi_address(self):
        request = self.ar_pending
        if request is None or not self.timing.arready(self.cycle):
            return
        if any(burst.chunk == request.chunk for burst in self.axi_bursts):
            raise AssertionError(f"second read outstanding on ID {request.chunk}")
        request.accepted_cycle = self.cycle
        self.read_log.append(request)
        self.axi_bursts.append(request)
        self.ar_pending = None

    def _axi_read_data(self, discard_only=False):
        if not self.axi_bursts:
            return
        request = self.axi_bursts[0]
        if request.accepted_cycle + self.timing.latency(request.address, (request.arlen + 1) * AXI_BEAT_BYTES) > self.cycle:
            return
        address = request.address + request.beat * AXI_BEAT_BYTES
        response = self.timing.rresp(address)
        data = self.memory.read(address, AXI_BEAT_BYTES)
        request.beat += 1
        final = request.beat > request.arlen
        if final:
            self.axi_bursts.popleft()
        if request.chunk in self.axi_draining or discard_only:
            if final:
                self.axi_draining.discard(request.chunk)
            return
        chunk = self.chunks[request.chunk]
        slot = (address % CHUNK_BYTES) // AXI_BEAT_BYTES
        low, high = axi_beat_locations(chunk.index, slot)
        self.buffer[low[0]][low[1]] = data[:BEAT_BYTES]
        self.buffer[high[0]][high[1]] = data[BEAT_BYTES:]
        # A freed chunk no longer belongs to its exchange, whose xid may already be
        # reused, so an error on it marks nothing.
        if not chunk.release_on_fill:
            if response != AXI_OKAY and not chunk.error:
                chunk.error = True
                context = self.store.read(chunk.xid)
                if not context.error:
                    context.error = 1
                    context.seq_cnt = ERROR_KIND_READ
                    self.store.write(chunk.xid, context)
        if final:
            chunk.filling = False
            if chunk.release_on_fill:
                self._free(chunk)
            else:
                chunk.filled = True

    def _axi_reset(self):
        # The fabric is reset with the port: reads it owed end as read errors.
        self.axi_bursts.clear()
        self.axi_draining.clear()
        if self.ar_pending is not None:
            self.chunks[self.ar_pending.chunk].filling = True
        self.ar_pending = None
        for chunk in self.chunks:
            if chunk.filling:
                chunk.filling = False
                if chunk.release_on_fill or not chunk.valid:
                    self._free(chunk)
                    continue
                chunk.filled = chunk.error = True
                context = self.store.read(chunk.xid)
                if context.state != STATE_IDLE and not context.error:
                    context.error = 1
                    context.seq_cnt = ERROR_KIND_READ
                    self.store.write(chunk.xid, context)

    # frame issue, core side

    def _frame_issue(self, port):
        queue = self.issue_queues[port]
        for job in queue:
            if not job[2]:
                if self.desc_fifo[port].space(self.now) > 0:
                    self.desc_fifo[port].push(self.now, job[0])
                    job[2] = True
                break
        if not queue or not queue[0][2] or self.data_fifo[port].space(self.now) <= 0:
            return
        job = queue[0]
        record, beat = job[0], job[1]
        desc = record.desc
        data, chunk = self._read_beat(record.xid, port, desc.ro + beat * BEAT_BYTES)
        last = beat + 1 == desc.beats
        self.data_fifo[port].push(self.now, (data, last))
        job[1] += 1
        if last:
            queue.popleft()
            record.read_cycle = self.cycle
            self._retire_closes(port)

    def _read_beat(self, xid, port, ro):
        context = self.store.contexts[xid]
        host = (context.address + ro) & ADDRESS_MASK
        for chunk in self._chunks_of(xid, port):
            if chunk.off <= ro < chunk.off + chunk.length:
                break
        else:
            raise AssertionError(f"xid {xid} RO {ro:#x}: payload not staged at issue")
        if not chunk.filled or chunk.error:
            raise AssertionError(f"xid {xid} RO {ro:#x}: chunk {chunk.index} not filled at issue")
        bank, row = payload_location(chunk.index, host)
        chunk.read_end = ro + BEAT_BYTES
        if chunk.off + chunk.length <= ro + BEAT_BYTES:
            self._free(chunk)
        return self.buffer[bank][row], chunk

    def _discard_issue_queue(self, port):
        # Frames that will never be read still release their chunks as if read.
        for record, beat, _ in self.issue_queues[port]:
            desc = record.desc
            for number in range(beat, desc.beats):
                ro = desc.ro + number * BEAT_BYTES
                for chunk in self._chunks_of(record.xid, port):
                    if chunk.off <= ro < chunk.off + chunk.length:
                        chunk.read_end = ro + BEAT_BYTES
                        if chunk.off + chunk.length <= ro + BEAT_BYTES:
                            self._free(chunk)
            record.lost = True
            record.read_cycle = self.cycle
        self.issue_queues[port].clear()

    # mac_clk edge

    def _mac_edge(self):
        for port in range(PORTS):
            self._mac_port(port)
        self.mac_cycle += 1

    def _mac_port(self, port):
        mac = self.mac[port]
        if self.mac_in_reset:
            return

        # R_RDY, one per mac cycle, in frame order
        if mac.rrdy_due and mac.rrdy_due[0][0] <= self.mac_cycle:
            mac.rrdy_due.popleft()[1].rrdy_ps = self.now
            mac.in_flight -= 1
            self.rrdy_events[port].append(self.now)

        # descriptors
        fifo = self.desc_fifo[port]
        record = fifo.peek(self.now)
        if record is not None and self.timing.mac_desc_ready(port, self.mac_cycle):
            fifo.pop(self.now)
            record.accepted_ps = self.now
            mac.in_flight += 1
            mac.waiting.append(record)
            self.frames[port].append(record)
            if self.timing.rrdy_from_descriptor:
                self._schedule_rrdy(port, record)

        # payload beats, or filler for a frame cut by a core reset
        if not mac.waiting or not self.timing.mac_data_ready(port, self.mac_cycle):
            return
        current = mac.waiting[0]
        if current.aborted:
            current.payload += bytes(BEAT_BYTES)
            last = current.beats_seen + 1 == current.desc.beats
        else:
            beat = self.data_fifo[port].peek(self.now)
            if beat is None:
                return
            self.data_fifo[port].pop(self.now)
            mac.beats += 1
            data, last = beat
            if last != (current.beats_seen + 1 == current.desc.beats):
                raise AssertionError(f"port {port}: data_last out of step with the descriptor")
            current.payload += data
        current.beats_seen += 1
        if last:
            del current.payload[current.desc.length:]
            current.finished_ps = self.now
            mac.waiting.popleft()
            if not self.timing.rrdy_from_descriptor:
                self._schedule_rrdy(port, current)

    def _schedule_rrdy(self, port, record):
        mac = self.mac[port]
        due = max(self.mac_cycle + self.timing.rrdy_mac_cycles(port, mac.accepted_count), mac.last_rrdy_cycle + 1)
        mac.last_rrdy_cycle = due
        mac.accepted_count += 1
        mac.rrdy_due.append((due, record))

    # resets

    def _core_reset_begin(self):
        self.core_in_reset = True
        self.registers.sweep_done = False
        for chunk in self.chunks:
            if chunk.filling:
                self.axi_draining.add(chunk.index)
        if self.ar_pending is not None:
            self.axi_draining.add(self.ar_pending.chunk)
        for port in range(PORTS):
            offered = self.desc_fifo[port].peek(self.now)
            self.desc_fifo[port].flush()
            self.data_fifo[port].flush()
            if offered is not None:
                self.desc_fifo[port].entries.append((self.now, offered))
                offered.aborted = True
            for record in self.mac[port].waiting:
                record.aborted = True
            self.registers.port_enabled[port] = False
        self._core_state_reset()
        self.store.sweep()
        self.live.clear()

    def _core_reset_end(self):
        self.core_in_reset = False
        self.slot_base = self.cycle
        self.sweep_left = SWEEP_CYCLES
        for port in range(PORTS):
            self.enabled[port] = False
            self.old_frames_wait[port] = True
            self.rrdy_events[port].clear()

    def _mac_reset_begin(self):
        self.mac_in_reset = True
        for port in range(PORTS):
            self.mac[port].reset()
            self.desc_fifo[port].flush()
            self.data_fifo[port].flush()
            self.rrdy_events[port].clear()
            self.enabled[port] = False
            self.registers.port_enabled[port] = False
            self._discard_issue_queue(port)
            self._retire_closes(port)
            self.credits_to_close[port] = 0
            while self.close_queues[port]:
                self._close_one(port, lost=True)
        for port_frames in self.frames:
            for record in port_frames:
                if record.finished_ps is None:
                    record.lost = True

    def _mac_reset_end(self):
        self.mac_in_reset = False
        for port in range(PORTS):
            if not self.core_in_reset and not self.old_frames_wait[port]:
                self._enable_port(port)

    # results

    def check_store(self):
        for xid in range(CONTEXTS):
            if Context.unpack(self.store.words[xid]) != self.store.contexts[xid]:
                raise AssertionError(f"xid {xid}: packed context differs from the model's copy")


# case files


def load_case(path):
    with open(path) as handle:
        case = json.load(handle)
    return case


def number(value):
    return int(value, 0) if isinstance(value, str) else int(value)


def build_model(case):
    """A model set up from a case: registers per port, timing, memory, commands and resets.

    Keys: "registers" {port: {name: value}}, "timing" {"axi_latency_cycles",
    "rrdy_delay_mac_cycles", "read_errors": [{"address", "resp"}]}, "memory" ("random"
    or "address_fold"), "fifo_depth", "commands" [{"oxid", "port", "weight", "address",
    "length", "cycle"}] and "resets" [{"kind", "cycle"}]. Numbers may be strings such as
    "0x1_0000". A read error applies to every beat that holds the address.
    """
    timing = Timing()
    settings = case.get("timing", {})
    if "axi_latency_cycles" in settings:
        timing.axi_latency_cycles = number(settings["axi_latency_cycles"])
    if "rrdy_delay_mac_cycles" in settings:
        delay = number(settings["rrdy_delay_mac_cycles"])
        timing.rrdy_delay = lambda port, frame_number: delay
    errors = [(number(item["address"]), number(item.get("resp", 2))) for item in settings.get("read_errors", [])]
    if errors:
        def read_response(address):
            for error_address, response in errors:
                if address <= error_address < address + AXI_BEAT_BYTES:
                    return response
            return AXI_OKAY
        timing.read_response = read_response
    memories = {"random": HostMemory, "address_fold": FoldedAddressMemory}
    memory = memories[case.get("memory", "random")]()
    model = TssModel(fifo_depth=number(case.get("fifo_depth", 8)), timing=timing, memory=memory)
    for port, values in case.get("registers", {}).items():
        model.configure(int(port), **{name: number(value) for name, value in values.items()})
    model.reload_credit()
    for item in case["commands"]:
        command = Command(
            oxid=number(item["oxid"]), port=number(item["port"]), weight=number(item["weight"]),
            address=number(item["address"]), length=number(item["length"]),
            reserved_low=number(item.get("reserved_low", 0)), reserved_high=number(item.get("reserved_high", 0)),
        )
        model.submit(command, number(item.get("cycle", 0)))
    for item in case.get("resets", []):
        model.schedule_reset(item["kind"], number(item["cycle"]))
    return model


def report(model, payload=False):
    lines = []
    for port in range(PORTS):
        for record in model.frames[port]:
            desc = record.desc
            lines.append(
                f"frame port={port} oxid={desc.oxid:#06x} seq_id={desc.seq_id} seq_cnt={desc.seq_cnt} "
                f"ro={desc.ro:#07x} length={desc.length} last={desc.last} "
                f"word={desc.pack():#018x} payload_crc={zlib.crc32(record.payload):#010x}"
                + (" aborted" if record.aborted else "") + (" lost" if record.lost else "")
                + (f" payload={record.payload.hex()}" if payload else "")
            )
    for _, completion in model.completions:
        lines.append(
            f"completion oxid={completion.oxid:#06x} port={completion.port} status={completion.status} "
            f"bytes={completion.bytes} seq_id={completion.seq_id} word={completion.pack():#018x}"
        )
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run a Symi-TSS case through the reference model.")
    parser.add_argument("case")
    parser.add_argument("--output", "-o")
    parser.add_argument("--payload", action="store_true", help="print every frame's payload in hex")
    arguments = parser.parse_args(argv)
    model = build_model(load_case(arguments.case))
    model.run()
    text = "\n".join(report(model, arguments.payload)) + "\n"
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
