# Link framing, latency and receiver tests

import pytest

from model.cluster import EAST, WEST
from model.link import (Link, LinkEvent, Receiver, Transmitter, encode_base, encode_frame,
                        encode_request)


class Grid:
    """Aligned time base from cycle 0 with no resets."""

    def __init__(self, cycles, reset_from=None, reset_to=None):
        self.cycle = bytearray(c % 64 for c in range(cycles))
        self.aligned = bytearray([1]) * cycles
        self.chip_reset = bytearray(cycles)
        self.dp_reset = bytearray(cycles)
        self.dp_reset_start = set()
        self.realign_cycles = set()
        if reset_from is not None:
            for c in range(reset_from, reset_to):
                self.dp_reset[c] = 1
            self.dp_reset_start.add(reset_from)

    def phase(self, c):
        return self.cycle[c] & 3


def send(events, cycles=400):
    grid = Grid(cycles)
    tx = Transmitter(grid, cycles).run(events)
    rx = Receiver(grid, cycles, "west").run(tx.output)
    return tx, rx


def event(row, stamp, amp):
    return LinkEvent(("a", row, stamp), stamp, row, amp)


def test_frame_layout():
    assert encode_frame(1, 0b10110, 0xABC) == [0b1110, 0b1101, 0b0101, 0b0111, 0b1000]
    assert encode_frame(0, 3, 5, companion=(1, 0x123)) == [8, 6, 0, 0, 11, 14, 1, 2, 3]
    with pytest.raises(ValueError):
        encode_frame(0, 3, 5, companion=(3, 7))


def test_idle_latency_in_every_phase():
    for stamp in range(40, 44):
        tx, rx = send([event(0, stamp, 700)])
        start = tx.frames[0]["start"]
        assert 1 <= start - stamp <= 4
        (received,) = rx.events
        assert received.stamp == stamp and received.amp == 700
        assert received.presented == start + 20
        assert 21 <= received.presented - stamp <= 24


def test_coincident_pair_reaches_within_40_cycles():
    for first in range(40, 44):
        for spread in (1, 2, 3, 5, 7):
            events = [event(1, first, 300), event(0, first + spread, 900)]
            tx, rx = send(events)
            assert len(rx.events) == 2
            for received in rx.events:
                assert received.presented - received.stamp <= 40
            assert rx.events[0].amp in (300, 900)


def test_larger_first_and_row_zero_on_tie():
    tx, _ = send([event(1, 41, 500), event(0, 42, 800)])
    assert tx.frames[0]["event"].amp == 800
    tx, _ = send([event(1, 41, 500), event(0, 42, 500)])
    assert tx.frames[0]["event"].row == 0


def test_occupied_slot_drops_at_once_and_stale_events_drop():
    events = [event(1, 40, 900), event(0, 50, 300), event(0, 55, 400)]
    tx, rx = send(events)
    assert [key for _, key in tx.dropped] == [("a", 0, 55)]
    assert {e.stamp for e in rx.events} == {40, 50}

    events = [event(0, 40, 900), event(1, 48, 100), event(0, 49, 200), event(1, 70, 300)]
    tx, _ = send(events)
    dropped = {key[2]: c for c, key in tx.dropped}
    for stamp, c in dropped.items():
        assert c > stamp + 20 or c == stamp + 1


def test_receiver_needs_four_zeros_after_reset():
    cycles = 600
    stamps = [40 + 20 * i for i in range(12)]
    events = [event(i % 2, s, 5 if i % 2 == 0 else 3000) for i, s in enumerate(stamps)]
    grid = Grid(cycles)
    tx = Transmitter(grid, cycles).run(events)
    late = event(0, 400, 1234)
    tx_late = Transmitter(grid, cycles).run([late])
    pins = bytearray(a | b for a, b in zip(tx.output, tx_late.output))
    reset_grid = Grid(cycles, reset_from=100, reset_to=131)
    rx = Receiver(reset_grid, cycles, "west").run(pins)
    assert [(e.stamp, e.amp) for e in rx.events if e.presented > 131] == [(400, 1234)]
    assert not rx.errors


def test_stamp_delay_above_19_is_an_error():
    grid = Grid(300)
    pins = bytearray(300)
    start = 100
    stamp5 = (start + 20 - 21 - 25) % 32
    for index, nibble in enumerate(encode_frame(0, stamp5, 77)):
        for c in range(start + 4 * index, start + 4 * index + 4):
            pins[c] = nibble
    rx = Receiver(grid, 300, "west").run(pins)
    assert rx.errors == [start + 20] and not rx.events


# ----------------------------------------------------------------------
# alignment
class Base(Grid):
    """Time base that aligns at cycle k0, with optional realignments."""

    def __init__(self, cycles, k0=8, realign=(), reset_from=None, reset_to=None):
        super().__init__(cycles, reset_from, reset_to)
        counter = 0
        for c in range(cycles):
            if c == k0 or c in realign:
                counter = 0
            self.cycle[c] = counter % 64
            counter += 1
            self.aligned[c] = 1 if c >= k0 else 0
        self.realign_cycles = set(realign)


def link(base, events=(), pins=None, cycles=None):
    cycles = cycles or len(base.cycle)
    return Link(base, cycles, WEST).run(list(events), pins)


