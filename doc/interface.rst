Skiffwake-PUR interface
=======================

This document gives what you see at the pins and in the registers of
Skiffwake-PUR, fully enough to verify the chip from. The processing rules are in
*Skiffwake-PUR specification*, section Signal processing.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Side
     - Use
   * - ``clk_core``
     - in
     - north
     - 115 MHz core clock. In ``shift`` and ``capture`` a 50 MHz test clock with
       a high phase of at most 6 ns.
   * - ``rst_n``
     - in
     - north
     - Chip reset, asynchronous, active low.
   * - ``view_sync``
     - in
     - north
     - One-cycle pulse at the start of each view, driven on the same
       ``clk_core`` edge at every chip of the module. Input delay 0 to 4 ns.
   * - ``test_mode``, ``scan_en``
     - in
     - north
     - Static 1 in the scan modes. ``scan_en`` selects shift.
   * - ``adc_clk``
     - in
     - west
     - 100 MHz clock forwarded by the ADC.
   * - ``adc_data[39:0]``
     - in
     - west, south
     - Lane k is bits 10k+9 to 10k. Valid 0 to 4.5 ns after an ``adc_clk``
       rise, captured at the next rise. Bits 12:0 are on the west side, 39:13
       on the south side.
   * - ``nbr_w_rx[3:0]``, ``nbr_w_tx[3:0]``
     - in, out
     - west
     - West neighbor link.
   * - ``nbr_e_rx[3:0]``, ``nbr_e_tx[3:0]``
     - in, out
     - east
     - East neighbor link.
   * - ``ro_clk``
     - out
     - north
     - Forwarded readout clock, ``clk_core``/2.
   * - ``ro_data[3:0]``, ``ro_frame``
     - out
     - north
     - Readout nibbles and frame marker.
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``
     - in, in, in, out
     - north
     - SPI register port, mode 0, up to 10 MHz.

Outputs drive a 10 pF board load from 16 mA pads. In test mode the scan inputs
are ``adc_data[0, 1, 10, 11, 20, 21, 30, 31]`` (chains 0 to 7) and the scan
outputs are ``nbr_w_tx[3:0]`` (chains 0 to 3) and ``nbr_e_tx[3:0]`` (chains 4 to
7). Supplies: four VDD and four VSS core pads (one pair per side), four IOVDD and
four IOVSS pads (one pair west and north, two east).

Time base and view_sync
-----------------------

The chip counts core cycles in a 6-bit counter. Its low two bits are the beat
phase of the links, and its value is the stamp of an event. If ``view_sync`` is
high in the cycle before edge E, the counter is 0 in the cycle after edge E+1,
and a new view starts there. The view index advances by one at each
``view_sync``, except that the first one after ``rst_n`` starts view 0 and sets
``STATUS.aligned``. A ``view_sync`` that finds the counter at another value than
it would have reached by counting realigns it and sets ``STATUS.realign``.

The view period must be a multiple of 64 cycles, at least 1,100 cycles for the
readout to keep up. Until the first ``view_sync`` after ``rst_n`` the links send
zeros and ignore their inputs, and nothing is counted, ``LINK_DROP`` included.

ADC lanes and phase alignment
-----------------------------

Each lane alternates its two pixels on successive ``adc_clk`` rises, and the bus
does not mark which rise carries pixel 2k. After every reset of the ADC domain
(``rst_n`` or ``CTRL.adc_reset``), find the order as follows:

#. Put the ADC into a test pattern that sends 0x2AA on even pixels and 0x155 on
   odd pixels.
#. Release the reset and wait until ``STATUS.lane_cap_valid`` shows all four
   lanes.
#. Read ``LANE_CAP0_k`` and ``LANE_CAP1_k``. They hold the first and second
   sample after the lane's reset release.
#. Set ``CTRL.lane_phase[k]`` to 1 if ``LANE_CAP0_k`` reads 0x155, else 0.
#. Return the ADC to normal data.

Each lane leaves a reset through its own synchronizer, so the first captures of
two lanes can be one ``adc_clk`` rise apart. The phase bit can be changed at any
time. It takes effect on the next sample that leaves the lane's FIFO.

Neighbor link
-------------

