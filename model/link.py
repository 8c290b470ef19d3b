# Neighbor link transmitter and receiver

from dataclasses import dataclass, field

BASE_CYCLES = 20
COMPANION_CYCLES = 36
MAX_WAIT = 20
COMPANION_LATE = 4
COMPANION_SPREAD = 7
ARRIVAL_LIMIT = 40
HOLD_OFF = 9
IDLE_BEATS = 4
REQUEST_PERIOD = 16
ALIGN_ZEROS = 4
REQUEST_NIBBLES = 5


@dataclass
class LinkEvent:
    """An edge event as the link sees it (stamps are absolute cycles)."""
    key: tuple
    stamp: int
    row: int
    amp: int


def encode_base(row, stamp, amp, companion):
    return [
        0x8 | (row << 2) | ((stamp >> 3) & 3),
        ((stamp & 7) << 1) | ((amp >> 11) & 1),
        (amp >> 7) & 15,
        (amp >> 3) & 15,
        ((amp & 7) << 1) | (1 if companion else 0),
    ]


def encode_companion(offset, amp):
    if offset == 0 or not -7 <= offset <= 7:
        raise ValueError(f"companion offset {offset} out of range")
    return [offset & 15, (amp >> 8) & 15, (amp >> 4) & 15, amp & 15]


def encode_frame(row, stamp, amp, companion=None):
    """Nibbles of one frame; companion is (stamp, amp) of the other row."""
    nibbles = encode_base(row, stamp, amp, companion is not None)
    if companion is not None:
        nibbles += encode_companion(companion[0] - stamp, companion[1])
    return nibbles


def encode_request(counter):
    """Alignment request that starts where the sender's counter reads counter."""
    return encode_base(0, (counter - 1) & 31, 0, False)


class LinkError(Exception):
    pass


@dataclass
class TxResult:
    output: bytearray
    sent: list = field(default_factory=list)
    dropped: list = field(default_factory=list)
    frames: list = field(default_factory=list)
    requests: list = field(default_factory=list)
    frame_start: dict = field(default_factory=dict)

    @property
    def delivered(self):
        return {key for _, key in self.sent}


@dataclass
class RxEvent:
    key: tuple
    stamp: int
    row: int
    amp: int
    presented: int


@dataclass
class RxResult:
    events: list = field(default_factory=list)
    errors: list = field(default_factory=list)
    requests: list = field(default_factory=list)
    aligned: bytearray = None
    aligned_at: list = field(default_factory=list)
    count_starts: list = field(default_factory=list)


