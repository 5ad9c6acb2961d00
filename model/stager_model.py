#!/usr/bin/env python3
"""Reference model of the operand stager at its ports and registers."""

import argparse
import sys
from collections import deque
from dataclasses import dataclass

SLICES = 8
BANKS = 4
ROWS = 256
CREDITS = 32
TAGS = 32
QUEUE = 8
MAX_COUNT = 1024
HALF = 16
MASK64 = (1 << 64) - 1

# pipeline, in edges
WRITE_AFTER_PORT = 3
POP_AFTER_WRITE = 2
COUNT_AFTER_POP = 1
READ_AFTER_ISSUE = 3
OUTPUT_AFTER_ISSUE = 5
TRANSPOSED_AFTER_LOAD = 6
RELEASE_AFTER_ISSUE = 1
HALF_DELAY = 4
DESCRIPTOR_DELAY = 2
READY_LAG = 2

# status bits and register ring statuses
BEAT_ERROR = 1
OVERFLOW = 2
BAD_DESCRIPTOR = 4
OVER_COUNT = 8
DONE = 0
CORE_IN_RESET = 1
NO_REGISTER = 3


@dataclass
class Header:
    tag: int
    generation: int
    buffer: int
    row: int
    bank: int
    peer: int = 0

    def encode(self):
        return (self.peer | self.tag << 4 | self.generation << 9 | self.buffer << 10
                | self.row << 11 | self.bank << 19)

    @staticmethod
    def decode(value):
        return Header(tag=value >> 4 & 31, generation=value >> 9 & 1, buffer=value >> 10 & 1,
                      row=value >> 11 & 255, bank=value >> 19 & 3, peer=value & 15)


@dataclass
class Descriptor:
    tag: int
    generation: int
    buffer: int
    base_row: int
    rows: int
    transposed: bool = False
    release: bool = False
    passes: int = 1

    def encode(self):
        return (self.tag | self.generation << 5 | self.buffer << 6 | self.base_row << 7
                | (self.rows - 1) << 15 | int(self.transposed) << 23 | int(self.release) << 24
                | (self.passes - 1) << 25)

    @staticmethod
    def decode(value):
        return Descriptor(tag=value & 31, generation=value >> 5 & 1, buffer=value >> 6 & 1,
                          base_row=value >> 7 & 255, rows=(value >> 15 & 255) + 1,
                          transposed=bool(value >> 23 & 1), release=bool(value >> 24 & 1),
                          passes=(value >> 25 & 3) + 1)

    @property
    def slot(self):
        return (self.tag, self.generation)


@dataclass
class Row:
    """One output row on array_data, with what it was made from."""
    edge: int
    data: int
    tag: int
    generation: int
    buffer: int
    row: int
    lane: int = -1


@dataclass
class Outputs:
    credit_return: bool = False
    credit_release: bool = False
    credit_release_tag: int = 0
    desc_ready: bool = False
    array_valid: bool = False
    array_data: int = 0


@dataclass
class Beat:
    header: Header
    data: int
    port_edge: int
    written: bool = False


@dataclass
class Issue:
    descriptor: Descriptor
    row: int = 0
    window: int = 0
    loaded: int = 0


