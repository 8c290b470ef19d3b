R7: release 1.3 from a clean checkout
=====================================

Release 1.3 rests on this run. Commit ``50c3916`` was cloned into a new
folder, given an empty ``build/`` link (to a new folder outside the checkout)
and an empty ``HOME``, and built, signed off and checked with one command:

.. code-block:: sh

   make signoff SIGNOFF_ARGS=--release

The extra-rules DRC D6 ran beside it on the layout of S6, so this run was not
alone on the machine. It ran under ``/usr/bin/time -v``, and a sampler wrote
the memory in use on the whole machine every 30 seconds. Against the commit of
the record run S6 (``a9aa8f8``), the commit adds S6's figures in
``runs/signoff.csv``, the records L1 to L3 and S6, the tools' notes and the
integration notes; no file that synthesis, the layout flow or the bench reads
changed.

Verdict, the last line of ``build/signoff-full.log``::

  SIGNOFF PASS skiffwake: 30 passed; not applicable: lock, rebuilt, levels, faults

``record`` held every figure within ``runs/signoff.csv`` as S6 recorded it
(24 of 24). ``lock`` had nothing to compare in the new folder, which has no
locked copy beside it; the working checkout's runs compare it (S6: 3 of 3).
``frozen`` kept the ports, pins, pin order and outline of release 1.2, which
the run built from commit ``8d6d0f8`` first (``make start``). The goal
``power_mw`` passed at 61.315 mW against at most 62.

Every figure of the sign-off report equals S6's but ``rtl_simulation_s``,
30.7 s here against 29.1 s in S6, with D6 beside both. The final database has
S6's SHA-256 sum, and KLayout's ``strmcmp`` finds the two GDS files equal
(their bytes differ in the creation dates). The layout is therefore S6's, and
the power tables, IR maps and mutant answers of S6's record stand for this
release. The sums of this run's layout::

  build/skiffwake/synth.v    a8b3be95199e8ee9...
  build/skiffwake/final.odb  0286ce32c895da63...
  build/skiffwake/final.gds  167959c2e0537216...

What the command ran
--------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Step
     - Result
   * - Synthesis to the routed database, the GDS with seal ring and fill, and
       the pictures
     - equal to S6, router violations 0, global-route overflow 0
   * - Release 1.2 from its commit (``make start``)
     - the start layout of the frozen check
   * - Own checks (``make checks``)
     - passed: spare cells (119 groups, every unit within 80.8 um of a
       group), the scan group trace, scan shift through all eight chains
       (1266, 1267, 1355, 1356, 1360, 1361, 1248 and 1249 flops), the
       four-state check, MBIST on the netlist, group edges and the placement
       estimates of the tree, hold buffers 1.37%, shift IR drop 0.993% VDD
       and 1.053% VSS at 1.25 times 53.504 mW
   * - Long bench (``make bench-long``, ``make bench-long-mutant``)
     - passed: ``saturation``, ``link_count`` and ``align``; the mutated copy
       failed as it must
   * - Sign-off, ``-j 8 --release``
     - SIGNOFF PASS, as above, in 25 min
   * - Views (``make views``) and models against flat timing (``make
       views-compare``)
     - 13 of 13 read-backs; PASS at all three corners, largest model excess
       +0.001 ns, largest shortfall -0.216 ns
   * - Timing with the metal fill (``make fill-timing``)
     - PASSED; no-fill case equal to the sign-off report to 0.0 ps; least
       setup +0.368 ns (func, slow), least hold +0.113 ns (fast); insertion
       2.450 ns and skew 0.264 ns at the slow corner with fill

The whole command took 52 min 56 s. Its largest process held 10.9 GiB, and
the machine peaked at 21.6 GiB in use, D6 included.

Against release 1.2.1
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2.1 (R6)
     - Release 1.3 (R7)
   * - Corrected counts
     - an amplitude given to a non-winner counted nowhere
     - every amplitude counted once
   * - Setup, func, slow
     - +0.605 ns
     - +0.629 ns
   * - Hold, func, fast
     - +0.102 ns
     - +0.109 ns
   * - Workload power
     - 59.715 mW
     - 61.315 mW
   * - IR drop, pileup workload at its own power, VDD / VSS
     - 0.590 / 0.684%
     - 0.612 / 0.702%
   * - IR drop, shift at 1.25 times, VDD / VSS
     - 1.113 / 1.216% (release 1.2, R5)
     - 0.993 / 1.053%
   * - Mutants, control mutants
     - 27 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - Main bench
     - 39.8 s, ten runs
     - 30.7 s, twelve runs
   * - Logic cells (synthesis)
     - 53,069
     - 53,993

What was not run
----------------

The extra-rules DRC is not part of ``make signoff`` at this size; D6 ran it
on the same layout, beside S6 and this run. ``make ir-results`` and ``make
check-antenna-strict`` ran on S6's layout, which is this one, not in this run.
