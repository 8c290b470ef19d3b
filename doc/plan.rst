Skiffwake-PUR specification
===========================

Skiffwake-PUR reads out one 2x4 pixel group of a photon-counting CT detector
module. An external eight-channel ADC delivers 40 bits of 100 MHz SDR data with a
forwarded clock, four lanes of 10 bits, each lane alternating two pixels. The
chip finds and measures pulses, rejects pileup, corrects charge sharing with the
chips on either side, and histograms raw and corrected counts in eight SRAMs that
a readout port drains. A module carries 32 chips in a row.

The chip is one flat level, ``skiffwake``, in IHP SG13G2 with its own pad ring.
The top instantiates the pads and ``skiffwake_core``. Layout, timing and sign-off
run on the whole chip. There are no hardened partitions, so flat timing across a
hierarchy does not apply.

The ports, registers, protocols and reset behaviour are given in the interface
specification, *Skiffwake-PUR interface*. This document gives the processing rules,
the clocking, the floorplan and the budgets.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Unit (module)
     - Count
     - Function
   * - ``adc_lane`` with ``cdc_fifo``
     - 4
     - Captures a 10-bit lane on ``adc_clk`` at the pins and crosses to
       ``clk_core`` through an 8-deep Gray-pointer FIFO.
   * - ``filter_engine``
     - 4
     - One sample per core cycle for two interleaved pixels:
       ``baseline_restorer``, ``matched_filter``, ``peak_finder``,
       ``pileup_check``.
   * - ``cluster_unit``
     - 1
     - Holds every non-pileup event from age 41 to 55 core cycles, decides its
       target at age 48, moves each amplitude to the end of its cluster and
       counts the events that hold amplitudes at age 57.
       Sliced by pixel column.
   * - ``nbr_link``
     - 2
     - Quarter-rate system-synchronous transmit and receive of edge-pixel events.
   * - ``count_router``
     - 1
     - Carries corrected counts from the cluster strip to the corrected-count
       memories.
   * - ``hist_rmw`` and ``sram_2p``
     - 8
     - 16-bit counter read-modify-write on port A, clear and drain on port B.
   * - ``time_base``
     - 1
     - Cycle counter, beat phase and view index, aligned by ``view_sync``.
   * - ``readout``
     - 1
     - View ring, drain scheduling and the nibble readout port.
   * - ``spi_regs``
     - 1
     - SPI slave and register file in ``clk_core`` with handshaked writes.
   * - ``mbist_ctrl``
     - 1
     - March C- test of all eight SRAMs through their BIST ports.
   * - ``test_ctrl``
     - 1
     - Stagger counter, four group clock gates, test clock muxes.

Lane k feeds engine k, which serves pixels 2k and 2k+1 (column k, rows 0 and 1).
Pixel p sits in column p/2 and row p%2. Raw memory k and corrected memory k hold
pixels 2k (bits 15:0) and 2k+1 (bits 31:16) at address ``{view[5:0], bin[2:0]}``.

Sample timing
-------------

A lane captures its pins at each ``adc_clk`` rise (sample n) together with a
toggle bit that is 0 for the first capture after the lane's reset release and
alternates afterwards. At the next rise the sample is written to the FIFO. The
Gray write pointer passes two ``clk_core`` synchronizer flops, and the read side
pops one word at every core edge at which the synchronized pointer differs from
its own. If the write happens at time t, and c(a) is the first core edge strictly
after t, the sample is popped at core edge c(a+2) and presented to the engine in
the cycle that begins there. Reads are faster than writes, so no sample waits
behind another. The sample belongs to pixel ``2k + (toggle XOR lane_phase[k])``.

An event leaves its engine exactly 16 core cycles after the pop edge of the sample
that completed the peak. Its stamp is the value of the 6-bit cycle counter in that
cycle. Since the four lanes share ``adc_clk``, samples taken at one ADC edge reach
all four engines in the same cycle.

Signal processing
-----------------

All coefficients and thresholds are chip-wide registers. Each engine keeps
separate state for its two pixels, and all state is cleared by the datapath
reset.

Baseline restorer
   The baseline B is 16 bits with 6 fraction bits. The first sample x of a pixel
   after reset sets B to x<<6 and gives y = 0. After that y = x - (B>>6), an 11-bit
   signed value. When y < ``BL_GATE`` (signed compare), B is updated by
   B + (((x<<6) - B) >>> ``BL_SHIFT``), with a 17-bit signed difference and
   ``BL_SHIFT`` 0 treated as 1. Otherwise B holds. A pixel's samples are at least
   two cycles apart, so the loop closes within two cycles.

Matched filter
   Each pixel keeps its last ``MF_TAPS`` values of y, zero after reset. The output
   is f = sat((sum of ``MF_COEF[i]`` * y[n-i]) >>> ``MF_SHIFT``, -32768, 32767),
   with 8-bit signed coefficients. ``MF_TAPS`` is a parameter of 4 to 8.

Peak finder
   With a, b and c the filter outputs of the last three samples of a pixel, a peak
   is found at sample c when b > ``TRIG``, b > a and b >= c (outputs before the
   second sample after reset count as 0). The amplitude is min(b, 4095), at least
   1. The arrival offset uses d = 2b - a - c (at least 1): ``fine`` =
   trunc(8 (c - a) / d) in 1/16 of a sample, from -8 to 8. The division is
   pipelined and accepts one event every cycle.

