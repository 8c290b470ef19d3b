# Chip-level tests

import numpy as np
import pytest

from model import registers as R
from model.boundary import audit_pair, join_pair
from model.chip import Chip, ModelError
from model.cluster import EAST, WEST
from model.link import encode_frame
from model.script import Script
from model.stimulus import AdcStream, pulse_shape
from model.timing import adc_edge_at_cycle, event_cycle, pop_edge

# The cycles below were worked out by hand for a six-tap filter.
WORKED_TAPS = 6


def aligned_script(views, view=2048, extra=None):
    """Reset, lane alignment, then views of equal length."""
    script = Script()
    script.chip_reset(16)
    script.lane_align(0)
    pattern_end = script.cursor + 60
    script.wait(1000)
    if extra:
        extra(script)
    first_sync = script.cursor
    script.view_sync()
    script.stream_start()
    for index in range(1, views + 1):
        script.wait_until(first_sync + index * view)
        script.view_sync()
    script.wait_frames(views)
    script.end()
    adc = AdcStream(adc_edge_at_cycle(script.cursor + 3000), 60)
    adc.pattern(0, adc_edge_at_cycle(pattern_end))
    return script, adc, first_sync


def test_pops_follow_the_samples():
    pops = [pop_edge(n) for n in range(2000)]
    assert all(b > a for a, b in zip(pops, pops[1:]))
    assert pop_edge(0) == 4


def test_nothing_counted_or_sent_before_the_first_sync():
    script, adc, first_sync = aligned_script(1)
    k0 = first_sync + 2
    for pixel in (0, 1, 7):
        for cycle in range(k0 - 400, k0 - 10, 60):
            adc.add_spike(pixel, adc.next_edge(pixel, adc_edge_at_cycle(cycle)), 300)
    chip = Chip(taps=WORKED_TAPS).prepare(script, adc, 3000).finish()
    assert any(e.cycle < k0 for e in chip.engine_events)
    assert not any(chip.tx[side].output[c] for side in (WEST, EAST) for c in range(k0))
    assert not chip.raw_writes and not chip.corrected_writes
    assert chip.frames[0].words == [0] * 64


def test_first_aligned_cycle_counts_but_the_link_drops_it():
    script, adc, first_sync = aligned_script(1)
    k0 = first_sync + 2
    n = adc_edge_at_cycle(k0 - 40)
    while event_cycle(n + 6) != k0:
        n += 1
    adc.add_spike(n & 1, n, 300)
    chip = Chip(taps=WORKED_TAPS).prepare(script, adc, 3000).finish()
    (event,) = chip.engine_events
    assert event.cycle == k0
    assert not chip.tx[WEST].sent
    assert chip.tx[WEST].dropped == [(k0 + 1, ("dut", 0, n & 1, k0))]
    assert chip.rx[WEST].aligned_at == [k0 + 16]
    words = chip.frames[0].words
    assert sum(words) == 2 << (16 * (n & 1))


