#!/usr/bin/env python3
"""Cycle model of the ring credit loop, the write skid queue and the issue slots."""

import argparse
from collections import deque

BANKS = 4
PORT_TO_SLICE = 3
ISSUE_TO_SRAM = 3
COMMIT_TO_POP = 2
CREDIT_TO_PARTNER = 3
ISSUE_TO_OUTPUT = 5
RETIRE_WINDOW = 4


class Beat:
    __slots__ = ("chunk", "bank", "buffer", "written")

    def __init__(self, chunk, bank, buffer):
        self.chunk = chunk
        self.bank = bank
        self.buffer = buffer
        self.written = False


class CreditLoop:
    def __init__(self, credits=32, half=None, half_delay=5, partner_delay=0):
        self.credits = credits
        self.half = credits // 2 if half is None else half
        self.edge = 0

        # link partner, the initial credits wait in the pending counter
        self.partner_credits = 0
        self.partner_out = deque([None])
        self.credit_wire = deque([0] * (CREDIT_TO_PARTNER + partner_delay))
        self.pending = credits

        # slice
        self.to_slice = deque([None] * PORT_TO_SLICE)
        self.entries = []
        self.commit_wire = deque([0] * COMMIT_TO_POP)

        # half_delay also counts the row register and the column register back,
        # which the read path holds
        self.half_wire = deque([False] * (half_delay - 2))
        self.slot = 0

        # top
        self.tag_fifo = deque()
        self.reads = deque([None] * ISSUE_TO_SRAM)
        self.counted = {}
        self.last_beat_edge = {}

        # statistics
        self.beats_taken = 0
        self.rows_issued = 0
        self.beat_edges = []
        self.row_edges = []
        self.max_entries = 0
        self.credits_seen = 0
        self.beats_driven = 0

    def in_flight(self):
        """Credits less those that the partner holds, each from the edge at which it sees it."""
        return self.credits - self.credits_seen + self.beats_driven

    def step(self, next_beat, pick_row):
        """Advance from edge t to edge t + 1.

        pick_row(loop, edge, write_slot) gives the buffer of the row registered at
        edge t + 1, or None, and sees the counts as registered at edge t.
        next_beat(edge) gives (chunk, bank, buffer) for the partner to send, or None.
        """
        edge = self.edge

        # sequencer, the slot counter waits at 3 while skid_half is low
        half = self.half_wire[0]
        write_slot = half and self.slot == 3
        if half or self.slot != 3:
            self.slot = (self.slot + 1) % 4
        row = pick_row(self, edge + 1, write_slot)
        if row is not None:
            self.rows_issued += 1
            self.row_edges.append(edge + 1)

        # slice input registers
        read_buffer = self.reads.popleft()
        self.reads.append(row)
        arrived = self.to_slice.popleft()

        # entries written before this cycle retire in order
        count = len(self.entries)
        nothing_pending = all(entry.written for entry in self.entries)
        retire = 0
        while retire < min(RETIRE_WINDOW, count) and self.entries[retire].written:
            retire += 1
        del self.entries[:retire]

        # sram cycle: up to four writes, one a bank, oldest first, not into the read buffer
        free_banks = set(range(BANKS))
        for entry in self.entries:
            if not entry.written and entry.buffer != read_buffer and entry.bank in free_banks:
                free_banks.discard(entry.bank)
                entry.written = True

        # A beat written on arrival takes no entry only if no entry waits for a
        # write and every entry retires in this cycle, which keeps commits in order.
        direct = False
        if arrived is not None:
            arrived.written = arrived.buffer != read_buffer and arrived.bank in free_banks
            direct = arrived.written and nothing_pending and count < RETIRE_WINDOW
            if not direct:
                self.entries.append(arrived)
        if len(self.entries) > self.credits:
            raise RuntimeError(f"skid queue overflow at edge {edge + 1}")
        self.max_entries = max(self.max_entries, len(self.entries))
        commits = retire + (1 if direct else 0)

        # credit_return pops the committed tags and sends one credit a cycle
        popped = self.commit_wire.popleft()
        self.commit_wire.append(commits)
        credit_out = 1 if self.pending > 0 else 0
        self.pending += popped - credit_out
        for _ in range(popped):
            chunk = self.tag_fifo.popleft()
            self.counted[chunk] = self.counted.get(chunk, 0) + 1

        # the partner sees a credit at the west output register, one edge after credit_return
        self.credits_seen += self.credit_wire[-1]
        available = self.partner_credits + self.credit_wire.popleft()
        self.credit_wire.append(credit_out)

        # ring port takes the beat that the partner registered last cycle
        sent = self.partner_out.popleft()
        taken = None
        if sent is not None:
            taken = Beat(*sent)
            self.tag_fifo.append(taken.chunk)
            self.last_beat_edge[taken.chunk] = edge + 1
            self.beats_taken += 1
            self.beat_edges.append(edge + 1)
        self.to_slice.append(taken)

        # link partner spends a credit
        offer = next_beat(edge + 1) if available > 0 else None
        self.partner_out.append(offer)
        self.partner_credits = available - (1 if offer is not None else 0)
        if offer is not None:
            self.beats_driven += 1

        # skid_half register
        self.half_wire.popleft()
        self.half_wire.append(len(self.entries) >= self.half)
        self.edge = edge + 1


