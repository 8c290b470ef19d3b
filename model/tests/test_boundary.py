# Boundary audit rules

import numpy as np
import pytest

from model.boundary import audit_pair, join_pair
from model.chip import Chip
from model.cluster import EAST, WEST
from model.stimulus import AdcStream, pulse_shape
from model.timing import adc_edge_at_cycle

from test_chip import aligned_script, shared_charge


@pytest.fixture(scope="module")
def pair():
    script, adc_west, first_sync = aligned_script(1)
    adc_east = AdcStream(adc_west.edges, 60)
    adc_east.pattern(0, adc_edge_at_cycle(first_sync - 900))
    rng = np.random.default_rng(23)
    start = 13333 + 10000 * adc_edge_at_cycle(first_sync + 100)
    stop = 13333 + 10000 * adc_edge_at_cycle(first_sync + 1800)
    shared_charge((adc_west, adc_east), rng, start, stop, 30.0, pulse_shape())
    west = Chip("west").prepare(script, adc_west, 3000)
    east = Chip("east").prepare(script, adc_east, 3000)
    join_pair(west, east)
    return west.finish(), east.finish()


def related_event(west, east):
    """An event the west sent that has a delivered east event within 7 cycles."""
    near = [e for e in east.local_events if e.col == 0 and e.delivered]
    for _, key in west.tx[EAST].sent:
        if any(abs(e.stamp - key[3]) <= 7 for e in near):
            return key
    raise AssertionError("no related event in the run")


def test_clean_pair_passes(pair):
    audit = audit_pair(*pair)
    assert audit.ok, audit
    assert audit.delivered > 50 and not audit.unaligned


def test_arrival_at_an_unaligned_receiver_fails(pair):
    west, east = pair
    key = related_event(west, east)
    start = west.tx[EAST].frame_start[key]
    saved = east.rx[WEST].aligned[start]
    east.rx[WEST].aligned[start] = 0
    try:
        audit = audit_pair(west, east)
    finally:
        east.rx[WEST].aligned[start] = saved
    assert key in audit.arrived_unaligned and not audit.ok
    assert audit.related_unaligned


def test_lost_event_outside_a_reset_window_fails_and_inside_is_not_checked(pair):
    west, east = pair
    key = related_event(west, east)
    events = east.rx[WEST].events
    kept = [e for e in events if e.stamp != key[3] or e.row != key[2]]
    east.rx[WEST].events = kept
    try:
        audit = audit_pair(west, east)
        assert key in audit.lost and not audit.ok

        # a datapath reset of the east within 64 cycles leaves it unchecked
        east.dp_starts.append(key[3] + 30)
        east.dp_releases.append(key[3] + 40)
        audit = audit_pair(west, east)
        assert key not in audit.lost and audit.unchecked
    finally:
        east.rx[WEST].events = events
        east.dp_starts.pop()
        east.dp_releases.pop()


def test_amplitude_counted_nowhere_fails(pair):
    west, east = pair
    members, dropped = next((m, k) for c, m in east.decision.members.items()
                            for k in m if k != c and k[0] == east.name)
    members.remove(dropped)
    try:
        audit = audit_pair(west, east)
    finally:
        members.append(dropped)
    assert not audit.ok
    assert [key for key, _ in audit.nowhere] == [dropped]


def test_cluster_counted_outside_its_largest_pixel_fails(pair):
    west, east = pair
    end, piece = next((c, k) for c, m in east.decision.members.items()
                      for k in m if k != c and k[0] == east.name)
    members = east.decision.members
    members[end].remove(piece)
    members[piece] = [piece]
    try:
        audit = audit_pair(west, east)
    finally:
        del members[piece]
        members[end].append(piece)
    assert not audit.ok
    assert audit.split == [(east.name, end, [piece])]
