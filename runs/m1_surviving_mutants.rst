M1: a test or an argument for each surviving mutant
===================================================

Release 1.0 left six drawn mutants alive in the main bench (run R2): 6, 7,
25 and 26 of all mutants and 92 and 102 of the control mutants. The tests
below were written from the specification (commits ``b640575`` and
``1984275``); the RTL and the draw are unchanged. The check ran with
``signoff run signoff/skiffwake.toml --only design,bench,coverage,mutants``:

.. code-block:: text

   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1
   :widths: 8 30 34 28

   * - Mutant
     - Change
     - Test or argument
     - Result
   * - 25
     - ``test_mode`` stuck at 0 at the select of the scan-out mux on
       ``nbr_e_tx[0]``
     - ``cluster`` ends by shifting zeros for 1,500 pulses a group (chains
       are 1,242 to 1,348 flops), then checks that every transmit pin reads 0
       in test mode while a pulse makes the datapath send an east frame.
     - killed by the main bench: ``nbr_e_tx is 1 in test mode``
   * - 92
     - ``~bist_hold`` stuck at 1 in the clear issue of memory 6
     - ``mbist`` adds a run whose datapath reset is released mid-run, with a
       test-mode window over its last writing element, so the memories hold
       ones at its end. The clear after the run must leave zeros.
     - killed by the main bench: ``expected 00000000, seen ffffffff``
   * - 26
     - bit 3 of the east sent counter's full scale inverted (0xFFF7)
     - ``link_count`` (1,215,567 cycles) sends 65,540 east events and reads
       ``LINK_SENT_E``, which must be 0xFFFF. ``make bench-long-mutant`` runs
       it on a copy of the RTL with this change and passes only when that
       read is the one failure.
     - killed by the long run (``read fffb``); in CI and ``make signoff``,
       not in the sign-off bench, which cannot hold 1.2 million cycles
   * - 6
     - ``!member[j]`` stuck at 1 in the old-group leader of cluster column 2
     - argument below
     - survives, not observable at the ports within the specification
   * - 7
     - the words of lane 3's clock-crossing FIFO are not reset
     - argument below
     - survives, not observable at the ports
   * - 102
     - ``read_frame`` stuck at 1 where the SPI error toggle is set
     - argument below
     - survives, not observable within the interface's timing

With 25 and 92 killed, the main bench alone catches 27 of 30 mutants (90.0%)
and 19 of 20 control mutants (95%), against 26 and 18 in R2. Coverage stays at
99.0% of lines and 97.4% of branches. The nine bench runs took 25.8 s of CPU
time against 25.4 s before. The gate-level runs of the bench passed on the
synthesized and the final netlist, where the shift window reads the stitched
chains (with 200 flush pulses instead of 1,500 it fails there, which shows
that the check reads the chains). ``make bench-long-mutant`` was seen to fail
on an unchanged copy of the RTL, and its edit script stops on a copy that is
already changed.

Arguments
---------

These are written arguments, not proofs. The sign-off mutant check's own
proof of each did not finish within its time.

**Mutant 6.** The stuck term lets the event at window index 10 win over the
one at index 11 when both belong to the same class. In column 2, which is no
edge column, a class is one pixel, and adjacent window indices hold events
stamped one cycle apart. One pixel cannot give two events one cycle apart: a
lane alternates its two pixels, so a pixel gets a sample every 20 ns (30 ns
once across a lane-phase change), two peaks of one pixel lie at least two of
its samples apart, and each event leaves its engine a fixed 16 cycles after
its last sample, so two events of one pixel are at least three core cycles
apart. Events can only bunch at a realignment of the time base, and the
specification leaves results within 64 cycles of a realignment unspecified.

**Mutant 7.** The read side of the FIFO reads only words between its own
pointer and the synchronized write pointer. Every reset reaches both sides
and the two resets always overlap (``rst_n`` at once, ``CTRL.adc_reset`` into
the write side one core edge before the read side), so both pointers restart
from zero and every word a read can reach was written after the last reset.
At the one edge where the read side may still pop an old word, its own reset
clears the output register before the engine samples it.

**Mutant 102.** The mutant also toggles the error flag when a write frame
starts before the acknowledge of an earlier read has crossed into the SPI
domain. The acknowledge arrives about 26 ns after the read request, while the
interface requires ``spi_cs_n`` high for at least 200 ns between frames.
With under about 30 ns between frames the mutant would show, so it is not
equivalent under any pin timing, only under the interface's.

Weaknesses
----------

* The kill of 92 depends on where the MBIST run's last writing element falls
  and on the drained view; the expected result does not, but a change to the
  MBIST timing can let the mutant pass again.
* The kill of 25 relies on the RTL sending a frame during a scan shift, which
  the specification does not describe; the check of the pins does follow
  from it.
* A chain longer than 1,500 flops in a future layout makes the gate-level
  ``cluster`` run fail until the flush is made longer.
* ``tests/cases/link_count`` holds 11.6 MB of ADC words, and generating it
  adds about a minute to ``make cases``.
