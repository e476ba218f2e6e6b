# Tests of the Symi-TSS reference model
import bisect
import os
import sys
import unittest
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from formats import (  # noqa: E402
    CONTEXT_LAYOUT, DEFICIT_LIMIT, STATE_IN_VISIT, STATUS_DONE, STATUS_LINK_RESET, STATUS_READ_ERROR,
    STATUS_REFUSED_BAD, STATUS_REFUSED_LIVE, Command, Completion, Context, FieldRangeError,
    FrameDescriptor, axi_beat_locations, context_bank, context_row, naive_context_bank,
    payload_location, ring_packet, ring_response,
)
from registers import PORT_BASES, RESET_VALUES, RegisterFile, RingNode  # noqa: E402
from tss_model import CORE_PERIOD_PS, SYNC_STAGES, Timing, TssModel, build_model, load_case, number, report  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
RETURN_PS = SYNC_STAGES * CORE_PERIOD_PS


def case_path(name):
    return os.path.join(CASES, name)


def run_case(name, until_cycle=None):
    case = load_case(case_path(name))
    model = build_model(case)
    model.run(until_cycle=until_cycle)
    return case, model


def port_settings(case, port):
    settings = dict(RESET_VALUES)
    for name, value in case.get("registers", {}).get(str(port), {}).items():
        settings[name] = number(value)
    return settings


def commands_of(case):
    return [
        Command(number(item["oxid"]), number(item["port"]), number(item["weight"]), number(item["address"]),
                number(item["length"]), number(item.get("reserved_low", 0)), number(item.get("reserved_high", 0)))
        for item in case["commands"]
    ]


def seen_ps(record):
    return None if record.rrdy_ps is None else record.rrdy_ps + RETURN_PS


class ModelChecks(unittest.TestCase):
    """Every frame and completion of a run checked against the descriptors."""

    def check_run(self, case, model, statuses=None):
        statuses = statuses or {}
        commands = commands_of(case)
        completions = {}
        for cycle, completion in model.completions:
            self.assertNotIn(completion.oxid, completions, f"second completion for {completion.oxid:#x}")
            self.assertEqual(Completion.unpack(completion.pack()), completion)
            completions[completion.oxid] = (cycle, completion)

        for command in commands:
            self.assertIn(command.oxid, completions, f"no completion for {command.oxid:#x}")
            cycle, completion = completions[command.oxid]
            expected = statuses.get(command.oxid, command.check() or STATUS_DONE)
            self.assertEqual(completion.status, expected, f"status of {command.oxid:#x}")
            self.assertEqual(completion.port, command.port)
            if completion.status in (STATUS_REFUSED_BAD, STATUS_REFUSED_LIVE):
                self.assertEqual((completion.bytes, completion.seq_id), (0, 0))

        for port in range(2):
            self.check_port(case, model, port, commands, completions)
        model.check_store()

    def check_port(self, case, model, port, commands, completions):
        settings = port_settings(case, port)
        decided = model.decided[port]
        accepted = model.frames[port]
        self.assertEqual([id(record) for record in accepted], [id(record) for record in decided[:len(accepted)]],
                         "frames leave in decision order")
        by_command = {command.oxid: command for command in commands if command.port == port and not command.check()}
        frames = defaultdict(list)
        for record in decided:
            frames[record.desc.oxid].append(record)

        for oxid, records in frames.items():
            command = by_command[oxid]
            ro = 0
            sequence = None
            next_sequence = 1
            count = 0
            for record in records:
                desc = record.desc
                self.assertEqual(FrameDescriptor.unpack(desc.pack()), desc)
                self.assertEqual(desc.ro, ro, f"{oxid:#x}: frame out of place")
                self.assertEqual(desc.length, min(settings["max_frame"], command.length - ro))
                if sequence is None:
                    self.assertEqual(desc.seq_cnt, 0)
                    self.assertEqual(desc.seq_id, next_sequence, f"{oxid:#x}: SEQ_ID out of order")
                    sequence = desc.seq_id
                    next_sequence = (sequence + 1) & 0xFF
                    count = 0
                else:
                    self.assertEqual(desc.seq_id, sequence)
                    self.assertEqual(desc.seq_cnt, count)
                count += 1
                self.assertLessEqual(count, settings["seq_frame_limit"])
                if desc.last:
                    sequence = None
                ro += desc.length
                if record.finished_ps is not None and not record.aborted:
                    self.assertEqual(bytes(record.payload), model.memory.read(command.address + desc.ro, desc.length),
                                     f"{oxid:#x}: payload at RO {desc.ro:#x}")

            cycle, completion = completions[oxid]
            self.assertEqual(completion.bytes, ro, f"{oxid:#x}: bytes decided")
            if completion.status == STATUS_DONE:
                self.assertEqual(ro, command.length)
                self.assertEqual(records[-1].desc.last, 1)
                self.assertEqual(completion.seq_id, records[-1].desc.seq_id)
            returned = [seen_ps(record) for record in records if seen_ps(record) is not None]
            if returned:
                self.assertGreaterEqual(cycle * CORE_PERIOD_PS, max(returned), f"{oxid:#x}: completed before its R_RDYs")

        self.check_credit(port, settings, decided)
        self.check_open_sequences(port, settings, decided)

    def check_credit(self, port, settings, decided):
        returns = sorted(seen_ps(record) for record in decided if seen_ps(record) is not None)
        for index, record in enumerate(decided):
            in_flight = index - bisect.bisect_right(returns, record.decided_cycle * CORE_PERIOD_PS)
            self.assertLess(in_flight, settings["initial_credit"], f"port {port}: frame decided without credit")

    def check_open_sequences(self, port, settings, decided):
        closes = defaultdict(list)
        for record in decided:
            desc = record.desc
            if desc.seq_cnt == 0:
                now = record.decided_cycle * CORE_PERIOD_PS
                still_open = [close for close in closes[desc.oxid] if close is None or close > now]
                self.assertLess(len(still_open), settings["open_limit"], f"{desc.oxid:#x}: open-sequence limit")
            if desc.last:
                closes[desc.oxid].append(seen_ps(record))