class Stream:
    """Beats of back-to-back chunks, row by row and banks 0 to 3 within a row."""

    def __init__(self, buffer, rows_per_chunk, stop=None):
        self.buffer = buffer
        self.beats_per_chunk = rows_per_chunk * BANKS
        self.stop = stop
        self.index = 0

    def __call__(self, edge):
        if self.stop is not None and self.index >= self.stop:
            return None
        beat = (self.index // self.beats_per_chunk, self.index % BANKS, self.buffer)
        self.index += 1
        return beat


def measure(credits, shared, warmup=2000, window=8000, half=None, half_delay=5, partner_delay=0):
    """Beats and rows a cycle with the ring and the array both at full demand."""
    loop = CreditLoop(credits=credits, half=half, half_delay=half_delay, partner_delay=partner_delay)
    read_buffer = 0 if shared else 1

    def pick_row(loop, edge, write_slot):
        return None if write_slot else read_buffer

    next_beat = Stream(0, rows_per_chunk=16)
    for _ in range(warmup):
        loop.step(next_beat, pick_row)
    beats = loop.beats_taken
    rows = loop.rows_issued
    for _ in range(window):
        loop.step(next_beat, pick_row)
    return (loop.beats_taken - beats) / window, (loop.rows_issued - rows) / window, loop.max_entries


class ChunkIssue:
    """Issues every chunk of a stream in order, one row a cycle, once all its beats are counted."""

    def __init__(self, rows_per_chunk, first_chunk, passes=1):
        self.rows_per_chunk = rows_per_chunk
        self.passes = passes
        self.next_chunk = first_chunk
        self.rows_left = 0
        self.latency = {}
        self.first_row_edge = {}

    def __call__(self, loop, edge, write_slot):
        if self.rows_left == 0:
            chunk = self.next_chunk
            if loop.counted.get(chunk, 0) < self.rows_per_chunk * BANKS:
                return None
            self.latency[chunk] = edge + ISSUE_TO_OUTPUT - loop.last_beat_edge[chunk]
            self.next_chunk = chunk + 1
            self.rows_left = self.rows_per_chunk * self.passes
        if write_slot:
            return None
        if self.rows_left == self.rows_per_chunk * self.passes:
            self.first_row_edge[self.next_chunk - 1] = edge
        self.rows_left -= 1
        return 0


def latency_without_contention(rows_per_chunk=1):
    loop = CreditLoop()
    issue = ChunkIssue(rows_per_chunk, 0)
    next_beat = Stream(0, rows_per_chunk, stop=rows_per_chunk * BANKS)
    for _ in range(64):
        loop.step(next_beat, issue)
    return issue.latency[0]


def latency_after_stall(credits, rows_per_chunk, stall=2000, after=240, half_delay=5, partner_delay=0):
    """Latency of the chunks that follow a long stall of writes behind reads of their buffer.

    During the stall the array reads the buffer being filled at full demand. Then those
    reads stop, and each later chunk issues as soon as all its beats are counted.
    """
    loop = CreditLoop(credits=credits, half_delay=half_delay, partner_delay=partner_delay)

    def stalled(loop, edge, write_slot):
        return None if write_slot else 0

    next_beat = Stream(0, rows_per_chunk)
    for _ in range(stall):
        loop.step(next_beat, stalled)
    standing = len(loop.entries)

    # the first chunk with a beat still to come
    issue = ChunkIssue(rows_per_chunk, next_beat.index // next_beat.beats_per_chunk)
    for _ in range(after):
        loop.step(next_beat, issue)
    return standing, [issue.latency[c] for c in sorted(issue.latency)]


def filling_buffer(credits=32, half_delay=5, partner_delay=0, chunks=56, first=12, last=52):
    """Rates while each chunk of 16 rows is read three times as soon as its own beats are counted.

    The window runs from the first row of chunk first to that of chunk last, in whole
    four-cycle slot periods, as in the testbench's workload.
    """
    loop = CreditLoop(credits=credits, half_delay=half_delay, partner_delay=partner_delay)
    issue = ChunkIssue(16, 0, passes=3)
    next_beat = Stream(0, 16, stop=chunks * 16 * BANKS)
    in_flight_log = []
    entries_log = []
    while last not in issue.first_row_edge or loop.edge < issue.first_row_edge[last] + ISSUE_TO_OUTPUT:
        loop.step(next_beat, issue)
        in_flight_log.append(loop.in_flight())
        entries_log.append(len(loop.entries))
        if loop.edge > chunks * 16 * BANKS * 4:
            raise RuntimeError(f"chunk {last} did not issue by edge {loop.edge}")

    # rows counted at the output, beats at the ring port
    start = issue.first_row_edge[first] + ISSUE_TO_OUTPUT
    end = issue.first_row_edge[last] + ISSUE_TO_OUTPUT
    window = (end - start) // 4 * 4
    beats = sum(1 for edge in loop.beat_edges if start <= edge < start + window)
    rows = sum(1 for edge in loop.row_edges if start <= edge + ISSUE_TO_OUTPUT < start + window)
    in_flight = max(in_flight_log[start - 1:end - 1])
    entries = max(entries_log[start - 1:end - 1])
    return beats / window, rows / window, in_flight, entries


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--credits", type=int, default=32)
    parser.add_argument("--half-delay", type=int, default=5,
                        help="registers from the queue count to the empty read slot at the slice input")
    parser.add_argument("--partner-delay", type=int, default=0,
                        help="cycles that the partner adds to its credit turnaround")
    parser.add_argument("--sweep", action="store_true", help="shared-buffer rates for queue depths 16 to 40")
    args = parser.parse_args()
    if args.half_delay < 3:
        parser.error("--half-delay must be at least 3")

    beats, _, _ = measure(1, shared=False, warmup=100, window=1000, partner_delay=args.partner_delay)
    print(f"credit_round_trip_cycles {1 / beats:.0f}")
    beats, rows, _ = measure(args.credits, shared=False, half_delay=args.half_delay,
                             partner_delay=args.partner_delay)
    print(f"ring_beats_per_cycle {beats:.3f}")
    print(f"rows_per_cycle {rows:.3f}")
    beats, rows, entries = measure(args.credits, shared=True, half_delay=args.half_delay,
                                   partner_delay=args.partner_delay)
    print(f"shared_ring_beats_per_cycle {beats:.3f}")
    print(f"shared_rows_per_cycle {rows:.3f}")
    print(f"shared_queue_peak {entries}")
    beats, rows, in_flight, entries = filling_buffer(args.credits, args.half_delay, args.partner_delay)
    print(f"filling_ring_beats_per_cycle {beats:.3f}")
    print(f"filling_rows_per_cycle {rows:.3f}")
    print(f"filling_in_flight_peak {in_flight}")
    print(f"filling_queue_peak {entries}")
    print(f"chunk_latency_cycles {latency_without_contention()}")

    # the stall ends at each phase of the write slots and of the chunks
    for rows_per_chunk in (1, 4, 16):
        first = []
        later = []
        standing = []
        for offset in range(16):
            queue, latencies = latency_after_stall(args.credits, rows_per_chunk, stall=2000 + offset,
                                                   half_delay=args.half_delay, partner_delay=args.partner_delay)
            standing.append(queue)
            first.append(latencies[0])
            later.extend(latencies[1:])
        print(f"latency_after_stall rows {rows_per_chunk} standing {min(standing)} to {max(standing)}"
              f" first_chunk {min(first)} to {max(first)} later_chunks {min(later)} to {max(later)}")

    if args.sweep:
        for depth in range(16, 41, 1):
            beats, rows, entries = measure(depth, shared=True, half_delay=args.half_delay,
                                           partner_delay=args.partner_delay)
            filling, _, _, _ = filling_buffer(depth, args.half_delay, args.partner_delay)
            print(f"depth {depth} shared_ring_beats_per_cycle {beats:.3f} shared_rows_per_cycle {rows:.3f}"
                  f" queue_peak {entries} filling_ring_beats_per_cycle {filling:.3f}")


if __name__ == "__main__":
    main()