A link carries 4-bit nibbles, one per beat, launched at the ``clk_core`` edge that
begins beat phase 0 and sampled by the neighbor at the edge that begins phase 3.
Idle beats are 0. A frame carries one event in five nibbles, or two events of one
edge column in nine.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Nibble
     - Bits 3 to 0
     - Meaning
   * - 0
     - 1, row, stamp[4:3]
     - Start. The stamp is the low 5 bits of the sender's stamp.
   * - 1
     - stamp[2:0], amp[11]
     -
   * - 2
     - amp[10:7]
     -
   * - 3
     - amp[6:3]
     -
   * - 4
     - amp[2:0], comp
     - comp = 1 when nibbles 5 to 8 follow.
   * - 5
     - offset[3:0]
     - Companion stamp minus first stamp, signed, never 0.
   * - 6 to 8
     - amp2[11:8], amp2[7:4], amp2[3:0]
     - Companion amplitude. The companion is the other row.

Amplitudes are never 0 and the offset is never 0, so a frame never holds more
than three zero nibbles in a row.

Transmit rules
   Each side sends the accepted non-pileup events of its edge column (column 0
   west, column 3 east). An event stamped S waits in a slot for its row from
   cycle S+1. An event whose row slot is taken is dropped. A frame can start in a
   beat-phase-0 cycle F while no frame is in progress. In that cycle every waiting
   event with F > S+20 is dropped, and then the larger of the remaining events
   starts a frame (on a tie, row 0). An event stamped F-1 is dropped when its
   row's slot empties only in cycle F. At the edge that begins cycle F+16 the
   comp bit is set when the other row's slot holds an event E2 that was waiting by
   cycle F+15, with F <= S2+4 and a stamp within 7 of the first. A base frame
   takes 20 cycles and a frame with a companion 36.