class FormatTests(unittest.TestCase):
    def test_command_bits_and_checks(self):
        command = Command(oxid=0xBEEF, port=1, weight=9, address=0xAB_CDEF_0140, length=0x100000)
        word = command.pack()
        self.assertEqual(word & 0xFFFF, 0xBEEF)
        self.assertEqual((word >> 16) & 1, 1)
        self.assertEqual((word >> 17) & 0xF, 9)
        self.assertEqual((word >> 24) & ((1 << 40) - 1), 0xAB_CDEF_0140)
        self.assertEqual((word >> 64) & ((1 << 21) - 1), 0x100000)
        self.assertEqual(word >> 85, 0)
        self.assertEqual(Command.unpack(word), command)
        self.assertEqual(command.xid, 0xBEEF & 0x7FF)
        self.assertEqual(command.check(), 0)
        bad = [
            dict(weight=0), dict(reserved_low=4), dict(reserved_high=1 << 42), dict(address=0x1020),
            dict(length=0), dict(length=0x100001),
        ]
        for change in bad:
            fields = dict(command.__dict__, **change)
            self.assertEqual(Command(**fields).check(), STATUS_REFUSED_BAD, change)
        self.assertEqual(Command.unpack(word | (1 << 127)).check(), STATUS_REFUSED_BAD)

    def test_command_address_range(self):
        top = 1 << 40
        for address, length, status in [
            (top - 64, 64, 0), (top - 0x1040, 0x1040, 0), (top - (1 << 20), 1 << 20, 0),
            (0xFF_FFFF_FFC0, 128, STATUS_REFUSED_BAD), (top - 4096, 4097, STATUS_REFUSED_BAD),
            (top - 64, 1 << 20, STATUS_REFUSED_BAD),
        ]:
            with self.subTest(address=hex(address), length=length):
                self.assertEqual(Command(0x0123, 0, 1, address, length).check(), status)

    def test_completion_and_frame_bits(self):
        word = Completion(oxid=0x1234, port=1, status=3, bytes=0x100000, seq_id=0xA5).pack()
        self.assertEqual(word, 0x1234 | (1 << 16) | (3 << 17) | (0x100000 << 24) | (0xA5 << 45))
        frame = FrameDescriptor(oxid=0xCAFE, seq_id=0x12, seq_cnt=0x34, ro=0xFFFF0, length=2048, last=1)
        self.assertEqual(frame.pack(), 0xCAFE | (0x12 << 16) | (0x34 << 24) | (0xFFFF0 << 32) | (2047 << 52) | (1 << 63))
        self.assertEqual(FrameDescriptor.unpack(frame.pack()), frame)
        self.assertEqual(FrameDescriptor(1, 1, 0, 0, 17, 0).beats, 2)
        with self.assertRaises(FieldRangeError):
            FrameDescriptor(1, 1, 0, 0, 2049, 0).pack()

    def test_context_layout(self):
        positions = {
            "state": (0, 2), "port": (2, 1), "error": (3, 1), "oxid_high": (4, 5), "weight": (9, 4),
            "base": (13, 34), "remaining": (47, 21), "ro": (68, 20), "seq_id": (88, 8), "seq_cnt": (96, 8),
            "open": (104, 2), "deficit": (106, 11), "link": (117, 11),
        }
        for name, (lsb, bits) in positions.items():
            context = Context(**{name: (1 << bits) - 1})
            self.assertEqual(context.pack(), ((1 << bits) - 1) << lsb, name)
            with self.assertRaises(FieldRangeError):
                Context(**{name: 1 << bits}).pack()
        full = Context(3, 1, 1, 31, 15, (1 << 34) - 1, 1 << 20, (1 << 20) - 1, 255, 255, 3, DEFICIT_LIMIT, 2047)
        self.assertEqual(full.pack() >> 127, 1)
        self.assertEqual(Context.unpack(full.pack()), full)
        self.assertEqual(DEFICIT_LIMIT, 2047)
        self.assertEqual(CONTEXT_LAYOUT.width, 128)

    def test_context_banks(self):
        places = {(context_bank(xid), context_row(xid)) for xid in range(2048)}
        self.assertEqual(len(places), 2048)
        for stride in (8, 16, 64):
            xids = [n * stride % 2048 for n in range(32)]
            self.assertEqual(len({naive_context_bank(xid) for xid in xids}), 1)
            banks = [context_bank(xid) for xid in xids]
            self.assertEqual(max(banks.count(bank) for bank in range(8)), 4, f"stride {stride}")

    def test_payload_buffer_map(self):
        places = set()
        for chunk in range(32):
            for word in range(32):
                places.add(payload_location(chunk, 0x7_0000_0000 + word * 16))
            for slot in range(16):
                low, high = axi_beat_locations(chunk, slot)
                self.assertEqual(low, payload_location(chunk, slot * 32))
                self.assertEqual(high, payload_location(chunk, slot * 32 + 16))
        self.assertEqual(len(places), 32 * 32)
        self.assertEqual({bank for bank, _ in places}, {0, 1, 2, 3})
        self.assertEqual(max(row for _, row in places), 255)

    def test_ring_packet(self):
        words = ring_packet(0x2A, 1, 0x13, 0xBEEF)
        self.assertEqual(len(words), 10)
        self.assertEqual(words[0], (1, (0x2A << 10) | (1 << 9) | 0x13))
        self.assertEqual(words[1], (0, 0xBEEF))
        self.assertTrue(all(word == (0, 0) for word in words[2:]))
        self.assertEqual(ring_response(words), (0, 0))
        self.assertEqual(ring_packet(3, 0, 0x01, 0x55)[1], (0, 0))


