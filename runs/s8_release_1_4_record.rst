S8: record run of release 1.4
=============================

This run took layout L14 (``runs/l4_release_1_4_layouts.rst``) in the working
checkout at commit ``ed7941b`` and ran the whole sign-off with the own checks:

.. code-block:: sh

   make signoff SIGNOFF_ARGS=--record

The own checks, the long runs and the long mutant run passed. Sign-off ended
in SIGNOFF FAIL on one check (29 passed; not applicable: rebuilt, levels,
faults, record)::

   FAIL  electrical   33 of 37 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst max_length19918/X 307.2 fF (at most 300)

The same repeater misses in ``mbist``, ``shift`` and ``capture`` at the slow
corner. It is one of the repeaters that the routed ECO puts on nets longer
than 400 um. The ECO's own extraction, at its corner, found it within the
limit, so the stage's report listed no violator. ``make signoff`` stops at a
failing verdict, so the views, their comparison with flat timing and the
fill timing were not run on this layout, and the release is not signed off.
Both stand in ``signoff/pending``.

What the run gave
-----------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.3 (S6)
     - Release 1.4 (S8)
     - Limit
   * - Setup, func, slow / fast
     - +0.629 ns / +3.313 ns
     - +0.218 ns / +1.452 ns
     - 0
   * - Hold, func, slow / fast
     - +0.337 ns / +0.109 ns
     - +0.278 ns / +0.105 ns
     - 0
   * - Setup, shift, slow; hold, shift, fast
     - +4.001 ns; +0.120 ns
     - +3.806 ns; +0.126 ns
     - 0
   * - Workload power, typical, pads included
     - 61.315 mW
     - 61.769 mW
     - 62 mW
   * - Core cells and SRAMs
     - 50.5 mW
     - 51.0 mW
     - reported
   * - IR drop, pileup workload, worst rail
     - 0.702%
     - 0.718%
     - 1.6%
   * - Logic cells (synthesis)
     - 53,993
     - 57,933
     - reported
   * - Cell area
     - 1.312 mm2
     - 1.415 mm2
     - reported
   * - Mutants, control mutants
     - 26 of 30, 19 of 20
     - 27 of 30 (survivors 5, 26, 30), 100%
     - 85%, 70%
   * - Lines, branches
     - 99.2%, 97.4%
     - 99.2%, 97.4%
     - 90%

By class (``scripts/power_breakdown.py`` on this run) the flip-flops take
22.9 mW, the clock tree 16.4, clock gates and clock muxes 5.2, combinational
cells 5.9, hold buffers 0.4 and the SRAMs 0.2 mW. The sign-off RTL
comparison rests 199 of 35,587 compare points on random cycles. The run took
32 min 45 s, with nothing beside it.

Own checks
----------

* ``make checks`` passed: spare cells (120 groups, 2.40% of the logic cell
  area, every named unit within 84.8 um of a group), the scan group trace
  (11,068 of 11,068 scan flops reach exactly one group gate, 9,006 through a
  functional gate, 2,020 of 2,020 functional gates take ``scan_en``), scan
  shift through all eight chains (1353, 1353, 1420, 1421, 1425, 1426, 1335
  and 1335 flops), the four-state check (2,984 cycles, no output unknown),
  MBIST on the netlist (0x00 clean, 0x24 with 0x24 injected), group edges
  12.614 ns (slow, placement estimate), insertion 3.015 / 1.704 ns and skew
  0.436 / 0.417 ns (placement estimates), hold buffers 1.58%, shift IR drop
  1.061% VDD and 1.270% VSS at 1.25 times 57.480 mW.
* ``make bench-long`` passed ``saturation``, ``link_count`` and ``align``,
  and ``make bench-long-mutant`` caught the wrong full scale.

What stays open
---------------

The one repeater needs a stronger cell or a shorter segment, which a round of
the ECO on this database against the sign-off extraction can give, and the
run must then be repeated with the views and the fill timing.
