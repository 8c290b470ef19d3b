#!/usr/bin/env python3
# Bench case generator

import argparse
import sys
from dataclasses import dataclass, field, replace
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import registers as R  # noqa: E402
from model.boundary import audit_pair  # noqa: E402
from model.chip import NOMINAL, SWEEP, Chip, ModelError  # noqa: E402
from model.cluster import EAST, WEST  # noqa: E402
from model.histogram import SKIPPED  # noqa: E402
from model.link import (LinkEvent, Transmitter, encode_base, encode_frame,  # noqa: E402
                        encode_request)
from model import script as S  # noqa: E402
from model.script import Script  # noqa: E402
from model.stimulus import AdcStream, pulse_shape  # noqa: E402
from model.timing import COUNT_AGE, DECIDE_AGE, adc_edge_at_cycle, event_cycle  # noqa: E402

CASES = ROOT / "tests" / "cases"
TAPS = R.MF_TAPS
SETTLE = 600
DONT_CARE = 0x10
SIDE_CODE = {WEST: 0, EAST: 1}
PINS_UNCHECKED = 1 << 1
CUT_TAG = 0xCC


@dataclass
class Case:
    name: str
    title: str
    script: Script
    adc: AdcStream = None
    neighbors: dict = field(default_factory=dict)
    streams: dict = field(default_factory=dict)
    frames: int = None
    tolerant: list = field(default_factory=list)
    skippable: set = field(default_factory=set)
    extra_cycles: int = 3000
    beats: int = None
    frames_before: int = None
    audit: bool = False
    notes: list = field(default_factory=list)
    neighbor_scripts: dict = field(default_factory=dict)
    stream_variant: object = NOMINAL
    unchecked: list = field(default_factory=list)
    skip_near: list = field(default_factory=list)
    verify: object = None
    pinned: dict = field(default_factory=dict)


# ----------------------------------------------------------------------
# simulation of one case under one variant
JOIN_ROUNDS = 40


def join(dut, chips, beats):
    """Run the DUT and its model neighbors until their link streams settle.

    Each round runs the neighbors on the DUT's last transmit streams and then
    the DUT on theirs. A request or its idle beats moves the other stream only
    later in time, so every round settles a longer stretch of both.
    """
    dut_out = {WEST: [], EAST: []}
    streams = {}
    for _ in range(JOIN_ROUNDS):
        for side, chip in chips.items():
            zeros = bytearray(chip.cycles)
            if side == WEST:
                chip.link(zeros, chip.rx_pins_from_script(EAST, dut_out[WEST]))
                streams[WEST] = chip.tx_stream(EAST, beats)
            else:
                chip.link(chip.rx_pins_from_script(WEST, dut_out[EAST]), zeros)
                streams[EAST] = chip.tx_stream(WEST, beats)
        dut.link(dut.rx_pins_from_script(WEST, streams.get(WEST, ())),
                 dut.rx_pins_from_script(EAST, streams.get(EAST, ())))
        out = {side: dut.tx_stream(side, beats) for side in (WEST, EAST)}
        if out == dut_out:
            return streams
        dut_out = out
    raise ModelError(f"link streams still change after {JOIN_ROUNDS} rounds")


def simulate(case, variant, streams=None):
    """DUT and neighbors joined, or the DUT alone on given streams."""
    dut = Chip("dut", TAPS, variant).prepare(case.script, case.adc, case.extra_cycles)
    beats = (dut.cycles - dut.stream_start) // 4 if dut.stream_start is not None else 0
    chips = {}
    if streams is None:
        streams = dict(case.streams)
        for side, adc in case.neighbors.items():
            name = "west" if side == WEST else "east"
            script = case.neighbor_scripts.get(side, case.script)
            chips[side] = Chip(name, TAPS, variant).prepare(script, adc, case.extra_cycles)
        if chips:
            streams.update(join(dut, chips, beats))
    dut.finish(dut.rx_pins_from_script(WEST, streams.get(WEST, ())),
               dut.rx_pins_from_script(EAST, streams.get(EAST, ())))
    for chip in chips.values():
        chip.finish()
    return dut, chips.get(WEST), chips.get(EAST), streams


def check_end(chip):
    """Cycle after which the bench checks no more link beats."""
    for command in chip.script.commands:
        if command.op in (S.WAIT_FRAMES, S.END):
            return command.start
    return chip.script_end


def outputs(case, dut, streams):
    result = {"reads": [(r.command, r.value, r.uncertain) for r in dut.read_results]}
    if dut.stream_start is not None:
        beats = (check_end(dut) - dut.stream_start) // 4
        if case.beats is not None:
            beats = min(beats, case.beats)
        result["tx"] = {side: [DONT_CARE if nibble is None else nibble
                               for nibble in dut.tx_beats(side, beats)]
                        for side in (WEST, EAST)}
        result["streams"] = {side: list(streams.get(side, ()))[:beats] for side in (WEST, EAST)}
    else:
        result["tx"] = {WEST: [], EAST: []}
        result["streams"] = {WEST: [], EAST: []}
    result["frames"] = [frame.all_words() for frame in dut.frames]
    result["cuts"] = [(frame.nibbles, frame.reset_edge, frame.zero_edge) for frame in dut.frames]
    result["frame_ends"] = [frame.end for frame in dut.frames]
    result["truncated"] = list(dut.truncated_frames)
    result["wraps"] = list(dut.ring_wraps)
    return result


# ----------------------------------------------------------------------
# sweep, compare and write
def build_expected(case, log):
    variants = list(SWEEP)
    if case.pinned:
        variants = [replace(variant, **case.pinned) for variant in SWEEP]
    stream_variant = variants[SWEEP.index(case.stream_variant)]

    # The streams of the reference run are the files, which every variant plays.
    reference = simulate(case, stream_variant)
    dut, west, east, streams = reference
    if case.audit:
        for pair in ((west, dut), (dut, east)):
            if None in pair:
                continue
            audit = audit_pair(*pair)
            log(f"  audit {pair[0].name}-{pair[1].name}: {audit.delivered} sent, "
                f"{audit.received} received, {audit.unaligned} to an unaligned receiver, "
                f"{audit.unchecked} near a reset, lost {len(audit.lost)}, "
                f"disagree {len(audit.disagree)}, double {len(audit.double)}, "
                f"nowhere {len(audit.nowhere)}, split {len(audit.split)}")
            if not audit.ok:
                raise ModelError(f"{case.name}: boundary audit failed: {audit}")
    if case.verify is not None:
        for note in case.verify(dut, west, east):
            log(f"  {note}")
    runs = []
    for variant in variants:
        if variant is stream_variant:
            dut = reference[0]
        else:
            dut = simulate(case, variant, streams)[0]
        out = outputs(case, dut, streams)
        if out["truncated"]:
            raise ModelError(f"{case.name}/{variant.name}: readout frame cut by a chip reset")
        if out["wraps"]:
            raise ModelError(f"{case.name}/{variant.name}: view sync with a full ring")
        runs.append((variant, dut, out))
    nominal_dut = runs[0][1]
    nominal = runs[0][2]

    # register reads
    for index, (command, value, uncertain) in enumerate(nominal["reads"]):
        if not command.is_check:
            continue
        if uncertain & command.mask:
            raise ModelError(f"{case.name}: read of {command.addr:#04x} at {command.start} "
                             f"depends on unspecified bits {uncertain & command.mask:#06x}")
        for variant, _, other in runs[1:]:
            other_value = other["reads"][index][1]
            if (other_value ^ value) & command.mask:
                raise ModelError(f"{case.name}: read of {command.addr:#04x} at {command.start} "
                                 f"gives {value:#06x} nominal, {other_value:#06x} {variant.name}")
        if command.expected is not None and (command.expected ^ value) & command.mask:
            raise ModelError(f"{case.name}: read of {command.addr:#04x} at {command.start} "
                             f"gives {value:#06x}, scenario expects {command.expected:#06x}")
        command.expected = value & command.mask

    # link beats
    tx = {}
    for side in (WEST, EAST):
        beats = list(nominal["tx"][side])
        loose = 0
        for variant, _, other in runs[1:]:
            for b, nibble in enumerate(other["tx"][side]):
                if b < len(beats) and beats[b] != DONT_CARE and beats[b] != nibble:
                    cycle = nominal_dut.stream_start + 4 * b
                    if not any(low <= cycle <= high
                               for low, high in case.tolerant + case.unchecked):
                        raise ModelError(f"{case.name}: tx beat {b} (cycle {cycle}) differs "
                                         f"in variant {variant.name}")
                    beats[b] = DONT_CARE
                    loose += 1
        for b in range(len(beats)):
            cycle = nominal_dut.stream_start + 4 * b
            if beats[b] != DONT_CARE and any(low <= cycle <= high for low, high in case.unchecked):
                beats[b] = DONT_CARE
                loose += 1
        if loose:
            log(f"  tx {'west' if side == WEST else 'east'}: {loose} beats left unchecked")
        tx[side] = beats

    # readout frames
    count = case.frames if case.frames is not None else len(nominal["frames"])
    if case.frames_before is not None:
        count = min(sum(1 for end in other["frame_ends"] if end <= case.frames_before)
                    for _, _, other in runs)
    frames = []
    for index in range(count):
        words = nominal["frames"][index]
        cut = nominal["cuts"][index]
        start = nominal_dut.frames[index].start
        differs = index in case.skippable or any(low <= start <= high
                                                 for low, high in case.skip_near)
        for variant, dut, other in runs:
            if len(other["frames"]) <= index or other["frame_ends"][index] >= dut.cycles:
                raise ModelError(f"{case.name}: frame {index} does not finish in {variant.name}")
            if other["cuts"][index] != cut:
                raise ModelError(f"{case.name}: frame {index} is cut after "
                                 f"{other['cuts'][index][0]} nibbles in {variant.name}, "
                                 f"after {cut[0]} nominal")
            if other["frames"][index] != words:
                if not differs:
                    raise ModelError(f"{case.name}: frame {index} differs in {variant.name}")
        if differs and nominal_dut.frames[index].cut:
            raise ModelError(f"{case.name}: frame {index} is cut and cannot be skipped")
        if differs:
            words = [SKIPPED] + [0] * 64
        elif nominal_dut.frames[index].cut:
            nibbles, reset_edge, zero_edge = cut
            log(f"  frame {index} cut after {nibbles} nibbles by the reset at cycle {reset_edge}, "
                f"zero from cycle {zero_edge}")
            words = cut_marker(*cut) + words
        frames.append(words)
    return nominal_dut, nominal, tx, frames


def cut_marker(nibbles, reset_edge, zero_edge):
    """Slot ahead of a cut frame: nibbles sent, cycle of the reset, cycle of the first zero."""
    return [(CUT_TAG << 24) | nibbles, reset_edge, zero_edge] + [0] * 62


def trim_tail(words):
    """Drop the repeated last words, which the bench repeats past the end."""
    end = len(words)
    while end > 1 and words[end - 2] == words[-1]:
        end -= 1
    return words[:end]


