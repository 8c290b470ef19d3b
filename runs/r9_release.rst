R9: release 1.4.1 from a clean checkout
=======================================

Release 1.4.1 rests on this run. Commit ``e2d816a`` was cloned into a new
folder, given a ``build/`` link to a new, empty folder outside the checkout,
and built, signed off and checked with one command:

.. code-block:: sh

   make signoff SIGNOFF_ARGS=--release

It ran with the machine's usual ``HOME``, not an empty one (CI runs with an
empty ``HOME``). Once the GDS was written, ``make drc-extra`` (D9) was
started in the same checkout on the same GDS, so this run was not alone on
the machine. It ran under ``/usr/bin/time -v``; no sampler recorded the
memory of the whole machine. The later commits only add records, documents,
pictures and the tools' notes; no file that synthesis, the layout flow or
the bench reads changed.

Verdict, the last line of ``build/signoff-full.log``::

  SIGNOFF PASS skiffwake: 30 passed; not applicable: lock, rebuilt, levels, faults

``record`` held every figure within ``runs/signoff.csv`` as S10 recorded it
(24 of 24). ``lock`` had nothing to compare in the new folder, which has no
locked copy beside it. ``frozen`` kept the ports, pins, pin order and
outline of release 1.2, which the run built from commit ``8d6d0f8`` first
(``make start``). The goal ``power_mw`` passed at 60.904 mW against at most
62.

The final DEF has the SHA-256 sum of layout L19's in the working checkout,
so the layout is L19's (``runs/l18_release_1_4_1.rst``). The sums of this
run's layout::

  build/skiffwake/synth.v    d7961399b0b3263c...
  build/skiffwake/final.def  d6ec178a557b6636...
  build/skiffwake/final.odb  c93ff1cbe5597411...
  build/skiffwake/final.gds  4bc862849d4fe4ca...

The netlist of synthesis is release 1.4's (the same sum as in R8).

What the command ran
--------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Step
     - Result
   * - Synthesis to the routed database, the antenna diodes, the ECO with
       its limit check and antenna measure, the GDS with seal ring and fill,
       and the pictures
     - 57,933 cells in synthesis; 1,488 diodes after the repairs at global
       route, 339 in the ECO's diode round; the limit check's first round
       listed 19 pins (15 slow drivers, 4 pins over a capacitance limit) and
       25 gates above 200 by the summed antenna measure, the second 4 pins
       over a capacitance limit, the third nothing
   * - Release 1.2 from its commit (``make start``)
     - the start layout of the frozen check
   * - Own checks (``make checks``)
     - passed: spare cells (120 groups, 2.40% of the logic cell area, every
       unit within 84.6 um of a group), the scan group trace (11,068 of
       11,068 scan flops, 2,021 of 2,021 functional gates on ``scan_en``),
       scan shift through all eight chains (1353, 1353, 1420, 1421, 1425,
       1426, 1335 and 1335 flops), the four-state check (2,984 cycles), MBIST
       on the netlist, group edges 12.601 ns apart at slow, insertion 2.937
       ns from placement estimates, hold buffers 1.44%, shift IR drop 0.981%
       VDD and 1.164% VSS at 1.25 times 57.551 mW, the space beside wide
       TopMetal2 lines (0 markers) and the antenna ratios by the LEF (worst
       198 by both measures)
   * - Long bench (``make bench-long``, ``make bench-long-mutant``)
     - passed: ``saturation``, ``link_count``, ``align`` and
       ``shift_inflight``; the mutated copy failed as it must
   * - Sign-off, ``-j 8 --release``
     - SIGNOFF PASS, as above; its last check ended 34 min after the start.
       Setup +0.647 ns (func, slow), hold +0.111 ns (fast), IR drop 0.609%
       VDD and 0.709% VSS, mutants 27 of 30 (survivors 5, 26 and 30),
       control mutants 20 of 20, coverage 99.2% lines and 97.4% branches.
       The bench's runs took 41 s, with D9 beside them; ``bench`` notes that
       over 40 s makes gatesim and mutants slow
   * - Views (``make views``) and models against flat timing (``make
       views-compare``)
     - 13 of 13 read-backs; PASS at all three corners, largest model excess
       +0.001 ns, largest shortfall -0.231 ns (``ro_data[1]`` hold, slow)
   * - Timing with the metal fill (``make fill-timing``)
     - PASSED; no-fill case equal to the sign-off report to 0.0 ps; least
       setup +0.401 ns with fill on data nets (func, slow), least hold
       +0.075 ns (shift, typical, fill on clock nets); insertion 2.620 ns and
       skew 0.300 ns at the slow corner with fill
   * - Strict antenna deck (``make check-antenna-strict``)
     - 31 rules, 0 markers, in 19 minutes

The whole command took 1 h 37 min 37 s. Its largest process held 11.5 GiB.

Beside it, on the same GDS
--------------------------

D9, ``make drc-extra``, took 1 h 8 min 31 s and 6.2 GiB::

  PASS  drc          3 of 3 items passed, 4106 s
        note: not counted: 949 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

It ran 863 KLayout rules and the density checks, with 0 markers outside the
kit's own cells, which it reads as black boxes.

After it, on its database and sign-off folder, ``make ir-results`` gave the
pileup workload at 1.25 times its power 0.762% on VDD and 0.887% on VSS, and
drew the drop maps of ``doc/images/``.

Against release 1.4
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4 (R8)
     - Release 1.4.1 (R9)
   * - Core ring, TopMetal2 sides
     - 4 um apart (2 TM2.bR markers by the own check)
     - 5 um apart (0 markers)
   * - Antenna diodes
     - 2,984, at the memories' pins
     - 4,853
   * - Summed antenna measure, gates above 220
     - 58
     - 0
   * - Setup, func, slow
     - +0.719 ns
     - +0.647 ns
   * - Setup with fill, func, slow
     - +0.487 ns
     - +0.401 ns
   * - Hold, func, fast
     - +0.107 ns
     - +0.111 ns
   * - Workload power
     - 61.705 mW
     - 60.904 mW
   * - Clock tree power
     - 16.4 mW
     - 15.6 mW
   * - IR drop, pileup workload at its own power, VDD / VSS
     - 0.621 / 0.717%
     - 0.609 / 0.709%
   * - IR drop, shift at 1.25 times, VDD / VSS
     - 1.110 / 1.220%
     - 0.981 / 1.164%
   * - Main bench
     - 33.6 s, twelve runs
     - 41 s, twelve runs, with D9 beside it
   * - Utilization at the floorplan
     - 54.97%, missed
     - 54.97%, missed

What was not run
----------------

The release bars leave the extra-rules DRC out at this size; D9 ran it
beside this run. The kit's other recommended DRC rules, which sign-off
leaves out, were not run; the own check measures TM2.bR alone.
