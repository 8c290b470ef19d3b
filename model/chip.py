# Chip model

from bisect import bisect_left, bisect_right
from dataclasses import dataclass, field

from . import registers as R
from . import script as S
from .cluster import EAST, WEST, WindowEvent, decide
from .engine import EngineConfig, PixelFilter
from .histogram import FRAME_NIBBLES, Frame, Memories, bin_index
from .link import Link, LinkError, LinkEvent
from .timing import (ENGINE_LATENCY, COUNT_AGE, DECIDE_AGE, adc_edge_after, adc_edge_at_cycle,
                     adc_edge_ps, core_edge_after, core_edge_ps, pop_edge)

FAR_PAST = -10 ** 12
CORE_RESET_TAIL = 2
CAPTURE_VALID_DELAY = 4
SPI_DEAD_WINDOW = 60

# The error toggle leaves the slave at rise 16 of a fast read, well inside this.
FAST_READ_ERROR_DELAY = 40

SPI_OPS = (S.SPI_WRITE, S.SPI_READ, S.PRINT_REG, S.LANE_ALIGN, S.SPI_ABORT, S.SPI_FAST_READ)


class ModelError(Exception):
    pass


@dataclass(frozen=True)
class Variant:
    """Choices the specification leaves open, swept to find fragile cases."""
    name: str = "nominal"
    spi_write_latency: int = 372
    spi_read_latency: int = 100
    lane_first_offset: int = 0
    readout_start_delay: int = 2
    readout_frame_cycles: int = 2 * FRAME_NIBBLES + 2
    backlog_on_start: bool = False
    clear_cycles: int = 514
    fifo_span: int = 40
    mbist_cycles: int = 5130
    raw_write_delay: int = 8
    corrected_write_delay: int = 7


NOMINAL = Variant()
SWEEP = (
    NOMINAL,
    Variant("early", spi_write_latency=345, spi_read_latency=75, lane_first_offset=-1,
            readout_start_delay=1, readout_frame_cycles=2 * FRAME_NIBBLES,
            clear_cycles=512, fifo_span=39, mbist_cycles=5124,
            raw_write_delay=3, corrected_write_delay=2),
    Variant("late", spi_write_latency=425, spi_read_latency=140, lane_first_offset=1,
            readout_start_delay=8, readout_frame_cycles=2 * FRAME_NIBBLES + 20,
            clear_cycles=530, mbist_cycles=10300, raw_write_delay=30,
            corrected_write_delay=30),
)


@dataclass
class EngineEvent:
    cycle: int
    lane: int
    row: int
    amp: int
    fine: int
    pileup: bool


@dataclass
class ReadResult:
    command: object
    cycle: int
    value: int
    uncertain: int = 0


@dataclass
class Timebase:
    cycles: int
    cycle: bytearray = None
    view: bytearray = None
    aligned: bytearray = None
    chip_reset: bytearray = None
    dp_reset: bytearray = None
    dp_reset_start: set = field(default_factory=set)
    realign_cycles: set = field(default_factory=set)

    def phase(self, c):
        return self.cycle[c] & 3