Receive rules
   The base event is complete at the edge that begins cycle F+20 (cycle A on the
   receiver's counter), and its stamp is S = A - 21 - d with d = (A - 21 - stamp)
   mod 32. A value of d above 19 is a protocol error, counted in ``LINK_ERR``,
   and the frame is dropped. The companion is complete at F+36 with stamp S plus
   the offset. Every event then reaches the neighbor's comparator within 40
   cycles of its stamp.

A datapath reset clears waiting events and lets a frame in flight finish. A
realignment abandons the frame in flight.

Link alignment
~~~~~~~~~~~~~~

Each receiver is aligned or unaligned, and ``STATUS`` shows the state of both
sides. A receiver is unaligned after ``rst_n``, during and after a datapath
reset, and from the cycle after a realignment. It counts zero nibbles only while
the time base is aligned, so the count starts at the first ``view_sync`` after
``rst_n``, and a realignment restarts it. The count is taken at the edges that
begin beat phase 0, and a nonzero nibble sets it back to 0. The receiver is
aligned from the cycle that the fourth zero nibble in a row is decoded at. This
cycle is called T below. It is a phase-0 cycle, and the receiver takes every
frame that starts in cycle T or later. Because a frame never holds four zero
nibbles in a row, four zero nibbles always end at a beat between frames.

While a side's receiver is unaligned, its transmitter starts no event frame.

* Each event that reaches the transmitter is dropped and counted in
  ``LINK_DROP``, so the local comparator takes it as not delivered.
* Events that wait in the slots when the receiver loses alignment are dropped,
  and counted, in the first cycle in which it is unaligned.
* Once the datapath reset has ended and the time base is aligned, the
  transmitter sends alignment requests. It lets a frame in flight end, sends
  four idle beats, starts a request on the next beat, and starts another one
  every 16 beats (a 5-beat request and 11 idle beats) until the receiver is
  aligned. No request starts in the cycle in which the receiver aligns, and a
  request that has started is sent in full.

Once the receiver is aligned in cycle T, the transmitter takes only events
stamped T+9 or later (T plus the largest window of 7, plus 1). Earlier events
are dropped and counted as above. A neighbor event within a window of such an
event is stamped T+2 or later, so the neighbor sends it in a frame that starts
in cycle T or later, which this receiver takes, or drops it and takes it as not
delivered. Both chips therefore relate the same delivered events.

A frame that the neighbor sends while this receiver is unaligned is not
received, while the neighbor counts its events as sent and delivered. Such an
event is stamped before T, so no event that this chip delivers lies within a
window of it, and it relates to nothing across the boundary on either chip.

Alignment request
   A request is a base frame of five nibbles with amplitude 0, comp 0, row 0
   and the stamp field set to F-1 for a request that starts in cycle F. No event
   has amplitude 0, so a receiver never takes a request for an event. Because
   F-1 ends in binary 11, nibble 1 is nonzero and only nibbles 2 to 4 are 0,
   and the stamp passes the receive check. The receiver recognizes a request in
   cycle F+20, where it would present an event. It never presents a request to
   the comparator, nor counts it in ``LINK_RECV`` or ``LINK_ERR``. Any base
   frame of amplitude 0 is taken as a request and ends after nibble 4.

Idle beats on a received request
   When a receiver takes a request, its own transmitter on that side sends four
   idle beats before its next frame. The frame in flight ends first, so the
   four idle beats are the first four beats after it. Events keep waiting in the
   slots meanwhile, and the usual rule drops those that become too old, in every
   phase-0 cycle without a frame in progress.

How long alignment takes
   The pins are sampled through a datapath reset, so the first nibble decoded
   after it counts. With an idle neighbor, a receiver aligns 13 to 16 cycles
   after the cycle in which a datapath reset ends, and in cycle 16 after the
   first ``view_sync`` or a realignment. With a neighbor that sends back to back
   at line rate, the time is set by the request:

   * The first request starts 17 to 20 cycles after the cycle in which a
     datapath reset ends, and 20 cycles after cycle 0 of the first view after
     ``rst_n`` or of a realignment. This needs the datapath reset to last at
     least 36 cycles, so that the frame in flight has ended. Any reset written
     over SPI lasts far longer.
   * The neighbor takes the request in cycle F+20. Its frame in flight ends by
     cycle F+56 (it may have started one of 9 nibbles in cycle F+20), and its
     four idle beats are decoded here by cycle F+72.

   The receiver is therefore aligned within 92 cycles of the end of a datapath
   reset or of cycle 0 of the first view after ``rst_n``. After a realignment
   the neighbor's receiver can still be reading the frame that was cut, and may
   read the first request as data. It then takes the next one, 64 cycles later,
   so the bound after a realignment is 156 cycles.

Results near a neighbor's reset
   A neighbor's ``rst_n`` drops its link to 0 at once and can cut a frame, which
   this receiver then reads with zero nibbles at its end (a truncated
   amplitude). A realignment of either chip cuts frames too. Results of boundary
   events stamped from 64 cycles before a neighbor's ``rst_n``, datapath reset
   or realignment begins until 64 cycles after it ends are not specified, in
   either direction. For ``rst_n`` the end is cycle 0 of the first view after
   it, and for a datapath reset the cycle in which it ends. The counters count
   what was sent, dropped and received in that time.

Readout port
------------

``ro_clk`` toggles every ``clk_core`` cycle, and stops low only under ``rst_n``
(see Resets). It runs through a datapath reset and through MBIST, so a receiver
can take its capture clock from it. ``ro_data`` and ``ro_frame`` change only at
the core edge where ``ro_clk`` falls, at the start and the end of a datapath
reset too, so you sample them on ``ro_clk`` rising edges. One view is one frame of 520 nibbles with ``ro_frame`` high, sent
most significant nibble first:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Words
     - Content
   * - 1 (header)
     - 0xA5, 2'b00, view[5:0], seq[15:0]. seq counts frames since the last
       datapath reset, from 0.
   * - 2 to 33
     - Raw memories 0 to 3, bins 0 to 7 each.
   * - 34 to 65
     - Corrected memories 0 to 3, bins 0 to 7 each.

Each data word is {count of pixel 2k+1, count of pixel 2k}. Between frames
``ro_frame`` and ``ro_data`` are 0.

A frame starts 3 to 6 cycles after the drain rule allows it (see Where requests
meet), and not while the memories are being cleared. A view that ends during
the clear joins the backlog and is drained as a frame of zeros.

A datapath reset clears the backlog and ends a frame in progress at the first
falling edge of ``ro_clk`` after the core edge at which the reset begins, which
is one or two core cycles later. ``ro_frame`` and ``ro_data`` are 0 from that
edge on. Every nibble launched up to and including the edge at which the reset
begins is sent whole, for a full ``ro_clk`` period, and none after it. A frame
counts as complete when all its 520 nibbles were sent, even if the reset begins
before ``ro_frame`` falls. A frame cut shorter carries no result, and you
discard it. The next frame after the reset is a new one with seq 0.

Release 1.2 differs here. Its datapath reset stopped ``ro_clk`` low and set
``ro_frame`` and ``ro_data`` to 0 in the cycle in which the reset began, away
from an ``ro_clk`` edge, so that the nibble launched at that edge was cut short
and a frame whose last nibble was launched there was incomplete.

SPI port
--------

A frame is 32 ``spi_sclk`` rises with ``spi_cs_n`` low, in mode 0. The chip samples
``spi_mosi`` and ``spi_cs_n`` on rising edges and launches ``spi_miso`` on rising
edges.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits (rise)
     - Content
   * - 0 (1)
     - 1 for a read, 0 for a write.
   * - 1 to 7 (2 to 8)
     - Address, MSB first.
   * - 8 to 15 (9 to 16)
     - Ignored. The register is read in this time.
   * - 16 to 31 (17 to 32)
     - Write data, MSB first. For a read, the chip launches data bit 15 at rise
       16 and bit 0 at rise 31, and ``spi_miso`` is 0 at all other times.

A write takes effect at the third or fourth ``clk_core`` edge after rise 32. A
frame with fewer than 32 rises has no effect. Keep ``spi_cs_n`` high for at least
200 ns between frames. If a read does not complete in the ignored bits (an SPI
clock far above 10 MHz), it returns 0xDEAD and sets ``STATUS.spi_err``. While
``rst_n`` is low, writes are ignored and reads return 0.

Registers
---------

Addresses are 7 bits, registers 16 bits. Unused addresses and bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x5C01
     -
   * - 0x01
     - CTRL
     - RW
     - 0x0000
     - [0] dp_reset, [1] adc_reset, [7:4] lane_phase, [8] mbist_start (write
       1 to start, reads 0)
   * - 0x02
     - STATUS
     - RO
     -
     - [0] aligned, [1] realign, [2] clear_busy, [3] counting_enabled, [4]
       mbist_busy, [5] mbist_done, [6] mbist_rejected, [7] spi_err, [11:8]
       lane_cap_valid, [12] west link aligned, [13] east link aligned
   * - 0x03
     - STATUS_CLR
     - WO
     -
     - Write 1 to clear realign [1], mbist_rejected [6] or spi_err [7]. Reads
       0.
   * - 0x04
     - MBIST_FAIL
     - RO
     - 0
     - [7:0] fail per memory (raw 0 to 3, corrected 0 to 3)
   * - 0x05
     - MBIST_INJECT
     - RW
     - 0
     - [7:0] flip bit 0 of every word that the w1 elements write to that memory
   * - 0x08 + 2k
     - LANE_CAP0_k
     - RO
     -
     - [9:0] first sample after lane reset release
   * - 0x09 + 2k
     - LANE_CAP1_k
     - RO
     -
     - [9:0] second sample after lane reset release
   * - 0x10
     - TRIG
     - RW
     - 64
     - [11:0] peak threshold, unsigned (0 to 4095), compared with the signed
       filter output b
   * - 0x11
     - BL_CFG
     - RW
     - 0x2004
     - [2:0] BL_SHIFT, [15:8] BL_GATE, unsigned (0 to 255), compared with the
       signed baseline-corrected sample y
   * - 0x12
     - MF_SHIFT
     - RW
     - 4
     - [3:0]
   * - 0x13
     - WINDOW
     - RW
     - 4
     - [2:0] coincidence window in cycles
   * - 0x14
     - PILEUP_SEP
     - RW
     - 64
     - [9:0] in 1/16 sample
   * - 0x15
     - SHAPE_RATIO
     - RW
     - 0
     - [5:0], 0 turns the shape check off
   * - 0x18 + i
     - MF_COEF_i
     - RW
     - by ``MF_TAPS``:

       * 4: 16, 48, 48, 16
       * 5: 8, 32, 48, 32, 8
       * 6: 8, 24, 40, 40, 24, 8
       * 7: 8, 16, 32, 40, 32, 16, 8
       * 8: 8, 16, 24, 32, 32, 24, 16, 8
     - [7:0] signed, i < MF_TAPS (4 in this chip)
   * - 0x21 to 0x27
     - BIN_TH_1 to BIN_TH_7
     - RW
     - 512 i
     - [11:0]
   * - 0x30 to 0x32
     - LINK_SENT_W, LINK_DROP_W, LINK_RECV_W
     - RO
     - 0
     - West events sent, dropped and received
   * - 0x33 to 0x35
     - LINK_SENT_E, LINK_DROP_E, LINK_RECV_E
     - RO
     - 0
     - East events sent, dropped and received
   * - 0x36
     - LINK_ERR
     - RO
     - 0
     - Received frames with a stamp out of range, both sides
   * - 0x37
     - OVERRUN
     - RO
     - 0
     - Events not counted because the ring was full
   * - 0x38
     - CLUSTER_DROP
     - RO
     - 0
     - Events lost to a full cluster delay FIFO
   * - 0x39
     - FIFO_DROP
     - RO
     - 0
     - Samples lost to a full ADC FIFO
   * - 0x3A
     - VIEW
     - RO
     -
     - [5:0] current view, [14:8] backlog, which counts the view being
       drained until its last word has been read

Write the processing registers (0x10 to 0x27) under ``CTRL.dp_reset``. Results of
samples and events in flight at a write in traffic are not specified.

Counters are 16 bits and saturate. The datapath reset clears them, except
``FIFO_DROP``, which belongs to the lanes and is cleared by ``rst_n`` and
``CTRL.adc_reset``. A companion counts as a sent and received event of its own.
``LINK_SENT`` counts an event one cycle after its frame starts, and a companion
one cycle after its comp bit is set. An alignment request is never counted as
sent, received or in error. ``LANE_CAP`` registers read 0 until their lane's
capture is valid.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_n``
     - Everything. ``ro_clk`` is low from ``rst_n`` low until the core reset
       is released, two ``clk_core`` edges after ``rst_n`` rises, and then
       toggles (first rise at the third ``clk_core`` edge after ``rst_n``
       rises). The links send zeros until the first ``view_sync``, the
       memories are cleared (512 cycles, not in test mode), and counting
       starts once both have happened (see ``STATUS.clear_busy`` below). The
       receivers count zero nibbles from the first ``view_sync`` on and align
       as the neighbor link section describes.
   * - ``CTRL.dp_reset``
     - Engines, cluster unit, link queues and receivers, histogram units,
       readout and counters. The reset reaches every unit at the same
       ``clk_core`` edge, one edge after the write takes effect, and leaves
       them at one edge too. The first sample after it is the first that is
       presented to an engine after that edge. The time base, the registers,
       MBIST and ``ro_clk`` keep running, a link frame in flight finishes, and
       a readout frame ends at the next falling edge of ``ro_clk`` (see
       Readout port). The memories are cleared after release, then counting
       resumes (see ``STATUS.clear_busy`` below). The receivers are unaligned
       until they find four zero nibbles after release, and the neighbor's
       results around the reset are not specified (see Link alignment).
   * - ``CTRL.adc_reset``
     - The four lanes and their FIFOs. Samples stop, engine state is kept, and
       the lane phase must be found again.
   * - ``spi_cs_n`` high
     - The SPI transaction logic. A frame cut short has no effect.

For ``rst_n`` and the datapath reset alike, ``STATUS.clear_busy`` is 0 under the
reset and 1 in the first 513 cycles after it, and counting resumes when it
falls.

No port accepts a transfer while the logic behind it is in reset.

Where requests meet
-------------------

Two events on one counter
   Both are counted, in stamp order, whatever their spacing. A counter saturates
   at 65535.
Two pixels of one word
   Each event writes only its pixel's half of the word, so they never disturb
   each other.
Port A against port B
   Port B never touches the view being counted, and port A never touches a view
   being drained.
A view being counted and one being drained
   A view is drained only after the next ``view_sync`` and 128 cycles, or when a
   later view has completed too. Its events are all written by then.
Ring overrun
   When 64 views wait to be drained, events are not counted and ``OVERRUN``
   counts them, until the oldest view has been drained. A view that ends while
   the ring is full still waits its turn and is drained as a frame of zeros, so
   the backlog in ``VIEW`` can exceed 64.
MBIST against traffic
   MBIST starts only while ``CTRL.dp_reset`` is 1. Otherwise the start is
   ignored and ``STATUS.mbist_rejected`` is set. A write that sets dp_reset and
   mbist_start together starts it. The memories are cleared after the datapath
   reset is released.
SPI write while the core is in reset
   Ignored under ``rst_n``. Under ``CTRL.dp_reset`` the registers keep working,
   which is how you release it.
Link frame at a reset
   See Link alignment. A frame cut by a realignment or by a neighbor's
   ``rst_n`` is lost or truncated, and results of boundary events within 64
   cycles of a neighbor's reset or realignment are not specified.
Request among frames
   A request takes a frame slot of its own, so it never shares a frame with an
   event. The neighbor's idle beats on a request delay its waiting events by at
   most four beats, and an event still leaves only while it can arrive within
   40 cycles of its stamp.
