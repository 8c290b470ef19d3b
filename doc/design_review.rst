Design review
=============

The plan was reviewed before design work, and again after a second reading of
the plan against the requirements. Each row gives a case that failed on the
plan as first written, the change made, and the bench run or flow check that
covers it. Bench runs are named by their ``+test=`` value (see the
specification, section Verification). A row that names a run which has not
passed yet is listed as open in the README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Chip A drops an edge event of 600 on a busy link while chip B sends its
       400 neighbor. Each chip then counts its own event alone, or one counts
       an event that a received larger one should claim.
     - high
     - Every event has one target. Boundary decisions use only delivered
       events, which both chips hold. Of a coincident pair in one edge column
       the larger is sent first.
     - model tests of two-chip agreement; bench runs ``boundary`` and
       ``workload`` (delivered and dropped edge events per side)
   * - DR-2
     - Row 0 holds 500, 200 and 450 in columns 1 to 3. Both maxima add the
       200, so 1350 is reported for 1150 deposited.
     - medium
     - Each event adds its amplitude only to its single target, and only
       winners are counted.
     - model cluster tests; bench run ``cluster``
   * - DR-3
     - A counter that powers up as 0x7A3C reports 31412 for 120 counts. The
       same follows a datapath reset or an MBIST run.
     - high
     - Port B clears all 512 words of every memory before counting is
       enabled, after each of these.
     - bench runs ``memory`` and ``mbist``; gate-level runs start from random
       memory contents
   * - DR-4
     - The lane's pixel toggle starts on whichever ``adc_clk`` edge the reset
       release meets, so rows swap after half of all resets.
     - high
     - A phase bit per lane selects the pixel order, found from the ADC test
       pattern through the lane capture registers.
     - bench run ``resets`` (lane reset at both phases, then the alignment
       procedure)
   * - DR-5
     - With a synchronizer on ``spi_sclk``, the first two clocks of the first
       frame only release the reset, so a write is decoded as a read.
     - high
     - ``spi_cs_n`` high clears the transaction logic and its falling edge
       releases it.
     - bench runs ``spi`` and ``resets`` (an access in the first frame after
       each reset)
   * - DR-6
     - A datapath reset in mid-frame makes the neighbor decode a phantom
       event, a receiver released mid-frame takes data for a start bit, and a
       restarted time base puts the beat phase off the neighbors'.
     - high
     - ``time_base`` is reset only by ``rst_n``, a frame in flight finishes,
       and a receiver leaving reset waits for idle beats (see R2-4).
     - bench run ``resets``
   * - DR-7
     - At 5 Mcps, 39% of a pixel's events come within five samples of the
       previous one, so an iterative divider stalls or loses counts.
     - medium
     - The arrival-time division is pipelined and accepts one event every
       cycle.
     - bench run ``engine`` (pulse pairs 3 to 10 samples apart)
   * - DR-8
     - The planned bands need 1949 um in a 1900 um core, and the core centre
       fell inside an SRAM.
     - high
     - SRAM block to the north-east, keep-out to the north-west, cluster
       strip below the block, group gates at their sinks' centroids.
     - floorplan script and the CI floorplan check
   * - DR-9
     - At 2.88 mm each pad row is 2240 um and the 28 south pads leave no room
       for fillers beside supply pads.
     - high
     - ``adc_clk`` and ``adc_data[12:0]`` go west, supply pads get 1 um
       fillers, and the die is about 2.97 mm.
     - pad placement script, CI pin-side check, DRC on the pad ring
   * - DR-10
     - With a 50% duty test clock, one group's falling edge and the next
       group's rising edge are exactly half a period apart before pad
       distortion and skew.
     - medium
     - The test clock's high phase is at most 6 ns.
     - shift-mode edge check at both corners
   * - DR-11
     - A window of 8 lets a remote event stamped 8 cycles later arrive after
       the local event was resolved.
     - medium
     - The window is at most 7 cycles.
     - bench run ``cluster`` (window 7, remote events 40 cycles late)
   * - DR-12
     - Receive multicycle setup 3 with hold 2 checks hold on the launch edge,
       although the register samples only in beat phase 3.
     - low
     - Receive hold multicycle 3, with an assertion that the receive register
       loads only in phase 3.
     - link assertions in the RTL and bench; ``func`` timing reports

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - Window 7. A winner at cycle 0 is counted at age 48, but an event
       stamped 7 cycles later may still change its target because of a remote
       event stamped up to 14 cycles later, which can arrive 54 cycles after
       the winner. The winner is counted with charge that belongs elsewhere.
     - high
     - Targets are decided at age 48. Decided events stay visible for 8 more
       cycles, and winners are counted when they leave at age 56.
     - model cluster tests; bench run ``cluster``
   * - R2-2
     - At a border, an edge event of 80 takes a received 200 as its target
       although its local neighbor of 600 is larger, and the 200 itself goes
       to the 600, so the 80 is counted nowhere (800 instead of 880).
     - medium
     - A delivered event's target is chosen among all delivered neighbors,
       local and received. Only when that choice lies on its own chip does the
       local rule apply.
     - model boundary tests; bench run ``boundary``
   * - R2-3
     - Two chips leave ``rst_n`` a cycle apart, so their beat phases differ
       until the first ``view_sync`` and a receiver mixes nibbles of two beats.
     - high
     - After ``rst_n`` the links send zeros, ignore their inputs and nothing is
       counted until the first ``view_sync`` aligns the time base. A
       realignment abandons frames in flight.
     - bench run ``links`` (link inputs driven before the first sync)
   * - R2-4
     - A receiver leaving reset takes a zero data nibble for the required idle
       beat and decodes a false event from the rest of the frame.
     - medium
     - After reset a start bit is accepted only after four zero nibbles. The
       frame format keeps runs of zero nibbles inside a frame to three.
     - bench run ``links``; model link tests
   * - R2-5
     - Both rows of an edge column see a shared photon one cycle apart. The
       second frame arrives 40 to 43 cycles after its stamp and is dropped in
       three beat phases of four, however low the rate.
     - high
     - Stamps on the link are 5 bits, and a frame can carry the other row's
       event as a companion in four more nibbles, which arrives 36 cycles
       after the frame start.
     - bench runs ``links`` and ``boundary``; model link tests