Pileup check
   Each pixel keeps g, the number of its samples from the b sample of its last
   peak to the b sample of the new one, saturating at 255 (255 after reset), and
   the last ``fine`` value fp. With sep = 16 g + fine - fp, an event is pileup when g < 255 and sep <
   ``PILEUP_SEP``, or when ``SHAPE_RATIO`` is not 0 and (d<<4) < b *
   ``SHAPE_RATIO``. Every peak sets g to 0 at its b sample and fp to its fine
   value.

Binning
   bin(a) is the number of thresholds ``BIN_TH_1`` to ``BIN_TH_7`` that a reaches
   or exceeds.

Every event is counted in raw memory k by its own amplitude when its count flag
is set (see Counting and the view ring). Pileup events take no further part.

Charge-sharing correction
-------------------------

Non-pileup events of column k enter a delay FIFO of depth 12 in the cluster unit.
An event that finds it full is lost to correction and counted in
``CLUSTER_DROP``. Accepted events of column 0 go to the west link and those of
column 3 to the east link, in the cycle after their stamp. Events leave the FIFO
at age 41 (age is the cycle counter minus the stamp, modulo 64) and stay in the
window until age 55. Received events wait in a 4-entry buffer per side until age
41 and then enter the same window. An event that arrives in the cycle in which the
oldest reaches age 41 is accepted.

Two events are neighbors when they are on different pixels whose columns differ
by at most one, and their stamps differ by at most ``WINDOW`` (0 to 7). Received
events sit in column -1 (west) or 4 (east). Events are ordered by amplitude; on
equal amplitude the lower global index 2 column + row wins, and on the same pixel
the older stamp wins. An event is delivered when it is a local event of column 0
or 3 that its link has sent, or a received event.

The target of each event is decided at age 48:

* A delivered local event first takes the largest of itself and its delivered
  neighbors. If that is a received event, it is the target, and the local event
  adds nothing on this chip. Otherwise the target is the largest of itself and
  all its local neighbors.
* Any other local event takes the largest of itself and its local neighbors.
* A received event takes the largest of itself and its delivered neighbors. If
  that is a local event it is the target, and otherwise the received event is
  ignored on this chip.

A local event whose target is itself is a winner. A local non-winner whose
target is local, and a received event whose target is local, are senders. A
local event whose target is a received event is a stop: it adds nothing on this
chip.

Amplitudes move along the targets to the end of their cluster. Stamps are
decided in order, all events of one stamp in one cycle. At its decision each
sender takes a forward event. It starts from its target. A target of an earlier
stamp that is a sender is replaced by that target's forward event, unless that
event is more than 7 cycles older than the sender, since the window no longer
holds it. Then, while the event so found is a sender of the sender's own stamp,
it is replaced by that sender's forward event. Every earlier sender whose
forward event is a sender of this stamp then takes that sender's forward event,
so a forward event is always a winner, a stop, an event not yet decided, or the
target of a sender that kept its target. After the decisions of the next stamp,
each sender of a stamp moves its amplitude, and for a local sender all the
amplitudes that have reached it, to its forward event. An event not yet decided
keeps what reaches it until it moves on itself. Every event takes part whatever
its count flag. The flag decides only whether the event that holds amplitudes
is counted, so amplitudes held by an event whose flag is 0 are not counted
anywhere.

Each local event that holds amplitudes is counted: a winner with its own
amplitude and all that reached it, a stop with what reached it, and a sender
with what reached it after it moved its amplitudes, when that is not nothing. The sum, saturated to 4095, is counted
in corrected memory k at the event's own view and row by bin(sum). Every
amplitude that reaches a counted event is therefore counted exactly once, on
one chip. The delivered
neighbors of an edge event are the other row of its own edge column and the
received events of that side, which both chips hold, so both chips reach the
same boundary decisions.

Where amplitudes end
   A cluster ends in its largest pixel when every piece lies within ``WINDOW``
   cycles of it, whatever the pieces' stamps and whether they were received:
   each piece's forward event is then that pixel or an event not yet decided,
   never one more than 7 cycles older. Row 0 with 300, 600 and 900 in columns 0
   to 2 at stamps 10, 11 and 12 (``WINDOW`` 7) counts 1800 in column 2. A
   chain may span more than ``WINDOW`` cycles, because each step spans up to
   ``WINDOW``; where a sender would reach an event more than 7 cycles older, it
   stops at its target, which counts it: row 0 with 900 in column 0 at stamp
   10, 600 in column 1 at stamp 15 and 300 in column 2 at stamp 19 counts 1500
   in column 0 and 300 in column 1. At a border the other chip never learns
   what reached a stop, so it is counted at the stop: with 200 in column 0 and
   100 in column 1 of row 0, and a received column-3 event of 300 at the same
   stamp, the west chip counts 500 and this chip counts 100 in column 0. A
   received amplitude goes on like a local one: with 200 in column 0 and 300
   in column 1 of row 0, and a received column-3 event of 100 at the same stamp
   whose target is the 200, this chip counts 600 in column 1.