class Stager:
    def __init__(self, transpose_depth=16):
        assert transpose_depth in (8, 16)
        self.depth = transpose_depth
        self.sram = [[[0] * BANKS for _ in range(ROWS)] for _ in range(2)]
        self.edge = 0
        self.control = 1
        self.scratch = 0
        self.reset_flag = True
        self.clear_core()

    # reset

    def clear_core(self):
        self.status = 0
        self.error_info = 0
        self.issued_rows = 0
        self.control = 1
        self.beats = deque()
        self.pops = deque()
        self.counting = deque()
        self.credit_balance = 0
        self.pending_credits = CREDITS
        self.credit_stage = False
        self.count = {}
        self.resident = set()
        self.age = []
        self.entries = [[] for _ in range(TAGS)]
        self.queue = deque()
        self.descriptor_pipe = deque()
        self.desc_ready = False
        self.ready_path = deque([False] * READY_LAG)
        self.issue = None
        self.reads = {}
        self.outputs = {}
        self.reports = deque()
        self.report_due = {}
        self.waiting_history = deque([0] * HALF_DELAY)
        self.slot_count = 0
        self.write_slot = False
        self.drained_at = -1
        self.released = []
        self.credits_returned = 0
        self.rows_out = []

    def core_reset(self, cycles=4):
        """The core domain spends some edges in reset; SRAM contents are kept."""
        self.edge += cycles
        self.clear_core()
        self.reset_flag = True

    # ring ingress

    def take_beat(self, header, data):
        # a beat has a credit only if credit_return has driven more credits than beats came
        if self.credit_balance == 0:
            self.status |= OVERFLOW
            return
        self.credit_balance -= 1
        self.beats.append(Beat(header, data, self.edge))

    def write_beats(self):
        read_buffer = self.reads.pop(self.edge, None)
        free_banks = set(range(BANKS))
        for beat in self.beats:
            header = beat.header
            if beat.written or beat.port_edge + WRITE_AFTER_PORT > self.edge:
                continue
            if header.buffer == read_buffer or header.bank not in free_banks:
                continue
            free_banks.discard(header.bank)
            self.sram[header.buffer][header.row][header.bank] = beat.data
            beat.written = True

        # commits in arrival order
        while self.beats and self.beats[0].written:
            beat = self.beats.popleft()
            self.pops.append((self.edge + POP_AFTER_WRITE, beat.header))

    def waiting(self):
        return sum(1 for beat in self.beats
                   if not beat.written and beat.port_edge + WRITE_AFTER_PORT - 1 <= self.edge)

    # credit return and counts

    def complete(self, slot, count):
        tag = slot[0]
        return any(d.slot == slot and count == 4 * d.rows for d in self.entries[tag])

    def count_beat(self, header):
        slot = (header.tag, header.generation)
        count = self.count.get(slot, 0)
        if slot in self.resident or self.complete(slot, count) or count == MAX_COUNT:
            if not self.status & BEAT_ERROR:
                self.error_info = header.peer << 6 | header.generation << 5 | header.tag
            self.status |= BEAT_ERROR
            return
        if count == 0:
            self.age.append(slot)
        self.count[slot] = count + 1

    def return_credits(self):
        credit_out = self.credit_stage
        self.credit_stage = self.pending_credits > 0
        if self.credit_stage:
            self.pending_credits -= 1
        while self.pops and self.pops[0][0] == self.edge:
            self.pending_credits += 1
            self.counting.append((self.edge + COUNT_AFTER_POP, self.pops.popleft()[1]))
        return credit_out

    # descriptors

    def take_descriptor(self, descriptor):
        if descriptor.transposed and (descriptor.base_row % 16 or descriptor.rows % 16):
            self.status |= BAD_DESCRIPTOR
            return
        self.descriptor_pipe.append((self.edge + DESCRIPTOR_DELAY, descriptor))

    def move_descriptor(self):
        blocked_tags = set()
        for index, descriptor in enumerate(self.queue):
            entry = self.entries[descriptor.tag]
            if descriptor.tag not in blocked_tags and len(entry) < 2:
                entry.append(descriptor)
                del self.queue[index]
                return
            blocked_tags.add(descriptor.tag)

    # sequencer

    def ready(self, tag):
        entry = self.entries[tag]
        return bool(entry) and self.count.get(entry[0].slot, 0) == 4 * entry[0].rows

    def drop_over_count(self):
        for entry in self.entries:
            while entry and self.count.get(entry[0].slot, 0) > 4 * entry[0].rows:
                self.status |= OVER_COUNT
                entry.pop(0)

    def pick(self):
        if not self.control & 1:
            return None
        ready = [tag for tag in range(TAGS) if self.ready(tag)]
        if not ready:
            return None
        oldest = min(ready, key=lambda tag: self.age.index(self.entries[tag][0].slot))
        return Issue(self.entries[oldest][0])

    def blocked(self, descriptor):
        if self.write_slot:
            return True
        return not descriptor.transposed and self.edge + OUTPUT_AFTER_ISSUE <= self.drained_at

    def issue_row(self):
        """Register one row at this edge; True when the descriptor has issued its last row."""
        issue = self.issue
        descriptor = issue.descriptor
        rows = descriptor.rows
        windows = 16 // self.depth if descriptor.transposed else 1
        position = issue.row % rows
        row = (descriptor.base_row + position) % ROWS
        self.issued_rows = (self.issued_rows + 1) % 65536
        self.reads[self.edge + READ_AFTER_ISSUE] = descriptor.buffer

        if not descriptor.transposed:
            data = self.row_data(descriptor.buffer, row)
            self.emit(Row(self.edge + OUTPUT_AFTER_ISSUE, data, descriptor.tag, descriptor.generation,
                          descriptor.buffer, row))
            issue.row += 1
            return issue.row == rows * descriptor.passes

        # a transposed block is read once a pass, and each pass drains its depth lanes on consecutive edges
        issue.loaded += 1
        if issue.loaded == 16:
            issue.loaded = 0
            block_base = descriptor.base_row + (position - 15)
            for j in range(self.depth):
                lane = issue.window * self.depth + j
                edge = self.edge + TRANSPOSED_AFTER_LOAD + j
                data = self.transposed_data(descriptor.buffer, block_base, lane)
                self.emit(Row(edge, data, descriptor.tag, descriptor.generation, descriptor.buffer,
                              block_base % ROWS, lane))
                self.drained_at = max(self.drained_at, edge)
            issue.window += 1
            if issue.window < windows:
                issue.row -= 15
                return False
            issue.window = 0
        issue.row += 1
        return issue.row == rows * descriptor.passes

    def finish(self, descriptor):
        slot = descriptor.slot
        if descriptor.release:
            self.count[slot] = 0
            self.resident.discard(slot)
            if slot in self.age:
                self.age.remove(slot)
            self.report_due.setdefault(self.edge + RELEASE_AFTER_ISSUE, []).append(slot)
        else:
            self.resident.add(slot)
        self.entries[descriptor.tag].pop(0)

    def sequence(self):
        self.drop_over_count()
        if self.issue is None:
            self.issue = self.pick()
        if self.issue is None or self.blocked(self.issue.descriptor):
            return
        if self.issue_row():
            self.finish(self.issue.descriptor)
            self.drop_over_count()
            self.issue = self.pick()

    # data

    def row_data(self, buffer, row):
        value = 0
        for slice_index in range(SLICES):
            for bank in range(BANKS):
                word = self.sram[buffer][row][bank] >> 64 * slice_index & MASK64
                value |= word << (256 * slice_index + 64 * bank)
        return value

    def transposed_data(self, buffer, block_base, lane):
        value = 0
        for i in range(16):
            row = self.row_data(buffer, (block_base + i) % ROWS)
            for slice_index in range(SLICES):
                element = row >> (256 * slice_index + 16 * lane) & 0xFFFF
                value |= element << (256 * slice_index + 16 * i)
        return value

    def emit(self, row):
        if row.edge in self.outputs:
            raise AssertionError(f"two rows meet at output_stage at edge {row.edge}")
        self.outputs[row.edge] = row

    # one clock edge

    def step(self, header=None, data=0, descriptor=None):
        """One rising edge of clk, with the ring beat and descriptor sampled at it.

        header and descriptor are objects or their encoded integers, or None. The
        returned outputs are the registered values that follow the edge.
        """
        self.edge += 1
        if isinstance(header, int):
            header = Header.decode(header)
        if isinstance(descriptor, int):
            descriptor = Descriptor.decode(descriptor)

        # inputs sampled at this edge
        if header is not None:
            self.take_beat(header, data)
        if descriptor is not None and self.desc_ready:
            self.take_descriptor(descriptor)

        # data path and counts
        self.write_beats()
        while self.counting and self.counting[0][0] == self.edge:
            self.count_beat(self.counting.popleft()[1])
        credit = self.return_credits()

        # the slot counter waits at the write slot until skid_half is seen
        seen_half = self.waiting_history[0] >= HALF
        self.write_slot = seen_half and self.slot_count == 3
        if seen_half or self.slot_count != 3:
            self.slot_count = (self.slot_count + 1) % 4

        # sequencer, then the descriptor queue sees the places freed at this edge
        self.sequence()
        self.move_descriptor()
        while self.descriptor_pipe and self.descriptor_pipe[0][0] <= self.edge:
            if len(self.queue) == QUEUE:
                raise AssertionError(f"descriptor lost at a full queue at edge {self.edge}")
            self.queue.append(self.descriptor_pipe.popleft()[1])

        # desc_ready reaches the west edge late, so it keeps room for what is taken meanwhile
        free = QUEUE - len(self.queue) - len(self.descriptor_pipe)
        self.ready_path.append(free >= 1 + READY_LAG)
        self.desc_ready = self.ready_path.popleft()

        self.waiting_history.popleft()
        self.waiting_history.append(self.waiting())

        # registered outputs
        outputs = Outputs(credit_return=credit, desc_ready=self.desc_ready)
        if credit:
            self.credits_returned += 1
            self.credit_balance += 1
        for slot in self.report_due.pop(self.edge, []):
            self.reports.append(slot)
        if self.reports:
            tag, generation = self.reports.popleft()
            outputs.credit_release = True
            outputs.credit_release_tag = generation << 5 | tag
            self.released.append((self.edge, tag, generation))
        row = self.outputs.pop(self.edge, None)
        if row is not None:
            outputs.array_valid = True
            outputs.array_data = row.data
            self.rows_out.append(row)
        return outputs

    def idle(self, cycles):
        for _ in range(cycles):
            self.step()

    # register ring

    def register_access(self, write, address, data=0):
        """A request for this node; returns (status, read data)."""
        if address >= 0x80:
            if address == 0x80 and not write:
                return DONE, int(self.reset_flag)
            if address == 0x81:
                if write:
                    self.scratch = data & 0xFFFF
                    return DONE, 0
                return DONE, self.scratch
            return NO_REGISTER, 0
        if address > 0x03:
            return NO_REGISTER, 0
        if self.reset_flag:
            return CORE_IN_RESET, 0
        if address == 0x00:
            if write:
                self.control = data & 1
                return DONE, 0
            return DONE, self.control
        if address == 0x01:
            if write:
                self.status &= ~data & 0xF
                return DONE, 0
            return DONE, self.status
        if write:
            return NO_REGISTER, 0
        if address == 0x02:
            return DONE, self.error_info
        return DONE, self.issued_rows

    def acknowledge_reset(self):
        """The node's reset acknowledge has reached the core."""
        self.reset_flag = False

    def ring_packet(self, command, data):
        """A request or response arriving on cfg_in; returns the packet sent on cfg_out."""
        response = command >> 15 & 1
        hops = command >> 10 & 15
        if response:
            return command, data
        if hops:
            return command - (1 << 10), data
        write = command >> 14 & 1
        address = command & 0xFF
        status, value = self.register_access(write, address, data)
        return 1 << 15 | write << 14 | status << 8 | address, value