def test_remote_event_at_age_40_is_in_the_window():
    script, adc, first_sync = aligned_script(1, extra=lambda s: s.spi_write(R.WINDOW, 7))
    k0 = first_sync + 2
    n = adc.next_edge(0, adc_edge_at_cycle(k0 + 300))
    while (event_cycle(n + 6) + 27 - k0) % 4:
        n += 2
    local = event_cycle(n + 6)
    adc.add_spike(0, n, 60)
    chip = Chip(taps=WORKED_TAPS).prepare(script, adc, 3000)
    start = local + 27
    stream = [0] * 600
    for index, nibble in enumerate(encode_frame(0, (local + 7 - k0) % 32, 800)):
        stream[(start - k0) // 4 + index] = nibble
    chip.finish(chip.rx_pins_from_script(WEST, stream), None)
    (received,) = chip.rx[WEST].events
    assert received.presented - received.stamp == 40
    assert received.stamp == local + 7
    key = ("dut", 0, 0, local)
    assert chip.decision.target[key] == (WEST, 0, local + 7)
    assert not chip.decision.sums


def shared_charge(adcs, rng, start, stop, rate, shape):
    """Photons on the border of two chips and in their edge columns."""
    west, east = adcs
    t = float(start)
    while True:
        t += rng.exponential(1e6 / rate)
        if t >= stop:
            break
        amp = rng.uniform(80, 700)
        share = rng.uniform(0.2, 0.8)
        row = int(rng.integers(0, 2))
        kind = rng.integers(0, 4)
        if kind == 0:
            west.add_pulse(6 + row, t, amp * share, shape)
            east.add_pulse(row, t, amp * (1 - share), shape)
        elif kind == 1:
            west.add_pulse(6 + row, t, amp * share, shape)
            east.add_pulse(1 - row, t, amp * (1 - share), shape)
        elif kind == 2:
            west.add_pulse(6, t, amp * share, shape)
            west.add_pulse(7, t, amp * (1 - share), shape)
        else:
            east.add_pulse(0, t, amp * share, shape)
            east.add_pulse(1, t, amp * (1 - share), shape)


def test_two_chips_agree_at_full_edge_load():
    script, adc_west, first_sync = aligned_script(2)
    adc_east = AdcStream(adc_west.edges, 60)
    adc_east.pattern(0, adc_edge_at_cycle(first_sync - 900))
    rng = np.random.default_rng(11)
    start = 13333 + 10000 * adc_edge_at_cycle(first_sync + 100)
    stop = 13333 + 10000 * adc_edge_at_cycle(first_sync + 4000)
    shared_charge((adc_west, adc_east), rng, start, stop, 30.0, pulse_shape())
    west = Chip("west").prepare(script, adc_west, 3000)
    east = Chip("east").prepare(script, adc_east, 3000)
    join_pair(west, east)
    west.finish()
    east.finish()
    audit = audit_pair(west, east)
    assert audit.delivered > 100
    assert west.tx[EAST].dropped and east.tx[WEST].dropped
    assert any(f["companion"] for f in west.tx[EAST].frames)
    assert audit.ok, audit


def test_frame_header_and_counts():
    script, adc, first_sync = aligned_script(2)
    k0 = first_sync + 2
    edge = adc.next_edge(4, adc_edge_at_cycle(k0 + 300))
    adc.add_spike(4, edge, 100)
    edge = adc.next_edge(5, adc_edge_at_cycle(k0 + 2048 + 300))
    adc.add_spike(5, edge, 400)
    chip = Chip(taps=WORKED_TAPS).prepare(script, adc, 3000).finish()
    first, second = chip.frames[:2]
    assert first.header == 0xA5000000 and second.header == 0xA5010001
    assert first.words[2 * 8 + 0] == 1 and first.words[6 * 8 + 0] == 1
    assert second.words[2 * 8 + 1] == 1 << 16 and second.words[6 * 8 + 1] == 1 << 16


def spike_in_test_mode(with_test_mode, access_in_test_mode=False):
    """One view with an east edge spike whose counts fall into test mode."""
    script = Script()
    script.chip_reset(16)
    script.lane_align(0)
    pattern_end = script.cursor + 60
    script.wait(1000)
    first_sync = script.cursor
    script.view_sync()
    script.stream_start()
    test_edge = adc_edge_at_cycle(first_sync + 400)
    test_edge += test_edge % 2
    test_stamp = event_cycle(test_edge + 4)
    script.wait_until(test_stamp - 8)
    if with_test_mode:
        script.test_mode(1)
    if access_in_test_mode:
        script.spi_read(R.STATUS)
    else:
        script.wait_until(test_stamp + 110)
    if with_test_mode:
        script.test_mode(0)
    script.wait_until(first_sync + 2048)
    script.view_sync()
    script.wait_frames(1)
    script.end()
    adc = AdcStream(adc_edge_at_cycle(script.cursor + 3000), 60)
    adc.pattern(0, adc_edge_at_cycle(pattern_end))
    adc.add_spike(6, test_edge, 136)
    return script, adc, (test_stamp - 8, test_stamp + 110)


def test_nothing_counted_and_pads_unchecked_in_test_mode():
    script, adc, (low, high) = spike_in_test_mode(False)
    normal = Chip().prepare(script, adc, 3000).finish()
    script, adc, _ = spike_in_test_mode(True)
    chip = Chip().prepare(script, adc, 3000).finish()

    # the event is sent in both runs but counted only without test mode
    assert len(chip.engine_events) == 1
    assert chip.test_windows == [(low, high)]
    assert chip.tx[EAST].sent == normal.tx[EAST].sent
    assert any(word for word in normal.frames[0].words)
    assert not chip.raw_writes and not chip.corrected_writes
    assert chip.frames[0].words == [0] * 64

    # beats sampled in test mode are not predicted, the others are unchanged
    beats = chip.tx_beats(EAST, (high + 200 - chip.stream_start) // 4)
    expected = normal.tx_beats(EAST, len(beats))
    for beat, nibble in enumerate(beats):
        if low <= chip.stream_start + 4 * beat + 3 < high:
            assert nibble is None
        else:
            assert nibble == expected[beat]
    assert any(expected[(low - chip.stream_start) // 4:(high - chip.stream_start) // 4])


def test_spi_access_in_test_mode_is_refused():
    script, adc, _ = spike_in_test_mode(True, access_in_test_mode=True)
    with pytest.raises(ModelError, match="SPI access"):
        Chip().prepare(script, adc, 3000)


def window_at_end(closes_script):
    """A test-mode window near the end of a run, with a spike inside it."""
    script = Script()
    script.chip_reset(16)
    script.lane_align(0)
    pattern_end = script.cursor + 60
    script.wait(1000)
    first_sync = script.cursor
    script.view_sync()
    script.stream_start()
    script.wait_until(first_sync + 300)
    low = script.cursor
    script.test_mode(1)
    script.wait(400)
    script.test_mode(0)
    if not closes_script:
        script.wait(100)
    script.wait_frames(0)
    script.end()
    adc = AdcStream(adc_edge_at_cycle(script.cursor + 3000), 60)
    adc.pattern(0, adc_edge_at_cycle(pattern_end))
    adc.add_spike(6, adc.next_edge(6, adc_edge_at_cycle(low + 100)), 300)
    return script, adc


def test_lane_input_may_move_only_in_a_window_that_closes_the_script():
    script, adc = window_at_end(True)
    chip = Chip().prepare(script, adc, 3000).finish()
    assert not chip.raw_writes and not chip.corrected_writes

    script, adc = window_at_end(False)
    with pytest.raises(ModelError, match="after test mode"):
        Chip().prepare(script, adc, 3000).finish()


def window_before_reset(gap):
    """A test-mode window over a spike, a chip reset gap cycles after it and a new alignment."""
    script = Script()
    script.chip_reset(16)
    script.lane_align(0)
    pattern_end = script.cursor + 60
    script.wait(1000)
    first_sync = script.cursor
    script.view_sync()
    script.stream_start()
    script.wait_until(first_sync + 300)
    low = script.cursor
    script.test_mode(1)
    script.wait(400)
    script.test_mode(0)
    script.wait(gap)
    reset_at = script.cursor
    script.chip_reset(16)
    script.lane_align(0)
    second_pattern_end = script.cursor + 60
    script.wait(1000)
    script.view_sync()
    script.wait_frames(0)
    script.end()
    adc = AdcStream(adc_edge_at_cycle(script.cursor + 3000), 60)
    adc.pattern(0, adc_edge_at_cycle(pattern_end))
    adc.pattern(adc_edge_at_cycle(reset_at), adc_edge_at_cycle(second_pattern_end))
    adc.add_spike(6, adc.next_edge(6, adc_edge_at_cycle(low + 100)), 300)
    return script, adc


def test_lane_input_may_move_in_a_window_that_ends_in_a_chip_reset():
    script, adc = window_before_reset(0)
    chip = Chip().prepare(script, adc, 3000).finish()
    assert len(chip.engine_events) == 1
    assert not chip.raw_writes and not chip.corrected_writes

    script, adc = window_before_reset(1)
    with pytest.raises(ModelError, match="after test mode"):
        Chip().prepare(script, adc, 3000).finish()


def test_clear_waits_for_a_running_mbist():
    script = Script()
    script.chip_reset(16)
    script.spi_write(R.CTRL, R.CTRL_DP_RESET)
    start = script.spi_write(R.CTRL, R.CTRL_DP_RESET | R.CTRL_MBIST_START)
    release = script.spi_write(R.CTRL, 0)
    script.wait(12000)
    script.end()
    adc = AdcStream(adc_edge_at_cycle(script.cursor + 3000), 60)
    chip = Chip().prepare(script, adc, 3000).finish()

    # the clear starts where the run ends, not at the release
    stop = chip.mbist_runs[0][1]
    assert chip.dp_releases[-1] == release.start + chip.variant.spi_write_latency
    assert start.start < chip.dp_releases[-1] < stop
    assert chip.clear_windows[-1] == (stop, stop + chip.variant.clear_cycles)
    assert not any(chip.counting[:stop + chip.variant.clear_cycles])


def test_fast_read_returns_dead_and_sets_spi_err():
    script = Script()
    script.chip_reset(16)
    script.spi_abort(R.WINDOW, 31, data=2)
    window = script.spi_read(R.WINDOW)
    before = script.spi_read(R.STATUS)
    fast = script.spi_fast_read(R.ID, 1000)
    after = script.spi_read(R.STATUS)
    script.wait(2000)
    held = script.spi_read(R.STATUS)
    script.spi_write(R.STATUS_CLR, R.ST_SPI_ERR)
    cleared = script.spi_read(R.STATUS)
    script.end()
    adc = AdcStream(adc_edge_at_cycle(script.cursor + 3000), 60)
    chip = Chip().prepare(script, adc, 3000).finish()
    results = {id(result.command): result for result in chip.read_results}

    # a cut frame changes nothing, a fast read answers 0xDEAD and sets spi_err until cleared
    assert results[id(window)].value == R.reset_values(R.MF_TAPS)[R.WINDOW]
    assert results[id(fast)].value == R.SPI_ERROR_VALUE
    for command, error in ((before, 0), (after, R.ST_SPI_ERR), (held, R.ST_SPI_ERR),
                           (cleared, 0)):
        result = results[id(command)]
        assert not result.uncertain & R.ST_SPI_ERR
        assert result.value & R.ST_SPI_ERR == error


def cut_script(write_at=None):
    """One frame on the port, and a datapath reset written at a given cycle."""
    script = Script()
    script.chip_reset(16)
    script.lane_align(0)
    pattern_end = script.cursor + 60
    script.wait(1000)
    first_sync = script.cursor
    script.view_sync()
    script.wait_until(first_sync + 1152)
    script.view_sync()
    if write_at is not None:
        script.wait_until(write_at)
        script.spi_write(R.CTRL, R.CTRL_DP_RESET)
    script.wait(2000)
    script.end()
    adc = AdcStream(adc_edge_at_cycle(script.cursor + 3000), 60)
    adc.pattern(0, adc_edge_at_cycle(pattern_end))
    return script, adc


@pytest.mark.parametrize("offset, nibbles", [(400, 201), (401, 201), (1037, 519), (1038, 520),
                                             (1039, 520)])
def test_datapath_reset_ends_a_frame_at_the_next_ro_clk_fall(offset, nibbles):
    chip = Chip().prepare(*cut_script(), 3000)
    launch = chip.ro_fall_after(chip.frames[0].start)
    assert (launch - 16) % 2 == 0
    reset_edge = launch + offset
    chip = Chip().prepare(*cut_script(reset_edge - chip.variant.spi_write_latency), 3000)
    assert chip.dp_starts[-1] == reset_edge
    assert not chip.truncated_frames
    (frame,) = chip.frames
    assert frame.nibbles == nibbles
    if nibbles < 520:
        assert frame.cut and frame.reset_edge == reset_edge
        assert frame.zero_edge == launch + 2 * nibbles
        assert reset_edge < frame.zero_edge <= reset_edge + 2
    else:
        assert not frame.cut