Why 41, 48 and 57 cycles
   A received event reaches the window at most 40 cycles after its stamp, so at
   age 48 every event within a window of 7 has arrived. A piece stamped up to 7
   cycles after a counted event is decided up to 55 cycles after that event's
   stamp, and its amplitude moves after the next stamp's decisions, so the
   event holds all its amplitudes at 57. The pipeline keeps every sum until
   age 62, and the corrected memory is written two cycles later, well inside
   the 100 cycles that the view ring allows. A window of 8 would need a longer
   hold, which is why 7 is the limit.

Neighbor links
--------------

The links are system-synchronous on ``clk_core`` at a quarter rate. A beat lasts
four cycles, and its phase is the low two bits of the cycle counter, which
``view_sync`` aligns on every chip. The transmitter launches at the edge that
begins beat phase 0, and the receiver samples at the edge that begins phase 3, so
both link ports carry multicycle paths (receive: setup 3, hold 3; transmit: setup
4, hold 3). The frame format, the drop rule and the companion frame are given in
the interface specification.

On an idle link an event starts on the next beat, so its latency is 21 to 24
cycles. A frame may wait in the transmitter only as long as its event still
arrives within 40 cycles of its stamp, which leaves 16 cycles of queueing. Of two
events of one edge column that wait together, the larger is sent first and the
other rides along as a companion when it still arrives in time. A side carries at
most one base frame per 20 cycles, which is 5.75 M events per second at 115 MHz.

A receiver that comes out of a reset must find four idle beats before it can
take a start bit, and a neighbor that sends back to back never leaves them. Each
receiver therefore has an aligned state. While it is unaligned, its own
transmitter sends no events and asks the neighbor for idle beats with an
alignment request, a base frame of amplitude 0 that costs no latency at the
receiver and is never counted. The transmitter takes events again only from
nine cycles after alignment, so that every relation across the boundary is
between events that both chips hold. The interface specification, section Link
alignment, gives the rules and derives the alignment time (at most 92 cycles at
line rate, 156 after a realignment). Throughput is unchanged while no reset is
in progress, because requests and their idle beats occur only around a reset.

Counting and the view ring
--------------------------

Counting is enabled once the memories are cleared after reset and the time base
is aligned. Each memory holds a ring of 64 views. The backlog is the number of
completed views not yet drained. When it reaches 64, the view being counted would
overwrite an undrained one, so every event gets a count flag of 0 and
``OVERRUN`` is incremented. A view that ends while the ring is full still joins
the backlog and is drained as a frame of zeros. The readout drains the oldest undrained view when
the backlog is at least 2, or 1 and at least 128 cycles have passed since the
last ``view_sync``. Events are written within 100 cycles of their stamp, so a
view is drained only after all its events are counted. A drain reads each word on
port B and writes zero to it, so the view's words are clear when the ring comes
round. A view of 520 nibbles at 57.5 MHz takes 9.0 us.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 20 20 20

   * - Clock (SDC name)
     - Source
     - ``func``, ``mbist``
     - ``shift``
     - ``capture``
   * - ``clk_core``
     - pad ``clk_core``
     - 8.695 ns (115 MHz)
     - 20 ns test clock, high for 6 ns
     - 20 ns test clock
   * - ``adc_clk``
     - pad ``adc_clk``
     - 10 ns, asynchronous
     - replaced by its group clock
     - replaced by its group clock
   * - ``spi_sclk``
     - pad ``spi_sclk``
     - 100 ns, asynchronous
     - replaced by its group clock
     - replaced by its group clock
   * - ``ro_clk``
     - output port ``ro_clk``
     - ``clk_core``/2
     - not used
     - not used
   * - ``clk_shift0`` to ``clk_shift3``
     - the group clock gates
     - not defined
     - 80 ns, group g on test cycles g, g+4, ...
     - not defined

The four modes have one SDC each under ``sdc/``. ``mbist`` is ``func`` with the
SRAM BIST enables held at 1 by case analysis. Setup uncertainty is 0.3 ns and
hold uncertainty 0.05 ns on every clock, and timing is closed at
``slow_1p08V_125C`` and ``fast_1p32V_m40C`` with 5% OCV in every mode.

Every unit takes its clock from one of four group clock gates. Group g holds lane
g, engine g, raw and corrected ``hist_rmw`` g with their SRAMs, and cluster column
g. The units that exist once are assigned so that each group holds a quarter of
the flops within 5%. In functional mode every gate is open. In ``shift`` a 2-bit
counter on the ungated test clock opens only group g on test cycles equal to g
mod 4, so each group shifts at 12.5 MHz. The test clock is high for at most 6 ns,
so both edges of a group pulse stay at least 10 ns from any other group's edges,
which leaves 4 ns for pad duty-cycle distortion and group skew. In ``capture``
all groups pulse together. In test mode the lane and SPI domains take their
group clock through a mux, and every asynchronous reset comes straight from the
``rst_n`` pin.

Scan
----

Every flop except the stagger counter is a scan flop. Eight chains, two per
group, are stitched after the first global placement in order of location. Chain
c takes its scan input from ``adc_data[10 (c/2) + c%2]`` and drives its scan
output on ``nbr_w_tx[c]`` for c < 4 and ``nbr_e_tx[c-4]`` otherwise, selected by
``test_mode``. No chain ends on the first stage of a synchronizer.