# scenarios

# a credit driven at edge e reaches the partner at e + 1, and the beat it allows reaches the port at e + 3
PARTNER_LATENCY = 3


def beat_data(tag, generation, row, bank):
    """A recognisable 512-bit beat: every 16-bit element names its origin."""
    value = 0
    for slice_index in range(SLICES):
        for element in range(4):
            code = (tag << 11 | generation << 10 | (row & 63) << 4 | bank << 2 | element) ^ slice_index << 13
            value |= (code & 0xFFFF) << (64 * slice_index + 16 * element)
    return value


def chunk_beats(tag, generation, buffer, base_row, rows):
    for i in range(rows):
        row = (base_row + i) % ROWS
        for bank in range(BANKS):
            yield Header(tag, generation, buffer, row, bank), beat_data(tag, generation, row, bank)


class Bench:
    """Drives a Stager with a link partner that spends credits and an engine that honours desc_ready."""

    def __init__(self, stager):
        self.stager = stager
        self.credits = 0
        self.credit_wire = deque([0] * PARTNER_LATENCY)
        self.beats = deque()
        self.descriptors = deque()

    def send(self, tag, generation, buffer, base_row, rows):
        self.beats.extend(chunk_beats(tag, generation, buffer, base_row, rows))

    def read(self, descriptor):
        self.descriptors.append(descriptor)

    def run(self, cycles):
        for _ in range(cycles):
            self.credits += self.credit_wire.popleft()
            header = None
            data = 0
            if self.beats and self.credits > 0:
                header, data = self.beats.popleft()
                self.credits -= 1
            descriptor = None
            if self.descriptors and self.stager.desc_ready:
                descriptor = self.descriptors.popleft()
            outputs = self.stager.step(header, data, descriptor)
            self.credit_wire.append(int(outputs.credit_return))
        return self.stager


