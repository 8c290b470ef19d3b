R8: release 1.4 from a clean checkout
=====================================

Release 1.4 rests on this run. Commit ``f80e74c`` was cloned into a new
folder, given a ``build/`` link to a new, empty folder outside the checkout,
and built, signed off and checked with one command:

.. code-block:: sh

   make signoff SIGNOFF_ARGS=--release

It ran with the machine's usual ``HOME``, not an empty one (CI runs with an
empty ``HOME``). Once the GDS was written, ``make drc-extra`` (D8) and ``make
check-antenna-strict`` were started in the same checkout on the same GDS, so
this run was not alone on the machine. It ran under ``/usr/bin/time -v``; no
sampler recorded the memory of the whole machine. The later commits up to the
README's change only add records, documents and the tools' notes; no file
that synthesis, the layout flow or the bench reads changed.

Verdict, the last line of ``build/signoff-full.log``::

  SIGNOFF PASS skiffwake: 30 passed; not applicable: lock, rebuilt, levels, faults

``record`` held every figure within ``runs/signoff.csv`` as S9 recorded it
(24 of 24). ``lock`` had nothing to compare in the new folder, which has no
locked copy beside it; the working checkout's runs compare it (3 of 3 in the
bench runs of the same commit). ``frozen`` kept the ports, pins, pin order and
outline of release 1.2, which the run built from commit ``8d6d0f8`` first
(``make start``). The goal ``power_mw`` passed at 61.705 mW against at most
62.

The final database has the SHA-256 sum of layout L17 in the working checkout,
so the layout is L17's (``runs/l15_release_1_4_eco_limits.rst``). The sums of
this run's layout::

  build/skiffwake/synth.v    d7961399b0b3263c...
  build/skiffwake/final.odb  77ed1fcf357ed1a6...
  build/skiffwake/final.gds  9f271763915576d5...

What the command ran
--------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Step
     - Result
   * - Synthesis to the routed database, the ECO with its limit check, the
       GDS with seal ring and fill, and the pictures
     - 57,933 cells in synthesis; the limit check's first round listed 19
       pins (one memory pin at three corners and 16 slow drivers), buffered
       the memory pin and sized up 13 drivers; its second round found no pin
       over a limit
   * - Release 1.2 from its commit (``make start``)
     - the start layout of the frozen check
   * - Own checks (``make checks``)
     - passed: spare cells (120 groups, every unit within 84.8 um of a
       group), the scan group trace (11,068 of 11,068 scan flops, 2,020 of
       2,020 functional gates on ``scan_en``), scan shift through all eight
       chains (1353, 1353, 1420, 1421, 1425, 1426, 1335 and 1335 flops), the
       four-state check (2,984 cycles), MBIST on the netlist, group edges
       12.615 ns apart at slow, hold buffers 1.66%, shift IR drop 1.110% VDD
       and 1.220% VSS at 1.25 times 56.859 mW
   * - Long bench (``make bench-long``, ``make bench-long-mutant``)
     - passed: ``saturation``, ``link_count``, ``align`` and
       ``shift_inflight``; the mutated copy failed as it must
   * - Sign-off, ``-j 8 --release``
     - SIGNOFF PASS, as above; its last check ended 36 min after the start
   * - Views (``make views``) and models against flat timing (``make
       views-compare``)
     - 13 of 13 read-backs; PASS at all three corners, largest model excess
       +0.001 ns, largest shortfall -0.230 ns (``ro_data[0]`` setup, slow)
   * - Timing with the metal fill (``make fill-timing``)
     - PASSED; no-fill case equal to the sign-off report to 0.0 ps; least
       setup +0.487 ns with fill (func, slow), least hold +0.107 ns (fast);
       insertion 2.711 ns and skew 0.297 ns at the slow corner with fill

The whole command took 1 h 08 min. Its largest process held 11.3 GiB.

Beside it, on the same GDS
--------------------------

``make check-antenna-strict`` took 19 min 31 s and 4.0 GiB::

  antenna report: 31 rules checked
  antenna report: PASS, 0 markers, 0 above the limit or without a ratio

D8, ``make drc-extra``, took 57 min 28 s and 6.2 GiB::

  PASS  drc          3 of 3 items passed, 3444 s
        note: not counted: 949 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

It ran 863 KLayout rules and the density checks, with 0 markers outside the
kit's own cells, which it reads as black boxes.

Against release 1.3
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (R7)
     - Release 1.4 (R8)
   * - Corrected counts
     - every amplitude counted once, clusters of other stamps or with a
       received piece split
     - every amplitude counted once, a cluster within ``WINDOW`` at its
       largest pixel
   * - Setup, func, slow
     - +0.629 ns
     - +0.719 ns
   * - Setup with fill, func, slow
     - +0.368 ns
     - +0.487 ns
   * - Hold, func, fast
     - +0.109 ns
     - +0.107 ns
   * - Workload power
     - 61.315 mW
     - 61.705 mW
   * - IR drop, pileup workload at its own power, VDD / VSS
     - 0.612 / 0.702%
     - 0.621 / 0.717%
   * - IR drop, shift at 1.25 times, VDD / VSS
     - 0.993 / 1.053%
     - 1.110 / 1.220%
   * - Mutants, control mutants
     - 26 of 30, 19 of 20
     - 27 of 30, 20 of 20
   * - Main bench
     - 30.7 s, twelve runs
     - 33.6 s, twelve runs
   * - Logic cells (synthesis)
     - 53,993
     - 57,933
   * - Utilization at the floorplan
     - within 53% +-1%
     - 54.97%, missed

What was not run
----------------

``make ir-results``, which draws the drop maps, ran after this run on its
database and sign-off folder. The release bars leave the extra-rules DRC out
at this size; D8 ran it beside this run.