Clock gating
------------

From release 1.2, a bank of flops that keeps its value in a cycle takes its
clock from an integrated clock gate (``sg13g2_slgcp_1``) whose enable is the
bank's load condition. The RTL states each load condition as a register
enable, and synthesis turns every enable of four or more bits into a gate.
Every port and every register that a port can read behaves exactly as in
release 1.1 in every cycle. The ports, pads, pins and outline are those of
release 1.1.

Synthesis of release 1.2 infers 1,750 functional gates for 7,926 register
bits, each gate driving three to five flops of one bank. The gates stand
among their flops, and the tree builder still adds a stage of two clock
inverters behind each of them. The registers that drive the readout and link output
pads stay on the ungated tree, so that their clock arrives with the other
port registers. Synthesis puts no gate behind the test clock muxes of the
lane and ``SPI`` domains. Each lane FIFO word and each lane's pair of held
samples therefore take their clock through a gate written in the RTL (the
clock gate wrapper, with its test enable on ``scan_en``), since a word loads
once in eight samples and the held samples twice after a reset. The ``SPI``
slave registers keep their feedback muxes.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Release 1.1 clocks all of its flops in every cycle, and a register that keeps
its value does so through a feedback mux. Its sign-off power for the workload
run at the typical corner is 88.8 mW, from the per-instance power table of the
release 1.1 layout (commit ``247c846``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Instances
     - mW
     - Share
   * - flip-flops
     - 10,696
     - 50.6
     - 57%
   * - clock tree buffers
     - 2,093
     - 19.8
     - 22%
   * - pad cells
     - 88
     - 10.8
     - 12%
   * - combinational cells
     - 55,292
     - 7.0
     - 8%
   * - hold buffers
     - 1,377
     - 0.3
     - 0.3%
   * - SRAMs
     - 8
     - 0.25
     - 0.3%

Almost all of the flop power is internal power at the clock pin, about
4.3 uW per flop at 115 MHz whether its data changes or not. The cluster unit
holds 4,406 flops (19.0 mW), the filter engines 2,620 (16.4 mW), the
histogram units 1,464 (6.7 mW) and the ADC lanes 836 (4.0 mW). Against the
clock, events are rare: each pixel has a sample in about 43% of core cycles
and an event in about 2%, and a cluster column holds a new event in a few
percent of cycles. The run record W1 gives the figures by unit and by
register bank, and the change rate of each bank.

Gated banks
~~~~~~~~~~~

Enables are set register by register from what reads each register, never
for a unit as a whole. Valid bits, sample and row flags, winner flags and
counters that readers follow in every cycle keep loading in every cycle. The
payload beside them loads only when a reader can take it. Each enable is a
registered valid bit or strobe, or one or two gates of registered signals,
so that the clock-gating check at the gate's enable pin meets the clock with
margin. The exceptions are the delay FIFO's word enable and the receive
pool's entry enable, which release 1.1 already stated, and the link slot
enable, which decodes the event valid behind the delay FIFO's full check.

The rates below were counted in the bench's workload run (26,431 cycles
after reset), whose cluster column event rate is 3.4%.

.. list-table::
   :header-rows: 1
   :widths: 16 34 10 10 30

   * - Unit
     - Bank (bits per instance, instances)
     - Enable
     - Rate
     - Reader
   * - cluster window
     - payload of stages 1 to 17: amplitude, row, count and view flags,
       delivered flag, comparison bits, sums up to index 12, and from index
       11 the sender flag and forward event (8 to about 40, 17 per column)
     - the previous stage holds a valid event
     - 3.4%
     - the stage's own valid bit gates every use
   * - cluster window
     - sum, view and row of exit stages 13 to 21 (13 or 14, 9 per column)
     - the previous stage holds a counted event
     - 3.4%
     - only counted events leave the window
   * - cluster window
     - group leaders, row, column and delivered maxima: index and
       amplitude (32 to 64, 14)
     - a leader of the class can be valid
     - 21 to 27%
     - the leader's valid bit
   * - cluster unit
     - row maxima and targets of the last decision, received events waiting
       to send, merged landing amounts (7 to 19, 24)
     - a decision, received event or amount that reads them
     - not counted for release 1.4
     - the decision, sender and landing valid bits
   * - delay FIFO, receive pool
     - one word or entry (19 to 21, 56), pool outputs (49, 2)
     - the word is written; the pool holds an entry
     - 0.3 to 54%
     - read pointer and entry valid bits
   * - baseline restorer
     - baseline and seeded flag per pixel (17, 8); output level and
       update fields (45, 4)
     - the pixel's update is due; a sample
     - 22%; 87%
     - the pixel's next update; the next stage's valid flag
   * - matched filter
     - history per pixel (33, 8); tap products (76, 4)
     - the pixel's level is valid; a level is valid
     - 43%; 87%
     - the pixel's next sample; the accumulator's valid flag
   * - peak finder
     - last two values and fill count per pixel (34, 8); detection fields
       (62, 4)
     - the pixel's filter output; a filter output
     - 43%; 87%
     - the peak test and division stage 1
   * - peak finder
     - event fields of division stages 1 to 3: amplitude, sign, quotient,
       divisor, remainder (17 to 50, 12)
     - the previous stage holds an event
     - 3.5%
     - only events leave the divider
   * - pileup check
     - gap count per pixel (9, 8); last fine time per pixel (5, 8)
     - a sample of the pixel; an event of the pixel
     - 43%; 1.8%
     - the pixel's next event
   * - ``hist_rmw``
     - wait stage (11, 8), port A address (9, 8), read register (32, 8),
       port B address (9, 8), drain data (32, 8)
     - a counting read, a read slot or write, a read or MBIST, a clear or
       drain request, a drain read
     - 0.1 to 54%
     - increment stage, SRAM port A and B strobes, readout
   * - ``link_tx``, ``nbr_link``
     - slot fields per row (18, 4); received and error counts (16, 4)
     - an arrival into an empty slot; a counted event or error
     - 1.5%; 2.6%
     - the slot valid bit; ``SPI`` reads
   * - ``count_router``
     - row, amplitude and view per column (19, 4)
     - the column has a corrected count
     - 1.9%
     - the corrected histogram, with ``cor_valid``