def scenario_reuse():
    bench = Bench(Stager())
    bench.run(40)
    bench.send(3, 0, 0, 0, 2)
    bench.read(Descriptor(3, 0, 0, 0, 2, passes=2))
    bench.read(Descriptor(3, 0, 0, 0, 2, release=True))
    return bench.run(60)


def scenario_arrival_order():
    bench = Bench(Stager())
    bench.run(40)
    bench.read(Descriptor(1, 0, 0, 0, 1, release=True))
    bench.read(Descriptor(2, 0, 0, 8, 1, release=True))
    bench.send(2, 0, 0, 8, 1)
    bench.send(1, 0, 0, 0, 1)
    return bench.run(60)


def scenario_generations():
    bench = Bench(Stager())
    bench.run(40)
    bench.send(5, 0, 0, 0, 1)
    bench.read(Descriptor(5, 0, 0, 0, 1))
    bench.read(Descriptor(5, 1, 0, 4, 1, release=True))
    bench.read(Descriptor(5, 0, 0, 0, 1, release=True))
    bench.send(5, 1, 0, 4, 1)
    return bench.run(80)


def scenario_transposed():
    bench = Bench(Stager())
    bench.run(40)
    bench.send(7, 0, 1, 0, 16)
    bench.send(8, 0, 1, 16, 1)
    bench.read(Descriptor(7, 0, 1, 0, 16, transposed=True, release=True))
    bench.read(Descriptor(8, 0, 1, 16, 1, release=True))
    return bench.run(160)