Found while building
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B-1
     - Chip B leaves a datapath reset while chip A keeps sending frames back to
       back. B's receiver waits for four zero nibbles, so it misses A's frames
       until A's link goes idle, while A counts them as delivered. An event of
       A can then give its charge to a received event of B that B resolves
       without it, and that charge is lost.
     - low
     - None yet. The loss is limited to events sent before B's receiver found
       four idle beats, which on a link below its line rate is a few frames.
       A transmitter that stays idle for four beats after its neighbor's reset
       would need a reset indication across the link, which the pins lack.
     - open; bench run ``resets`` checks the frames of both sides around a
       datapath reset
   * - B-2
     - The cluster unit came out at about 23,000 cells against a plan of about
       10,000, and the chip at 55,000 logic cells against the estimate of
       33,000.
     - medium
     - ``MF_TAPS`` = 4; the window maxima were split to meet the clock. The
       window sums and the delivered-subset maxima are the next candidates.
     - cell counts in ``runs/``
   * - B-3
     - The plan puts each SRAM pair back to back with no gap. The macros keep
       Metal2 and NWell just inside their edges, so two mirrored macros at zero
       distance break Metal2 spacing (4,140 markers) and NWell spacing (16).
     - high
     - Taken up as L-1 below.
     - see L-1

After the first full pass
-------------------------

These findings come from the first full sign-off run (S1) and from reading
what it left open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L-1
     - Each R0 and MX pair of SRAMs abuts at zero distance. The extra DRC rules
       report M2.b (4,140 markers) and NW.b1 (16) along both seams of each
       column, while the main rules of a release run leave them out.
     - high
     - The pairs stand 1.80 um apart, the gap derived from the rule values and
       the macro's edge distances (specification, Floorplan, SRAM block).
     - floorplan check (placed gap against ``scripts/sram_seam.py``); DRC
       with the extra rules on the release layout (run D2, 0 markers)
   * - L-2
     - The floorplan script sized the core from the synthesized area on every
       run, so an RTL change after freeze moved the core and every placement.
     - medium
     - The frozen core and die are constants of the floorplan script, with
       their derivation in the specification (Floorplan, Core).
     - floorplan check in CI (die and core outline); sign-off goals on
       ``die_area_um2`` and ``core_area_um2``
   * - L-3
     - Two mutants were caught only by the test-mode run, an extra bench that a
       release run does not count, so the release score was 25 of 30.
     - medium
     - The mbist run ends with a ``test_mode`` window that must lose a count,
       valid on the RTL and on both netlists, which catches the memory enable
       stuck at 1. The scan-out mux select stuck at 0 showed only on a pad
       whose test-mode value differs between the RTL and the stitched
       netlist. Release 1.0.1 catches it in the main bench (item L-9).
     - mutants check of runs S2 and R1: 26 of 30 by the main bench alone; 27
       of 30 from run M1 on
   * - L-4
     - The cluster delay FIFOs index 12 entries with 4-bit pointers, so
       synthesis saw reads of entries 12 to 15 that never happen, and the
       equivalence job took the RTL's unknown value there as don't-care.
     - low
     - The FIFO selects its head and its write entry by comparing the pointer
       with each entry's index, so no read past the end exists. This is an RTL
       change after freeze for this reason.
     - equivalence proof and sign-off ``rtl`` comparison on the rebuilt
       netlist