Banks that already loaded only with their data keep their enables and now get
gates too: the ``SPI`` registers (write strobe and address, read strobe), the
delay FIFO words, the lane FIFO words and capture registers, the link frame
fields and the readout buffers. The SRAM clock pins stay off every functional
gate, because ``A_CLK`` and ``A_BIST_CLK`` share one net.

Left ungated are banks under four bits, the stagger counter, the
synchronizers and the ``spi_sclk`` domain, stage 0 of the cluster window
(whose valid bit is the delay FIFO's release compare, too deep for an enable),
the engines' input delay line, accumulator and filter output (which take held
values between samples, so they keep their value already), the histogram's
increment stage (which follows the gated wait stage), and counters whose step
is 0 in idle cycles (``LINK_SENT``, ``LINK_DROP``, the overrun count), where
a gate would change no value.

The histogram unit's read register is also the MBIST read data, so it loads
in every cycle while ``bist_en`` is high, with the datapath held in reset
(CG-1).

Registers that no output can observe
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers below can hold another value than in release 1.1. Each holds
the last value that it loaded, in cycles in which its valid bit or strobe is
0, and every reader tests that bit first.

- The cluster window's stage payloads, sums, rows and views of an empty stage
  or of a stage without a counted event, the leaders' and maxima's index and
  amplitude (release 1.1 cleared them), and the cluster unit's ``win_row``,
  ``win_sum`` and ``win_view`` while ``win_valid`` is 0.
- The cluster unit's registered row maxima and targets, received events and
  landing amounts between their decisions, and the receive pool's outputs
  while it is empty (release 1.1 cleared them).
- The restorer's output level and update fields, the tap products, the
  accumulator and filter output in cycles without a sample, the detection
  fields without a sample, and the division stages' event fields, the
  engine's event amplitude and its pileup flag without an event. The event
  amplitude and pileup flag are defined only while the engine's event valid
  flag is 1.
- The histogram unit's wait and increment stages, ``a_row`` and ``a_addr``
  between reads, its read register and drain data between reads (0 after a
  datapath reset until the first read, where release 1.1 took up the stale
  SRAM output), and ``b_addr`` while port B is idle.
- The link transmitter's slot fields, which also load from an event dropped
  on arrival, and through them ``second_amp`` and ``offset`` in frames
  without a companion, which do not send them.
- The count router's ``cor_row``, ``cor_amp`` and ``cor_view`` while
  ``cor_valid`` is 0.

Test
~~~~

Each functional gate takes ``scan_en`` on its test enable, so every flop
shifts in ``shift`` and ``capture`` exercises the functional enables. A
functional gate sits below exactly one group clock gate and serves flops of
that group only, so group membership, the eight chains and the group balance
stay as in release 1.1. Gates are not scan flops and are in no chain. The
scripts that find a flop's group from its clock (scan stitching, the group
balance and the floorplan checks) trace from its clock pin through any
functional gate and stop only at a group gate (CG-2). ``make flowcheck``
checks that every scan flop reaches exactly one group gate.

Every new enable has an assertion in the RTL, written from the signals that
define validity and not from the enable, that the bank keeps its value in a
cycle in which it must not load (CG-4). An enable stuck at 1 repeats release
1.1 at every port, so only such an assertion can see it. ``make
enable-mutant`` runs the ``engine`` case on a copy of the RTL whose peak
finder loads its division stages in every cycle, and passes only when the run
fails through that assertion. Note that the sign-off mutant draw reads the
RTL without its assertions, so a stuck enable that its proof of harmlessness
does not settle stays a survivor there.

Clock tree
~~~~~~~~~~

The tree is built through the gates. Each gate is placed near the centroid
of its sinks, and a gate whose sinks lie far apart is cloned, one copy for
each cluster of them. Insertion delay and skew are measured from the
``clk_core`` pad to every flop and SRAM clock pin, behind a gate or not,
against 3.5 ns and 0.6 ns. Clock-gating setup and hold are timed at every
gate's enable and test-enable pins in every mode at both corners, with the
uncertainty and OCV of the flops. In ``shift`` the group edges stay 10 ns
apart at the flops.