SCENARIOS = {
    "reuse": scenario_reuse,
    "arrival-order": scenario_arrival_order,
    "generations": scenario_generations,
    "transposed": scenario_transposed,
}


def print_rows(stager):
    for row in stager.rows_out:
        lane = f" lane {row.lane:2d}" if row.lane >= 0 else ""
        print(f"edge {row.edge:4d} tag {row.tag:2d} gen {row.generation} buffer {row.buffer}"
              f" row {row.row:3d}{lane} data {row.data & 0xFFFFFFFFFFFFFFFF:016x}")
    for edge, tag, generation in stager.released:
        print(f"edge {edge:4d} release tag {tag:2d} gen {generation}")
    print(f"status 0x{stager.status:x}")


# self-checks

def check(condition, message):
    if not condition:
        raise AssertionError(message)


def test_latency():
    stager = Stager()
    stager.idle(40)
    stager.step(descriptor=Descriptor(0, 0, 0, 0, 1, release=True))
    stager.idle(4)
    last = None
    for header, data in chunk_beats(0, 0, 0, 0, 1):
        stager.step(header, data)
        last = stager.edge
    stager.idle(20)
    latency = stager.rows_out[0].edge - last
    expected = 11
    check(latency == expected, f"first row {latency} edges after the last beat, expected {expected}")