class RegisterTests(unittest.TestCase):
    def test_reset_values_and_checks(self):
        registers = RegisterFile()
        self.assertEqual(registers.read(0x00), (0x7551, 1))
        for port, base in enumerate(PORT_BASES):
            self.assertEqual([registers.read(base + n)[0] for n in range(5)], [2048, 2048, 3, 256, 8])
            self.assertEqual(registers.write(base + 0, 256), (2048, 3))
            self.assertEqual(registers.write(base + 1, 256), (256, 1))
            self.assertEqual(registers.write(base + 0, 256), (2048, 3))
            self.assertEqual(registers.write(base + 0, 496), (2048, 3))
            self.assertEqual(registers.write(base + 0, 2064), (2048, 3))
            self.assertEqual(registers.write(base + 1, 2048), (2048, 1))
            self.assertEqual(registers.write(base + 0, 520), (2048, 3))
            self.assertEqual(registers.write(base + 0, 1024), (2048, 3))
            self.assertEqual(registers.write(base + 1, 1024), (1024, 1))
            self.assertEqual(registers.write(base + 0, 1024), (1024, 1))
            self.assertEqual(registers.write(base + 0, 512), (1024, 3))
            self.assertEqual(registers.write(base + 1, 2048), (1024, 3))
            self.assertEqual(registers.write(base + 1, 0), (1024, 3))
            self.assertEqual(registers.write(base + 1, 8), (1024, 3))
            self.assertEqual(registers.write(base + 2, 0), (3, 3))
            self.assertEqual(registers.write(base + 2, 4), (3, 3))
            self.assertEqual(registers.write(base + 2, 1), (1, 1))
            self.assertEqual(registers.write(base + 3, 257), (256, 3))
            self.assertEqual(registers.write(base + 3, 1), (1, 1))
            self.assertEqual(registers.write(base + 4, 33), (8, 3))
            self.assertEqual(registers.write(base + 4, 32), (32, 1))
            self.assertEqual(registers.write(base + 5, 1)[1], 3)
            self.assertEqual(registers.write(base + 8, 1)[1], 3)
        self.assertEqual(registers.read(0x1A), (0, 3))
        self.assertEqual(registers.write(0x00, 1), (0x7551, 3))
        registers.reset()
        self.assertEqual(registers.read(0x14), (8, 1))

    def test_host_error_bit(self):
        registers = RegisterFile()
        others = (STATUS_DONE, STATUS_REFUSED_LIVE, STATUS_REFUSED_BAD, STATUS_LINK_RESET)
        self.assertEqual(registers.read(0x01), (0, 1))
        for status in others:
            registers.completion_taken(status)
        self.assertEqual(registers.read(0x01), (0, 1))
        registers.completion_taken(STATUS_READ_ERROR)
        self.assertEqual(registers.read(0x01), (8, 1))
        for status in others:
            registers.completion_taken(status)
        self.assertEqual(registers.read(0x01), (8, 1))

        # status is read-only: a write is refused and answers the value, flag included
        self.assertEqual(registers.write(0x01, 0), (8, 3))
        self.assertEqual(registers.write(0x01, 0xFFFF), (8, 3))
        self.assertEqual(registers.read(0x01), (8, 1))
        registers.reset()
        self.assertEqual(registers.read(0x01), (0, 1))

    def test_ring_node(self):
        registers = RegisterFile()
        in_reset = [False]
        node = RingNode(7, registers, lambda: in_reset[0])
        passing = node.transfer(ring_packet(8, 1, 0x12, 2))
        self.assertEqual(passing, ring_packet(8, 1, 0x12, 2))
        self.assertEqual(registers.ports[0].open_limit, 3)
        self.assertEqual(ring_response(node.transfer(ring_packet(7, 1, 0x12, 2))), (2, 1))
        self.assertEqual(ring_response(node.transfer(ring_packet(7, 0, 0x12))), (2, 1))
        self.assertEqual(ring_response(node.transfer(ring_packet(7, 0, 0x40))), (0, 3))

        # a packet cut by a new header gets no response
        cut = ring_packet(7, 0, 0x00)[:5] + ring_packet(7, 0, 0x00)
        words = node.transfer(cut)
        self.assertEqual(words[:5], cut[:5])
        self.assertEqual(ring_response(words[5:]), (0x7551, 1))

        in_reset[0] = True
        self.assertEqual(ring_response(node.transfer(ring_packet(7, 0, 0x00))), (0, 2))
        in_reset[0] = False

        # ring reset in mid-packet: the open packet is dropped, the registers are kept
        first = ring_packet(7, 0, 0x12)
        for word in first[:4]:
            node.clock(word)
        node.reset()
        tail = [node.clock(word) for word in first[4:] + [(0, 0)]]
        self.assertEqual(tail[-2:], [(0, 0), (0, 0)])
        self.assertEqual(ring_response(node.transfer(ring_packet(7, 0, 0x12))), (2, 1))


class ListTests(ModelChecks):
    def test_list_of_two_by_hand(self):
        case, model = run_case("model_list_of_two_hand.json")
        frames = [(record.desc.oxid, record.desc.seq_id, record.desc.seq_cnt, record.desc.ro, record.desc.length,
                   record.desc.last) for record in model.frames[0]]
        self.assertEqual(frames, [
            (1, 1, 0, 0, 256, 0), (1, 1, 1, 256, 256, 1),
            (2, 1, 0, 0, 256, 0), (2, 1, 1, 256, 256, 1),
            (1, 2, 0, 512, 256, 0), (1, 2, 1, 768, 232, 1),
            (2, 2, 0, 512, 88, 1),
        ])
        self.check_run(case, model)

    def test_worked_example_of_the_specification(self):
        model = TssModel()
        model.configure(0, max_frame=400, quantum_unit=512)
        model.submit(Command(0x77, 0, 2, 0x10_0000, 3000))
        model.run()
        self.assertEqual([record.desc.length for record in model.frames[0]], [400] * 7 + [200])
        self.assertEqual([(seq_id, frames, deficit) for _, _, seq_id, frames, deficit in model.visits],
                         [(1, 2, 14), (2, 3, 3), (3, 3, 4)])

    def test_case_runner_and_folded_memory(self):
        case = load_case(case_path("model_list_of_two_hand.json"))
        case["memory"] = "address_fold"
        model = build_model(case)
        model.run()
        self.check_run(case, model)
        first = model.frames[0][0]
        self.assertEqual(first.payload[:4], bytes([0x10, 0x11, 0x12, 0x13]))
        lines = report(model, payload=True)
        self.assertEqual(len(lines), 9)
        self.assertTrue(lines[0].startswith("frame port=0 oxid=0x0001 seq_id=1 seq_cnt=0 ro=0x00000 length=256 last=0"))
        self.assertIn("payload=10111213", lines[0])
        self.assertTrue(lines[-1].startswith("completion oxid=0x0002 port=0 status=0 bytes=600 seq_id=2"))

    def test_lists_of_one_to_three(self):
        for name in ("one", "two", "three"):
            with self.subTest(list=name):
                case, model = run_case(f"model_list_of_{name}.json")
                self.check_run(case, model)
                self.assertGreaterEqual(len(model.frames[0]), 4)

    def test_refusals(self):
        model = TssModel()
        live = Command(0x0042, 0, 1, 0x1000, 64)
        model.submit(live)
        model.submit(Command(0x8042, 1, 1, 0x2000, 64))
        model.submit(Command(0x8042, 1, 0, 0x2000, 64))
        model.submit(Command(0x0043, 0, 1, 0x2010, 64))
        model.run()
        statuses = [(completion.oxid, completion.status) for _, completion in model.completions]
        self.assertEqual(sorted(statuses), [(0x42, 0), (0x43, STATUS_REFUSED_BAD), (0x8042, STATUS_REFUSED_LIVE),
                                            (0x8042, STATUS_REFUSED_BAD)])
        self.assertEqual(model.registers.ports[1].errors, 2)
        self.assertEqual(model.registers.ports[0].completions, 1)