Power budget
~~~~~~~~~~~~

The target is at most 62 mW for the workload at the typical corner with the
pads, 30% below release 1.1. Pads (10.8 mW), SRAMs and combinational cells
(7.3 mW) stay. A closed gate costs about 1.7 uW and an open one 3.4 uW at
115 MHz, against 4.3 uW for each flop behind it and about 1.3 uW of leaf
clock buffer for each flop, so a bank of four flops that loads in half the
cycles saves about three times its gate. Run record W1 estimates 43 to
46 mW for gating every bank of four bits or more that loads in at most half
the cycles. This design gates fewer bits at higher rates: the engines'
per-sample banks load in 87% of cycles, and the lane FIFO words were gated
only from release 1.4, by hand. The figure that counts is the sign-off power of the workload run on
the final layout, as the goal ``power_mw`` in the sign-off configuration.

Floorplan
---------

Pad ring and die
   Each side's pad row starts 320 um inside the die edge (70 um bond pad, 70 um
   seal ring offset, 180 um corner). The south side carries 29 pads of 80 um,
   2 of them supply pads with a 1 um filler on each side, which is 2324 um. With
   320 um at each end the die is 2964 um, rounded up to 2970 um. The pad rows end
   180 um + 140 um from the die edge, so 2330 um remain for the core and its
   margins.

Core
   The core is square. It was sized at RTL freeze from the synthesized cell
   area plus the eight SRAMs at 53% utilization, with the 300 um keep-out
   excluded. Each SRAM is 685.49 by 219.77 um (0.1507 mm2), so the SRAMs take
   1.205 mm2. The first estimate of 1.9 mm was made before synthesis. At RTL
   freeze the synthesized standard cells take 0.948 mm2 (run P2), so at 53% the
   core needs (0.948 + 1.205) / 0.53 = 4.06 mm2 outside the keep-out, plus
   0.09 mm2 for the keep-out itself. Rounded up to a multiple of the 0.48 um
   site width by a multiple of the 3.78 um row height and centred on the
   placement grid, that is a core of 2038.08 by 2041.20 um at (465.60, 461.16)
   in a die of 2970 by 2970 um, at 52.9% utilization in run P2.

   This outline is frozen. The floorplan script holds it as constants and no
   longer derives it from the netlist, so a later RTL change moves no placement,
   and the floorplan check fails when the placed die or core differs from it.
   The sign-off goals hold the die area to at most 8,821,000 um2 and the core
   area to 4,150,000 to 4,170,000 um2 (4,160,129 um2 here). The core leaves
   about 145 um on each side inside the pad rows.

SRAM block
   Two columns of four macros, 20 um apart, 1391 um wide. In each column an R0
   and an MX macro sit back to back, then a 200 um channel, then another R0 and
   MX pair, 1082.68 um in all. Raw memories fill the lower pair and corrected
   memories the upper pair. Memory k is in the column nearer engine k, so the
   west column holds memories 0 and 1. Every pin edge faces the channel, the
   cluster strip or the north channel, where its ``hist_rmw`` sits.

   The two macros of a pair face each other with their top edges, where the
   macro's NWell reaches its outline and its Metal2 comes within 0.03 um of it.
   The kit's rules need 1.80 um between NWell regions of different nets
   (NW.b1) and 0.21 um between Metal2 shapes (M2.b), so the pair needs a gap of
   at least max(1.80 - 2 x 0, 0.21 - 2 x 0.03) = 1.80 um, and the pairs are
   placed 1.80 um apart. ``scripts/sram_seam.py`` derives the gap from the
   macro's GDS and LEF and the kit's rule table, and the floorplan check holds
   the placed gap to it. The block is 3.6 um taller than with abutted pairs and
   still leaves the 120 um north channel.

Regions
   The block sits in the north-east of the core. The north-west keep-out
   (300 by 300 um) has no rows, cells or signal wires, only supply straps. The
   west strip below it holds the west ``nbr_link`` by its pads. The cluster strip
   below the block holds ``cluster_unit`` and ``count_router``. The south band
   holds the ADC capture registers by the south and west pads, the FIFOs,
   engines 0 to 3 from west to east, and the east ``nbr_link`` at the south-east.