def test_initial_credits():
    stager = Stager()
    stager.core_reset()
    returned = [stager.step().credit_return for _ in range(40)]
    check(sum(returned) == CREDITS, f"{sum(returned)} initial credits, expected 32")
    check(returned.index(True) == 1, "first initial credit expected on the first edge after the core domain leaves reset")


def test_arrival_order():
    stager = scenario_arrival_order()
    tags = [row.tag for row in stager.rows_out]
    check(tags == [2, 1], f"issue order {tags}, expected [2, 1] by arrival")
    check([r[1:] for r in stager.released] == [(2, 0), (1, 0)], "release reports in issue order")


def test_reuse():
    stager = scenario_reuse()
    rows = [row.row for row in stager.rows_out]
    check(rows == [0, 1, 0, 1, 0, 1], f"rows {rows}, expected two passes then one read")
    edges = [row.edge for row in stager.rows_out]
    check(edges == list(range(edges[0], edges[0] + 6)), "a re-read chunk follows with no empty cycle")
    check(len(stager.released) == 1 and stager.released[0][1:] == (3, 0), "one release report for tag 3")
    check(stager.released[0][0] == edges[-1] - OUTPUT_AFTER_ISSUE + RELEASE_AFTER_ISSUE,
          "release reported one edge after the last read")


def test_generations_and_beat_error():
    stager = scenario_generations()
    order = [(row.tag, row.generation) for row in stager.rows_out]
    check(order == [(5, 0), (5, 1), (5, 0)], f"order {order}")
    check(stager.status == 0, f"status 0x{stager.status:x}, expected 0")

    # a beat for the resident generation is written, not counted
    bench = Bench(Stager())
    stager = bench.stager
    bench.run(40)
    bench.send(9, 1, 0, 0, 1)
    bench.read(Descriptor(9, 1, 0, 0, 1))
    bench.run(40)
    header = Header(9, 1, 0, 0, 2, peer=6)
    bench.beats.append((header, 0))
    bench.run(20)
    check(stager.status == BEAT_ERROR, f"status 0x{stager.status:x}, expected beat_error")
    check(stager.error_info == (6 << 6 | 1 << 5 | 9), f"ERROR_INFO 0x{stager.error_info:x}")
    check(stager.register_access(0, 0x02) == (CORE_IN_RESET, 0), "core registers answer 1 until acknowledged")
    stager.acknowledge_reset()
    check(stager.register_access(0, 0x01) == (DONE, BEAT_ERROR), "STATUS reads beat_error")
    stager.register_access(1, 0x01, BEAT_ERROR)
    check(stager.register_access(0, 0x01) == (DONE, 0), "STATUS is write 1 to clear")


def test_overflow():
    bench = Bench(Stager())
    bench.run(40)
    check(bench.credits == CREDITS and bench.stager.credit_balance == CREDITS, "32 credits after reset")

    # the partner's count is cleared by the core reset, so a beat right after it has no credit
    stager = bench.stager
    stager.core_reset()
    stager.step(Header(4, 0, 1, 9, 0), 1)
    check(stager.status == OVERFLOW, "a beat without a credit sets overflow")
    stager.idle(20)
    check(stager.sram[1][9][0] == 0, "and is not written")


def test_bad_descriptor_and_over_count():
    bench = Bench(Stager())
    bench.run(40)
    bench.read(Descriptor(2, 0, 0, 8, 16, transposed=True))
    bench.run(10)
    check(bench.stager.status == BAD_DESCRIPTOR, "transposed descriptor off a 16-row block is dropped")

    bench = Bench(Stager())
    bench.run(40)
    bench.send(6, 0, 0, 0, 2)
    bench.run(40)
    bench.read(Descriptor(6, 0, 0, 0, 1, release=True))
    bench.run(20)
    check(bench.stager.status == OVER_COUNT and not bench.stager.rows_out,
          "a head finding 8 beats for a 1-row chunk is dropped")