class ReviewCaseTests(ModelChecks):
    def test_r10_one_mebibyte(self):
        case, model = run_case("model_r10_one_mebibyte.json")
        self.check_run(case, model)
        last = model.frames[1][-1].desc
        self.assertEqual((last.ro, last.length, last.last), (0x100000 - 2048, 2048, 1))
        completion = model.completions[-1][1]
        self.assertEqual((completion.status, completion.bytes), (STATUS_DONE, 1 << 20))

    def test_r5_page_offsets(self):
        case, model = run_case("model_r5_page_offsets.json")
        self.check_run(case, model)
        self.assertEqual(model.completions[0][1].status, STATUS_REFUSED_BAD)
        self.check_reads(case, model)

    def check_reads(self, case, model):
        ranges = {command.xid: (command.address, command.address + command.length) for command in commands_of(case)}
        for request in model.read_log:
            start, end = ranges[request.xid]
            first = request.address
            after = request.address + (request.arlen + 1) * 32
            self.assertEqual(first % 32, 0)
            self.assertLessEqual(request.arlen, 15)
            self.assertEqual(first // 4096, (after - 1) // 4096, f"burst at {first:#x} crosses 4 KB")
            self.assertEqual(first // 512, (after - 1) // 512, f"burst at {first:#x} crosses 512 bytes")
            self.assertLess(first, end)
            self.assertGreater(first + 32, start)
            self.assertLessEqual(after - 32, end - 1, f"burst at {first:#x} reads past the exchange")

    def test_fetch_example_of_the_specification(self):
        model = TssModel()
        model.submit(Command(0x78, 1, 3, 0x1_2345_6F40, 4097))
        model.run()
        fetches = [(request.address, request.arlen) for request in model.read_log]
        expected = [(0x1_2345_6F40, 5)] + [(0x1_2345_7000 + 0x200 * k, 15) for k in range(7)] + [(0x1_2345_7E00, 10)]
        self.assertEqual(fetches, expected)
        self.assertEqual([request.chunk for request in model.read_log][:2], [16, 17])

    def test_reads_taken_in_turn(self):
        # The first port's read waits alone in the AR register, then both walkers wait at every
        # free slot, whatever the slot's cycle.
        for first in (0, 1):
            for spacing in (48, 50):
                timing = Timing(ar_ready=lambda cycle, spacing=spacing: cycle > 2000 and cycle % spacing == 0)
                model = TssModel(timing=timing)
                model.submit(Command(0x10, first, 15, 0x10_0000, 65536))
                model.submit(Command(0x11, 1 - first, 15, 0x30_0000, 65536), cycle=200)
                model.run(until_cycle=3500)
                ports = [request.chunk // 16 for request in model.read_log]
                self.assertGreater(len(ports), 20)
                self.assertEqual(ports, [(first + n) % 2 for n in range(len(ports))])

    def test_r5_read_error(self):
        case, model = run_case("model_r5_read_error.json")
        self.check_run(case, model, {0x600: STATUS_READ_ERROR})
        completion = dict((item.oxid, item) for _, item in model.completions)[0x600]
        self.assertLess(completion.bytes, 0x1100)
        self.check_reads(case, model)
        self.assertFalse(any(chunk.busy for chunk in model.chunks))

    def test_part_used_chunks(self):
        case, model = run_case("model_chunks_part_used.json")
        self.check_run(case, model)
        ends = [record.desc.ro + record.desc.length for port in range(2) for record in model.frames[port] if record.desc.last]
        self.assertGreater(sum(1 for end in ends if end % 512), 200)

    def test_passes_keep_deficit(self):
        case, model = run_case("model_passes_deficit.json")
        self.check_run(case, model)
        self.assertGreater(model.pass_reasons["suspended"], 20)
        self.assertGreater(model.pass_reasons["open_limit"], 20)
        self.assertLessEqual(model.store.max_deficit, DEFICIT_LIMIT)
        for port in range(2):
            for record in model.decided[port]:
                if record.desc.last:
                    self.assertIsNotNone(record.rrdy_ps)

    def test_naive_bank(self):
        case, model = run_case("model_naive_bank.json")
        self.check_run(case, model)
        cycles = model.cycle
        loads = model.store.bank_loads()
        naive = model.store.bank_loads(naive_context_bank)
        self.assertEqual(len(naive), 1)
        self.assertGreater(max(naive.values()) / cycles, 1.0)
        self.assertLess(max(loads.values()) / cycles, 0.5)
        self.assertLess(max(loads.values()), 1.5 * sum(loads.values()) / 8)
        first, count = case["window"]["first_cycle"], case["window"]["cycles"]
        decisions = sum(1 for port in range(2) for cycle in model.decision_cycles[port] if first <= cycle < first + count)
        self.assertGreaterEqual(decisions / count, 1.0)

    def test_one_bank(self):
        case, model = run_case("model_one_bank.json")
        self.check_run(case, model)
        self.assertEqual(set(model.store.bank_loads()), {0})

    def test_read_error_with_frames_in_flight(self):
        case, model = run_case("model_read_error_in_flight.json")
        self.check_run(case, model, {0xA00: STATUS_READ_ERROR, 0xA01: STATUS_READ_ERROR})
        completions = dict((item.oxid, (cycle, item)) for cycle, item in model.completions)
        for port, oxid in ((0, 0xA00), (1, 0xA01)):
            cycle, completion = completions[oxid]
            records = model.decided[port]
            self.assertEqual(completion.bytes, sum(record.desc.length for record in records))
            self.assertEqual(completion.seq_id, records[-1].desc.seq_id)
            waited = max(seen_ps(record) for record in records)
            self.assertGreaterEqual(cycle * CORE_PERIOD_PS, waited)
            self.assertLess(cycle * CORE_PERIOD_PS, waited + 8 * CORE_PERIOD_PS)
        self.assertEqual(model.decided[0][-1].desc.last, 1)
        self.assertEqual(model.decided[1][-1].desc.last, 0)
        self.assertFalse(any(chunk.busy for chunk in model.chunks))


    def test_read_error_and_the_same_oxid_again(self):
        timing = Timing(rrdy_delay=lambda port, number: 200, read_response=lambda address: 2 if address == 0xE_0000_0600 else 0)
        model = TssModel(timing=timing)
        model.configure(1, max_frame=256)
        first = Command(0x4A01, 1, 1, 0xE_0000_0040, 8192)
        model.submit(first)
        model.submit(Command(0x0A01, 1, 1, 0xE_1000_0000, 500), 300)
        while not any(completion.oxid == first.oxid for _, completion in model.completions):
            model.run(until_cycle=model.cycle + 50)
        statuses = [(completion.oxid, completion.status) for _, completion in model.completions]
        self.assertEqual(statuses, [(0x0A01, STATUS_REFUSED_LIVE), (0x4A01, STATUS_READ_ERROR)])
        again = Command(0x0A01, 1, 1, 0xE_2000_0000, 700)
        model.submit(again, model.cycle)
        model.run()
        self.assertEqual(model.completions[-1][1].status, STATUS_DONE)
        frames = [record for record in model.frames[1] if record.desc.oxid == 0x0A01]
        self.assertEqual(sum(record.desc.length for record in frames), 700)
        for record in frames:
            self.assertEqual(bytes(record.payload), model.memory.read(again.address + record.desc.ro, record.desc.length))
        for record in model.frames[1]:
            if record.desc.oxid == first.oxid:
                self.assertEqual(bytes(record.payload), model.memory.read(first.address + record.desc.ro, record.desc.length))

    def run_until_completed(self, model, oxid):
        while not any(completion.oxid == oxid for _, completion in model.completions):
            model.run(until_cycle=model.cycle + 1)
        return model.cycle

    def check_payload(self, model, port, command):
        frames = [record for record in model.frames[port] if record.desc.oxid == command.oxid]
        self.assertEqual(sum(record.desc.length for record in frames), command.length)
        for record in frames:
            self.assertEqual(bytes(record.payload), model.memory.read(command.address + record.desc.ro, record.desc.length),
                             f"{command.oxid:#x}: payload at RO {record.desc.ro:#x}")

    def test_same_oxid_while_the_old_payload_waits(self):
        # Each R_RDY comes back one mac cycle after its descriptor is taken, while the MAC
        # holds the payload, so every frame of the first exchange returns before its beats
        # have been read from the buffer. Its completion must wait for those reads.
        rise = 2000
        timing = Timing(rrdy_from_descriptor=True, rrdy_delay=lambda port, number: 1,
                        data_ready=lambda port, cycle: cycle >= rise)
        model = TssModel(timing=timing)
        first = Command(0x0123, 0, 15, 0x3_0000_0000, 8192)
        model.submit(first)
        done = self.run_until_completed(model, first.oxid)
        again = Command(0x2123, 0, 15, 0x3_1000_0000, 5000)
        model.submit(again, model.cycle)
        model.run()
        statuses = [(completion.oxid, completion.status) for _, completion in model.completions]
        self.assertEqual(statuses, [(first.oxid, STATUS_DONE), (again.oxid, STATUS_DONE)])
        records = [record for record in model.decided[0] if record.desc.oxid == first.oxid]
        self.assertLess(max(record.rrdy_ps for record in records), rise * model.timing.mac_period_ps)
        self.assertGreaterEqual(done, max(record.read_cycle for record in records))
        self.check_payload(model, 0, first)
        self.check_payload(model, 0, again)

    def test_same_oxid_after_a_mac_reset_with_the_payload_held(self):
        # The MAC takes every descriptor and holds the payload. A mac reset loses the frames,
        # frame issue drops their payload, and the exchange ends with status 4.
        held = [True]
        timing = Timing(axi_latency_cycles=40, rrdy_delay=lambda port, number: 2,
                        data_ready=lambda port, cycle: not held[0])
        model = TssModel(timing=timing)
        model.configure(0, initial_credit=32)
        model.reload_credit()
        first = Command(0x0456, 0, 15, 0x4_0000_0000, 65536)
        model.submit(first)
        while len(model.frames[0]) < 2:
            model.run(until_cycle=model.cycle + 1)
        model.run(until_cycle=model.cycle + 1000)
        model.schedule_reset("mac", model.cycle)
        model.run(until_cycle=model.cycle + 80)
        held[0] = False
        self.run_until_completed(model, first.oxid)
        again = Command(0x1456, 0, 15, 0x4_1000_0000, 6000)
        model.submit(again, model.cycle)
        model.run()
        statuses = [(completion.oxid, completion.status) for _, completion in model.completions]
        self.assertEqual(statuses, [(first.oxid, STATUS_LINK_RESET), (again.oxid, STATUS_DONE)])
        self.check_payload(model, 0, again)

    def test_error_release_of_a_reused_oxid_without_a_decision(self):
        # The first exchange of the OX_ID ends normally at RO 4,096. The second one, with the
        # same xid, fails at its first beat and decides nothing, so its release starts at RO 0
        # and the port keeps all 16 chunks for the next exchange.
        second_address = 0x5_1000_0000
        taking = [True]
        timing = Timing(axi_latency_cycles=40, rrdy_delay=lambda port, number: 2,
                        read_response=lambda address: 2 if address == second_address else 0,
                        desc_ready=lambda port, cycle: taking[0])
        model = TssModel(timing=timing)
        first = Command(0x0789, 0, 15, 0x5_0000_0000, 4096)
        model.submit(first)
        self.run_until_completed(model, first.oxid)
        second = Command(0x2789, 0, 15, second_address, 8192)
        model.submit(second, model.cycle)
        self.run_until_completed(model, second.oxid)
        taking[0] = False
        third = Command(0x0790, 0, 15, 0x5_2000_0000, 65536)
        model.submit(third, model.cycle)
        model.run(until_cycle=model.cycle + 4000)
        reads = [request for request in model.read_log if request.xid == third.oxid & 0x7FF]
        self.assertEqual(len(reads), 16)
        taking[0] = True
        model.run()
        statuses = [(completion.oxid, completion.status) for _, completion in model.completions]
        self.assertEqual(statuses, [(first.oxid, STATUS_DONE), (second.oxid, STATUS_READ_ERROR),
                                    (third.oxid, STATUS_DONE)])
        self.check_payload(model, 0, third)


class AddressRangeTests(ModelChecks):
    def test_exchanges_at_the_top_of_the_address_space(self):
        top = 1 << 40
        case = {
            "registers": {"1": {"initial_credit": 16}},
            "timing": {"axi_latency_cycles": 80, "rrdy_delay_mac_cycles": 8},
            "commands": [
                {"oxid": 0x0101, "port": 0, "weight": 3, "address": top - 0x1040, "length": 0x1040},
                {"oxid": 0x0102, "port": 1, "weight": 1, "address": top - 64, "length": 128},
                {"oxid": 0x0A5A, "port": 1, "weight": 15, "address": top - (1 << 20), "length": 1 << 20},
                {"oxid": 0x8A5A, "port": 0, "weight": 1, "address": top - 4096, "length": 4097, "cycle": 400},
                {"oxid": 0x4A5A, "port": 0, "weight": 1, "address": top - 4096, "length": 4096, "cycle": 400},
            ],
        }
        model = build_model(case)
        model.run()
        self.check_run(case, model, {0x4A5A: STATUS_REFUSED_LIVE})
        statuses = {completion.oxid: completion.status for _, completion in model.completions}
        self.assertEqual(statuses[0x8A5A], STATUS_REFUSED_BAD)
        self.assertEqual(statuses[0x0102], STATUS_REFUSED_BAD)
        for xid in (0x101, 0x25A):
            ends = [request.address + (request.arlen + 1) * 32 for request in model.read_log if request.xid == xid]
            self.assertEqual(max(ends), top, f"xid {xid:#x}: last beat at 2^40 - 32")
            self.assertTrue(all(request.address >= top - (1 << 20) for request in model.read_log if request.xid == xid))


class LimitWriteTests(unittest.TestCase):
    """Limit writes in mid-traffic: every exchange must still be staged, sent and completed."""

    def check_frames(self, model, port, commands, lengths):
        by_oxid = {command.oxid: command for command in commands}
        ends = defaultdict(int)
        for record in model.frames[port]:
            desc = record.desc
            command = by_oxid[desc.oxid]
            self.assertEqual(desc.ro, ends[desc.oxid], f"{desc.oxid:#x}: frame out of place")
            self.assertIn(desc.length, set(lengths) | {command.length - desc.ro})
            self.assertLessEqual(desc.length, command.length - desc.ro)
            self.assertEqual(bytes(record.payload), model.memory.read(command.address + desc.ro, desc.length),
                             f"{desc.oxid:#x}: payload at RO {desc.ro:#x}")
            ends[desc.oxid] += desc.length
        for command in commands:
            self.assertEqual(ends[command.oxid], command.length, f"{command.oxid:#x}: bytes sent")
        statuses = {completion.oxid: completion.status for _, completion in model.completions if completion.port == port}
        self.assertEqual(statuses, {command.oxid: STATUS_DONE for command in commands})
        self.assertFalse(any(chunk.busy for chunk in model.chunks))

    def test_max_frame_raised_with_every_chunk_staged(self):
        # One-frame visits of 1,024 bytes are staged in chunks of 64, 512 and 448 bytes until port 1
        # holds 16 chunks, and the first R_RDY is held. Raised to 2,048, no head's frame is staged.
        timing = Timing(axi_latency_cycles=20, rrdy_delay=lambda port, number: 8000 if number == 0 else 2)
        model = TssModel(timing=timing)
        model.configure(1, max_frame=1024, quantum_unit=2048, seq_frame_limit=1, initial_credit=1)
        model.reload_credit()
        commands = [Command(0x0300 + n, 1, 1, 0x30_0000_01C0 + n * 0x10_0000, 65536) for n in range(6)]
        for command in commands:
            model.submit(command)
        model.run(until_cycle=6400)
        self.assertEqual((len(model.decided[1]), model.credit[1]), (1, 0))
        self.assertTrue(all(chunk.valid and chunk.filled for chunk in model.chunks[16:]))
        self.assertEqual(model.write_register(0x21, 2048), (2048, 1))
        model.run()
        self.check_frames(model, 1, commands, [1024, 2048])
        self.assertTrue(all(record.desc.length == 2048 for record in model.decided[1][1:-1]))

    def test_max_frame_raised_over_a_suspended_visit(self):
        # The read of the chunk that holds RO 1,600 comes 4,000 cycles late, so the exchange's first
        # visit passes after 25 frames of 64 bytes with 28 units left. Its next frame is then 2,048
        # bytes, more than 16 x deficit.
        slow = 0x40_0000_01C0 + 1600
        timing = Timing(read_delay=lambda address, length: 4000 if address <= slow < address + length else 0)
        model = TssModel(timing=timing)
        model.configure(0, max_frame=64)
        first = Command(0x0401, 0, 1, 0x40_0000_01C0, 8192)
        other = Command(0x0402, 0, 2, 0x41_0000_0000, 3000)
        model.submit(first)
        model.submit(other)
        while not any(record.desc.oxid == first.oxid and record.desc.ro == 1536 for record in model.frames[0]):
            model.run(until_cycle=model.cycle + 10)
        context = model.store.contexts[first.xid]
        self.assertEqual((context.state, context.ro, context.deficit), (STATE_IN_VISIT, 1600, 28))
        self.assertEqual(model.write_register(0x11, 2048), (2048, 1))
        model.run()
        self.check_frames(model, 0, [first, other], [64, 2048])
        resumed = next(record.desc for record in model.frames[0] if record.desc.oxid == first.oxid and record.desc.ro == 1600)
        self.assertEqual((resumed.seq_id, resumed.seq_cnt, resumed.last), (1, 25, 1))
        self.assertIn(resumed.length, (64, 2048))

    def test_quantum_or_sequence_limit_raised_over_one_chunk_visits(self):
        # Sixteen exchanges each have a one-frame visit staged in one chunk [0, 512) while the first
        # R_RDY is held. After the raise each visit sends its 384-byte frame and passes, and the
        # chunk, holding bytes 384 to 511 of a frame not yet staged, is never freed.
        for name, start in (("quantum_unit", {"quantum_unit": 512}), ("seq_frame_limit", {"seq_frame_limit": 1})):
            with self.subTest(limit=name):
                timing = Timing(axi_latency_cycles=20, rrdy_delay=lambda port, number: 6000 if number == 0 else 2)
                model = TssModel(timing=timing)
                model.configure(0, max_frame=384, initial_credit=1, **start)
                model.reload_credit()
                commands = [Command(0x0600 + n, 0, 1, 0x60_0000_0000 + n * 0x10_0000, 16384) for n in range(20)]
                for command in commands:
                    model.submit(command)
                model.run(until_cycle=3000)
                self.assertEqual(len(model.decided[0]), 1)
                self.assertEqual(sorted(chunk.length for chunk in model.chunks[:16] if chunk.valid), [512] * 16)
                address = PORT_BASES[0] + ("quantum_unit", "max_frame", "open_limit", "seq_frame_limit").index(name)
                self.assertEqual(model.write_register(address, RESET_VALUES[name]), (RESET_VALUES[name], 1))
                model.run()
                self.check_frames(model, 0, commands, [384])

    def test_each_limit_raised_and_lowered_in_mid_traffic(self):
        # More exchanges than a port has chunks, with the three limits of the staging bound raised
        # and lowered while visits run, pass and wait on credit.
        timing = Timing(axi_latency_cycles=60, rrdy_delay=lambda port, number: 40 if number % 7 == 0 else 4)
        model = TssModel(timing=timing)
        for port in range(2):
            model.configure(port, max_frame=512, quantum_unit=512, seq_frame_limit=1, open_limit=1, initial_credit=4)
        model.reload_credit()
        commands = [Command(0x0500 + n, n % 2, 1 + n % 3, 0x50_0000_01C0 + n * 0x10_0000, 6000 + 1000 * (n % 5))
                    for n in range(40)]
        for command in commands:
            model.submit(command)
        writes = [("seq_frame_limit", 256), ("quantum_unit", 2048), ("max_frame", 2048), ("max_frame", 256),
                  ("quantum_unit", 1024), ("seq_frame_limit", 3), ("max_frame", 1008), ("quantum_unit", 2048),
                  ("seq_frame_limit", 200), ("max_frame", 2048)]
        lengths = {512}
        for name, value in writes:
            for port in range(2):
                model.run(until_cycle=model.cycle + 350)
                address = PORT_BASES[port] + ("quantum_unit", "max_frame", "open_limit", "seq_frame_limit").index(name)
                self.assertEqual(model.write_register(address, value), (value, 1))
            if name == "max_frame":
                lengths.add(value)
        model.run()
        for port in range(2):
            self.check_frames(model, port, [command for command in commands if command.port == port], lengths)


class RateTests(unittest.TestCase):
    def test_decision_rate_workload(self):
        case = load_case(case_path("model_decision_rate.json"))
        window = case["window"]
        first, cycles = window["first_cycle"], window["cycles"]
        self.assertGreaterEqual(cycles, 2000)
        model = build_model(case)
        model.run(until_cycle=first + cycles + 10)

        # the walker stages exchanges in list order
        order = []
        for request in model.read_log:
            if request.chunk < 16 and request.xid not in order:
                order.append(request.xid)
        listed = [command.xid for command in commands_of(case) if command.port == 0]
        self.assertEqual(order, listed[:len(order)])
        self.assertGreaterEqual(len(order), 16)

        decisions = sum(1 for port in range(2) for cycle in model.decision_cycles[port] if first <= cycle < first + cycles)
        self.assertGreaterEqual(decisions / cycles, 1.0)


    def test_payload_rate_workload(self):
        case = load_case(case_path("model_payload_rate.json"))
        window = case["window"]
        self.assertGreaterEqual(window["mac_cycles"], 2000)
        model = build_model(case)
        while model.mac_cycle < window["first_mac_cycle"]:
            model.run(until_cycle=model.cycle + 1)
        start = [mac.beats for mac in model.mac]
        while model.mac_cycle < window["first_mac_cycle"] + window["mac_cycles"]:
            model.run(until_cycle=model.cycle + 1)
        rates = [(mac.beats - first) * 16 / window["mac_cycles"] for mac, first in zip(model.mac, start)]
        self.assertGreaterEqual(min(rates), 16.0)


class ResetTests(unittest.TestCase):
    def test_mac_reset_in_mid_traffic(self):
        case, model = run_case("model_reset_mac.json")
        statuses = defaultdict(int)
        for _, completion in model.completions:
            statuses[completion.status] += 1
        commands = commands_of(case)
        self.assertEqual(len(model.completions), len(commands))
        self.assertGreater(statuses[STATUS_LINK_RESET], 0)
        self.assertGreater(statuses[STATUS_DONE], 0)
        self.assertEqual(set(statuses), {STATUS_DONE, STATUS_LINK_RESET})
        for port in range(2):
            credit = port_settings(case, port)["initial_credit"]
            after = [record for record in model.decided[port] if record.decided_cycle > 1500]
            self.assertTrue(after)
            self.assertEqual(model.credit[port], credit)
            self.assertTrue(any(record.lost for record in model.decided[port]))
        model.check_store()

    def test_core_reset_in_mid_traffic(self):
        case, model = run_case("model_reset_core.json")
        commands = commands_of(case)
        first = commands[:8]
        before = [(cycle, completion) for cycle, completion in model.completions if cycle < 1500]
        after = [(cycle, completion) for cycle, completion in model.completions if cycle >= 1500]
        self.assertEqual(len(after), 8)
        self.assertTrue(all(completion.status == STATUS_DONE for _, completion in after))
        self.assertEqual(sorted(completion.oxid for _, completion in after), sorted(command.oxid for command in first))
        self.assertLess(len(before), 8)
        aborted = [record for port in range(2) for record in model.frames[port] if record.aborted]
        self.assertTrue(aborted)
        for record in aborted:
            self.assertEqual(record.beats_seen, record.desc.beats)
        first_after = min(cycle for port in range(2) for cycle in model.decision_cycles[port] if cycle > 1500)
        self.assertGreater(first_after, 1500 + 64 + 256)
        for port in range(2):
            frames = [record for record in model.decided[port] if record.decided_cycle > 1500]
            self.assertTrue(all(record.desc.length <= RESET_VALUES["max_frame"] for record in frames))
            self.assertTrue(any(record.desc.length > port_settings(case, port)["max_frame"] for record in frames)
                            or port == 1)
        self.assertEqual(model.registers.ports[0].initial_credit, RESET_VALUES["initial_credit"])
        model.check_store()

        # the link partner never holds more frames than the larger initial credit
        for port in range(2):
            limit = max(port_settings(case, port)["initial_credit"], RESET_VALUES["initial_credit"])
            returns = sorted(record.rrdy_ps for record in model.frames[port] if record.rrdy_ps is not None)
            for index, record in enumerate(model.frames[port]):
                held = index + 1 - bisect.bisect_right(returns, record.accepted_ps)
                self.assertLessEqual(held, limit, f"port {port}: frame beyond the partner's buffers")

    def reset_run(self, kind):
        model = TssModel()
        model.write_register(0x12, 2)
        model.write_register(0x14, 5)
        model.reload_credit()
        for n in range(4):
            model.submit(Command(0x60 + n, n % 2, 1 + n, 0xA_0000_0000 + n * 0x40000, 30000))
        if kind:
            model.schedule_reset(kind, 900)
        model.run(until_cycle=900)
        in_flight = [mac.in_flight for mac in model.mac]
        model.run(until_cycle=901)
        return model, in_flight

    def test_each_reset_alone(self):
        plain, _ = self.reset_run(None)
        plain.run()
        plain_frames = [[record.desc for record in plain.frames[port]] for port in range(2)]

        # ring: nothing outside the ring node changes
        model, _ = self.reset_run("ring")
        model.run()
        self.assertEqual([[record.desc for record in model.frames[port]] for port in range(2)], plain_frames)
        self.assertEqual(model.read_register(0x12), (2, 1))

        # mac: registers and contexts kept, frames in flight lost, credit reloaded
        model, in_flight = self.reset_run("mac")
        self.assertTrue(any(in_flight))
        self.assertEqual([mac.in_flight for mac in model.mac], [0, 0])
        self.assertEqual(model.enabled, [False, False])
        self.assertEqual(len(model.live), 4)
        model.run()
        self.assertEqual(model.read_register(0x12), (2, 1))
        self.assertEqual(model.credit[0], 5)
        self.assertEqual(len(model.completions), 4)
        self.assertIn(STATUS_LINK_RESET, {completion.status for _, completion in model.completions})

        # core: exchanges discarded without completion, registers reset, MAC in-flight count kept
        model, in_flight = self.reset_run("core")
        self.assertEqual([mac.in_flight for mac in model.mac], in_flight)
        self.assertEqual(len(model.live), 0)
        self.assertEqual(model.read_register(0x12), (0, 2))
        model.run()
        self.assertEqual(model.completions, [])
        self.assertEqual(model.read_register(0x12), (3, 1))
        self.assertEqual(model.credit, [8, 8])

    def test_core_reset_with_a_descriptor_offered(self):
        timing = Timing(desc_ready=lambda port, mac_cycle: not 500 <= mac_cycle < 1200)
        model = TssModel(timing=timing)
        model.configure(0, max_frame=256)
        model.submit(Command(0x71, 0, 1, 0xB_0000_0000, 40000))
        model.schedule_reset("core", 1000)
        model.run()
        reset_ps = 1000 * CORE_PERIOD_PS
        late = [record for record in model.frames[0] if record.accepted_ps > reset_ps]
        self.assertEqual(len(late), 1)
        self.assertTrue(late[0].aborted)
        self.assertEqual(late[0].beats_seen, late[0].desc.beats)
        self.assertEqual(model.completions, [])
        self.assertEqual(model.credit[0], 8)

    def test_core_reset_with_reads_outstanding(self):
        timing = Timing(axi_latency_cycles=500, ar_ready=lambda cycle: not 600 <= cycle < 1100)
        model = TssModel(timing=timing)
        old = [Command(0x90 + n, n % 2, 1, 0xC_0000_0000 + n * 0x100000, 60000) for n in range(4)]
        new = [Command(0x90 + n, n % 2, 3, 0xD_0000_0000 + n * 0x100000, 5000) for n in range(4)]
        for command in old:
            model.submit(command)
        for command in new:
            model.submit(command, 800)
        model.schedule_reset("core", 700)
        model.run(until_cycle=700)
        self.assertIsNotNone(model.ar_pending)
        self.assertTrue(model.axi_bursts)
        model.run(until_cycle=800)
        for port in range(2):
            model.configure(port, max_frame=256)
        model.run()
        self.assertEqual(sorted((completion.oxid, completion.status) for _, completion in model.completions),
                         [(command.oxid, STATUS_DONE) for command in new])
        addresses = {command.oxid: command.address for command in new}
        checked = 0
        for port in range(2):
            for record in model.frames[port]:
                if record.decided_cycle > 700:
                    desc = record.desc
                    self.assertEqual(bytes(record.payload), model.memory.read(addresses[desc.oxid] + desc.ro, desc.length))
                    checked += 1
        self.assertGreater(checked, 8)
        self.assertGreater(max(request.accepted_cycle for request in model.read_log if request.issued_cycle < 700), 1000)

    def test_core_reset_refuses_nothing_after_sweep(self):
        model = TssModel()
        model.schedule_reset("core", 10)
        command = Command(0x31, 0, 1, 0x4000, 100)
        model.submit(command, 10)
        model.run()
        cycle, completion = model.completions[0]
        self.assertEqual(completion.status, STATUS_DONE)
        self.assertGreater(model.decided[0][0].decided_cycle, 10 + 64 + 256)

    def test_axi_reset_ends_outstanding_reads(self):
        model = TssModel()
        model.submit(Command(0x51, 0, 1, 0x8_0000_0000, 6000))
        model.submit(Command(0x52, 1, 1, 0x8_0010_0000, 6000))
        model.submit(Command(0x53, 1, 1, 0x8_0020_0000, 100), 400)
        model.schedule_reset("axi", 60)
        model.run()
        statuses = {completion.oxid: completion.status for _, completion in model.completions}
        self.assertEqual(statuses, {0x51: STATUS_READ_ERROR, 0x52: STATUS_READ_ERROR, 0x53: STATUS_DONE})
        self.assertEqual([record.desc.oxid for record in model.frames[1]], [0x53])
        self.assertFalse(any(chunk.busy for chunk in model.chunks))

    def host_error(self, model):
        value, status = model.read_register(0x01)
        self.assertEqual(status, 1)
        return value >> 3 & 1

    def test_host_error_over_resets(self):
        held = [False]
        timing = Timing(read_response=lambda address: 2 if address == 0xE_0000_0600 else 0,
                        cpl_ready=lambda cycle: not held[0])
        model = TssModel(timing=timing)

        # refusals and link resets leave it clear
        model.submit(Command(0x0C01, 0, 1, 0xC_0000_0000, 30000))
        model.submit(Command(0x0C01, 0, 1, 0xC_1000_0000, 100), 50)
        model.submit(Command(0x0C02, 1, 0, 0xC_2000_0000, 100), 50)
        model.schedule_reset("mac", 900)
        model.run()
        self.assertEqual({completion.status for _, completion in model.completions},
                         {STATUS_REFUSED_LIVE, STATUS_REFUSED_BAD, STATUS_LINK_RESET})
        self.assertEqual(self.host_error(model), 0)

        # a host read error held at the port sets it only when taken
        held[0] = True
        model.submit(Command(0x0C03, 0, 1, 0xE_0000_0000, 4096), model.cycle)
        while not model.completion_queue:
            model.run(until_cycle=model.cycle + 50)
        model.run(until_cycle=model.cycle + 100)
        self.assertEqual(self.host_error(model), 0)
        held[0] = False
        model.run()
        self.assertEqual(model.completions[-1][1].status, STATUS_READ_ERROR)
        self.assertEqual(self.host_error(model), 1)

        # later completions and a mac, ring or AXI reset in mid-traffic keep it
        for n, kind in enumerate(("mac", "ring", "axi")):
            model.submit(Command(0x0C10 + n, n % 2, 1, 0xD_0000_0000 + n * 0x100000, 20000), model.cycle)
            model.schedule_reset(kind, model.cycle + 300)
            model.run(until_cycle=model.cycle + 302)
            self.assertEqual(self.host_error(model), 1, kind)
            model.run()
            self.assertEqual(self.host_error(model), 1, kind)

        # the core reset clears it
        model.submit(Command(0x0C20, 0, 1, 0xD_1000_0000, 20000), model.cycle)
        model.schedule_reset("core", model.cycle + 300)
        model.run()
        self.assertEqual(self.host_error(model), 0)

        # an AXI reset with reads outstanding sets it through its status 3 completions
        first = len(model.completions)
        model.submit(Command(0x0C21, 0, 1, 0x8_0000_0000, 6000), model.cycle)
        model.submit(Command(0x0C22, 1, 1, 0x8_0010_0000, 6000), model.cycle)
        model.schedule_reset("axi", model.cycle + 60)
        model.run()
        self.assertEqual({completion.status for _, completion in model.completions[first:]}, {STATUS_READ_ERROR})
        self.assertEqual(self.host_error(model), 1)

    def test_ring_reset_keeps_registers(self):
        model = TssModel()
        model.write_register(0x12, 1)
        model.schedule_reset("ring", 5)
        model.run(until_cycle=20)
        self.assertEqual(model.read_register(0x12), (1, 1))
        model.schedule_reset("core", 30)
        model.run(until_cycle=40)
        self.assertEqual(model.read_register(0x12), (0, 2))
        model.run(until_cycle=200)
        self.assertEqual(model.read_register(0x12), (3, 1))
        self.assertEqual(model.read_register(0x01)[0] & 1, 0)
        model.run(until_cycle=500)
        self.assertEqual(model.read_register(0x01), (7, 1))


if __name__ == "__main__":
    unittest.main()
