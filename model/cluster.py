# Cluster decisions

from bisect import bisect_left, bisect_right
from dataclasses import dataclass, field

WEST = -1
EAST = 4
SUM_LIMIT = 4095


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
    local_events = {}
    for event in ordered:
        if event.local:
            local_events[event.key] = event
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

    # carry each amplitude to the event that counts it
    amps = {e.key: e.amp for e in ordered}
    for key, target in decision.target.items():
        if target is None or target not in local_events:
            continue
        counter = target
        if key in local_events:
            counter = carry(decision, local_events, counter, local_events[key].stamp)
        decision.members.setdefault(counter, []).append(key)
    for counter, members in decision.members.items():
        decision.sums[counter] = min(SUM_LIMIT, sum(amps[k] for k in members))
    return decision


def carry(decision, local_events, target, stamp):
    """Event at which a local amplitude of the given stamp stops.

    It goes on through non-winners of its own stamp whose target is local, and
    stops at a winner, at an event of another stamp, and at a delivered event
    whose target is a received event.
    """
    while True:
        onward = decision.target[target]
        if onward == target or local_events[target].stamp != stamp:
            return target
        if onward not in local_events:
            return target
        target = onward