def pins_of(frames, cycles):
    """Pin values of whole frames, each given as (start cycle, nibbles)."""
    pins = bytearray(cycles)
    for start, nibbles in frames:
        for index, nibble in enumerate(nibbles):
            for c in range(start + 4 * index, start + 4 * index + 4):
                pins[c] = nibble
    return pins


def busy(base, first, count):
    """Back-to-back frames from a neighbor on the same grid, none of four idle beats."""
    frames = []
    for index in range(count):
        start = first + 20 * index
        frames.append((start, encode_frame(index % 2, (base.cycle[start] - 1) % 32, 5 + index)))
    return frames


def test_zeros_count_only_once_the_time_base_is_aligned():
    base = Base(200, k0=40)
    _, rx = link(base)
    assert rx.aligned_at == [56]
    assert not any(rx.aligned[:56]) and all(rx.aligned[56:])


def test_a_nonzero_nibble_restarts_the_count():
    base = Base(200, k0=8)
    pins = pins_of([(16, [0x1])], 200)
    _, rx = link(base, pins=pins)
    assert rx.aligned_at == [36]


def test_realignment_restarts_the_count_from_the_next_cycle():
    base = Base(300, k0=8, realign=(101,))
    _, rx = link(base)
    assert rx.aligned_at == [24, 117]
    assert rx.aligned[101] and not rx.aligned[102] and not rx.aligned[116]


def test_request_is_taken_but_never_presented_or_counted():
    base = Base(300)
    frames = [(100, encode_request(base.cycle[100])),
              (140, encode_base(1, 3, 0, True)),
              (180, encode_frame(0, (base.cycle[180] - 1) % 32, 900))]
    _, rx = link(base, pins=pins_of(frames, 300))
    assert rx.requests == [120, 160]
    assert [(e.amp, e.presented) for e in rx.events] == [(900, 200)]
    assert not rx.errors


def test_request_quiets_the_transmitter_after_its_frame_in_flight():
    base = Base(400)
    events = [event(index % 2, 70 + 20 * index, 1000 + index) for index in range(8)]
    pins = pins_of([(84, encode_request(base.cycle[84]))], 400)
    tx, rx = link(base, events, pins)
    assert rx.requests == [104]
    starts = [f["start"] for f in tx.frames]

    # the frame in flight from 92 ends at 112, then four idle beats
    assert 92 in starts and 112 not in starts
    assert [s for s in starts if s > 92][0] == 112 + 16
    assert not any(tx.output[112:128])


def test_no_event_frame_while_unaligned_and_arrivals_are_dropped():
    base = Base(400, k0=8)
    pins = pins_of(busy(base, 12, 15), 400)
    events = [event(0, 60, 700), event(1, 90, 800)]
    tx, rx = link(base, events, pins)
    assert not tx.sent
    assert [key for _, key in tx.dropped] == [("a", 0, 60), ("a", 1, 90)]
    assert tx.requests and not any(f.get("event") for f in tx.frames)


def test_requests_follow_four_idle_beats_then_every_sixteen():
    base = Base(600, k0=8)
    pins = pins_of(busy(base, 12, 25), 600)
    tx, rx = link(base, pins=pins)
    assert tx.requests[:3] == [28, 92, 156]
    stamp = (base.cycle[28] - 1) % 32
    assert tx.output[28:32] == bytearray([8 | (stamp >> 3)] * 4)
    assert tx.output[32] == (stamp & 7) << 1 and not any(tx.output[36:48])
    assert rx.aligned_at == [12 + 20 * 25 + 16]


def test_requests_stop_once_aligned():
    base = Base(600, k0=8)
    pins = pins_of(busy(base, 12, 6), 600)
    tx, rx = link(base, pins=pins)
    (aligned,) = rx.aligned_at
    assert all(start < aligned for start in tx.requests)


def test_events_from_nine_cycles_after_alignment_only():
    base = Base(300, k0=8)
    events = [event(0, 32, 500), event(1, 33, 600), event(0, 60, 700)]
    tx, rx = link(base, events)
    assert rx.aligned_at == [24]
    assert [key for _, key in tx.dropped] == [("a", 0, 32)]
    assert {key[2] for _, key in tx.sent} == {33, 60}


def test_waiting_events_drop_when_alignment_is_lost():
    base = Base(300, k0=8, realign=(101,))
    events = [event(0, 90, 600), event(1, 91, 500), event(0, 99, 300)]
    tx, _ = link(base, events)
    dropped = dict((key, c) for c, key in tx.dropped)
    assert dropped[("a", 0, 99)] == 102
    assert all(c == 102 for c in dropped.values())


def test_two_chips_align_within_92_cycles_of_a_datapath_reset():
    cycles = 1200
    first = Base(cycles, k0=8, reset_from=300, reset_to=340)
    other = Base(cycles, k0=8)
    stamps = range(40, 1100, 9)
    events = [event(s % 2, s, 700 + s % 100) for s in stamps]
    into_first = bytearray(cycles)
    for _ in range(20):
        tx_first, rx_first = Link(first, cycles, EAST).run([], into_first)
        tx_other, rx_other = Link(other, cycles, WEST).run(events, tx_first.output)
        if tx_other.output == into_first:
            break
        into_first = bytearray(tx_other.output)
    (late,) = [t for t in rx_first.aligned_at if t > 340]
    assert late - 340 <= 92
    assert rx_other.requests and all(start + 20 in rx_other.requests for start in tx_first.requests)