Power grid
   The grid is fed from the four core VDD and four VSS pads only, through 20 um
   feed straps into a core ring on the top metals. Inside the core it is built
   as follows (``flow/pdn.tcl``; the counts and track figures are printed by
   ``make grid-report`` and are those of the B4 layout, which the release run
   R2 rebuilt unchanged).

   .. list-table::
      :header-rows: 1
      :widths: 18 40 42

      * - Layer
        - Shapes
        - Joins
      * - TopMetal2
        - Ring on the south and north sides, 10 um wide, VDD outside, VSS
          inside, 5 um apart (the kit's recommended space beside a line wider
          than 5 um, TM2.bR), 6 um outside the core. Straps east to west,
          2.2 um wide, 27 per net at a pitch of 75.6 um, VDD 37.8 um north of
          VSS.
        - TopVia2 at each crossing with a TopMetal1 strap or ring side of its
          net (729 strap crossings per net).
      * - TopMetal1
        - Ring on the west and east sides, as on TopMetal2. Straps south to
          north, 2.2 um wide, 27 per net at a pitch of 75.6 um, VDD 37.8 um east
          of VSS.
        - Via stacks down to the Metal1 rails; TopVia1 to the Metal5 straps over
          the SRAMs.
      * - Metal5
        - In the standard-cell area, no straps: only the 1.93 by 0.62 um
          landings of the via stacks. Across the SRAM block only, straps east to
          west, 2.0 um wide, VDD and VSS alternating 10 um apart (20 um pitch
          per net), 11 per net over each SRAM, 88 per net, each up to 683 um
          long, about the SRAM's width.
        - Via4 arrays of 24 or 36 cuts to the SRAMs' Metal4 supply pins
          (``VDD!``, ``VDDARRAY!``, ``VSS!``); two TopVia1 cuts to each TopMetal1
          strap they cross (836 on VDD, 792 on VSS).
      * - Metal2 to Metal4
        - No straps.
        - Carry the via stacks only.
      * - Metal1
        - Rails along the cell rows, 0.44 um wide, VDD and VSS alternating every
          3.78 um (7.56 um pitch per net), 270 VDD and 272 VSS rails.
        - A via stack at each crossing with a TopMetal1 strap of its net (4,812
          on VDD, 4,835 on VSS), and a wider one, 24 cuts on each level, where a
          rail meets the ring's TopMetal1 side (378 and 380).

   Each via stack is Via1, Via2, Via3 and Via4 with five 0.19 um cuts each at
   a 0.41 um pitch, on pads of 1.84 to 1.93 by 0.20 to 0.29 um on Metal2 to
   Metal4, a Metal5 landing of 1.93 by 0.62 um, and two 0.42 um TopVia1 cuts
   into the strap. A stack takes five vertical tracks (0.48 um pitch) on
   Metal2 and on Metal4, one horizontal track (0.42 um pitch) on Metal3, the
   one over the rail, and three on Metal5. The stacks repeat every 7.56 um
   under each TopMetal1 strap, so the five Metal2 and Metal4 tracks under a
   strap carry no wire past a rail of the strap's net: 10 of the 157.5 tracks
   in each 75.6 um, or 6.3% of Metal2 and Metal4. On Metal3 and Metal5 the
   stacks interrupt the tracks over a rail for about 2 um every 75.6 um along
   it, which wires pass by a jog. Signals route on Metal2 to TopMetal2.

   There are no Metal5 straps for an ECO route or a macro connection to use
   outside the SRAM block. A macro in the keep-out takes its supplies from the
   TopMetal1 and TopMetal2 straps that cross it (see the integration notes).

   This grid meets the IR budget below with margin. In the release run R2 the
   pileup workload at its own power dropped 0.845% on VDD and 0.979% on VSS,
   against 1.6%, and scan shift at 1.25 times its power 1.154% and 1.277%,
   against 2%; with ``make ir-results`` on the same layout (B4), the pileup
   workload at 1.25 times its power dropped 1.057% and 1.223%.

Clock tree
   ``clk_core`` runs from its north pad to the four group gates, each placed near
   the centroid of its group's sinks, then down each group's tree. Insertion delay
   is at most 3.5 ns from the pad and skew at most 0.6 ns, SRAM clock pins
   included.

Budgets
-------

IR drop
   The limit is 2% per rail at 1.25 times the larger of the full-rate pileup
   workload and scan shift, which is 1.6% at the workload's own power. The chip is
   flat, so the whole budget belongs to this level.

Hold buffers
   Hold buffers stay under 8% of the cell area.

Size
   The cell estimate is 33,000. The first synthesis of the whole chip gave
   59,155 logic cells without buffers and ties at ``MF_TAPS`` = 6: the cluster
   unit 23,054, each engine about 5,800, each histogram unit about 730, each
   lane about 700, the SPI registers 1,396 and each link 1,166. A tap costs
   about 485 cells in each engine, so ``MF_TAPS`` = 4, the smallest allowed
   value, comes nearest the estimate and saves about 3,900 cells. The estimate is still missed, mainly by
   the cluster unit, whose window and delay FIFOs hold 4,340 flops. The
   default coefficients for four taps are 16, 48, 48 and 16.

Throughput
   Each engine accepts one sample per core cycle, a load of 100/115 = 0.87. The
   workload run prints the sustained sample rate, which must reach 400 MS/s.

Verification
------------

The reference model in ``model/`` computes every expected result bit-exactly from
this specification, and ``tests/gen_cases.py`` writes the test cases of the
bench runs into ``tests/cases/``. The bench ``tb/skiffwake_tb.sv`` plays them,
and ``tests/README.rst`` describes the script commands. While ``test_mode`` is
1 the transmit pads carry the scan outputs and no event is counted, and the
memories are neither cleared, written nor read, so readout frames in test mode
carry no result.