class Chip:
    """One Skiffwake-PUR die driven by a bench script."""

    def __init__(self, name="dut", taps=R.MF_TAPS, variant=NOMINAL):
        self.name = name
        self.taps = taps
        self.variant = variant
        self.reset_values = R.reset_values(taps)

    # ------------------------------------------------------------------
    # first pass: everything that does not depend on the neighbors
    def prepare(self, script, adc, extra_cycles=2000):
        self.script = script
        self.lane_samples = [adc.lane_data(lane) for lane in range(4)]
        self.adc_edges = len(self.lane_samples[0])
        self._timeline(extra_cycles)
        self._timebase()
        self._engines()
        self._readout_schedule()
        self._events()
        return self

    # both links from the pin values of their inputs
    def link(self, west_pins=None, east_pins=None):
        self.west_pins = west_pins if west_pins is not None else self.rx_pins_from_script(WEST)
        self.east_pins = east_pins if east_pins is not None else self.rx_pins_from_script(EAST)
        self.tx = {}
        self.rx = {}
        for side, pins in ((WEST, self.west_pins), (EAST, self.east_pins)):
            try:
                self.tx[side], self.rx[side] = Link(self.timebase, self.cycles, side).run(
                    self.tx_queues[side], pins)
            except LinkError as error:
                raise ModelError(f"{self.name}: {error}") from error
        delivered = self.tx[WEST].delivered | self.tx[EAST].delivered
        for event in self.local_events:
            event.delivered = event.key in delivered
        return self

    # second pass: link input, decisions, memories and registers
    def finish(self, west_pins=None, east_pins=None):
        if west_pins is not None or east_pins is not None or not hasattr(self, "tx"):
            self.link(west_pins, east_pins)
        self._receive()
        self._decide()
        self._memories()
        self._reads()
        return self

    # ------------------------------------------------------------------
    # script timeline
    def _timeline(self, extra_cycles):
        v = self.variant
        self.chip_resets = []
        self.writes = []
        self.reads = []
        self.syncs = []
        self.rx_drives = []
        self.stream_start = None
        self.wait_frames = None
        self.history = {addr: [(FAR_PAST, value)] for addr, value in self.reset_values.items()}
        self.status_clears = []
        self.mbist_runs = []
        self.mbist_rejects = []
        self.lane_caps_read = []
        self.test_windows = []
        self.fast_reads = []

        end = 0
        test_start = None
        for command in self.script.commands:
            k = command.start
            op = command.op
            if op == S.CHIP_RESET:
                self.chip_resets.append((k, k + command.count))
                for addr, value in self.reset_values.items():
                    self.history[addr].append((k, value))
            elif op == S.SPI_WRITE:
                self._write(k + v.spi_write_latency, command.addr, command.data)
            elif op in (S.SPI_READ, S.PRINT_REG):
                self.reads.append((command, k + v.spi_read_latency))
            elif op == S.VIEW_SYNC:
                self.syncs.append(k)
            elif op == S.LANE_ALIGN:
                phase = 0
                for lane in range(4):
                    first_read = k + (2 * lane) * S.SPI_SLOT + v.spi_read_latency
                    second_read = k + (2 * lane + 1) * S.SPI_SLOT + v.spi_read_latency
                    first, _, first_valid = self.lane_cap(lane, first_read)
                    _, second, second_valid = self.lane_cap(lane, second_read)
                    if not (first_valid and second_valid):
                        raise ModelError(f"{self.name}: lane {lane} capture not valid "
                                         f"at cycle {first_read}")
                    if {first, second} != {0x2AA, 0x155}:
                        raise ModelError(f"{self.name}: lane {lane} captured {first:#x}, "
                                         f"{second:#x} at cycle {first_read}")
                    if first == 0x155:
                        phase |= 1 << lane
                    self.lane_caps_read.append((k, lane, first, second))
                write_at = k + 8 * S.SPI_SLOT + v.spi_write_latency
                self._write(write_at, R.CTRL, command.data | (phase << R.CTRL_PHASE_SHIFT))
            elif op == S.RX_DRIVE:
                self.rx_drives.append((k, command.addr, command.data & 15))
            elif op == S.STREAM_START:
                if not self.syncs:
                    raise ModelError("STREAM_START without a VIEW_SYNC")
                self.stream_start = self.syncs[-1] + 2
            elif op == S.WAIT_FRAMES:
                self.wait_frames = (k, command.count)
            elif op == S.TEST_MODE and command.data and test_start is None:
                test_start = k
            elif op == S.TEST_MODE and not command.data and test_start is not None:
                self.test_windows.append((test_start, k))
                test_start = None
            elif op == S.SPI_FAST_READ:
                self.fast_reads.append(command)
            end = k + command.duration
        self.script_end = end
        self.cycles = end + extra_cycles

        # refuse an open window and SPI access in test mode, where the slave runs on the core clock
        if test_start is not None:
            raise ModelError(f"{self.name}: test mode still on at the end of the script")
        for low, high in self.test_windows:
            for command in self.script.commands:
                if (command.op in SPI_OPS and command.start < high
                        and command.start + command.duration > low):
                    raise ModelError(f"{self.name}: SPI access at {command.start} meets test mode")

    def in_test_mode(self, c):
        return any(low <= c < high for low, high in self.test_windows)

    def in_chip_reset(self, c):
        if not self.chip_resets or c < self.chip_resets[0][0]:
            return True
        for start, stop in self.chip_resets:
            if start <= c <= stop + CORE_RESET_TAIL:
                return True
        return False

    def reg(self, addr, c):
        entries = self.history[addr]
        index = bisect_right(entries, (c, 1 << 40)) - 1
        return entries[index][1]

    def _write(self, c, addr, data):
        if self.in_chip_reset(c):
            return
        data &= 0xFFFF
        if addr == R.STATUS_CLR:
            self.status_clears.append((c, data))
            return
        if addr == R.CTRL:
            previous = self.reg(R.CTRL, c)
            if data & R.CTRL_MBIST_START:
                if previous & R.CTRL_DP_RESET and data & R.CTRL_DP_RESET:
                    self.mbist_runs.append((c, c + self.variant.mbist_cycles,
                                            self.reg(R.MBIST_INJECT, c) & 0xFF))
                elif data & R.CTRL_DP_RESET:
                    raise ModelError("mbist_start in the write that sets dp_reset")
                else:
                    self.mbist_rejects.append(c)
            data &= ~R.CTRL_MBIST_START
        if addr not in self.history:
            return
        masks = R.rw_masks(self.taps)
        self._insert(addr, c, data & masks.get(addr, 0xFFFF))

    def _insert(self, addr, c, value):
        entries = self.history[addr]
        index = bisect_right(entries, (c, 1 << 40))
        entries.insert(index, (c, value))

    def ctrl_intervals(self, bit):
        """Cycle intervals [on, off) during which a CTRL bit is set."""
        intervals = []
        on = None
        for c, value in self.history[R.CTRL]:
            if value & bit and on is None:
                on = c
            elif not value & bit and on is not None:
                intervals.append((on, c))
                on = None
        if on is not None:
            intervals.append((on, 1 << 40))
        return intervals

    # ------------------------------------------------------------------
    # ADC lanes
    def lane_reset_windows(self):
        """Time intervals (ps) during which the lanes' adc domain is in reset."""
        windows = []
        for index, (start, stop) in enumerate(self.chip_resets):
            low = FAR_PAST if index == 0 else core_edge_ps(start) + 1000
            windows.append((low, core_edge_ps(stop) + 1000))
        for on, off in self.ctrl_intervals(R.CTRL_ADC_RESET):
            windows.append((core_edge_ps(on) + 500,
                            core_edge_ps(off) + 500 if off < 1 << 40 else 1 << 60))
        windows.sort()
        merged = []
        for low, high in windows:
            if merged and low <= merged[-1][1]:
                merged[-1] = (merged[-1][0], max(merged[-1][1], high))
            else:
                merged.append((low, high))
        return merged

    def lane_runs(self):
        """(first sample index, index of the first sample lost) per lane release."""
        runs = []
        windows = self.lane_reset_windows()
        for index, (low, high) in enumerate(windows):
            if high >= 1 << 59:
                continue
            first = adc_edge_after(high) + 2 + self.variant.lane_first_offset
            if index + 1 < len(windows):
                stop = adc_edge_after(windows[index + 1][0]) - 1
            else:
                stop = 1 << 40
            runs.append((first, stop))
        return runs

    def sample(self, lane, n):
        data = self.lane_samples[lane]
        return data[n] if n < len(data) else data[-1]

    def lane_cap(self, lane, c):
        """LANE_CAP0 and LANE_CAP1 values and validity at cycle c."""
        t = core_edge_ps(c)
        best = (0, 0, False)
        for first, stop in self.lane_runs():
            valid_from = core_edge_after(adc_edge_ps(first + 1)) + CAPTURE_VALID_DELAY
            if adc_edge_ps(first) > t:
                break
            best = (self.sample(lane, first), self.sample(lane, first + 1),
                    c >= valid_from and adc_edge_ps(stop) > t)
        return best

    # ------------------------------------------------------------------
    # time base and reset arrays
    def _timebase(self):
        n = self.cycles
        tb = Timebase(n)
        tb.cycle = bytearray(n)
        tb.view = bytearray(n)
        tb.aligned = bytearray(n)
        tb.chip_reset = bytearray(n)
        tb.dp_reset = bytearray(n)

        for c in range(min(n, self.chip_resets[0][0] if self.chip_resets else n)):
            tb.chip_reset[c] = 1
        for start, stop in self.chip_resets:
            for c in range(start, min(n, stop + CORE_RESET_TAIL + 1)):
                tb.chip_reset[c] = 1
        for on, off in self.ctrl_intervals(R.CTRL_DP_RESET):
            for c in range(max(on, 0), min(n, off)):
                tb.dp_reset[c] = 1
        for c in range(n):
            if tb.chip_reset[c]:
                tb.dp_reset[c] = 1

        # reset edges and clears
        self.dp_starts = []
        self.dp_releases = []
        for c in range(n):
            if tb.dp_reset[c] and (c == 0 or not tb.dp_reset[c - 1]):
                self.dp_starts.append(c)
                tb.dp_reset_start.add(c)
            if not tb.dp_reset[c] and c > 0 and tb.dp_reset[c - 1]:
                self.dp_releases.append(c)

        # counter, view and alignment
        sync_effects = {s + 2 for s in self.syncs if s + 2 < n}
        self.sync_effects = []
        self.completions = []
        counter = view = aligned = 0
        for c in range(n):
            if tb.chip_reset[c]:
                counter = view = aligned = 0
            elif c in sync_effects:
                if aligned and (counter + 1) % 64 != 0:
                    tb.realign_cycles.add(c)
                if aligned:
                    self.completions.append(c)
                view = (view + 1) % 64 if aligned else 0
                counter = 0
                aligned = 1
                self.sync_effects.append(c)
            else:
                counter = (counter + 1) % 64
            tb.cycle[c] = counter
            tb.view[c] = view
            tb.aligned[c] = aligned
        self.timebase = tb

        # epochs between datapath resets
        self.epoch = [0] * n
        epoch = 0
        starts = set(self.dp_starts)
        for c in range(n):
            if c in starts:
                epoch += 1
            self.epoch[c] = epoch

        # clear and counting enable, the clear waiting for an MBIST run still going
        clear_starts = {}
        for c in self.dp_releases:
            running = [stop for start, stop, _ in self.mbist_runs if start <= c < stop]
            clear_starts[c] = max(running, default=c)
        self.clear_windows = [(start, start + self.variant.clear_cycles)
                              for start in clear_starts.values()]
        self.counting = bytearray(n)
        clear_done = None
        for c in range(n):
            if c in clear_starts:
                clear_done = clear_starts[c] + self.variant.clear_cycles
            if tb.dp_reset[c]:
                clear_done = None
            self.counting[c] = 1 if (tb.aligned[c] and clear_done is not None
                                     and c >= clear_done) else 0

    def same_epoch(self, first, last):
        if last >= self.cycles:
            return False
        return self.epoch[first] == self.epoch[last] and not self.timebase.dp_reset[last]

    # ------------------------------------------------------------------
    # lanes and filter engines
    def engine_config(self, c):
        coefficients = tuple(self.reg(R.mf_coef(i), c) for i in range(self.taps))
        return EngineConfig.from_registers(self.reg(R.BL_CFG, c), coefficients,
                                           self.reg(R.MF_SHIFT, c), self.reg(R.TRIG, c),
                                           self.reg(R.PILEUP_SEP, c), self.reg(R.SHAPE_RATIO, c))

    def _engines(self):
        tb = self.timebase
        n = self.cycles
        change_cycles = sorted({c for addr, entries in self.history.items()
                                for c, _ in entries if c > FAR_PAST})
        core_fifo_reset = self.ctrl_intervals(R.CTRL_ADC_RESET)
        self.engine_events = []
        self.samples_popped = [0] * 4
        runs = self.lane_runs()
        last_edge = adc_edge_after(core_edge_ps(n)) + 1

        for lane in range(4):
            filters = [PixelFilter(self.taps), PixelFilter(self.taps)]
            epoch = None
            config_index = -1
            config = None
            for first, stop in runs:
                for sample_index in range(max(first, 0), min(stop, last_edge)):
                    popped = pop_edge(sample_index)
                    if popped >= n:
                        break
                    if tb.chip_reset[popped] or any(on <= popped < off for on, off in core_fifo_reset):
                        continue
                    if tb.dp_reset[popped]:
                        continue
                    if self.epoch[popped] != epoch:
                        epoch = self.epoch[popped]
                        filters = [PixelFilter(self.taps), PixelFilter(self.taps)]
                    while config_index + 1 < len(change_cycles) and change_cycles[config_index + 1] <= popped:
                        config_index += 1
                        config = None
                    if config is None:
                        config = self.engine_config(popped)
                    toggle = (sample_index - first) & 1
                    phase = (self.reg(R.CTRL, popped) >> (R.CTRL_PHASE_SHIFT + lane)) & 1
                    row = toggle ^ phase
                    self.samples_popped[lane] += 1
                    peak = filters[row].step(self.sample(lane, sample_index), config)
                    if peak is None:
                        continue
                    out = popped + ENGINE_LATENCY
                    if not self.same_epoch(popped, out):
                        continue
                    self.engine_events.append(EngineEvent(out, lane, row, peak.amp, peak.fine,
                                                          peak.pileup))
        self.engine_events.sort(key=lambda e: (e.cycle, e.lane))

    # ------------------------------------------------------------------
    # readout schedule and ring
    def _readout_schedule(self, horizon=None):
        tb = self.timebase
        v = self.variant
        n = self.cycles
        stop = n if horizon is None else horizon
        self.backlog = bytearray(n)
        self.frames = []
        self.truncated_frames = []
        self.ring_wraps = []
        completions = set(self.completions)
        backlog = 0
        seq = 0
        frame = None
        pending = None
        last_sync = None
        syncs = set(self.sync_effects)
        for c in range(stop):
            inside = c < n
            if inside and tb.dp_reset[c]:
                if frame is not None:
                    self._reset_frame(frame, c)
                backlog = 0
                seq = 0
                frame = None
                pending = None
                self.backlog[c] = 0
                continue
            if inside and c in syncs:
                last_sync = c
            if inside and c in completions:
                if backlog >= 64:
                    self.ring_wraps.append(c)
                backlog = min(64, backlog + 1)
            if frame is not None and c == frame.end:
                if not v.backlog_on_start:
                    backlog -= 1
                frame = None
            if frame is None and pending is None:
                if backlog >= 2 or (backlog == 1 and last_sync is not None
                                    and c - last_sync >= 128):
                    pending = c + v.readout_start_delay
            if pending == c:
                view_now = tb.view[min(c, n - 1)]
                frame = Frame(view=(view_now - backlog) % 64, seq=seq, start=c,
                              end=c + v.readout_frame_cycles)
                self.frames.append(frame)
                seq += 1
                pending = None
                if v.backlog_on_start:
                    backlog -= 1
            if inside:
                self.backlog[c] = backlog

    def ro_fall_after(self, c):
        """First core edge after cycle c at which ro_clk falls.

        ro_clk rises first at the third edge after rst_n rises, so it falls at
        an even number of edges after that rise.
        """
        release = max(stop for start, stop in self.chip_resets if stop <= c)
        edge = max(c + 1, release + CORE_RESET_TAIL + 2)
        return edge + (edge - release) % 2

    def _reset_frame(self, frame, edge):
        """End a frame in progress at a reset that begins at the given core edge.

        A chip reset stops ro_clk at once and the frame is lost. Under a
        datapath reset every nibble launched up to the edge is sent whole, and
        the frame is complete when that was its last one.
        """
        if self.timebase.chip_reset[edge]:
            self.truncated_frames.append(frame)
            return
        first = self.ro_fall_after(frame.start)
        sent = 0 if edge < first else min(FRAME_NIBBLES, (edge - first) // 2 + 1)
        if sent == 0:
            self.frames.remove(frame)
        elif sent < FRAME_NIBBLES:
            frame.nibbles = sent
            frame.reset_edge = edge
            frame.zero_edge = first + 2 * sent

    def frames_done_by(self, c):
        return sum(1 for frame in self.frames if frame.end <= c)

    # ------------------------------------------------------------------
    # event flags, raw counts and cluster entry
    def _events(self):
        tb = self.timebase
        v = self.variant
        self.raw_writes = []
        self.overruns = []
        self.cluster_drops = []
        self.local_events = []
        self.tx_queues = {WEST: [], EAST: []}
        fifo = {col: [] for col in range(4)}
        fifo_epoch = None
        for event in self.engine_events:
            c = event.cycle
            counting = bool(self.counting[c])
            full = self.backlog[c] >= 64
            count = counting and not full
            if counting and full:
                self.overruns.append(c)
            if count:
                thresholds = [self.reg(R.bin_th(i), c) for i in range(1, 8)]
                self.raw_writes.append((c + v.raw_write_delay, c, event.lane, tb.view[c],
                                        bin_index(event.amp, thresholds), event.row))
            if event.pileup:
                continue

            # delay FIFO of the column
            if self.epoch[c] != fifo_epoch:
                fifo = {col: [] for col in range(4)}
                fifo_epoch = self.epoch[c]
            entries = [s for s in fifo[event.lane] if s >= c - v.fifo_span]
            fifo[event.lane] = entries
            if len(entries) >= 12:
                self.cluster_drops.append(c)
                continue
            entries.append(c)
            key = (self.name, event.lane, event.row, c)
            self.local_events.append(WindowEvent(key=key, col=event.lane, row=event.row,
                                                 stamp=c, amp=event.amp, local=True,
                                                 count=count, view=tb.view[c]))
            if tb.aligned[c] and event.lane in (0, 3):
                side = WEST if event.lane == 0 else EAST
                self.tx_queues[side].append(LinkEvent(key, c, event.row, event.amp))

    # ------------------------------------------------------------------
    # link input
    def rx_pins_from_script(self, side, stream=()):
        """Pin values per cycle from RX_DRIVE commands and a beat stream."""
        code = 0 if side == WEST else 1
        pins = bytearray(self.cycles)
        drives = [(c, value) for c, s, value in self.rx_drives if s == code]
        value = 0
        index = 0
        limit = self.stream_start if self.stream_start is not None else self.cycles
        for c in range(min(limit, self.cycles)):
            while index < len(drives) and drives[index][0] <= c:
                value = drives[index][1]
                index += 1
            pins[c] = value
        if self.stream_start is not None:
            for beat, word in enumerate(stream):
                nibble = 0 if word & 0x10 else word & 15
                base = self.stream_start + 4 * beat
                for c in range(base, min(base + 4, self.cycles)):
                    pins[c] = nibble
        return pins

    def _receive(self):
        self.received = []
        for side in (WEST, EAST):
            for event in self.rx[side].events:
                if not self.same_epoch(event.presented, event.stamp + COUNT_AGE):
                    continue
                self.received.append(WindowEvent(key=event.key, col=side, row=event.row,
                                                 stamp=event.stamp, amp=event.amp,
                                                 local=False, delivered=True, count=False))

    # ------------------------------------------------------------------
    # window decisions and corrected counts
    def _decide(self):
        v = self.variant
        window_events = [e for e in self.local_events
                         if self.same_epoch(e.stamp, e.stamp + COUNT_AGE)]
        window_events += self.received

        def window_of(stamp):
            return self.reg(R.WINDOW, stamp + DECIDE_AGE) & 7

        self.decision = decide(window_events, window_of)
        self.window_events = {e.key: e for e in window_events}
        self.corrected_writes = []
        for winner, total in self.decision.sums.items():
            event = self.window_events[winner]
            if not event.count:
                continue
            write_at = event.stamp + COUNT_AGE + v.corrected_write_delay
            thresholds = [self.reg(R.bin_th(i), write_at) for i in range(1, 8)]
            self.corrected_writes.append((write_at, event.stamp, 4 + event.col, event.view,
                                          bin_index(total, thresholds), event.row))

    # ------------------------------------------------------------------
    # memories and readout frames
    def _check_test_windows(self):
        """Refuse what the model cannot follow from the start of test mode on.

        The lanes run on the core clock and the memory enables are held low, so
        the ADC input must stay flat and no engine event, frame or clear may
        meet a test-mode window. A window that closes in the cycle in which a
        chip reset begins leaves nothing behind, so its events and lane input
        need not be followed.
        """
        for low, high in self.test_windows:
            later_resets = [start for start, _ in self.chip_resets if start > low]
            until = min(later_resets, default=self.cycles)
            if self._closes_script(high) or high in later_resets:
                until = low
            for event in self.engine_events:
                if low - 2 <= event.cycle - ENGINE_LATENCY and event.cycle < until:
                    raise ModelError(f"{self.name}: engine event at {event.cycle} after test mode "
                                     f"from {low}")
            first = adc_edge_at_cycle(low) - 4
            last = min(adc_edge_at_cycle(until), self.adc_edges)
            for lane in range(4):
                if len(set(self.lane_samples[lane][first:last])) > 1:
                    raise ModelError(f"{self.name}: lane {lane} input moves after test mode")
            for frame in self.frames:
                if frame.start <= high + 4 and frame.end >= low - 4:
                    raise ModelError(f"{self.name}: readout frame at {frame.start} meets test mode")
            for clear_start, clear_end in self.clear_windows:
                if clear_start <= high + 4 and clear_end >= low - 4:
                    raise ModelError(f"{self.name}: memory clear meets test mode")

    def _closes_script(self, high):
        """A window after which the script only waits for frames and ends.

        Nothing is checked after such a window, so events and lane input inside it
        need not be followed.
        """
        return all(command.op in (S.TEST_MODE, S.WAIT_FRAMES, S.END)
                   for command in self.script.commands if command.start >= high)

    def _memories(self):
        # drop the counts written while the memory enables are held low
        if self.test_windows:
            self._check_test_windows()
            self.raw_writes = [w for w in self.raw_writes if not self.in_test_mode(w[0])]
            self.corrected_writes = [w for w in self.corrected_writes
                                     if not self.in_test_mode(w[0])]

        operations = []
        for c in self.dp_releases:
            operations.append((c, 0, "clear", None))
        for write in self.raw_writes + self.corrected_writes:
            write_at, stamp = write[0], write[1]
            if self.same_epoch(stamp, min(write_at, self.cycles - 1)):
                operations.append((write_at, 1, "count", write[2:]))
        for index, frame in enumerate(self.frames):
            operations.append((frame.start, 2, "drain", index))
        operations.sort(key=lambda item: (item[0], item[1]))
        memories = Memories()
        for _, _, kind, payload in operations:
            if kind == "clear":
                memories.clear()
            elif kind == "count":
                memory, view, bin_number, row = payload
                memories.increment(memory, view, bin_number, row)
            else:
                frame = self.frames[payload]
                frame.words = memories.drain(frame.view)
        self.memories = memories

    # ------------------------------------------------------------------
    # register reads
    def counter_times(self, addr):
        times = {
            R.LINK_SENT_W: [c for c, _ in self.tx[WEST].sent],
            R.LINK_DROP_W: [c for c, _ in self.tx[WEST].dropped],
            R.LINK_RECV_W: [e.presented for e in self.rx[WEST].events],
            R.LINK_SENT_E: [c for c, _ in self.tx[EAST].sent],
            R.LINK_DROP_E: [c for c, _ in self.tx[EAST].dropped],
            R.LINK_RECV_E: [e.presented for e in self.rx[EAST].events],
            R.LINK_ERR: self.rx[WEST].errors + self.rx[EAST].errors,
            R.OVERRUN: self.overruns,
            R.CLUSTER_DROP: self.cluster_drops,
            R.FIFO_DROP: [],
        }
        return sorted(times[addr])

    def counter(self, addr, c):
        epoch_start = max([r for r in self.dp_releases if r <= c], default=0)
        times = self.counter_times(addr)
        count = bisect_right(times, c) - bisect_left(times, epoch_start)
        return min(count, 0xFFFF)

    def status(self, c):
        tb = self.timebase
        value = 0
        uncertain = 0
        last_chip_reset = max([s for s, _ in self.chip_resets if s <= c], default=FAR_PAST)

        def cleared_since(bit, since):
            return max([t for t, bits in self.status_clears if bits & bit and t <= c],
                       default=FAR_PAST) > since

        if tb.aligned[c]:
            value |= R.ST_ALIGNED
        realigns = [r for r in tb.realign_cycles if last_chip_reset < r <= c]
        if realigns and not cleared_since(R.ST_REALIGN, max(realigns)):
            value |= R.ST_REALIGN
        if any(low <= c < high for low, high in self.clear_windows):
            value |= R.ST_CLEAR_BUSY
        if self.counting[c]:
            value |= R.ST_COUNTING
        runs = [run for run in self.mbist_runs if last_chip_reset < run[0] <= c]
        if runs:
            start, stop, _ = runs[-1]
            value |= R.ST_MBIST_BUSY if c < stop else R.ST_MBIST_DONE
        rejects = [r for r in self.mbist_rejects if last_chip_reset < r <= c]
        if rejects and not cleared_since(R.ST_MBIST_REJECTED, max(rejects)):
            value |= R.ST_MBIST_REJECTED
        dead = [command.start for command, t in self.reads
                if self.read_in_reset(command.start) and command.start <= c]
        if dead and not cleared_since(R.ST_SPI_ERR, max(dead)):
            uncertain |= R.ST_SPI_ERR
        fast = [command.start for command in self.fast_reads if last_chip_reset < command.start <= c]
        if fast and c < max(fast) + FAST_READ_ERROR_DELAY:
            uncertain |= R.ST_SPI_ERR
        elif fast and not cleared_since(R.ST_SPI_ERR, max(fast)):
            value |= R.ST_SPI_ERR
        for lane in range(4):
            if self.lane_cap(lane, c)[2]:
                value |= 1 << (8 + lane)
        if self.rx[WEST].aligned[c]:
            value |= R.ST_LINK_WEST
        if self.rx[EAST].aligned[c]:
            value |= R.ST_LINK_EAST
        return value, uncertain

    def read_in_reset(self, start):
        """A read whose request or acknowledge falls into a chip reset."""
        latency = self.variant.spi_read_latency
        return any(self.in_chip_reset(c)
                   for c in range(start + latency - 20, start + latency + SPI_DEAD_WINDOW, 5))

    def register(self, addr, c):
        """Value and bits of unspecified value of a register read at cycle c."""
        tb = self.timebase
        if addr == R.ID:
            return R.ID_VALUE, 0
        if addr == R.STATUS:
            return self.status(c)
        if addr == R.STATUS_CLR:
            return 0, 0xFFFF
        if addr == R.MBIST_FAIL:
            last_chip_reset = max([s for s, _ in self.chip_resets if s <= c], default=FAR_PAST)
            runs = [run for run in self.mbist_runs if last_chip_reset < run[0] <= c]
            if not runs:
                return 0, 0
            start, stop, inject = runs[-1]
            return (inject, 0) if c >= stop else (0, 0xFF)
        for lane in range(4):
            if addr in (R.lane_cap0(lane), R.lane_cap1(lane)):
                first, second, valid = self.lane_cap(lane, c)
                return (first if addr == R.lane_cap0(lane) else second), 0 if valid else 0x3FF
        if addr in self.history:
            return self.reg(addr, c), 0
        if addr in R.COUNTER_ADDRESSES:
            return self.counter(addr, c), 0
        if addr == R.VIEW:
            return tb.view[c] | (self.backlog[c] << 8), 0
        return 0, 0

    def _reads(self):
        self.read_results = []
        for command, c in self.reads:
            if self.read_in_reset(command.start):
                value, uncertain = R.SPI_ERROR_VALUE, 0
            else:
                value, uncertain = self.register(command.addr, c)
            self.read_results.append(ReadResult(command, c, value, uncertain))
        for command in self.fast_reads:
            self.read_results.append(ReadResult(command, command.start, R.SPI_ERROR_VALUE, 0))

    # ------------------------------------------------------------------
    # bench views
    def tx_beats(self, side, beats):
        """Transmit nibble per beat from the stream start, None where the pads carry scan."""
        start = self.stream_start
        output = self.tx[side].output
        result = []
        for b in range(beats):
            c = start + 4 * b + 3
            if self.in_test_mode(c):
                result.append(None)
            else:
                result.append(output[c] if c < self.cycles else 0)
        return result

    def tx_stream(self, side, beats):
        """Nibble loaded at each beat's phase-0 edge, as a neighbor's rx file.

        A beat in test mode gives 0, the level of the scan outputs before the
        chains are stitched.
        """
        start = self.stream_start
        output = self.tx[side].output
        result = []
        for b in range(beats):
            c = start + 4 * b
            if self.in_test_mode(c):
                result.append(0)
            else:
                result.append(output[c] if c < self.cycles else 0)
        return result

    def with_variant(self, variant):
        return Chip(self.name, self.taps, variant)
