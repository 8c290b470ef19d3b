# Cluster decision tests

from model.cluster import EAST, WEST, WindowEvent, decide


def local(col, row, amp, stamp=100, delivered=False):
    return WindowEvent(("dut", col, row, stamp), col, row, stamp, amp, local=True,
                       delivered=delivered)


def remote(side, row, amp, stamp=100):
    return WindowEvent((side, row, stamp), side, row, stamp, amp, local=False, delivered=True)


def sums(events, window=4):
    decision = decide(events, lambda stamp: window)
    return {key[1:3]: total for key, total in decision.sums.items()}, decision


def test_dr2_summing_counts_each_event_once():
    result, _ = sums([local(1, 0, 500), local(2, 0, 200), local(3, 0, 450)])
    assert result == {(1, 0): 700, (3, 0): 450}


def test_chain_of_one_stamp_ends_in_its_winner():
    result, decision = sums([local(0, 1, 300), local(1, 1, 600), local(2, 1, 900)])
    assert result == {(2, 1): 1800}
    assert decision.target[("dut", 0, 1, 100)] == ("dut", 1, 1, 100)
    assert decision.members[("dut", 2, 1, 100)] == [("dut", 0, 1, 100), ("dut", 1, 1, 100),
                                                      ("dut", 2, 1, 100)]


def test_chain_runs_the_width_of_the_chip():
    result, _ = sums([local(3, 0, 100), local(2, 0, 200), local(1, 0, 300), local(0, 0, 400)])
    assert result == {(0, 0): 1000}


def test_chain_through_two_stamps_ends_in_its_winner():
    # 100 targets 200 of its own stamp, which targets 300 one stamp later, a
    # non-winner that gives its amplitude to 400
    events = [local(0, 0, 100, 100), local(1, 0, 200, 100), local(2, 1, 300, 101),
              local(3, 1, 400, 101)]
    result, decision = sums(events)
    assert result == {(3, 1): 1000}
    assert decision.collectors() == []


def test_amplitude_of_an_earlier_stamp_goes_on():
    events = [local(0, 0, 100, 98), local(1, 0, 200, 100), local(2, 0, 300, 100)]
    result, _ = sums(events)
    assert result == {(2, 0): 600}


def test_pieces_one_sample_apart_end_in_the_largest_pixel():
    for late in (102, 103):
        events = [local(0, 0, 100, 100), local(2, 0, 300, 100), local(1, 0, 200, late)]
        result, _ = sums(events, window=7)
        assert result == {(2, 0): 600}


def test_amplitude_reaching_a_sender_decided_earlier_goes_on():
    # 100 targets 300, which has already given its amplitude to 600, and 600 to 1000
    events = [local(0, 0, 1000, 10), local(2, 0, 300, 11), local(1, 0, 600, 12),
              local(3, 0, 100, 13)]
    result, decision = sums(events)
    assert decision.target[("dut", 3, 0, 13)] == ("dut", 2, 0, 11)
    assert decision.forward[("dut", 2, 0, 11)] == ("dut", 0, 0, 10)
    assert result == {(0, 0): 2000}


def test_chain_longer_than_the_hold_stops_at_the_target():
    events = [local(0, 0, 900, 10), local(1, 0, 600, 15), local(2, 0, 300, 19)]
    result, decision = sums(events, window=7)
    assert result == {(0, 0): 1500, (1, 0): 300}
    assert decision.collectors() == [("dut", 1, 0, 15)]


def test_sum_of_several_stamps_saturates():
    events = [local(0, 0, 2500, 98), local(0, 1, 2000, 99), local(1, 0, 3000, 100),
              local(2, 0, 3500, 100)]
    result, decision = sums(events, window=4)
    assert decision.target[("dut", 1, 0, 100)] == ("dut", 2, 0, 100)
    assert result == {(2, 0): 4095}


def test_sender_not_counted_still_moves_its_amplitude():
    events = [local(1, 0, 200), local(2, 0, 300, 101)]
    events[0].count = False
    result, _ = sums(events)
    assert result == {(2, 0): 500}


def test_chain_that_leaves_the_chip_stops_at_the_delivered_event():
    events = [local(0, 0, 200, delivered=True), local(1, 0, 100), remote(WEST, 0, 300)]
    result, decision = sums(events)
    assert decision.target[("dut", 0, 0, 100)] == (WEST, 0, 100)
    assert result == {(0, 0): 100}


def test_received_amplitude_goes_on_past_a_local_sender():
    events = [local(3, 0, 500, 100, delivered=True), local(2, 0, 900, 100),
              remote(EAST, 0, 300, 100)]
    result, decision = sums(events)
    assert decision.target[(EAST, 0, 100)] == ("dut", 3, 0, 100)
    assert result == {(2, 0): 1700}


def test_received_piece_ends_in_the_largest_local_pixel():
    events = [local(0, 0, 200, 100, delivered=True), local(1, 0, 300, 100),
              remote(WEST, 0, 100, 100)]
    result, decision = sums(events)
    assert decision.target[(WEST, 0, 100)] == ("dut", 0, 0, 100)
    assert result == {(1, 0): 600}


def test_tie_goes_to_smaller_gidx():
    result, _ = sums([local(1, 0, 400), local(2, 0, 400)])
    assert result == {(1, 0): 800}
    result, _ = sums([local(2, 0, 400), local(1, 1, 400)])
    assert result == {(1, 1): 800}


