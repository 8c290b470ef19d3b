# Two-chip boundary audit

from dataclasses import dataclass, field

from . import registers as R
from .cluster import EAST, WEST
from .timing import DECIDE_AGE

RESET_MARGIN = 64
LARGEST_WINDOW = 7


@dataclass
class Audit:
    delivered: int = 0
    received: int = 0
    unaligned: int = 0
    unchecked: int = 0
    lost: list = field(default_factory=list)
    phantom: list = field(default_factory=list)
    disagree: list = field(default_factory=list)
    double: list = field(default_factory=list)
    nowhere: list = field(default_factory=list)
    split: list = field(default_factory=list)
    arrived_unaligned: list = field(default_factory=list)
    related_unaligned: list = field(default_factory=list)

    @property
    def ok(self):
        return not (self.lost or self.phantom or self.disagree or self.double or self.nowhere
                    or self.split or self.arrived_unaligned or self.related_unaligned)


def global_key(chip, key):
    """Identity of a window event across both chips."""
    if key[0] == WEST:
        return (chip.west_name, 3, key[1], key[2])
    if key[0] == EAST:
        return (chip.east_name, 0, key[1], key[2])
    return key


def reset_spans(chip):
    """Cycles from the start to the end of each rst_n, datapath reset and realignment."""
    spans = []
    for start, stop in chip.chip_resets:
        first_view = min((s for s in chip.sync_effects if s > stop), default=chip.cycles)
        spans.append((start, first_view))
    spans += list(zip(chip.dp_starts, chip.dp_releases))
    if len(chip.dp_starts) > len(chip.dp_releases):
        spans.append((chip.dp_starts[-1], chip.cycles))
    spans += [(t, t) for t in chip.timebase.realign_cycles]
    return spans


def unspecified(west, east):
    """Stamp intervals whose boundary results the specification leaves open."""
    spans = reset_spans(west) + reset_spans(east)

    # the chips' first rst_n starts the run, not a neighbor's reset in traffic
    return [(low - RESET_MARGIN, high + RESET_MARGIN) for low, high in spans if low > 0]


def audit_pair(west, east):
    """Check the link and the decisions of a west chip wired to an east chip."""
    west.east_name = east.name
    east.west_name = west.name
    west.west_name = getattr(west, "west_name", "none")
    east.east_name = getattr(east, "east_name", "none")
    audit = Audit()
    windows = unspecified(west, east)

    def checked(stamp):
        return not any(low <= stamp <= high for low, high in windows)

    # every event sent to an aligned receiver arrives once and nothing else arrives
    for sender, receiver, side, column in ((west, east, WEST, 3), (east, west, EAST, 0)):
        tx_side = EAST if side == WEST else WEST
        tx = sender.tx[tx_side]
        rx = receiver.rx[side]
        sent = {key: sender.window_events.get(key) for _, key in tx.sent}
        arrived = {(sender.name, column, e.row, e.stamp): e for e in rx.events}
        edge_column = 0 if side == WEST else 3
        delivered_here = [e for e in receiver.local_events
                          if e.col == edge_column and e.delivered]
        for key in sent:
            stamp = key[3]
            if not checked(stamp):
                audit.unchecked += 1
                continue
            if not rx.aligned[tx.frame_start[key]]:
                audit.unaligned += 1
                if key in arrived:
                    audit.arrived_unaligned.append(key)
                near = [e.key for e in delivered_here
                        if abs(e.stamp - stamp) <= LARGEST_WINDOW]
                if near:
                    audit.related_unaligned.append((key, near))
                continue
            if key not in arrived:
                audit.lost.append(key)
            elif sent[key] is not None and arrived[key].amp != sent[key].amp:
                audit.phantom.append(key)
        for key in arrived:
            if key not in sent and checked(key[3]):
                audit.phantom.append(key)
        audit.delivered += len(sent)
        audit.received += len(arrived)

    # a delivered event is handled by exactly one chip
    for chip, other, column, side in ((west, east, 3, EAST), (east, west, 0, WEST)):
        for key, target in chip.decision.target.items():
            if key[0] != chip.name or key[1] != column or not checked(key[3]):
                continue
            event = chip.window_events[key]
            if not event.delivered:
                continue
            remote_key = (WEST if side == EAST else EAST, key[2], key[3])
            remote_target = other.decision.target.get(remote_key, "absent")
            here = target is not None and chip.window_events.get(target) is not None \
                and chip.window_events[target].local
            there = remote_target not in (None, "absent")
            if here == there:
                audit.disagree.append((key, target, remote_target))

    # no amplitude counted in two winners
    owners = {}
    for chip in (west, east):
        for winner, members in chip.decision.members.items():
            for member in members:
                owners.setdefault(global_key(chip, member), []).append((chip.name, winner))
    for key, winners in owners.items():
        if len(winners) > 1 and checked(key[-1]):
            audit.double.append((key, winners))

    # and every local amplitude counted somewhere, unless a chip outside the
    # pair decides it
    for chip, far_side in ((west, WEST), (east, EAST)):
        for key, event in chip.window_events.items():
            if not event.local or not checked(key[3]):
                continue
            target = chip.decision.target.get(key)
            if target is not None and target[0] == far_side:
                continue
            if global_key(chip, key) not in owners:
                audit.nowhere.append((key, target))

    # a cluster within one window counted only in its largest pixel
    for chip in (west, east):
        for end, pieces in clusters(chip).items():
            if not checked(end[-1]):
                continue
            window = chip.reg(R.WINDOW, end[-1] + DECIDE_AGE) & 7
            if any(abs(chip.window_events[k].stamp - end[-1]) > window for k in pieces):
                continue
            counted = set(chip.decision.members.get(end, []))
            missing = [k for k in pieces if k not in counted]
            if missing:
                audit.split.append((chip.name, end, missing))
    return audit


def clusters(chip):
    """Amplitudes grouped by the winner or stop at the end of their target chain."""
    events = chip.window_events
    target = chip.decision.target

    def sender(key):
        aim = target.get(key)
        return aim is not None and aim != key and events[aim].local

    found = {}
    for key, event in events.items():
        if not event.local and not sender(key):
            continue
        if event.local and not (sender(key) or target.get(key) == key):
            continue
        end = key
        while sender(end):
            end = target[end]
        found.setdefault(end, []).append(key)
    return found


def join_pair(west, east, rounds=40):
    """Run the links of two adjacent chips until both streams settle.

    The outer inputs of the pair are held at zero, as at the ends of a row.
    """
    into_west = bytearray(west.cycles)
    into_east = bytearray(east.cycles)
    for _ in range(rounds):
        west.link(bytearray(west.cycles), into_west)
        east.link(west.tx[EAST].output, bytearray(east.cycles))
        if east.tx[WEST].output == into_west and west.tx[EAST].output == into_east:
            return west, east
        into_west = bytearray(east.tx[WEST].output)
        into_east = bytearray(west.tx[EAST].output)
    raise ValueError(f"link streams of {west.name} and {east.name} still change "
                     f"after {rounds} rounds")