The RTL's assertions state relations between flops that the functional and
MBIST modes define. They are off while their reset is asserted and while
``test_mode`` is 1. In test mode the flops hold whatever the last shift or
capture left: a pattern can load any state, and a shift steps the four groups
in turn, so the state of one group is out of step with the others. The scan
procedure keeps ``rst_n`` high through load, capture and unload
(*Skiffwake-PUR integration notes*, Test, Scan), so the chip runs on from that
state until the next ``rst_n``, and no relation between its flops holds there.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Content
   * - ``workload``
     - Eight pixels at 50 MS/s and 5 Mcps with pileup and neighbor traffic, the
       sustained sample rate, delivered and dropped edge events per side, the
       activity for power.
   * - ``boundary``
     - Full edge load on both links, coincident pairs, shared charge across the
       border.
   * - ``cluster``
     - Directed cluster cases, window 7 with remote events 40 cycles late,
       and in each row a pair in columns 2 and 3, four apart in amplitude
       and four cycles apart, whose target hangs on one amplitude bit. It
       ends with a scan shift of zeros longer than any chain, after which
       every transmit pad must read 0 in test mode while the datapath sends
       an east frame. This holds on the RTL, whose scan outputs are tied low,
       and on the netlists, whose chains then hold zeros.
   * - ``resets``
     - Datapath, lane and SPI resets alone in mid-traffic, access in the first
       slot after each. The receivers align once the busy neighbor streams
       pause after the datapath reset.
   * - ``engine``
     - Pulse pairs 3 to 10 samples apart, baseline and pileup cases.
   * - ``memory``
     - Counting after each clear, ring overrun.
   * - ``saturation``
     - Raw and corrected counters reach 65535. It needs 311,000 cycles, so it
       runs in the simulator outside the sign-off bench (``make bench-long``).
   * - ``link_count``
     - 65,540 east edge events, so that ``LINK_SENT_E`` passes full scale and
       must read 0xFFFF. It needs 1,216,000 cycles and runs with
       ``make bench-long``. ``make bench-long-mutant`` runs it once more on a
       copy of the RTL whose east sent count saturates at 0xFFF7, and passes
       only when that read fails.
   * - ``mbist``
     - MBIST rejected, passing, and with injected faults. A
       ``test_mode`` window while an event's counts are written must leave
       them uncounted. A third MBIST run has its datapath reset released
       mid-run and a ``test_mode`` window over its last writing element, so
       the memories hold ones at its end and the clear that follows the run
       must leave zeros. The transmit pads are not checked in those windows,
       so the run holds on the netlists too.
   * - ``spi``
     - Reset values and read-back of every register.
   * - ``links``
     - Links before the first ``view_sync``, receiver after reset, idle latency
       and companion frames. Alignment requests among back-to-back frames at
       line rate in both directions (LA-1): no request is presented or counted,
       and the chip sends its idle beats while its edge pixels load the link.
   * - ``align``
     - Link alignment next to a model neighbor that sends at line rate, with
       the east input held at 0 as at the end of a row. A datapath reset of
       the chip alone (B-1), one of the neighbor alone, and one whose release
       meets a neighbor request while the chip is in reset. A realignment of
       the chip alone in mid-frame, checked against the bound of 156 cycles
       through ``STATUS`` (LA-2). ``rst_n`` of the chip alone, whose first
       ``view_sync`` moves its beat phase (LA-3), and both chips reset three
       cycles apart. Access in the first slot after each reset. It takes
       about 10 s of simulation, which the sign-off bench has no room for, so
       it runs with ``make bench-long``.
   * - ``testmode``
     - Transmit pads and counting while ``test_mode`` is 1 without a scan
       shift. It runs as an extra bench on the RTL only, because on the netlist
       the scan chains drive the pads.
   * - ``readout_reset``
     - ``CTRL.dp_reset`` is written while a frame is on the port, once where ``ro_clk`` falls at
       the edge at which the reset begins, once where it rises, and once just
       after the launch of a frame's last nibble. The model gives the nibbles
       sent (131, 195 and the whole frame), and the receiver checks them, the
       ``ro_clk`` edge at which ``ro_frame`` falls, and a new frame with seq 0
       after each reset. The bench's readout receiver excuses a stopped
       ``ro_clk`` and an output change off a falling edge only under
       ``rst_n``.
   * - ``chain``
     - Ten clusters of 100, 200 and 300 in row 0 of columns 0 to 2 at one
       stamp, at a flat level of 120 with a filter output of y. Column 2 must
       count 600 each time, and columns 0 and 1 nothing.
   * - ``chain_border``
     - As ``chain`` at the west border, with a model neighbor: 200 in column
       0 and 100 in column 1, and the neighbor's column-3 event of 300 at the
       same stamp. This chip counts 100 in column 0 each time, and the joined
       run's audit shows the neighbor counting 500.
   * - ``shift_inflight``
     - Full traffic on every pixel and both links, then a scan shift of 800
       cycles that starts with amplitudes still moving between the cluster
       columns, ended by ``rst_n``. The RTL's checks must stay quiet through
       the shift, and two checked views after the reset must read as in
       functional mode. It runs with ``make bench-long``.
   * - ``scan_capture``
     - The same traffic, then the scan procedure with ``rst_n`` high: a load of
       804 cycles, and 16 times the capture cycle (``scan_en`` low for one
       cycle) and a shift of 800 cycles that unloads one pattern and loads the
       next, ended by ``rst_n``. The RTL's checks must stay quiet through the
       captures, and two checked views after the reset must read as in
       functional mode. It runs with ``make bench-long``.