def write_hex(path, title, words, digits):
    with open(path, "w") as handle:
        handle.write(f"// generated by tests/gen_cases.py: {title}\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


OP_NAMES = {0: "END", 1: "WAIT", 2: "SPI_WRITE", 3: "SPI_READ", 4: "VIEW_SYNC",
            5: "CHIP_RESET", 6: "LANE_ALIGN", 7: "RX_DRIVE", 8: "MEASURE_START",
            9: "MEASURE_STOP", 10: "PRINT_REG", 11: "WAIT_FRAMES", 12: "STREAM_START",
            13: "TEST_MODE", 14: "SPI_ABORT", 15: "SPI_FAST_READ"}


def listing(case):
    """One line per command with its start cycle."""
    lines = []
    for command in case.script.commands:
        text = f"{command.start:8d}  {OP_NAMES[command.op]:13s}"
        if command.op in (2, 3, 10, 14, 15):
            text += f" addr {command.addr:#04x}"
        if command.op in (2, 14):
            text += f" data {command.data:#06x}"
        if command.op == 14:
            text += f" {'read' if command.read else 'write'} after {command.rises} rises"
        if command.is_check:
            text += f" mask {command.mask:#06x} expect {command.expected:#06x}"
        if command.op == 13:
            text += f" {command.data}"
        if command.op in (1, 5, 11):
            text += f" {command.count}"
        if command.op in (6, 7):
            text += f" {command.addr} {command.data:#06x}"
        if command.note:
            text += f"  ({command.note})"
        lines.append(text)
    return lines


def write_case(case, log, show=False, root=CASES):
    log(f"case {case.name}: simulating {len(SWEEP)} variants")
    dut, nominal, tx, frames = build_expected(case, log)
    for command in case.script.commands:
        if command.op == S.WAIT_FRAMES:
            command.count = len(frames)
    folder = Path(root) / case.name
    folder.mkdir(parents=True, exist_ok=True)
    title = f"run {case.name}, {case.title}"
    write_hex(folder / "script.hex", title + ", command words", case.script.words(), 8)
    write_hex(folder / "adc.hex", title + ", one 40-bit word per ADC edge, the last repeats",
              trim_tail(case.adc.words()), 10)
    write_hex(folder / "nbr_w.hex", title + ", west receive nibble per beat",
              nominal["streams"][WEST], 2)
    write_hex(folder / "nbr_e.hex", title + ", east receive nibble per beat",
              nominal["streams"][EAST], 2)
    write_hex(folder / "exp_tx_w.hex", title + ", expected west transmit nibble per beat",
              tx[WEST], 2)
    write_hex(folder / "exp_tx_e.hex", title + ", expected east transmit nibble per beat",
              tx[EAST], 2)
    write_hex(folder / "exp_ro.hex", title + ", expected readout frames",
              [word for frame in frames for word in frame], 8)
    reads = sum(1 for c in case.script.commands if c.is_check)
    last_frame = dut.frames[len(frames) - 1].end if frames else 0
    log(f"case {case.name}: about {max(dut.script_end, last_frame)} cycles, {reads} register checks, "
        f"{len(frames)} frames, {len(tx[WEST])} beats, "
        f"{len(dut.engine_events)} events, {case.adc.edges} ADC words")
    for note in case.notes:
        log(f"  {note}")
    if show:
        for line in listing(case):
            log(line)
    return dut


# ----------------------------------------------------------------------
# shared scenario pieces
def startup(script, ctrl_base=0, hold_datapath=True, settings=()):
    """Chip reset, register settings and lane alignment; returns the cycle the pattern may end.

    The datapath is held in reset while the registers are written and the
    lanes aligned, because the simulation runs about ten times faster there.
    The alignment's CTRL write releases it.
    """
    script.chip_reset(16)
    if hold_datapath:
        script.spi_write(R.CTRL, R.CTRL_DP_RESET | ctrl_base)
    for addr, value in settings:
        script.spi_write(addr, value)
    script.lane_align(ctrl_base)
    return script.cursor + 60


def new_adc(script, extra_cycles, baseline=60):
    return AdcStream(adc_edge_at_cycle(script.cursor + extra_cycles), baseline)


def poisson_pulses(adc, pixels, start_edge, stop_edge, rate_per_us, rng, amplitude, shape):
    """Pulses with Poisson arrival times on the given pixels."""
    count = 0
    for pixel in pixels:
        t = 13333 + 10000 * start_edge
        stop = 13333 + 10000 * stop_edge
        while True:
            t += rng.exponential(1e6 / rate_per_us)
            if t >= stop:
                break
            adc.add_pulse(pixel, t, amplitude(rng), shape)
            count += 1
    return count


def spectrum(rng):
    """Detector-like amplitude in ADC counts: a continuum with a photopeak."""
    if rng.random() < 0.4:
        return max(15.0, rng.normal(380.0, 25.0))
    return rng.uniform(15.0, 720.0)


def counter_checks(script, addresses=None):
    for addr in addresses or (R.LINK_SENT_W, R.LINK_DROP_W, R.LINK_RECV_W, R.LINK_SENT_E,
                              R.LINK_DROP_E, R.LINK_RECV_E, R.LINK_ERR, R.OVERRUN,
                              R.CLUSTER_DROP):
        script.spi_read(addr)
    script.spi_read(R.FIFO_DROP, expected=0)


class NetlistTestMode(S.Command):
    """TEST_MODE whose window leaves the transmit pins unchecked."""

    def words(self):
        return [(S.TEST_MODE << 28) | PINS_UNCHECKED | (self.data & 1)]


def netlist_test_mode(script, level):
    """Test mode for a run that the netlists play too, where the scan chains drive the pins."""
    return script._add(NetlistTestMode(S.TEST_MODE, script.cursor, data=level))


SCAN_SHIFT = 1 << 2
SCAN_FLUSH_PULSES = 1500


@dataclass
class ScanShift(S.Command):
    """TEST_MODE 1 with scan_en high, the transmit pins checked or not."""
    pins_checked: bool = False

    def words(self):
        unchecked = 0 if self.pins_checked else PINS_UNCHECKED
        return [(S.TEST_MODE << 28) | SCAN_SHIFT | unchecked | 1]


def scan_shift_end(script, check_cycles):
    """Shift zeros through every chain, then check that the transmit pins read 0.

    Each group shifts on every fourth test cycle, so the flush takes four cycles
    per flop of the longest chain. The window runs to the end of the script,
    because the chains leave the netlist in a state that only a reset clears.
    Returns the cycle at which the pins are checked from.
    """
    script._add(ScanShift(S.TEST_MODE, script.cursor, data=1))
    script.wait(4 * SCAN_FLUSH_PULSES)
    checked_from = script.cursor
    script._add(ScanShift(S.TEST_MODE, script.cursor, data=1, pins_checked=True))
    script.wait(check_cycles)
    script.test_mode(0)
    return checked_from


def print_edge_figures(script):
    for label, addr in enumerate((R.LINK_SENT_W, R.LINK_DROP_W, R.LINK_SENT_E,
                                  R.LINK_DROP_E, R.OVERRUN, R.CLUSTER_DROP)):
        script.print_reg(addr, label, checked=True)


# ----------------------------------------------------------------------
# workload
def case_workload():
    view = 4096
    views = 4
    script = Script()
    pattern_end = startup(script, hold_datapath=False)
    script.wait(SETTLE)
    first_sync = script.cursor
    script.view_sync()
    script.stream_start()
    script.measure_start()
    for index in range(1, views + 1):
        script.wait_until(first_sync + index * view)
        script.view_sync()
    script.measure_stop()
    print_edge_figures(script)
    counter_checks(script, (R.LINK_RECV_W, R.LINK_RECV_E, R.LINK_ERR))
    script.spi_read(R.STATUS)
    script.spi_read(R.VIEW)
    script.wait_frames(views)
    script.end()

    # eight pixels at 5 Mcps on this chip and on both neighbors
    shape = pulse_shape(rise=0.7, decay=6.0)
    k0 = first_sync + 2
    start = adc_edge_at_cycle(k0 + 80)
    stop = adc_edge_at_cycle(first_sync + views * view - 200)
    streams = []
    for seed in (101, 102, 103):
        rng = np.random.default_rng(seed)
        adc = new_adc(script, 4000)
        adc.pattern(0, adc_edge_at_cycle(pattern_end))
        adc.add_noise(adc_edge_at_cycle(pattern_end + 400), adc.edges, 0.8, rng)
        poisson_pulses(adc, range(8), start, stop, 5.0, rng, spectrum, shape)
        streams.append(adc)
    return Case("workload", "eight pixels at 5 Mcps with edge traffic both ways", script,
                adc=streams[0], neighbors={WEST: streams[1], EAST: streams[2]},
                audit=True, extra_cycles=4000)


# ----------------------------------------------------------------------
# registers
def case_spi():
    masks = R.rw_masks(TAPS)
    resets = R.reset_values(TAPS)
    rw = [addr for addr in sorted(masks) if addr != R.CTRL]
    unused = (0x06, 0x17, 0x20, 0x2F, 0x3B, 0x7F)
    second = (R.TRIG, R.BL_CFG, R.PILEUP_SEP, R.mf_coef(0), R.mf_coef(TAPS - 1), R.bin_th(1))
    script = Script()
    script.chip_reset(16)

    # first slot after reset
    script.spi_read(R.STATUS, expected=0x0F04, note="clear busy after rst_n")
    script.spi_read(R.ID, expected=R.ID_VALUE)
    script.spi_read(R.CTRL, expected=0)

    # reset values, with the datapath held in reset from here on
    script.spi_write(R.CTRL, R.CTRL_DP_RESET)
    script.spi_read(R.STATUS, expected=0x0F00)
    for addr in rw:
        script.spi_read(addr, expected=resets[addr])
    for addr in R.COUNTER_ADDRESSES:
        script.spi_read(addr, expected=0)
    script.spi_read(R.MBIST_FAIL, expected=0)
    script.spi_read(R.VIEW, expected=0)
    for addr in unused:
        script.spi_read(addr, expected=0)

    # write ones, read back the fields, then a second pattern
    for pattern, addresses in ((0xFFFF, rw), (0x5A5A, second)):
        for addr in addresses:
            script.spi_write(addr, pattern)
        for addr in addresses:
            script.spi_read(addr, expected=pattern & masks[addr])
    script.spi_write(R.MF_SHIFT, 4)
    script.spi_write(R.TRIG, 64)

    # CTRL fields and the lane reset
    script.spi_write(R.CTRL, 0x00F1)
    script.spi_read(R.CTRL, expected=0x00F1)
    script.spi_write(R.CTRL, 0x0003)
    script.spi_read(R.CTRL, expected=0x0003)
    script.spi_read(R.STATUS, mask=0xF0FF, expected=0x0000, note="lanes held in reset")
    script.spi_write(R.CTRL, 0x0001)
    script.spi_read(R.STATUS, expected=0x0F00)

    # frames cut short have no effect, a read far above 10 MHz sets spi_err
    script.spi_abort(R.WINDOW, 31, data=0x0002, note="write cut before its last rise")
    script.spi_read(R.WINDOW, expected=7)
    script.spi_abort(R.TRIG, 12, read=True, note="read cut after its request")
    script.spi_abort(R.TRIG, 20, read=True, note="read cut in its data bits")
    script.spi_read(R.STATUS, expected=0x0F00)
    script.spi_fast_read(R.ID, 1000, note="read at 500 MHz")
    script.spi_read(R.STATUS, expected=0x0F80)
    script.spi_read(R.ID, expected=R.ID_VALUE)
    script.spi_write(R.STATUS_CLR, R.ST_SPI_ERR)
    script.spi_read(R.STATUS, expected=0x0F00)

    # alignment, views and realignment, which the datapath reset leaves running
    first_sync = script.cursor
    script.view_sync()
    script.spi_read(R.STATUS, expected=0x0F01)
    script.spi_read(R.VIEW, expected=0x0000)
    script.wait_until(first_sync + 64 * 15)
    script.view_sync()
    script.spi_read(R.VIEW, mask=0x003F, expected=0x0001)
    script.wait_until(first_sync + 64 * 30 + 17)
    script.view_sync()
    script.spi_read(R.STATUS, expected=0x0F03, note="realign")
    script.spi_write(R.STATUS_CLR, R.ST_REALIGN)
    script.spi_read(R.STATUS, expected=0x0F01)

    # release, then an mbist start while the datapath runs
    script.spi_write(R.CTRL, 0x0000)
    script.spi_read(R.STATUS, expected=0x3F05, note="first slot after the datapath reset")
    script.spi_read(R.STATUS, expected=0x3F09)
    script.spi_write(R.CTRL, R.CTRL_MBIST_START)
    script.spi_read(R.STATUS, expected=0x3F49)
    script.spi_read(R.CTRL, expected=0x0000)
    script.spi_write(R.STATUS_CLR, R.ST_MBIST_REJECTED)
    script.spi_read(R.STATUS, expected=0x3F09)

    # second chip reset with an access in the first slot
    script.chip_reset(40)
    script.spi_write(R.WINDOW, 6)
    script.spi_read(R.WINDOW, expected=6)
    script.spi_read(R.STATUS, expected=0x0F00)
    script.spi_read(R.TRIG, expected=64)
    script.wait_frames(0)
    script.end()

    adc = AdcStream(1, 60)
    return Case("spi", "register reset values, read-back, STATUS, cut and fast SPI frames",
                script, adc=adc, extra_cycles=3000, frames=None)


# ----------------------------------------------------------------------
# directed cluster cases
class Scenes:
    """Spikes and remote frames placed on the stream's time base."""

    def __init__(self, adc, k0):
        self.adc = adc
        self.k0 = k0
        self.streams = {WEST: {}, EAST: {}}
        self.expect = []

    def edge(self, pixel, cycle):
        return self.adc.next_edge(pixel, adc_edge_at_cycle(cycle))

    def spike(self, pixel, n, amp):
        """Spike whose peak is amp (f = 2y); returns the event stamp (absolute)."""
        if amp % 2:
            raise ValueError("amplitude must be even")
        self.adc.add_spike(pixel, n, amp // 2)
        return event_cycle(n + 2)

    def counter(self, cycle):
        return (cycle - self.k0) % 64

    def remote(self, side, row, stamp, amp, start=None, companion=None):
        """A neighbor frame for an event of absolute stamp; companion is (stamp, amp)."""
        if start is None:
            start = stamp + 1
            while (start - self.k0) % 4:
                start += 1
        if (start - self.k0) % 4 or not stamp + 1 <= start <= stamp + 20:
            raise ValueError(f"frame start {start} not allowed for stamp {stamp}")
        stamp5 = self.counter(stamp) & 31
        if companion is not None:
            companion = (stamp5 + companion[0] - stamp, companion[1])
        nibbles = encode_frame(row, stamp5, amp, companion)
        beat = (start - self.k0) // 4
        for index, nibble in enumerate(nibbles):
            if beat + index in self.streams[side]:
                raise ValueError(f"beat {beat + index} already used")
            self.streams[side][beat + index] = nibble
        return start

    def stream(self, side, beats):
        return [self.streams[side].get(b, 0) for b in range(beats)]


def stamp_search(scenes, pixel, cycle, condition):
    """First edge of pixel at or after cycle whose event stamp satisfies condition."""
    n = scenes.edge(pixel, cycle)
    for _ in range(64):
        if condition(event_cycle(n + 2)):
            return n
        n += 2
    raise ValueError("no edge satisfies the stamp condition")


def single_tap():
    """Matched filter of one tap, so that a spike of height h peaks at 2 h."""
    return [(R.mf_coef(0), 32)] + [(R.mf_coef(index), 0) for index in range(1, TAPS)]


def case_cluster():
    view = 1088
    scene_count = 20
    script = Script()
    pattern_end = startup(script, settings=single_tap() + [(R.WINDOW, 7), (R.PILEUP_SEP, 40)])
    script.wait(SETTLE)
    first_sync = script.cursor
    script.view_sync()
    script.stream_start()
    k0 = first_sync + 2
    views = (scene_count + 1) // 2
    for index in range(1, views + 1):
        script.wait_until(first_sync + index * view)
        script.view_sync()
    counter_checks(script)
    shift_checked = scan_shift_end(script, 600)
    script.wait_frames(views)
    script.end()

    adc = new_adc(script, 4000)
    adc.pattern(0, adc_edge_at_cycle(pattern_end))
    scenes = Scenes(adc, k0)

    # A pulse on pixels 6 and 7 while the pins are checked in shift gives the
    # RTL an east frame, which a scan-out mux stuck in function mode would show.
    # Every scan input bit of the ADC stays 0.
    pulse = adc_edge_at_cycle(shift_checked + 20)
    adc.values[pulse:pulse + 20, 3] += 200

    # two scenes to a view, far enough apart that no window or link frame joins them
    def at(index):
        return k0 + (index // 2) * view + 250 + (index % 2) * 420

    def same_time(pixels_amps, cycle):
        n = scenes.edge(pixels_amps[0][0], cycle)
        return [scenes.spike(p, n + ((p % 2) != (pixels_amps[0][0] % 2)), a)
                for p, a in pixels_amps]

    # DR-2: 500, 200, 450 in row 0 of columns 1 to 3
    same_time([(2, 500), (4, 200), (6, 450)], at(0))

    # chains in row 1 and row 0, each summing column 1 into column 2 right on a bin threshold
    same_time([(1, 300), (3, 636), (5, 900)], at(1))
    same_time([(0, 300), (2, 636), (4, 900)], at(1) + 200)

    # tie on amplitude, smaller gidx wins
    same_time([(2, 400), (4, 400)], at(2))

    # Column 3 four below column 2 and four cycles younger, in each row, so
    # that an amplitude bit of column 3's young leader decides the target.
    for row, offset in ((0, 200), (1, 300)):
        base = scenes.edge(4 + row, at(2) + offset)
        for shift in range(0, 40, 2):
            first = base + shift
            if event_cycle(first + 4 + 2) - event_cycle(first + 2) == 4:
                break
        scenes.spike(4 + row, first, 600)
        scenes.spike(6 + row, first + 4, 596)

    # diagonal pair
    same_time([(2, 700), (5, 300)], at(3))

    # pileup neighbor is left out of the cluster
    n = scenes.edge(4, at(4))
    scenes.spike(4, n, 150)
    scenes.spike(4, n + 4, 800)
    scenes.spike(2, n + 4, 600)

    # window edge at WINDOW = 7: a pair 7 cycles apart and one 8 apart
    base = scenes.edge(2, at(5))
    for shift in range(0, 40, 2):
        first = base + shift
        if event_cycle(first + 6 + 2) - event_cycle(first + 2) == 7:
            break
    scenes.spike(2, first, 500)
    scenes.spike(4, first + 6, 700)
    base = scenes.edge(2, at(5) + 200)
    for shift in range(0, 40, 2):
        first = base + shift
        if event_cycle(first + 7 + 2) - event_cycle(first + 2) == 8:
            break
    scenes.spike(2, first, 500)
    scenes.spike(5, first + 7, 700)

    # same pixel twice with equal amplitude: the older one is the target
    n = scenes.edge(4, at(6))
    scenes.spike(4, n, 500)
    scenes.spike(2, n + 2, 200)
    scenes.spike(4, n + 6, 500)
    scenes.spike(6, n + 8, 100)

    # sum saturates at 4095
    n = scenes.edge(2, at(7))
    for pixel, amp in ((2, 1900), (4, 1700), (0, 1500)):
        scenes.spike(pixel, n, amp)
    for pixel, amp in ((3, 1800), (5, 1600)):
        scenes.spike(pixel, n + 1, amp)

    # remote event larger than the local edge event
    n = scenes.edge(0, at(8))
    stamp = scenes.spike(0, n, 500)
    scenes.remote(WEST, 0, stamp, 700)

    # local edge event larger than the remote one
    n = scenes.edge(0, at(9))
    stamp = scenes.spike(0, n, 700)
    scenes.remote(WEST, 0, stamp, 500)

    # ties across the border, east side (local wins) and west side (remote wins)
    n = scenes.edge(7, at(10))
    stamp = scenes.spike(7, n, 600)
    scenes.remote(EAST, 1, stamp, 600)
    n = scenes.edge(0, at(10) + 300)
    stamp = scenes.spike(0, n, 600)
    scenes.remote(WEST, 0, stamp, 600)

    # undelivered local event next to a remote one
    n = scenes.edge(1, at(11))
    scenes.spike(1, n, 900)
    first_row0 = scenes.adc.next_edge(0, n + 8)
    scenes.spike(0, first_row0, 300)
    dropped = scenes.spike(0, first_row0 + 6, 500)
    scenes.remote(WEST, 0, dropped, 1000)

    # companion pair received, both remote events larger than the local one
    n = scenes.edge(0, at(12))
    stamp = scenes.spike(0, n, 500)
    scenes.remote(WEST, 0, stamp, 900, companion=(stamp + 2, 400))

    # DR-11: remote event arriving at age 40 with WINDOW = 7
    n = stamp_search(scenes, 0, at(13), lambda s: (s + 27 - k0) % 4 == 0)
    stamp = scenes.spike(0, n, 400)
    scenes.remote(WEST, 0, stamp + 7, 600, start=stamp + 27)
    n = stamp_search(scenes, 6, at(13) + 300, lambda s: (s + 27 - k0) % 4 == 0)
    stamp = scenes.spike(6, n, 400)
    scenes.remote(EAST, 0, stamp + 7, 600, start=stamp + 27)

    # DR-11 with the companion arriving at age 40
    n = stamp_search(scenes, 0, at(14), lambda s: (s + 11 - k0) % 4 == 0)
    local = scenes.spike(0, n, 300)
    companion_stamp = local + 7
    base_stamp = companion_stamp + 3
    scenes.remote(WEST, 1, base_stamp, 700, start=companion_stamp + 4,
                  companion=(companion_stamp, 650))

    # diagonal across the border
    n = scenes.edge(0, at(15))
    stamp = scenes.spike(0, n, 600)
    scenes.spike(1, n + 1, 300)
    scenes.remote(WEST, 1, stamp, 800)

    # delivered maximum is remote although a larger local event is near
    n = scenes.edge(0, at(16))
    stamp = scenes.spike(0, n, 400)
    scenes.spike(2, n, 900)
    scenes.remote(WEST, 0, stamp, 600)

    # an isolated event per pixel as a reference
    n = scenes.edge(0, at(17))
    for pixel in range(8):
        scenes.spike(pixel, n + 10 * pixel + (pixel % 2), 200 + 100 * pixel)

    # Two older events of one pixel in the window of a neighbor. Their amplitudes
    # OR to more than the neighbor's, so a group maximum that merged them would
    # take the win from it. The second event peaks on two equal samples, which
    # gives it a fine offset of 8 and keeps the pair just clear of PILEUP_SEP.
    n = scenes.edge(4, at(18))
    scenes.spike(4, n, 512)
    scenes.spike(4, n + 4, 384)
    scenes.adc.add_spike(4, n + 6, 192)
    scenes.spike(3, n + 5, 700)

    # A received event of row 1 smaller than a delivered local one, whose other
    # row brings a larger received event into its window but not into the
    # local one's. The received event stays on the other chip.
    n = scenes.edge(0, at(19))
    local = scenes.spike(0, n, 1000)
    scenes.remote(WEST, 1, local + 5, 600, companion=(local + 10, 1400))

    beats = (script.cursor + 4000 - k0) // 4
    return Case("cluster", "directed cluster cases at WINDOW 7", script, adc=adc,
                streams={WEST: scenes.stream(WEST, beats), EAST: scenes.stream(EAST, beats)},
                extra_cycles=4000)


# ----------------------------------------------------------------------
# synthetic neighbor streams
class StreamTimebase:
    """Time base of a neighbor that aligned at the same view_sync and never resets."""

    def __init__(self, cycles, k0):
        self.cycles = cycles
        self.cycle = bytearray((c - k0) % 64 if c >= k0 else 0 for c in range(cycles))
        self.aligned = bytearray(1 if c >= k0 else 0 for c in range(cycles))
        self.chip_reset = bytearray(cycles)
        self.dp_reset = bytearray(cycles)
        self.dp_reset_start = set()
        self.realign_cycles = set()

    def phase(self, c):
        return self.cycle[c] & 3


def synthetic_stream(events, k0, beats):
    """Beat stream of a neighbor transmitter fed with the given edge events."""
    cycles = k0 + 4 * beats + 64
    timebase = StreamTimebase(cycles, k0)
    result = Transmitter(timebase, cycles).run(sorted(events, key=lambda e: e.stamp))
    return [result.output[k0 + 4 * b] for b in range(beats)]


def remote_events(rng, start, stop, rate_per_us, rows=(0, 1), amplitude=None):
    """Poisson edge events of a neighbor, stamps in core cycles."""
    events = []
    per_cycle = rate_per_us * 8.695e-3
    for row in rows:
        c = float(start)
        while True:
            c += rng.exponential(1.0 / per_cycle)
            if c >= stop:
                break
            amp = int(amplitude(rng)) if amplitude else int(min(4095, max(70, rng.normal(2000, 900))))
            events.append(LinkEvent(("remote", row, int(c)), int(c), row, amp))
    # one engine serves both rows, so no two events share a stamp
    seen = set()
    unique = []
    for event in sorted(events, key=lambda e: e.stamp):
        if event.stamp not in seen:
            seen.add(event.stamp)
            unique.append(event)
    return unique


def back_to_back(first_frame, frames, rng, sparse=True):
    """Edge events that keep a neighbor link busy without four idle beats.

    Every other frame carries an amplitude of 5 with stamp bits 2..0 at zero,
    which makes three zero data nibbles followed by a nibble with bit 3 set.
    """
    events = []
    for index in range(frames):
        start = first_frame + 20 * index
        if sparse and index % 2 == 0 and (start - 4) % 8 == 0:
            stamp, amp = start - 4, 5
        elif sparse and index % 2 == 0:
            stamp, amp = start - 8, 5
        else:
            stamp, amp = start - 1, int(rng.integers(1024, 4096))
        events.append(LinkEvent(("busy", index % 2, stamp), stamp, index % 2, amp))
    return events


def without(events, low, high):
    return [e for e in events if not low <= e.stamp <= high]


def quiet(adc, low_cycle, high_cycle, level=60):
    """Constant baseline on every pixel between two cycles."""
    adc.set_baseline(adc_edge_at_cycle(low_cycle), adc_edge_at_cycle(high_cycle), level)


def pulses_between(adc, rng, pixels, low_cycle, high_cycle, rate, shape, amplitude=spectrum):
    return poisson_pulses(adc, pixels, adc_edge_at_cycle(low_cycle),
                          adc_edge_at_cycle(high_cycle), rate, rng, amplitude, shape)


def spi_effect_window(start):
    """Cycles in which a write issued at start may take effect."""
    low = min(v.spi_write_latency for v in SWEEP)
    high = max(v.spi_write_latency for v in SWEEP)
    return start + low, start + high


# ----------------------------------------------------------------------
# boundary: full edge load with charge shared across both borders
def case_boundary():
    view = 2048
    views = 3
    script = Script()
    pattern_end = startup(script)
    script.wait(SETTLE)
    first_sync = script.cursor
    script.view_sync()
    script.stream_start()
    for index in range(1, views + 1):
        script.wait_until(first_sync + index * view)
        script.view_sync()

    # Directed clusters follow on quiet inputs, with the registers of the chain
    # cases: five views at WINDOW 7, then one at WINDOW 4 for a received piece.
    for address, value in chain_settings(7):
        script.spi_write(address, value)
    directed = first_sync + -(-(script.cursor - first_sync) // 64) * 64
    script.wait_until(directed)
    script.view_sync()
    for index in range(1, 6):
        script.wait_until(directed + index * CHAIN_VIEW)
        script.view_sync()
    script.spi_write(R.WINDOW, 4)
    received = script.cursor + 64
    script.wait_until(directed + 5 * CHAIN_VIEW + 2048)
    script.view_sync()
    counter_checks(script)
    script.spi_read(R.STATUS)
    script.wait_frames(views + 7)
    script.end()

    k0 = first_sync + 2
    rng = np.random.default_rng(202)
    chips = {}
    for name in ("west", "dut", "east"):
        adc = new_adc(script, 4000)
        adc.pattern(0, adc_edge_at_cycle(pattern_end))
        chips[name] = adc
    shape = pulse_shape(rise=0.7, decay=6.0)
    start = 13333 + 10000 * adc_edge_at_cycle(k0 + 80)
    stop = 13333 + 10000 * adc_edge_at_cycle(first_sync + views * view - 200)

    # interior pixels of every chip
    for adc in chips.values():
        poisson_pulses(adc, (2, 3, 4, 5), (start - 13333) // 10000, (stop - 13333) // 10000,
                       2.0, rng, spectrum, shape)

    # photons near a border or an edge column, split between pixels
    def deposit(kind, left, right, row):
        t = rng.uniform(start, stop)
        amp = spectrum(rng)
        share = rng.uniform(0.25, 0.75)
        if kind == "across":
            chips[left].add_pulse(6 + row, t, amp * share, shape)
            chips[right].add_pulse(row, t, amp * (1 - share), shape)
        elif kind == "diagonal":
            chips[left].add_pulse(6 + row, t, amp * share, shape)
            chips[right].add_pulse(1 - row, t, amp * (1 - share), shape)
        elif kind == "left_column":
            chips[left].add_pulse(6, t, amp * share, shape)
            chips[left].add_pulse(7, t, amp * (1 - share), shape)
        elif kind == "right_column":
            chips[right].add_pulse(0, t, amp * share, shape)
            chips[right].add_pulse(1, t, amp * (1 - share), shape)
        else:
            chips[left if rng.random() < 0.5 else right].add_pulse(
                6 + row if kind == "left" else row, t, amp, shape)

    duration_us = (stop - start) / 1e6
    kinds = ("across", "diagonal", "left_column", "right_column", "single")
    for left, right in (("west", "dut"), ("dut", "east")):
        for kind in kinds:
            for _ in range(int(4.0 * duration_us)):
                deposit(kind, left, right, int(rng.integers(0, 2)))

    # Pieces a row-0 edge apart end in the largest pixel whichever comes late,
    # so column 2 counts 600 and nothing else.
    dut = chips["dut"]
    chain_group(dut, directed + 150, ((0, 100, 0), (4, 300, 0), (2, 200, 1)))
    chain_group(dut, directed + CHAIN_VIEW + 150, ((2, 200, 0), (4, 300, 0), (0, 100, 1)))

    # The early 200 points to the 300 before the 300 is decided, so the 100
    # that targets the 200 must follow the 300 on to the 400 in its own cycle.
    chain_group(dut, directed + 2 * CHAIN_VIEW + 150,
                ((2, 200, 0), (0, 100, 1), (4, 300, 1), (6, 400, 1)))

    # The 500 would reach the 900 about nine cycles back, so it stops at the 700,
    # and the 300 of its stamp follows it there.
    chain_group(dut, directed + 3 * CHAIN_VIEW + 150,
                ((6, 900, 0), (4, 700, 2), (2, 500, 4), (0, 300, 4)))

    # Column 1's 600 is a winner, with only the 300 of its other row beside it,
    # which goes to the 900 of column 0 eleven cycles before the 600.
    first = dut.next_edge(0, adc_edge_at_cycle(directed + 4 * CHAIN_VIEW + 150))
    for index in range(CHAIN_CLUSTERS):
        edge = first + index * CHAIN_SPACING
        dut.add_spike(0, edge, 900)
        dut.add_spike(3, edge + 5, 300)
        dut.add_spike(2, edge + 10, 600)

    # A received 100 targets the delivered 200, which gives it on to the 300.
    chain_group(dut, received + 150, ((0, 200, 0), (2, 300, 0)))
    chain_group(chips["west"], received + 150, ((6, 100, 0),))
    return Case("boundary", "full edge load with shared charge across both borders, then "
                "directed clusters whose pieces differ in stamp or arrive over a link", script,
                adc=chips["dut"], neighbors={WEST: chips["west"], EAST: chips["east"]},
                audit=True, extra_cycles=4000)


# ----------------------------------------------------------------------
# resets of one domain at a time
class Timeline:
    """Script cursor with syncs on the 64-cycle grid and a list of traffic spans."""

    def __init__(self, script, first_sync):
        self.script = script
        self.first_sync = first_sync
        self.syncs = [first_sync]
        self.spans = []
        self.open = None

    def grid(self, cycle):
        return self.first_sync + -(-(cycle - self.first_sync) // 64) * 64

    def sync(self, earliest=None):
        self.script.wait_until(self.grid(earliest if earliest else self.script.cursor))
        self.syncs.append(self.script.cursor)
        self.script.view_sync()
        return self.syncs[-1]

    def traffic_on(self, cycle):
        self.open = cycle

    def traffic_off(self, cycle):
        if self.open is not None and cycle > self.open:
            self.spans.append((self.open, cycle))
        self.open = None


def case_resets():
    script = Script()
    pattern_end = startup(script)
    script.wait(SETTLE)
    first_sync = script.cursor
    script.view_sync()
    script.stream_start()
    k0 = first_sync + 2
    line = Timeline(script, first_sync)
    line.traffic_on(k0 + 80)

    # datapath reset in mid-traffic, released by the alignment command
    sync = line.sync(first_sync + 2048)
    script.wait_until(sync + 1400)
    dp_assert = script.cursor
    line.traffic_off(spi_effect_window(dp_assert)[1] + 40)
    script.spi_write(R.CTRL, R.CTRL_DP_RESET, note="datapath reset in mid-traffic")
    release_start = script.cursor
    script.lane_align(0)
    dp_release = spi_effect_window(release_start + 8 * 450)
    script.spi_read(R.STATUS, expected=0x3F05, note="first slot after the datapath reset")
    for addr in (R.LINK_SENT_W, R.LINK_SENT_E, R.LINK_RECV_W, R.LINK_RECV_E, R.LINK_ERR):
        script.spi_read(addr)
    reads_end = script.cursor
    line.traffic_on(reads_end)
    sync = line.sync(script.cursor + 1500)

    # chip reset in mid-view, an access in the first slot after it
    sync = line.sync(sync + 1280)
    script.wait_until(sync + 1400)
    chip_reset_at = script.cursor
    line.traffic_off(chip_reset_at - 300)
    second_pattern_end = startup(script)
    script.wait(SETTLE)
    realign_sync = line.sync()
    line.traffic_on(script.cursor + 200)

    # SPI frame cut short in mid-traffic, an access in the first slot after it
    script.wait(200)
    script.spi_abort(R.WINDOW, 31, data=0x0001, note="write cut before its last rise")
    script.spi_read(R.WINDOW, expected=R.reset_values(TAPS)[R.WINDOW])
    sync = line.sync(script.cursor + 200)

    # ADC lane reset alone in mid-traffic
    release_at = script.cursor + 1000
    line.traffic_off(script.cursor - 100)
    script.spi_write(R.MF_SHIFT, 15)
    pattern_from = script.cursor
    script.spi_write(R.CTRL, R.CTRL_ADC_RESET, note="ADC lane reset")
    script.wait_until(release_at)
    script.spi_write(R.CTRL, 0, note="ADC lane reset release")
    script.lane_align(0)
    pattern_to = script.cursor + 60
    script.wait(300)
    script.spi_write(R.MF_SHIFT, 4)
    line.traffic_on(script.cursor + 100)
    script.wait(1200)
    line.traffic_off(script.cursor - 200)
    final_sync = line.sync(script.cursor)
    counter_checks(script, (R.LINK_SENT_W, R.LINK_RECV_W, R.LINK_SENT_E, R.LINK_RECV_E,
                            R.LINK_ERR, R.CLUSTER_DROP))
    script.wait_frames(0)
    script.end()

    # DUT stimulus
    rng = np.random.default_rng(303)
    shape = pulse_shape()
    adc = new_adc(script, 4000)
    adc.pattern(0, adc_edge_at_cycle(pattern_end))
    adc.pattern(adc_edge_at_cycle(chip_reset_at), adc_edge_at_cycle(second_pattern_end))
    for low, high in line.spans:
        pulses_between(adc, rng, range(8), low, high, 3.0, shape)
    adc.pattern(adc_edge_at_cycle(pattern_from), adc_edge_at_cycle(pattern_to))

    # neighbor traffic, kept busy across the datapath reset release
    beats = (script.cursor + 4000 - k0) // 4
    streams = {}
    for side, seed in ((WEST, 311), (EAST, 312)):
        side_rng = np.random.default_rng(seed)
        events = remote_events(side_rng, k0 + 100, final_sync - 200, 2.5)
        events = without(events, realign_sync - 60, realign_sync + 30)
        busy_from = dp_release[0] - 120
        busy_from += (k0 - busy_from) % 4
        busy_frames = (dp_release[1] - busy_from + 60) // 20 + 1
        busy_to = busy_from + 20 * busy_frames
        events = without(events, busy_from - 40, reads_end)
        events += back_to_back(busy_from, busy_frames, side_rng)
        for index in range(4):
            stamp = busy_to + 60 + 40 * index
            events.append(LinkEvent(("after", index % 2, stamp), stamp, index % 2,
                                    int(side_rng.integers(100, 4096))))
        streams[side] = synthetic_stream(events, k0, beats)

    # The receivers align only once the busy streams pause, and until then the
    # requests follow the release, whose cycle the SPI timing leaves open.
    tolerant = [(low - 8, high + 44) for low, high in (spi_effect_window(dp_assert), dp_release)]
    unchecked = [(dp_release[0] - 8, busy_to + 64)]
    return Case("resets", "datapath, chip and ADC lane resets alone in mid-traffic", script,
                adc=adc, streams=streams, tolerant=tolerant, unchecked=unchecked,
                extra_cycles=4000, notes=[f"lane release at cycle {release_at}"])


# ----------------------------------------------------------------------
# filter engine: close pulse pairs, moving baseline, both pileup checks
def drifting_baseline(adc, low_cycle, high_cycle, mean=60.0, depth=12.0, period=3000):
    low = adc_edge_at_cycle(low_cycle)
    high = min(adc_edge_at_cycle(high_cycle), adc.edges)
    n = np.arange(low, high)
    adc.values[low:high, :] = (mean + depth * np.sin(2 * np.pi * n / period))[:, None]


def pulse_pairs(adc, rng, pixel, low_cycle, high_cycle, spacing_us, separations, shape):
    """Pairs of pulses on one pixel, the second 'separation' pixel samples later."""
    t = 13333 + 10000 * adc_edge_at_cycle(low_cycle)
    stop = 13333 + 10000 * adc_edge_at_cycle(high_cycle)
    count = 0
    while t < stop:
        separation = separations[count % len(separations)] + rng.uniform(0.0, 0.9)
        adc.add_pulse(pixel, t, rng.uniform(150, 600), shape)
        adc.add_pulse(pixel, t + separation * 20000, rng.uniform(150, 600), shape)
        t += spacing_us * 1e6 * rng.uniform(0.8, 1.2)
        count += 1
    return count


def case_engine():
    script = Script()
    pattern_end = startup(script)
    script.wait(SETTLE)
    first_sync = script.cursor
    script.view_sync()
    script.stream_start()
    k0 = first_sync + 2
    line = Timeline(script, first_sync)
    spans = []

    # views 0 and 1: pairs on both pixels of lane 1 with the default filter
    spans.append(("default", k0 + 80, first_sync + 4096 - 150))
    line.sync(first_sync + 2048)
    line.sync(first_sync + 4096)

    # narrow matched filter, written while the inputs are quiet
    for index, value in enumerate((40, 16) + (0,) * (TAPS - 2)):
        script.spi_write(R.mf_coef(index), value)
    sync = line.sync(script.cursor + 64)
    spans.append(("narrow", sync + 80, sync + 2048 - 150))
    sync = line.sync(sync + 2048)

    # shape check on top
    script.spi_write(R.SHAPE_RATIO, 3)
    sync = line.sync(script.cursor + 64)
    spans.append(("shape", sync + 80, sync + 2048 - 150))
    line.sync(sync + 2048)
    counter_checks(script, (R.LINK_SENT_W, R.LINK_SENT_E, R.OVERRUN, R.CLUSTER_DROP))
    script.wait_frames(0)
    script.end()

    rng = np.random.default_rng(505)
    # Pixel 2k rides on odd ADC edges here, so that this run aligns its lanes
    # with the other phase than the runs that keep the even order.
    adc = new_adc(script, 4000)
    for lane in range(4):
        adc.set_flip(lane, 0, 1)
    adc.pattern(0, adc_edge_at_cycle(pattern_end))
    drifting_baseline(adc, pattern_end + 600, script.cursor + 4000)
    wide = pulse_shape()
    narrow = pulse_shape(rise=0.4, decay=1.2)
    for kind, low, high in spans:
        separations = list(range(3, 11)) if kind == "default" else [2, 3, 4, 5, 6]
        pulse_pairs(adc, rng, 2, low, high, 1.0, separations, narrow)
        pulse_pairs(adc, rng, 3, low + 40, high, 1.0, separations[::-1], narrow)
        pulses_between(adc, rng, (0, 1, 4, 5, 6, 7), low, high, 3.0,
                       wide if kind == "default" else narrow)
    return Case("engine", "pulse pairs 3 to 10 samples apart, moving baseline, pileup",
                script, adc=adc, extra_cycles=4000)


# ----------------------------------------------------------------------
# memories: first counted cycle, clear after heavy counting, ring overrun
def probe_backlog(script, pattern_end):
    """Backlog and frames of a provisional script under every variant."""
    probes = []
    adc = AdcStream(adc_edge_at_cycle(pattern_end) + 8, 60)
    adc.pattern(0, adc_edge_at_cycle(pattern_end))
    for variant in SWEEP:
        copy = Script()
        copy.commands = list(script.commands)
        copy.cursor = script.cursor
        copy.end()
        chip = Chip("probe", TAPS, variant).prepare(copy, adc, 3000)
        probes.append(chip)
    return probes


def case_memory():
    script = Script()
    pattern_end = startup(script)
    script.wait(SETTLE)

    # first sync placed so that two events land one cycle before and in its first aligned cycle
    n = adc_edge_at_cycle(script.cursor + 20)
    while event_cycle(n + 7) - event_cycle(n + 6) != 1:
        n += 1
    first_sync = event_cycle(n + 6) - 1
    edge_pair = n
    script.wait_until(first_sync)
    script.view_sync()
    script.stream_start()
    k0 = first_sync + 2
    line = Timeline(script, first_sync)

    # heavy counting in views 0 and 1, datapath reset in mid-view 1
    sync = line.sync(first_sync + 2048)
    script.wait_until(sync + 1300)
    dp_assert = script.cursor
    heavy = (k0 + 80, spi_effect_window(dp_assert)[0] - 60)
    script.spi_write(R.CTRL, R.CTRL_DP_RESET, note="datapath reset after heavy counting")
    release_start = script.cursor
    script.lane_align(0)
    dp_release = spi_effect_window(release_start + 8 * 450)
    script.spi_read(R.STATUS, expected=0x3F05)
    light = (dp_release[1] + 600, dp_release[1] + 1600)
    line.sync(light[1] + 150)

    # short views until the ring is full; the pause moves the filling sync off any drain edge
    saved = (list(script.commands), script.cursor, list(line.syncs))
    for pause in range(0, 64 * 40, 64):
        script.commands, script.cursor, line.syncs = list(saved[0]), saved[1], list(saved[2])
        for index in range(90):
            if index == 40:
                script.wait(pause)
            line.sync(script.cursor + 63)
        train = line.syncs[-90:]
        probes = probe_backlog(script, pattern_end)
        full_sync = None
        for sync_cycle in train:
            after = {p.backlog[sync_cycle + 2] for p in probes}
            before = {p.backlog[sync_cycle + 1] for p in probes}
            edges = [f.end for p in probes for f in p.frames
                     if sync_cycle - 10 <= f.end <= sync_cycle + 600]
            if after == {64}:
                if before == {63} and not edges:
                    full_sync = sync_cycle
                break
        if full_sync is not None:
            break
    if full_sync is None:
        raise ModelError("memory: no sync fills the ring in every variant")
    script.commands, script.cursor, line.syncs = list(saved[0]), saved[1], list(saved[2])
    for index in range(90):
        if index == 40:
            script.wait(pause)
        line.sync(script.cursor + 63)
        if line.syncs[-1] == full_sync:
            break
    full_from = script.cursor
    script.wait(400)
    script.spi_read(R.OVERRUN)
    script.spi_read(R.STATUS)
    script.spi_read(R.VIEW, note="view index and backlog after the ring wrapped")
    script.wait_frames(0)
    script.end()

    # stimulus
    rng = np.random.default_rng(606)
    shape = pulse_shape()
    adc = new_adc(script, 4000)
    adc.pattern(0, adc_edge_at_cycle(pattern_end))
    adc.add_spike(edge_pair & 1, edge_pair, 300)
    adc.add_spike((edge_pair + 1) & 1, edge_pair + 1, 400)
    pulses_between(adc, rng, range(8), heavy[0], heavy[1], 5.0, shape)
    pulses_between(adc, rng, range(8), light[0], light[1], 1.0, shape)
    for index in range(6):
        edge = adc.next_edge(2 + (index % 2), adc_edge_at_cycle(full_from + 40 + 40 * index))
        adc.add_spike(2 + (index % 2), edge, 200 + 50 * index)
    tolerant = [(low - 8, high + 44) for low, high in (spi_effect_window(dp_assert), dp_release)]
    return Case("memory", "first counted cycle, clear after heavy counting, ring overrun",
                script, adc=adc, tolerant=tolerant, extra_cycles=3000, frames_before=full_from)


# ----------------------------------------------------------------------
# memory built-in self-test
def case_mbist():
    mbist_wait = 11000
    script = Script()
    pattern_end = startup(script)
    script.wait(SETTLE)
    first_sync = script.cursor
    script.view_sync()
    script.stream_start()
    k0 = first_sync + 2
    line = Timeline(script, first_sync)
    spans = [(k0 + 80, first_sync + 2048 - 150)]
    sync = line.sync(first_sync + 2048)

    # start while the datapath runs is rejected
    script.wait_until(sync + 1400)
    script.spi_write(R.CTRL, R.CTRL_MBIST_START, note="mbist start with the datapath running")
    script.spi_read(R.STATUS, mask=0xFFF7, expected=R.ST_ALIGNED | R.ST_MBIST_REJECTED | 0x3F00)
    script.spi_write(R.STATUS_CLR, R.ST_MBIST_REJECTED)

    # passing run
    script.spi_write(R.CTRL, R.CTRL_DP_RESET)
    script.spi_write(R.CTRL, R.CTRL_DP_RESET | R.CTRL_MBIST_START)
    script.spi_read(R.STATUS, expected=R.ST_ALIGNED | R.ST_MBIST_BUSY | 0x0F00)
    script.wait(mbist_wait)
    script.spi_read(R.STATUS, expected=R.ST_ALIGNED | R.ST_MBIST_DONE | 0x0F00)
    script.spi_read(R.MBIST_FAIL, expected=0)

    # failing run on raw memory 2 and corrected memory 1
    script.spi_write(R.MBIST_INJECT, 0x24)
    script.spi_read(R.MBIST_INJECT, expected=0x24)
    script.spi_write(R.CTRL, R.CTRL_DP_RESET | R.CTRL_MBIST_START)
    script.spi_read(R.STATUS, expected=R.ST_ALIGNED | R.ST_MBIST_BUSY | 0x0F00)
    script.wait(mbist_wait)
    script.spi_read(R.STATUS, expected=R.ST_ALIGNED | R.ST_MBIST_DONE | 0x0F00)
    script.spi_read(R.MBIST_FAIL, expected=0x24)
    script.spi_write(R.MBIST_INJECT, 0)

    # release and count again after the clear
    script.lane_align(0)
    script.spi_read(R.STATUS, expected=R.ST_ALIGNED | R.ST_CLEAR_BUSY | R.ST_MBIST_DONE | 0x3F00)
    script.spi_read(R.MBIST_FAIL, expected=0x24)
    sync = line.sync(script.cursor + 64)
    spans.append((sync + 80, sync + 2048 - 150))
    line.sync(sync + 2048)
    sent_read_end = script.cursor + 2 * S.SPI_SLOT
    counter_checks(script, (R.LINK_SENT_W, R.LINK_SENT_E, R.OVERRUN))

    # Raise test mode while the counts of a pixel 6 event are written, so that
    # corrected memory 3 loses them. The event must be complete before the
    # window, and the ADC input stays flat from there to the end of the run.
    test_edge = adc_edge_at_cycle(script.cursor - 60)
    test_edge += test_edge % 2
    while event_cycle(test_edge + 4) - 8 < script.cursor:
        test_edge += 2
    test_stamp = event_cycle(test_edge + 4)
    script.wait_until(test_stamp - 8)
    netlist_test_mode(script, 1)
    script.wait_until(test_stamp + 110)
    netlist_test_mode(script, 0)
    sync = line.sync(script.cursor + 8)

    # Release the datapath while a third MBIST run goes on. The clear must wait
    # for the run's end, which the frame of the next view shows: test mode keeps
    # the run's last w0 element from the memories, so a memory cleared during
    # the run would still hold the ones of the element before. The window
    # opens after that element under every write latency and closes before the
    # shortest run ends. The release comes late because the simulation runs
    # faster with the datapath in reset.
    script.wait_until(sync + 900)
    script.spi_write(R.CTRL, R.CTRL_DP_RESET)
    mbist_write = script.cursor
    script.spi_write(R.CTRL, R.CTRL_DP_RESET | R.CTRL_MBIST_START)
    script.wait_until(mbist_write + 4025 - S.SPI_SLOT)
    script.spi_write(R.CTRL, 0, note="datapath released during mbist")
    netlist_test_mode(script, 1)
    script.wait_until(mbist_write + 5300)
    netlist_test_mode(script, 0)
    line.sync(script.cursor + 8)
    script.wait_frames(0)
    script.end()

    rng = np.random.default_rng(707)
    shape = pulse_shape()
    adc = new_adc(script, 4000)
    adc.pattern(0, adc_edge_at_cycle(pattern_end))
    for low, high in spans:
        pulses_between(adc, rng, range(8), low, high, 3.0, shape)

    # count a row 1 event of the same memory first, then place the lost one
    adc.add_spike(7, adc.next_edge(7, adc_edge_at_cycle(sent_read_end + 60)), 300)
    adc.add_spike(6, test_edge, 300)
    return Case("mbist", "MBIST rejected, passing, failing on two memories, counting after, "
                "a count lost in test mode, a clear that waits for MBIST", script, adc=adc,
                extra_cycles=8000)


# ----------------------------------------------------------------------
# links: garbage before alignment, idle latency, receiver after a reset
def case_links():
    script = Script()
    script.rx_drive(0, 0xB)
    script.rx_drive(1, 0x9)
    pattern_end = startup(script)
    script.wait(SETTLE)
    first_sync = script.cursor
    script.view_sync()
    script.stream_start()
    k0 = first_sync + 2
    line = Timeline(script, first_sync)
    scenes_at = first_sync + 300

    # idle-link latency, then a datapath reset whose release meets busy links
    sync = line.sync(first_sync + 1280)
    script.wait_until(sync + 1300)
    dp_assert = script.cursor
    script.spi_write(R.CTRL, R.CTRL_DP_RESET)
    release_start = script.cursor
    script.lane_align(0)
    dp_release = spi_effect_window(release_start + 8 * 450)
    script.wait(600)
    for addr in (R.LINK_RECV_W, R.LINK_RECV_E, R.LINK_ERR):
        script.spi_read(addr)
    sync = line.sync(script.cursor + 600)

    # a frame with an impossible stamp delay
    error_at = sync + 300
    script.wait_until(sync + 800)
    script.spi_read(R.LINK_ERR)
    sync = line.sync(script.cursor + 64)

    # LA-1: requests among back-to-back frames at line rate in both directions
    requests_at = sync + 200
    script.wait_until(sync + 1100)
    for addr in (R.LINK_RECV_W, R.LINK_RECV_E, R.LINK_ERR, R.LINK_DROP_W, R.LINK_DROP_E):
        script.spi_read(addr)
    sync = line.sync(script.cursor + 64)

    # chip reset: link inputs carry garbage until the next sync, nothing is sent or counted
    script.wait_until(sync + 1300)
    chip_reset_at = script.cursor
    second_pattern_end = startup(script)
    script.wait(SETTLE)
    realign_sync = line.sync()
    script.wait(400)
    script.spi_read(R.LINK_SENT_W)
    script.spi_read(R.LINK_SENT_E)
    sync = line.sync(script.cursor + 1200)
    script.wait(200)
    line.sync(script.cursor + 64)
    counter_checks(script)
    script.wait_frames(0)
    script.end()

    adc = new_adc(script, 4000)
    adc.pattern(0, adc_edge_at_cycle(pattern_end))
    adc.pattern(adc_edge_at_cycle(chip_reset_at), adc_edge_at_cycle(second_pattern_end))
    scenes = Scenes(adc, k0)
    rng = np.random.default_rng(808)

    # local edge events just before the first sync are neither sent nor counted
    for pixel, shift in ((0, 0), (1, 1), (6, 4), (7, 5)):
        edge = adc.next_edge(pixel, adc_edge_at_cycle(first_sync - 50) + shift)
        adc.add_spike(pixel, edge, 300)

    # single events and a coincident pair on idle links, both directions
    n = scenes.edge(0, scenes_at)
    for offset, pixel, height in ((0, 0, 250), (60, 7, 320), (120, 1, 180), (180, 6, 400)):
        adc.add_spike(pixel, adc.next_edge(pixel, n + offset), height)
    pair = adc.next_edge(0, n + 300)
    adc.add_spike(0, pair, 200)
    adc.add_spike(1, pair + 1, 350)
    pair = adc.next_edge(6, n + 360)
    adc.add_spike(6, pair, 420)
    adc.add_spike(7, pair + 3, 150)
    stamp = event_cycle(adc.next_edge(0, n + 500) + 6)
    scenes.remote(WEST, 1, stamp, 900)
    scenes.remote(EAST, 0, stamp + 3, 1300, companion=(stamp + 1, 700))
    scenes.remote(WEST, 0, stamp + 60, 2000, companion=(stamp + 58, 2100))
    adc.add_spike(0, adc.next_edge(0, n + 500), 150)
    adc.add_spike(7, adc.next_edge(7, n + 503), 250)

    # busy links across the datapath reset release, then isolated frames
    events = {WEST: [], EAST: []}
    for side in (WEST, EAST):
        busy_from = dp_release[0] - 120
        busy_from += (k0 - busy_from) % 4
        busy_frames = (dp_release[1] - busy_from + 60) // 20 + 1
        busy_to = busy_from + 20 * busy_frames
        events[side] += back_to_back(busy_from, busy_frames, rng)
        for index in range(3):
            stamp = busy_to + 80 + 48 * index
            events[side].append(LinkEvent(("after", index % 2, stamp), stamp, index % 2, 600 + index))
    beats = (script.cursor + 4000 - k0) // 4
    streams = {}
    for side in (WEST, EAST):
        base = synthetic_stream(events[side], k0, beats)
        for beat, nibble in scenes.streams[side].items():
            if base[beat]:
                raise ValueError("scene frame overlaps the busy stream")
            base[beat] = nibble
        streams[side] = base

    # Frames back to back with requests among them: a plain one, one of row 1
    # with the comp bit and one whose stamp is out of range, all taken as
    # requests. The DUT's edge pixels send at line rate meanwhile.
    start = requests_at + (k0 - requests_at) % 4
    for side in (WEST, EAST):
        beat = (start - k0) // 4
        for index in range(24):
            cycle = k0 + 4 * beat
            counter = (cycle - k0) % 64
            kind = index % 6
            if kind == 1:
                nibbles = encode_request(counter)
            elif kind == 3:
                nibbles = encode_base(1, (counter - 1) % 32, 0, True)
            elif kind == 5:
                nibbles = encode_base(0, (counter - 27) % 32, 0, False)
            else:
                nibbles = encode_frame(index % 2, (counter - 1 - index % 3) % 32,
                                       int(rng.integers(100, 4096)))
            for offset, nibble in enumerate(nibbles):
                streams[side][beat + offset] = nibble
            beat += len(nibbles)
    spikes(adc, (0, 1, 6, 7), requests_at - 60, requests_at + 560, rng)

    # stamp delay of 25: stamp field five cycles ahead of the latest legal one
    error_start = error_at + (k0 - error_at) % 4
    bad = encode_frame(0, ((error_start + 20 - 21 - 25 - k0) % 64) & 31, 777)
    for index, nibble in enumerate(bad):
        streams[WEST][(error_start - k0) // 4 + index] = nibble

    # garbage from the chip reset until the realigning sync, then idle beats
    for beat in range((chip_reset_at + 8 - k0) // 4, (realign_sync + 2 - k0) // 4):
        streams[WEST][beat] = int(rng.integers(1, 16))
        streams[EAST][beat] = int(rng.integers(1, 16)) | 0x8
    for pixel in (0, 1, 6, 7):
        for cycle in range(second_pattern_end + 400, realign_sync - 40, 300):
            adc.add_spike(pixel, adc.next_edge(pixel, adc_edge_at_cycle(cycle)), 350)
    after = realign_sync + 200
    adc.add_spike(0, adc.next_edge(0, adc_edge_at_cycle(after)), 500)
    adc.add_spike(7, adc.next_edge(7, adc_edge_at_cycle(after + 100)), 500)
    remote_after = after + 400
    remote_after += (k0 - remote_after) % 4
    for side in (WEST, EAST):
        for index, nibble in enumerate(encode_frame(1, ((remote_after - 5 - k0) % 64) & 31, 1111)):
            streams[side][(remote_after - k0) // 4 + index] = nibble

    tolerant = [(low - 8, high + 44) for low, high in (spi_effect_window(dp_assert), dp_release)]
    unchecked = [(dp_release[0] - 8, busy_to + 64)]
    return Case("links", "garbage before alignment, idle latency, receiver after a reset",
                script, adc=adc, streams=streams, tolerant=tolerant, unchecked=unchecked,
                extra_cycles=4000)


# ----------------------------------------------------------------------
# link alignment next to a model neighbor that sends at line rate
ALIGN_BOUND = 92
REALIGN_BOUND = 156


class Row:
    """Scripts of the DUT and its west neighbor, kept cycle for cycle in step."""

    def __init__(self):
        self.dut = Script()
        self.west = Script()

    @property
    def cursor(self):
        return self.dut.cursor

    def both(self, name, *args, **kwargs):
        getattr(self.west, name)(*args, **kwargs)
        return getattr(self.dut, name)(*args, **kwargs)

    def only(self, who, name, *args, **kwargs):
        script, other = (self.dut, self.west) if who == "dut" else (self.west, self.dut)
        start = script.cursor
        command = getattr(script, name)(*args, **kwargs)
        other.wait(script.cursor - start)
        return command


def alignment_bounds(chips, sides):
    """Check that each receiver aligns within the specified time; returns notes."""
    notes = []
    for chip, side in zip(chips, sides):
        rx = chip.rx[side]
        tb = chip.timebase
        for count in rx.count_starts:
            starts = [(c, REALIGN_BOUND if c in tb.realign_cycles else ALIGN_BOUND)
                      for c in list(chip.sync_effects) + list(tb.realign_cycles)
                      + list(chip.dp_releases) if c <= count]
            start, bound = max(starts)
            aligned = [t for t in rx.aligned_at if t > count]
            if not aligned or aligned[0] - start > bound:
                raise ModelError(f"{chip.name} {'west' if side == WEST else 'east'} receiver "
                                 f"counts from {start} and is not aligned within {bound} cycles")
            notes.append(f"{chip.name} {'west' if side == WEST else 'east'}: aligned "
                         f"{aligned[0] - start} cycles after {start} (bound {bound})")
    return notes


def spikes(adc, pixels, low_cycle, high_cycle, rng, spacing=20):
    """A spike on each pixel every spacing ADC edges, the rows half a period apart."""
    for index, pixel in enumerate(pixels):
        n = adc.next_edge(pixel, adc_edge_at_cycle(low_cycle) + index * spacing // 2)
        while n < min(adc_edge_at_cycle(high_cycle), adc.edges):
            adc.add_spike(pixel, n, int(rng.integers(40, 400)))
            n = adc.next_edge(pixel, n + spacing)


def case_align():
    view = 2048
    row = Row()
    row.both("chip_reset", 16)
    row.both("spi_write", R.CTRL, R.CTRL_DP_RESET)
    row.both("lane_align", 0)
    pattern_end = row.cursor + 60
    row.both("wait", SETTLE)
    first_sync = row.cursor
    row.both("view_sync")
    row.both("stream_start")
    k0 = first_sync + 2
    row.dut.spi_read(R.STATUS, mask=0x3000, expected=0x3000, note="both links aligned")
    row.west.wait(S.SPI_SLOT)
    syncs = [first_sync]
    patterns = {"dut": [(0, pattern_end)], "west": [(0, pattern_end)]}
    paused = {"dut": [], "west": []}
    releases = []
    asserts = []

    def sync(earliest=None):
        cycle = earliest if earliest is not None else row.cursor
        cycle = syncs[0] + -(-(cycle - syncs[0]) // 64) * 64
        row.both("wait_until", cycle)
        syncs.append(row.cursor)
        row.both("view_sync")
        return syncs[-1]

    # B-1: datapath reset of the DUT alone while the west sends back to back
    at = sync(first_sync + view)
    row.both("wait_until", at + 1400)
    asserts.append(row.cursor)
    row.only("dut", "spi_write", R.CTRL, R.CTRL_DP_RESET, note="B-1: DUT datapath reset")
    releases.append(row.cursor + 8 * S.SPI_SLOT)
    row.only("dut", "lane_align", 0)
    row.only("dut", "spi_read", R.STATUS, note="first slot after the datapath reset")
    for addr in (R.LINK_SENT_W, R.LINK_DROP_W, R.LINK_ERR):
        row.only("dut", "spi_read", addr)

    # datapath reset of the west alone while the DUT sends back to back
    at = sync(row.cursor + 600)
    row.both("wait_until", at + 1400)
    row.only("west", "spi_write", R.CTRL, R.CTRL_DP_RESET)
    row.only("west", "lane_align", 0)
    row.only("dut", "spi_read", R.STATUS)

    # A west request reaches the DUT while its receiver is in reset: the DUT
    # enters its reset in the slot in which the west leaves its own.
    at = sync(row.cursor + 600)
    row.both("wait_until", at + 1400)
    row.only("west", "spi_write", R.CTRL, R.CTRL_DP_RESET)
    row.only("west", "lane_align", 0)
    row.dut.commands.pop()
    row.dut.cursor -= S.LANE_ALIGN_SLOTS * S.SPI_SLOT
    row.dut.wait((S.LANE_ALIGN_SLOTS - 1) * S.SPI_SLOT)
    asserts.append(row.dut.cursor)
    row.dut.spi_write(R.CTRL, R.CTRL_DP_RESET, note="DUT reset while the west releases")
    releases.append(row.cursor + 8 * S.SPI_SLOT)
    row.only("dut", "lane_align", 0)
    row.only("dut", "spi_read", R.STATUS, note="first slot after the datapath reset")

    # LA-2: the DUT alone realigns in mid-frame and returns to the grid 12 cycles
    # later. The view of 12 cycles drains the one before it at once, before its
    # last counts are written, so that frame is not checked.
    at = sync(row.cursor + 600)
    back = at + 1280
    row.both("wait_until", back - 12)
    stray = row.cursor
    row.only("dut", "view_sync")
    row.both("wait_until", back)
    sync(back)
    row.both("wait_until", back + 2 + REALIGN_BOUND - min(v.spi_read_latency for v in SWEEP))
    row.only("dut", "spi_read", R.STATUS, mask=0x3000, expected=0x3000,
             note="LA-2: both links aligned within the bound after a realignment")
    row.only("dut", "spi_read", R.STATUS)

    # LA-3: rst_n of the DUT alone in mid-traffic; the first sync moves its beat phase.
    # The stray sync added a view, so the readout needs a longer view to catch up.
    at = sync(row.cursor + 2600)
    row.both("wait_until", at + 1400)
    reset_at = row.cursor
    row.only("dut", "chip_reset", 17)
    row.only("dut", "spi_read", R.STATUS, note="first slot after rst_n")
    row.only("dut", "spi_write", R.CTRL, R.CTRL_DP_RESET)
    row.only("dut", "lane_align", 0)
    patterns["dut"].append((reset_at, row.cursor + 60))
    paused["dut"].append((reset_at - 300, row.cursor + 200))
    row.both("wait", SETTLE)
    sync()
    row.only("dut", "spi_read", R.STATUS, mask=0xEFFF, note="first slot after the first sync")

    # both chips reset, the west three cycles after the DUT
    at = sync(row.cursor + 1200)
    row.both("wait_until", at + 1400)
    reset_at = row.cursor
    row.dut.chip_reset(16)
    row.west.wait(3)
    row.west.chip_reset(16)
    row.dut.wait(3)
    row.only("dut", "spi_read", R.STATUS, note="first slot after rst_n")
    row.both("spi_write", R.CTRL, R.CTRL_DP_RESET)
    row.both("lane_align", 0)
    for who in ("dut", "west"):
        patterns[who].append((reset_at, row.cursor + 60))
        paused[who].append((reset_at - 300, row.cursor + 200))
    row.both("wait", SETTLE)
    sync()
    row.only("dut", "spi_read", R.STATUS, mask=0x3000, expected=0x3000)
    at = sync(row.cursor + 600)
    traffic_end = at + 1000
    row.both("wait_until", at + 1300)
    sync()
    row.only("dut", "spi_read", R.STATUS)
    counter_checks(row.dut, (R.LINK_SENT_W, R.LINK_DROP_W, R.LINK_RECV_W, R.LINK_SENT_E,
                             R.LINK_DROP_E, R.LINK_RECV_E, R.LINK_ERR, R.CLUSTER_DROP))
    row.west.wait(row.dut.cursor - row.west.cursor)
    row.both("wait_frames", 0)
    row.both("end")

    # edge pixels of both chips at line rate, paused around each chip reset
    rng = np.random.default_rng(909)
    adcs = {}
    for who, pixels in (("dut", (0, 1, 6, 7)), ("west", (6, 7))):
        adc = new_adc(row.dut, 4000)
        spikes(adc, pixels, k0 + 60, traffic_end, rng)
        for low, high in paused[who]:
            adc.set_baseline(adc_edge_at_cycle(low), adc_edge_at_cycle(high), 60)
        for low, high in patterns[who]:
            adc.pattern(adc_edge_at_cycle(low), adc_edge_at_cycle(high))
        adcs[who] = adc

    # The first sample after a release sets the baseline, and counting resumes
    # after a clear of open length, so the DUT's own pixels stay flat until then.
    # After B-1 the DUT's edge events run from just after the latest release to
    # past the alignment, so the held-off ones are dropped and counted, and then
    # pause while the counters are read.
    for index, start in enumerate(releases):
        low, high = spi_effect_window(start)
        flat = [(low - 60, high + 10), (high + 130, high + 1600)] if index == 0 else \
            [(low - 60, high + 600)]
        for first, last in flat:
            adcs["dut"].set_baseline(adc_edge_at_cycle(first), adc_edge_at_cycle(last), 60)

    # The DUT's own events near its realignments have unspecified results.
    adcs["dut"].set_baseline(adc_edge_at_cycle(stray - 100), adc_edge_at_cycle(back + 80), 60)

    def verify(dut, west, east):
        return alignment_bounds((dut, dut, west), (WEST, EAST, EAST))

    # beats around a realignment, and the requests after a DUT release, whose cycle
    # the SPI timing leaves open
    unchecked = [(stray - 4, stray + 12), (back - 4, back + 12)]
    for start in releases:
        low, high = spi_effect_window(start)
        unchecked.append((low - 8, high + 100))
    return Case("align", "link alignment after resets and realignments next to a neighbor "
                "that sends at line rate, east input held at 0", row.dut, adc=adcs["dut"],
                neighbors={WEST: adcs["west"]}, neighbor_scripts={WEST: row.west},
                stream_variant=SWEEP[-1], audit=True, unchecked=unchecked, verify=verify,
                skip_near=[(stray, back + 200)],
                tolerant=[(low - 8, high + 44) for low, high in map(spi_effect_window, asserts)],
                extra_cycles=4000)


# ----------------------------------------------------------------------
# test mode over link frames and their counts
def case_testmode():
    script = Script()
    pattern_end = startup(script)
    script.wait(SETTLE)
    first_sync = script.cursor
    script.view_sync()
    script.stream_start()
    line = Timeline(script, first_sync)

    # Switch test mode on while a frame of each side is on the pins and its
    # counts are written. The default filter spreads a spike over four samples
    # and peaks on the second and third, so the event is complete with the third.
    test_edge = adc_edge_at_cycle(first_sync + 500)
    test_edge += test_edge % 2
    test_stamp = event_cycle(test_edge + 4)
    script.wait_until(test_stamp - 8)
    script.test_mode(1)
    script.wait_until(test_stamp + 110)
    script.test_mode(0)
    line.sync(script.cursor + 100)
    script.wait_frames(0)
    script.end()

    adc = new_adc(script, 3000)
    adc.pattern(0, adc_edge_at_cycle(pattern_end))

    # counted events on both edges before test mode
    for pixel in (1, 7):
        adc.add_spike(pixel, adc.next_edge(pixel, adc_edge_at_cycle(first_sync + 200)), 300)

    # Give both edge events amplitude 1920, whose nibble 2 is 0xF, so every
    # transmit pad would show the frame in test mode.
    for pixel in (0, 6):
        adc.add_spike(pixel, test_edge, 640)

    return Case("testmode", "scan outputs on the transmit pads and no counting in test mode",
                script, adc=adc, extra_cycles=3000)


# ----------------------------------------------------------------------
# counter saturation in one long view
def case_saturation():
    events = 65600
    script = Script()
    pattern_end = startup(script, settings=single_tap() + [(R.PILEUP_SEP, 0)])
    script.wait(SETTLE)
    first_sync = script.cursor
    script.view_sync()
    script.stream_start()
    line = Timeline(script, first_sync)
    train_from = first_sync + 200
    train_edges = 4 * events
    train_to = train_from + (train_edges * 10000) // 8695 + 100
    line.sync(train_to + 200)
    counter_checks(script, (R.OVERRUN, R.CLUSTER_DROP))
    script.wait_frames(0)
    script.end()

    adc = new_adc(script, 3000)
    adc.pattern(0, adc_edge_at_cycle(pattern_end))
    first = adc.next_edge(2, adc_edge_at_cycle(train_from))
    adc.values[first:first + train_edges:4, 1] += 400
    return Case("saturation", "raw and corrected counters saturate at 65535", script,
                adc=adc, extra_cycles=3000, beats=4096)


# ----------------------------------------------------------------------
# east link counter saturation
def case_link_count():
    # One pair every 32 ADC edges keeps the east link sending a frame with a
    # companion about every 37 cycles. The train ends when the sent count has
    # passed 65535 by a few events, so a wrong full-scale value stays short of
    # 0xFFFF when it is read.
    train_cycles = 1206000
    script = Script()
    pattern_end = startup(script, settings=single_tap() + [(R.PILEUP_SEP, 0)])
    script.wait(SETTLE)
    first_sync = script.cursor
    script.view_sync()
    script.stream_start()
    line = Timeline(script, first_sync)
    train_from = first_sync + 200
    train_to = train_from + train_cycles
    line.sync(train_to + 200)
    counter_checks(script, (R.LINK_SENT_E, R.LINK_DROP_E, R.CLUSTER_DROP))
    script.wait_frames(0)
    script.end()

    # pixels 6 and 7 on neighboring edges
    adc = new_adc(script, 3000)
    adc.pattern(0, adc_edge_at_cycle(pattern_end))
    first = adc.next_edge(6, adc_edge_at_cycle(train_from))
    last = adc_edge_at_cycle(train_to)
    adc.values[first:last:32, 3] += 400
    adc.values[first + 1:last:32, 3] += 300
    return Case("link_count", "east sent counter saturates at 65535", script,
                adc=adc, extra_cycles=3000, beats=4096)


# ----------------------------------------------------------------------
# readout frames cut by a datapath reset
# The cut depends to the cycle on when a write takes effect and when a frame's
# first nibble leaves, which the interface leaves open. Take both from release
# 1.2, whose datapath reset drops ro_frame at the very edge at which it begins,
# because the metal-only revision keeps its SPI path and frame start.
CHIP_WRITE_LATENCY = 366
CHIP_START_DELAY = 2
READOUT_PINNED = {"spi_write_latency": CHIP_WRITE_LATENCY,
                  "readout_start_delay": CHIP_START_DELAY}


def next_frame_launch(script, pattern_end, after):
    """Launch edge of the first nibble of the next frame after a cycle, from a trial script."""
    variant = replace(NOMINAL, **READOUT_PINNED)
    copy = Script()
    copy.commands = list(script.commands)
    copy.cursor = script.cursor
    copy.wait(1200)
    copy.end()
    adc = AdcStream(adc_edge_at_cycle(copy.cursor) + 8, 60)
    adc.pattern(0, adc_edge_at_cycle(pattern_end))
    chip = Chip("probe", TAPS, variant).prepare(copy, adc, 3000)
    start = min(frame.start for frame in chip.frames if frame.start > after)
    return chip.ro_fall_after(start)


def first_unsent_nibbles(dut, west, east):
    """Refuse a cut whose first unsent nibble is 0, so that ro_data shows a late launch."""
    notes = []
    for index, frame in enumerate(dut.frames):
        if not frame.cut:
            continue
        word = frame.all_words()[frame.nibbles // 8]
        nibble = (word >> (28 - 4 * (frame.nibbles % 8))) & 15
        if nibble == 0:
            raise ModelError(f"readout_reset: nibble {frame.nibbles} of frame {index}, "
                             f"the first after its cut, is 0")
        notes.append(f"frame {index}: nibble {frame.nibbles}, the first after the cut, "
                     f"is {nibble:x}")
    return notes


def reset_in_frame(script, pattern_end, sync, nibble, rising, notes):
    """Write the datapath reset to begin at the launch of a nibble, or one cycle later."""
    launch = next_frame_launch(script, pattern_end, sync)
    reset_edge = launch + 2 * nibble + rising
    write_at = reset_edge - CHIP_WRITE_LATENCY
    if write_at < script.cursor:
        raise ModelError(f"readout_reset: the reset at cycle {reset_edge} needs a write "
                         f"before cycle {script.cursor}")
    phase = "rising" if rising else "falling"
    script.wait_until(write_at)
    script.spi_write(R.CTRL, R.CTRL_DP_RESET, note=f"reset at nibble {nibble}, {phase} ro_clk")
    notes.append(f"reset at cycle {reset_edge}, {phase} ro_clk, nibble {nibble} of the frame "
                 f"launched from cycle {launch}")


def case_readout_reset():
    script = Script()
    pattern_end = startup(script)
    script.wait(SETTLE)
    first_sync = script.cursor
    script.view_sync()
    line = Timeline(script, first_sync)
    notes = []

    # frame of view 0 cut at a falling ro_clk edge
    sync = line.sync(first_sync + 1152)
    counted = [(first_sync + 40, sync - 150)]
    reset_in_frame(script, pattern_end, sync, 8 * 16 + 2, False, notes)
    script.lane_align(0)
    release = script.cursor - S.SPI_SLOT + CHIP_WRITE_LATENCY

    # The next frame is cut at a rising edge. Its release clears the lane
    # phases, so the ADC input stays flat from there on.
    sync = line.sync(release + 1000)
    counted.append((release + 600, sync - 150))
    reset_in_frame(script, pattern_end, sync, 8 * 24 + 2, True, notes)
    script.spi_write(R.CTRL, 0)
    release = script.cursor - S.SPI_SLOT + CHIP_WRITE_LATENCY

    # reset at the launch of the last nibble, which leaves the frame whole
    sync = line.sync(release + 600)
    reset_in_frame(script, pattern_end, sync, 519, False, notes)
    script.wait_frames(0)
    script.end()

    rng = np.random.default_rng(909)
    shape = pulse_shape()
    adc = new_adc(script, 3000)
    adc.pattern(0, adc_edge_at_cycle(pattern_end))
    for low, high in counted:
        pulses_between(adc, rng, range(8), low, high, 4.0, shape)
    return Case("readout_reset", "readout frames cut by a datapath reset at both ro_clk phases",
                script, adc=adc, extra_cycles=3000, pinned=READOUT_PINNED, notes=notes,
                verify=first_unsent_nibbles)


# ----------------------------------------------------------------------
# charge chains of one stamp, inside the chip and across the west border
CHAIN_LEVEL = 120
CHAIN_CLUSTERS = 10
CHAIN_SPACING = 80
CHAIN_VIEW = 1152
CHAIN_THRESHOLDS = (100, 300, 450, 550, 700, 900, 1100)


def chain_settings(window=4):
    """Filter output equal to y, a baseline that holds, and thresholds around the sums."""
    return ([(R.mf_coef(0), 1)] + [(R.mf_coef(index), 0) for index in range(1, TAPS)]
            + [(R.MF_SHIFT, 0), (R.TRIG, 50), (R.BL_CFG, 0x0004), (R.PILEUP_SEP, 0),
               (R.WINDOW, window)]
            + [(R.bin_th(index), value) for index, value in enumerate(CHAIN_THRESHOLDS, 1)])


def chain_script(window=4, views=1):
    script = Script()
    pattern_end = startup(script, settings=chain_settings(window))
    script.wait(SETTLE)
    first_sync = script.cursor
    script.view_sync()
    script.stream_start()

    # drain the views that hold the clusters
    for index in range(1, views + 1):
        script.wait_until(first_sync + index * CHAIN_VIEW)
        script.view_sync()
    counter_checks(script, (R.LINK_SENT_W, R.LINK_RECV_W))
    script.wait_frames(0)
    script.end()
    return script, pattern_end, first_sync


def chain_adc(script, pattern_end, first_sync, heights):
    """Flat input with the given spikes on one row-0 edge per cluster."""
    adc = new_adc(script, 3000, baseline=CHAIN_LEVEL)
    adc.pattern(0, adc_edge_at_cycle(pattern_end))
    chain_group(adc, first_sync + 150, [(pixel, height, 0) for pixel, height in heights])
    return adc


def chain_group(adc, cycle, pieces):
    """Ten clusters from the first row-0 edge after cycle.

    A piece is (pixel, height, late), with late counted in row-0 edges.
    """
    first = adc.next_edge(0, adc_edge_at_cycle(cycle))
    for index in range(CHAIN_CLUSTERS):
        for pixel, height, late in pieces:
            adc.add_spike(pixel, first + index * CHAIN_SPACING + 2 * late, height)


def case_chain():
    script, pattern_end, first_sync = chain_script()
    adc = chain_adc(script, pattern_end, first_sync, ((0, 100), (2, 200), (4, 300)))
    return Case("chain", "row 0 chain of 100, 200 and 300 at one stamp, links idle",
                script, adc=adc, extra_cycles=3000)


def case_chain_border():
    # The west chip's pixel 6 peaks on the same edge as pixels 0 and 2 here,
    # so all three events share one stamp.
    script, pattern_end, first_sync = chain_script()
    adc = chain_adc(script, pattern_end, first_sync, ((0, 200), (2, 100)))
    west = chain_adc(script, pattern_end, first_sync, ((6, 300),))
    return Case("chain_border", "row 0 chain of 100 and 200 at one stamp whose delivered "
                "event goes to a received 300", script, adc=adc, neighbors={WEST: west},
                audit=True, extra_cycles=3000)


# ----------------------------------------------------------------------
# scan shift that starts with amounts in the cluster window
SHIFT_VIEW = 1152
SHIFT_AFTER = 4608
SHIFT_LEAD = 8
SHIFT_CYCLES = 800
SHIFT_LEVEL = 120
SHIFT_SPIKE_CHANCE = 0.05
SHIFT_LINK_RATE = 23.0


def random_spikes(adc, pixels, low_cycle, high_edge, rng, chance, heights):
    """A spike of random height on a given share of each pixel's samples."""
    for pixel in pixels:
        n = adc.next_edge(pixel, adc_edge_at_cycle(low_cycle))
        while n < min(high_edge, adc.edges):
            if rng.random() < chance:
                adc.add_spike(pixel, n, int(rng.integers(heights[0], heights[1] + 1)))
            n += 2


def in_flight(test_at, shift_at):
    """Refuse a shift that finds no amplitude left to move in the cluster window.

    Only events stamped before test mode count, because the lanes run on
    their group clocks from there on.
    """
    def verify(dut, west, east):
        held = [e for e in dut.window_events.values()
                if shift_at - COUNT_AGE <= e.stamp < test_at]
        local = sum(1 for e in held if e.local)
        moving = sum(1 for e in held if e.key in dut.decision.forward
                     and e.stamp + DECIDE_AGE >= shift_at)
        if not moving:
            raise ModelError("no amplitude is left to move at the shift")
        return [f"at the shift (cycle {shift_at}) the window holds {local} local and "
                f"{len(held) - local} received events, with {moving} amplitude"
                f"{'' if moving == 1 else 's'} still to move"]
    return verify


def shift_run(name, description, plan):
    """A scan test in mid-traffic, then a chip reset and two checked views.

    plan lists the test cycles after the shift opens: ("shift", n) holds
    scan_en high for n cycles and ("capture", n) holds it low for n cycles with
    test_mode and rst_n high, as the scan procedure's capture cycle does.
    """
    script = Script()
    pattern_end = startup(script)
    script.wait(SETTLE)
    first_sync = script.cursor
    script.view_sync()
    script.stream_start()
    k0 = first_sync + 2
    line = Timeline(script, first_sync)
    for index in range(1, SHIFT_AFTER // SHIFT_VIEW):
        line.sync(first_sync + index * SHIFT_VIEW)

    # Open test mode once the last frame has left, because the model follows
    # no frame into a test window. No sync closes the view of the shift.
    last_end = max(frame.end for chip in probe_backlog(script, pattern_end)
                   for frame in chip.frames)
    test_at = max(first_sync + SHIFT_AFTER - SHIFT_LEAD, last_end + 8)
    script.wait_until(test_at)
    netlist_test_mode(script, 1)
    script.wait(SHIFT_LEAD)
    shift_at = script.cursor
    captures = []
    for kind, cycles in plan:
        if kind == "capture":
            captures.append(script.cursor)
        if kind == "shift":
            script._add(ScanShift(S.TEST_MODE, script.cursor, data=1))
        elif kind == "capture":
            netlist_test_mode(script, 1)
        else:
            raise ModelError(f"{name}: unknown step {kind}")
        script.wait(cycles)

    # Leave test mode in the cycle in which rst_n falls, so that the state the
    # test left behind never runs a functional cycle.
    script.test_mode(0)
    reset_at = script.cursor
    second_pattern_end = startup(script)
    script.wait(SETTLE)
    realign_sync = line.sync()
    sync = line.sync(realign_sync + SHIFT_VIEW)
    final_sync = line.sync(sync + SHIFT_VIEW)
    counter_checks(script)
    script.spi_read(R.STATUS)
    script.wait_frames(0)
    script.end()

    # spikes of 100 to 900 on a level of 120, before the shift and after the reset
    rng = np.random.default_rng(1152)
    adc = new_adc(script, 4000, baseline=SHIFT_LEVEL)
    adc.pattern(0, adc_edge_at_cycle(pattern_end))
    adc.pattern(adc_edge_at_cycle(reset_at), adc_edge_at_cycle(second_pattern_end))
    random_spikes(adc, range(8), k0 + 80, adc_edge_at_cycle(test_at) - 4, rng,
                  SHIFT_SPIKE_CHANCE, (100, 900))

    # Test mode moves the lanes to their group clocks, so the samples taken
    # across that change stay at the level. The spikes go on through the
    # test up to the reset, which clears whatever the test made of them.
    random_spikes(adc, range(8), test_at, adc_edge_at_cycle(reset_at), rng,
                  SHIFT_SPIKE_CHANCE, (100, 900))
    random_spikes(adc, range(8), realign_sync + 80, adc_edge_at_cycle(final_sync - 150), rng,
                  SHIFT_SPIKE_CHANCE, (100, 900))

    # Both neighbors offer an event about every fifth cycle per row, which keeps
    # their links at line rate. They pause around the realigning sync so that
    # the receivers find their idle beats.
    beats = (script.cursor + 4000 - k0) // 4
    streams = {}
    for side, seed in ((WEST, 1153), (EAST, 1154)):
        side_rng = np.random.default_rng(seed)
        events = remote_events(side_rng, k0 + 100, final_sync - 200, SHIFT_LINK_RATE)
        events = without(events, realign_sync - 60, realign_sync + 30)
        streams[side] = synthetic_stream(events, k0, beats)
    return Case(name, description, script, adc=adc, streams=streams, extra_cycles=4000,
                verify=in_flight(test_at, shift_at),
                notes=[f"test mode from cycle {test_at}, shift from {shift_at}, "
                       + (f"{len(captures)} capture cycles from {captures[0]} to {captures[-1]}, "
                          if captures else "")
                       + f"chip reset at {reset_at}"])


def case_shift_inflight():
    return shift_run("shift_inflight", "scan shift from full traffic with amounts in the cluster "
                     "window, then a chip reset and functional traffic",
                     [("shift", SHIFT_CYCLES)])


CAPTURE_PATTERNS = 16


def case_scan_capture():
    """The scan procedure in mid-traffic: a first load, then for each pattern the
    capture cycle with rst_n high and a shift that unloads it and loads the next.

    The first load is one stagger round longer than the others, so that the
    captures find the links and the cluster window at other beats than
    shift_inflight's shift does.
    """
    plan = [("shift", SHIFT_CYCLES + 4)]
    for _ in range(CAPTURE_PATTERNS):
        plan += [("capture", 1), ("shift", SHIFT_CYCLES)]
    return shift_run("scan_capture", "scan procedure from full traffic with amounts in the "
                     f"cluster window, {CAPTURE_PATTERNS} capture cycles with rst_n high between "
                     "shifts, then a chip reset and functional traffic", plan)


# ----------------------------------------------------------------------
RUNS = {
    "workload": case_workload,
    "spi": case_spi,
    "cluster": case_cluster,
    "boundary": case_boundary,
    "resets": case_resets,
    "engine": case_engine,
    "memory": case_memory,
    "mbist": case_mbist,
    "links": case_links,
    "align": case_align,
    "testmode": case_testmode,
    "readout_reset": case_readout_reset,
    "chain": case_chain,
    "chain_border": case_chain_border,
    "saturation": case_saturation,
    "link_count": case_link_count,
    "shift_inflight": case_shift_inflight,
    "scan_capture": case_scan_capture,
}


def main():
    parser = argparse.ArgumentParser(description="write the bench cases under tests/cases")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--list", action="store_true", help="print each script with its cycles")
    parser.add_argument("--out", default=str(CASES), help="folder that receives the runs")
    args = parser.parse_args()
    names = args.runs or list(RUNS)
    failed = 0
    for name in names:
        try:
            write_case(RUNS[name](), print, args.list, args.out)
        except ModelError as error:
            print(f"case {name}: FAILED: {error}")
            failed += 1
    print(f"{len(names) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