class Link:
    """Receiver and transmitter of one side, stepped together cycle by cycle.

    The transmitter depends on its own receiver (alignment, requests taken),
    and the receiver on the neighbor's transmitter, so two chips are joined
    by running each side again until the streams settle.
    """

    def __init__(self, timebase, cycles, side="west", always_aligned=False):
        self.timebase = timebase
        self.cycles = cycles
        self.side = side
        self.always_aligned = always_aligned

    def run(self, events, pins=None):
        tb = self.timebase
        n = self.cycles
        if pins is None:
            pins = bytearray(n)
        tx = TxResult(output=bytearray(n))
        rx = RxResult(aligned=bytearray(n))
        arrivals = {}
        for event in events:
            arrivals.setdefault(event.stamp + 1, []).append(event)

        # receiver state
        zeros = 0
        counting = False
        aligned = self.always_aligned
        since = -(1 << 40) if aligned else None
        since_last = None
        frame_in = None
        quiet_from = None

        # transmitter state
        slots = [None, None]
        frame = None
        value = 0
        quiet = 0
        idle_left = IDLE_BEATS

        for c in range(n):
            since_before = since_last
            # chip reset: everything cleared, pins low
            if tb.chip_reset[c]:
                zeros = 0
                counting = False
                aligned = self.always_aligned
                since = -(1 << 40) if aligned else None
                frame_in = None
                quiet_from = None
                slots = [None, None]
                frame = None
                value = 0
                quiet = 0
                idle_left = IDLE_BEATS
                tx.output[c] = 0
                rx.aligned[c] = 1 if aligned else 0
                since_last = since
                continue

            # datapath reset: queues and receiver cleared, a frame in flight goes on
            if c in tb.dp_reset_start:
                slots = [None, None]
                quiet = 0
            if tb.dp_reset[c] and not self.always_aligned:
                zeros = 0
                counting = False
                aligned = False
                since = None
                frame_in = None
                quiet_from = None
                idle_left = IDLE_BEATS

            # realignment: the frame in flight is abandoned, alignment lost from the next cycle
            realign = c in tb.realign_cycles
            if realign:
                frame = None
                value = 0
                frame_in = None
                zeros = 0
                idle_left = IDLE_BEATS
            if c > 0 and (c - 1) in tb.realign_cycles and not self.always_aligned:
                aligned = False
                since = None
                counting = False
            rx.aligned[c] = 1 if aligned else 0
            since_last = since

            # waiting events are dropped in the first unaligned cycle
            if not aligned:
                for row in (0, 1):
                    if slots[row] is not None:
                        tx.dropped.append((c, slots[row].key))
                        slots[row] = None

            # arrivals, checked against the slots of the previous cycle
            before = list(slots)
            for event in arrivals.get(c, ()):
                if tb.dp_reset[event.stamp] or tb.dp_reset[c]:
                    continue
                held = since_before is None or event.stamp < since_before + HOLD_OFF
                if not aligned or held:
                    tx.dropped.append((c, event.key))
                elif before[event.row] is not None or slots[event.row] is not None:
                    tx.dropped.append((c, event.key))
                else:
                    slots[event.row] = event
            arrived = {id(e) for e in arrivals.get(c, ())}

            # transmit at the edge that begins a beat
            if tb.phase(c) == 0 and tb.aligned[c]:
                beat_open = (c > 0 and tb.aligned[c - 1] and not realign
                             and not tb.dp_reset[c - 1])
                if frame is not None and c == frame["start"] + 16 and not frame["request"] \
                        and frame["companion"] is None:
                    frame["companion"] = self._companion(frame, slots, arrived, c, tx)
                    if frame["companion"] is not None:
                        frame["nibbles"][4] |= 1
                        frame["nibbles"] += encode_companion(
                            frame["companion"].stamp - frame["event"].stamp,
                            frame["companion"].amp)
                if frame is not None:
                    if (c - frame["start"]) // 4 >= len(frame["nibbles"]):
                        frame = None
                    elif not frame["request"]:
                        idle_left = IDLE_BEATS
                if frame is None and beat_open and not tb.dp_reset[c]:
                    if aligned:
                        idle_left = IDLE_BEATS
                        if quiet:
                            self._drop_stale(slots, c, tx)
                            quiet -= 1
                        else:
                            frame = self._start(slots, c, tx)
                    elif idle_left:
                        idle_left -= 1
                        quiet = max(quiet - 1, 0)
                    else:
                        frame = {"start": c, "request": True, "companion": None,
                                 "nibbles": encode_request(tb.cycle[c])}
                        tx.requests.append(c)
                        tx.frames.append(frame)
                        idle_left = REQUEST_PERIOD - REQUEST_NIBBLES
                        quiet = max(quiet - 1, 0)
                value = frame["nibbles"][(c - frame["start"]) // 4] if frame is not None else 0
            elif not tb.aligned[c]:
                value = 0
            tx.output[c] = value

            # a request taken in this cycle quiets the transmitter after its launch
            if quiet_from == c:
                quiet = IDLE_BEATS
                quiet_from = None

            # receiver: sample at the edge that begins phase 3, decode at the next
            if c == 0 or not tb.aligned[c] or tb.dp_reset[c] or realign or tb.phase(c) != 3:
                continue
            if self.always_aligned:
                continue
            nibble = pins[c - 1]
            if not aligned:
                if not counting:
                    counting = True
                    rx.count_starts.append(c)
                zeros = zeros + 1 if nibble == 0 else 0
                if zeros == ALIGN_ZEROS:
                    aligned = True
                    since = c + 1
                    rx.aligned_at.append(c + 1)
                continue
            if frame_in is not None:
                nibbles = frame_in["nibbles"]
                nibbles.append(nibble)
                if len(nibbles) == 5:
                    kind = self._base(nibbles, frame_in["start"], rx)
                    if kind == "request":
                        quiet_from = frame_in["start"] + BASE_CYCLES
                        frame_in = None
                        continue
                    frame_in["base"] = kind
                    if not nibbles[4] & 1:
                        frame_in = None
                elif len(nibbles) == 9:
                    if frame_in["base"] is not None:
                        self._companion_in(nibbles, frame_in["start"], frame_in["base"], rx)
                    frame_in = None
                continue
            if nibble & 0x8:
                frame_in = {"start": c - 3, "nibbles": [nibble], "base": None}
        return tx, rx

    def _drop_stale(self, slots, c, result):
        for row in (0, 1):
            event = slots[row]
            if event is not None and c > event.stamp + MAX_WAIT:
                result.dropped.append((c, event.key))
                slots[row] = None

    def _start(self, slots, c, result):
        self._drop_stale(slots, c, result)
        pending = [e for e in slots if e is not None]
        if not pending:
            return None
        first = max(pending, key=lambda e: (e.amp, -e.row))
        slots[first.row] = None
        result.sent.append((c, first.key))
        result.frame_start[first.key] = c
        if c + BASE_CYCLES > first.stamp + ARRIVAL_LIMIT:
            raise LinkError(f"event stamped {first.stamp} leaves at {c}, past its arrival limit")
        frame = {"start": c, "event": first, "companion": None, "request": False,
                 "nibbles": encode_base(first.row, self.timebase.cycle[first.stamp],
                                        first.amp, False)}
        result.frames.append(frame)
        return frame

    def _companion(self, frame, slots, arrived, c, result):
        start = frame["start"]
        first = frame["event"]
        other = slots[1 - first.row]
        if other is None or id(other) in arrived:
            return None
        if start > other.stamp + COMPANION_LATE:
            return None
        if abs(other.stamp - first.stamp) > COMPANION_SPREAD:
            return None
        slots[1 - first.row] = None
        result.sent.append((c, other.key))
        result.frame_start[other.key] = start
        if start + COMPANION_CYCLES > other.stamp + ARRIVAL_LIMIT:
            raise LinkError(f"companion stamped {other.stamp} leaves at {start}, too late")
        return other

    def _base(self, nibbles, start, result):
        n0, n1, n2, n3, n4 = nibbles
        row = (n0 >> 2) & 1
        stamp5 = ((n0 & 3) << 3) | (n1 >> 1)
        amp = ((n1 & 1) << 11) | (n2 << 7) | (n3 << 3) | (n4 >> 1)
        presented = start + BASE_CYCLES
        if amp == 0:
            result.requests.append(presented)
            return "request"
        delay = (self.timebase.cycle[presented] - 21 - stamp5) % 32
        if delay > MAX_WAIT - 1:
            result.errors.append(presented)
            return None
        stamp = presented - 21 - delay
        result.events.append(RxEvent((self.side, row, stamp), stamp, row, amp, presented))
        return row, stamp

    def _companion_in(self, nibbles, start, base, result):
        row, stamp = base
        offset = nibbles[5] - 16 if nibbles[5] & 8 else nibbles[5]
        amp = (nibbles[6] << 8) | (nibbles[7] << 4) | nibbles[8]
        other = 1 - row
        result.events.append(RxEvent((self.side, other, stamp + offset), stamp + offset,
                                     other, amp, start + COMPANION_CYCLES))


class Transmitter:
    """Transmitter of a neighbor whose receiver stays aligned, for synthetic streams."""

    def __init__(self, timebase, cycles):
        self.timebase = timebase
        self.cycles = cycles

    def run(self, events):
        tx, _ = Link(self.timebase, self.cycles, always_aligned=True).run(events)
        return tx


class Receiver:
    """Receiver of one side fed from pins, with its transmitter idle."""

    def __init__(self, timebase, cycles, side):
        self.timebase = timebase
        self.cycles = cycles
        self.side = side

    def run(self, pins):
        _, rx = Link(self.timebase, self.cycles, self.side).run([], pins)
        return rx
