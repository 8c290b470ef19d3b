# Cluster decisions

from bisect import bisect_left, bisect_right
from dataclasses import dataclass, field

WEST = -1
EAST = 4
SUM_LIMIT = 4095

# An amount moves only to an event at most this many cycles older than the
# event that sends it; the window holds no older event at that time.
HOLD = 7


@dataclass
class WindowEvent:
    key: tuple
    col: int
    row: int
    stamp: int
    amp: int
    local: bool = True
    delivered: bool = False
    count: bool = True
    view: int = 0

    @property
    def gidx(self):
        return 2 * self.col + self.row


def rank(event):
    """Sort key: larger amp, then smaller gidx, then the older stamp."""
    return (event.amp, -event.gidx, -event.stamp)


@dataclass
class Decision:
    target: dict = field(default_factory=dict)
    sums: dict = field(default_factory=dict)
    members: dict = field(default_factory=dict)
    forward: dict = field(default_factory=dict)

    def winners(self):
        return [key for key, target in self.target.items() if target == key and key in self.sums]

    def collectors(self):
        """Non-winners at which amplitudes stop, counted with their sums."""
        return [key for key in self.sums if self.target.get(key) != key]


def neighbors(event, ordered, stamps, window):
    low = bisect_left(stamps, event.stamp - window)
    high = bisect_right(stamps, event.stamp + window)
    found = []
    for other in ordered[low:high]:
        if other is event:
            continue
        if other.col == event.col and other.row == event.row:
            continue
        if abs(other.col - event.col) <= 1:
            found.append(other)
    return found


def decide(events, window_of):
    """Targets, winners and sums of one chip's window.

    window_of(stamp) gives the WINDOW register at the decision of that stamp.
    """
    ordered = sorted(events, key=lambda e: e.stamp)
    stamps = [e.stamp for e in ordered]
    decision = Decision()
    for event in ordered:
        near = neighbors(event, ordered, stamps, window_of(event.stamp))
        delivered_max = max([event] + [e for e in near if e.delivered], key=rank)

        # received event: counted here only when its delivered maximum is local
        if not event.local:
            decision.target[event.key] = delivered_max.key if delivered_max.local else None
            continue

        # delivered local event whose maximum lies on the other chip
        if event.delivered and not delivered_max.local:
            decision.target[event.key] = delivered_max.key
            continue

        local_max = max([event] + [e for e in near if e.local], key=rank)
        decision.target[event.key] = local_max.key

    route(decision, ordered)
    return decision


def route(decision, ordered):
    """Move every amplitude to the event that counts it.

    Stamps are taken in order. At the decision of a stamp each sender (a local
    non-winner whose target is local, or a received event whose target is
    local) finds where an amount that reaches it goes: to its target, or, when
    the target has already sent on, to where the target's amount goes. An event
    found more than HOLD cycles older than the sender is replaced by the target.
    Pointers to a sender of this stamp then move on to where it points. The
    amounts of a stamp move after the decisions of the next stamp: a sender
    gives its amplitude and all that has reached it to the event it points to.
    """
    events = {e.key: e for e in ordered}
    local = {key for key, e in events.items() if e.local}
    target = decision.target
    forward = decision.forward
    holding = {key: [] for key in local}
    pointed = {}
    groups = {}
    for event in ordered:
        groups.setdefault(event.stamp, []).append(event)

    def sender(key):
        aim = target.get(key)
        return aim is not None and aim != key and aim in local

    def send(group):
        moving = []
        for event in group:
            if not sender(event.key):
                continue
            members = [event.key]
            if event.local:
                members += holding[event.key]
                holding[event.key] = []
            moving.append((forward[event.key], members))
        for destination, members in moving:
            holding[destination] += members

    waiting = None
    for stamp in sorted(groups):
        group = groups[stamp]
        if waiting is not None and waiting[0] < stamp - 1:
            send(waiting[1])
            waiting = None

        # decide: the larger event first, so that a target of the same stamp
        # already points where its amount goes
        for event in sorted(group, key=rank, reverse=True):
            if not sender(event.key):
                continue
            aim = target[event.key]
            found = forward[aim] if aim in forward else aim
            if stamp - events[found].stamp > HOLD:
                found = aim
            forward[event.key] = found
            pointed.setdefault(found, []).append(event.key)

        # pointers to a sender of this stamp move on
        for event in group:
            if event.key not in forward:
                continue
            onward = forward[event.key]
            for key in pointed.pop(event.key, []):
                if forward.get(key) == event.key and key != event.key:
                    forward[key] = onward
                    pointed.setdefault(onward, []).append(key)

        if waiting is not None:
            send(waiting[1])
        waiting = (stamp, group)
    if waiting is not None:
        send(waiting[1])

    amps = {key: e.amp for key, e in events.items()}
    for key in sorted(local, key=lambda k: (events[k].stamp, events[k].col)):
        members = ([key] if target.get(key) == key else []) + holding[key]
        members.sort(key=lambda k: (events[k].stamp, events[k].col, events[k].row))
        if members:
            decision.members[key] = members
            decision.sums[key] = min(SUM_LIMIT, sum(amps[k] for k in members))