def test_transposed():
    stager = scenario_transposed()
    transposed = [row for row in stager.rows_out if row.lane >= 0]
    check([row.lane for row in transposed] == list(range(16)), "lanes 0 to 15 in order")
    lane = 5
    element = 9
    expected = stager.row_data(1, element) >> 16 * lane & 0xFFFF
    check(transposed[lane].data >> 16 * element & 0xFFFF == expected,
          "element i of lane l is lane l of row i")
    direct = [row for row in stager.rows_out if row.lane < 0]
    check(direct and direct[0].edge > transposed[-1].edge, "the direct row waits until the array has drained")

    bench = Bench(Stager(transpose_depth=8))
    bench.run(40)
    bench.send(7, 0, 1, 0, 16)
    bench.read(Descriptor(7, 0, 1, 0, 16, transposed=True, release=True))
    stager = bench.run(200)
    edges = [row.edge for row in stager.rows_out]
    check([row.lane for row in stager.rows_out] == list(range(16)), "depth 8 gives the same lanes")
    check(edges == [edges[0] + j + 8 * (j // 8) for j in range(16)],
          "each pass of eight rows on consecutive edges, eight empty edges between the passes")
    check(stager.issued_rows == 32, "each block read twice")


def test_descriptor_queue():
    bench = Bench(Stager())
    bench.run(40)
    bench.send(1, 0, 0, 8, 1)
    for _ in range(8):
        bench.read(Descriptor(0, 0, 0, 0, 1))
    bench.read(Descriptor(0, 0, 0, 0, 1, release=True))
    bench.read(Descriptor(1, 0, 0, 8, 1, release=True))
    stager = bench.run(60)
    check([row.tag for row in stager.rows_out] == [1], "tag 1 passes the nine waiting for tag 0")
    check(len(stager.queue) == 7 and len(stager.entries[0]) == 2, "the rest wait")

    bench.send(0, 0, 0, 0, 1)
    stager = bench.run(60)
    edges = [row.edge for row in stager.rows_out if row.tag == 0]
    check(len(edges) == 9 and edges[-1] - edges[0] == 8, "nine reads of a one-row chunk with no empty cycle")


def test_registers():
    stager = Stager()
    check(stager.register_access(0, 0x80) == (DONE, 1), "NODE_STATUS shows the reset flag")
    stager.acknowledge_reset()
    check(stager.register_access(0, 0x80) == (DONE, 0), "flag cleared by the acknowledge")
    check(stager.register_access(0, 0x00) == (DONE, 1), "CONTROL resets to issue_enable")
    check(stager.register_access(1, 0x02, 5) == (NO_REGISTER, 0), "ERROR_INFO is read only")
    check(stager.register_access(0, 0x40) == (NO_REGISTER, 0), "unknown address")
    command, data = stager.ring_packet(2 << 10 | 0x81, 0)
    check(command == 1 << 10 | 0x81, "a request with hops left is passed on with one hop less")
    stager.ring_packet(1 << 14 | 0x81, 0xBEEF)
    command, data = stager.ring_packet(0x81, 0)
    check(command == 1 << 15 | 0x81 and data == 0xBEEF, "SCRATCH reads back")


TESTS = [test_latency, test_initial_credits, test_arrival_order, test_reuse,
         test_generations_and_beat_error, test_overflow, test_bad_descriptor_and_over_count,
         test_transposed, test_descriptor_queue, test_registers]


def self_test():
    failed = 0
    for test in TESTS:
        try:
            test()
            print(f"pass {test.__name__}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL {test.__name__}: {error}")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--scenario", choices=sorted(SCENARIOS))
    args = parser.parse_args()
    if args.self_test:
        sys.exit(1 if self_test() else 0)
    if args.scenario:
        print_rows(SCENARIOS[args.scenario]())
        return
    parser.print_help()


if __name__ == "__main__":
    main()