At the release review
---------------------

These findings come from reading the closed layout, its sign-off run and the
integration notes before release 1.0. None changes the layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L-5
     - The specification gave the grid as Metal5, TopMetal1 and TopMetal2, but
       in the standard-cell area the Metal1 rails join the TopMetal1 straps
       through via stacks, and Metal5 carries straps only across the SRAM
       block. An ECO route or a macro connection planned on core Metal5 straps
       finds none.
     - low
     - The specification (Floorplan, Power grid) states the grid as built:
       layers, widths, pitches, the via stacks and the tracks they take, what
       the Metal5 straps do, and the IR figures. The integration notes say the
       same.
     - the specification against ``flow/pdn.tcl`` and ``make grid-report`` on
       the final layout; IR figures of runs S2 and B4
   * - L-6
     - The sign-off parasitics leave out the metal fill, which stands 0.42 um
       from signal wires, so a clock net or a path near its hold margin can
       move after fill with nothing to show it.
     - medium
     - For release 1.0 the gap stayed open, and the integration notes (Metal
       fill) state the fill's spacing to drawn metal. Release 1.0.1 bounds the
       effect: ``make fill-timing`` extracts the chip with its fill as
       grounded shapes and times every mode and corner, with fill on all
       nets and on clock or data nets alone. Every target holds, so no net is
       kept further from the fill.
     - ``make fill-spacing`` on the final GDS; ``make fill-timing`` (run F1 and
       the release run R3)
   * - L-7
     - Two full sign-off runs beside the extra-rules DRC and a CI run did not
       fit in 48 GB, and the release verdict was lost.
     - medium
     - A full run runs alone. The README ("Using the repository") and the
       integration notes give the cores, peak memory and time of
       ``make signoff`` and ``make drc-extra``.
     - the release run from a clean checkout, run alone with its peak memory
       recorded (run R2), and the extra-rules DRC run alone (run D2)

At the release-1.0 check
------------------------

These findings come from reading release 1.0 and a sign-off run of it from a
clean checkout. Release 1.0.1 closes L-8 and L-9 and changes no layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L-8
     - Against the 10 ns budget of ``rst_n``, each corner's timing model read
       0.5 to 1.3 ns more setup slack than flat timing of the chip, and two
       SPI hold slacks 12 ps more at slow, so a board judged by the models
       would see margin that the chip does not have.
     - medium
     - The model session measures every end of ``rst_n`` without clock
       latency, and the arcs are restated from it after the model is
       written. The session takes the flat timer's slews behind the inputs
       that ``test_mode`` and ``scan_en`` hold. The comparison's bounds are
       unchanged.
     - ``make views-compare`` at all three corners (run V2, and the release
       run R3)
   * - L-9
     - Mutants 6, 7, 25 and 26 and control mutants 92 and 102 survived the
       main bench. The scan-out mux select was caught only by a run that a
       release does not count, and the east sent counter's saturation needs
       1.2 million cycles.
     - medium
     - ``cluster`` ends with a scan shift and checks the transmit pins in
       test mode, ``mbist`` releases the datapath reset during a run, and the
       long run ``link_count`` with ``make bench-long-mutant`` catches the
       saturation value. Mutants 6, 7 and 102 cannot be told from the design
       at the ports within the specification. Each has a written argument and
       stays listed.
     - mutants check of run M1 and of the release run R3 (27 of 30, 19 of
       20); ``make bench-long-mutant``; the record of run M1
   * - L-10
     - The layout carries no spare cells, so a functional fix after tapeout,
       such as one for B-1, needs new base layers.
     - medium
     - None in release 1.0.1, which changes no layout. Spare cells are to be
       placed with the next functional change.
     - README open list