def test_diagonal_neighbors():
    result, _ = sums([local(1, 0, 700), local(2, 1, 300, stamp=101)])
    assert result == {(1, 0): 1000}


def test_columns_two_apart_are_not_neighbors():
    result, _ = sums([local(0, 0, 700), local(2, 0, 300)])
    assert result == {(0, 0): 700, (2, 0): 300}


def test_window_edge():
    result, _ = sums([local(1, 0, 500, 100), local(2, 0, 700, 107)], window=7)
    assert result == {(2, 0): 1200}
    result, _ = sums([local(1, 0, 500, 100), local(2, 0, 700, 108)], window=7)
    assert result == {(1, 0): 500, (2, 0): 700}


def test_same_pixel_tie_takes_the_older_stamp():
    events = [local(2, 0, 500, 100), local(1, 0, 200, 102), local(2, 0, 500, 107),
              local(3, 0, 100, 109)]
    decision = decide(events, lambda stamp: 7)
    assert decision.target[("dut", 1, 0, 102)] == ("dut", 2, 0, 100)
    assert decision.sums[("dut", 2, 0, 100)] == 700
    assert decision.sums[("dut", 2, 0, 107)] == 600


def test_sum_saturates():
    events = [local(1, 0, 1900), local(1, 1, 1800), local(2, 0, 1700), local(0, 0, 1500)]
    result, _ = sums(events)
    assert result == {(1, 0): 4095}


def test_remote_larger_takes_the_delivered_edge_event():
    result, decision = sums([local(0, 0, 500, delivered=True), remote(WEST, 0, 700)])
    assert result == {}
    assert decision.target[("dut", 0, 0, 100)] == (WEST, 0, 100)
    assert decision.target[(WEST, 0, 100)] is None


def test_local_larger_collects_the_remote_event():
    result, _ = sums([local(3, 1, 700, delivered=True), remote(EAST, 1, 500)])
    assert result == {(3, 1): 1200}


def test_ties_across_the_border_agree():
    result, _ = sums([local(3, 1, 600, delivered=True), remote(EAST, 1, 600)])
    assert result == {(3, 1): 1200}
    result, _ = sums([local(0, 0, 600, delivered=True), remote(WEST, 0, 600)])
    assert result == {}


def test_undelivered_edge_event_uses_the_local_rule():
    result, _ = sums([local(0, 0, 500), remote(WEST, 0, 1000)])
    assert result == {(0, 0): 500}


def test_delivered_maximum_decides_before_local_neighbors():
    events = [local(0, 0, 400, delivered=True), local(1, 0, 900), remote(WEST, 0, 600)]
    result, decision = sums(events)
    assert result == {(1, 0): 900}
    assert decision.target[("dut", 0, 0, 100)] == (WEST, 0, 100)


def test_received_event_with_a_received_maximum_is_ignored():
    events = [local(0, 0, 500, delivered=True), remote(WEST, 0, 900), remote(WEST, 1, 400, 102)]
    result, decision = sums(events)
    assert result == {}
    assert decision.target[(WEST, 1, 102)] is None


def test_pair_of_chips_counts_each_amplitude_once():
    # the same boundary pair seen from the west chip (col 3) and the east chip (col 0)
    west = [WindowEvent(("w", 3, 0, 100), 3, 0, 100, 600, delivered=True),
            WindowEvent(("w", 2, 0, 100), 2, 0, 100, 300),
            WindowEvent((EAST, 0, 101), EAST, 0, 101, 650, local=False, delivered=True)]
    east = [WindowEvent(("e", 0, 0, 101), 0, 0, 101, 650, delivered=True),
            WindowEvent(("e", 1, 0, 101), 1, 0, 101, 200),
            WindowEvent((WEST, 0, 100), WEST, 0, 100, 600, local=False, delivered=True)]
    west_decision = decide(west, lambda s: 4)
    east_decision = decide(east, lambda s: 4)
    assert west_decision.sums == {("w", 3, 0, 100): 300}
    assert west_decision.target[("w", 2, 0, 100)] == ("w", 3, 0, 100)
    assert east_decision.sums == {("e", 0, 0, 101): 1450}


def test_forward_event_of_the_own_stamp_is_followed():
    # 100 targets 200, which pointed to the 300 before the 300 was decided;
    # the 300 sends to the 400 in the same cycle as the 100 is decided
    events = [local(1, 0, 200, 9), local(0, 0, 100, 10), local(2, 0, 300, 10),
              local(3, 0, 400, 10)]
    result, decision = sums(events, window=7)
    assert decision.forward[("dut", 0, 0, 10)] == ("dut", 3, 0, 10)
    assert result == {(3, 0): 1000}


def test_cut_comes_before_the_same_stamp_step():
    # the 500 finds the 900 eight cycles older and keeps its target, the 700;
    # the 300 of its stamp follows it there
    events = [local(3, 0, 900, 2), local(2, 0, 700, 5), local(1, 0, 500, 10),
              local(0, 0, 300, 10)]
    result, decision = sums(events, window=7)
    assert decision.forward[("dut", 1, 0, 10)] == ("dut", 2, 0, 5)
    assert decision.forward[("dut", 0, 0, 10)] == ("dut", 2, 0, 5)
    assert result == {(3, 0): 1600, (2, 0): 800}
