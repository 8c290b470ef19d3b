R3: release 1.0.1 from a clean checkout
=======================================

Release 1.0.1 rests on this run. Commit ``18be33f`` was cloned into a new
folder beside the specification's lock, given an empty ``build/`` link (to a
new folder outside the checkout) and an empty ``HOME``, and built, signed off
and checked with one command:

.. code-block:: sh

   make signoff SIGNOFF_ARGS=--release

No other run was on the machine. The command ran under ``/usr/bin/time -v``,
and a sampler wrote the memory in use on the whole machine every 5 seconds.

Verdict, the last line of ``build/signoff-full.log``::

  SIGNOFF PASS skiffwake: 30 passed; not applicable: frozen, rebuilt, levels, faults

``lock`` compared the locked limits (2 of 2 items) and ``record`` held every
figure within ``runs/signoff.csv`` (24 of 24). Every figure of the report
equals run R2's except three: ``mutants_percent`` 90.0 (86.7 in R2),
``control_mutants_percent`` 95.0 (90.0) and ``rtl_simulation_s`` 34.26 s
(35.69 s). The layout is R2's: the synthesized netlist, the placed and final
DEF and the final netlist are equal byte for byte, and
``scripts/gds_compare.py`` finds 0 of 18,470,428 GDS records different with
the dates left out. The timing, power, IR, DRC, LVS and goal items of R2's
record therefore stand for this release unchanged.

What the command ran
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Step
     - Wall time
     - Result
   * - Synthesis to the routed database
     - 4 min
     - equal to R2, as above
   * - GDS with seal ring and fill
     - 4 min
     - equal to R2, as above
   * - Own checks (``make checks``)
     - 4 min
     - passed, with R2's figures: scan shift through all eight chains (1242
       to 1348 flops), four-state check, MBIST on the netlist, group edges,
       insertion and skew from placement estimates, hold buffers 1.38%, shift
       IR drop
   * - Long bench (``make bench-long``, ``make bench-long-mutant``)
     - under 1 min
     - passed: ``saturation`` and ``link_count``; the mutated copy failed as
       it must (``bench-long-mutant: passed, the run caught the wrong
       full-scale value``)
   * - Sign-off, ``-j 8 --release``
     - 41 min
     - SIGNOFF PASS, as above
   * - Views (``make views``)
     - 2.5 min
     - 13 of 13 read-backs passed
   * - Models against flat timing (``make views-compare``)
     - 2.5 min
     - PASS at all three corners: largest model excess +0.001, +0.000 and
       +0.000 ns; largest shortfall -0.184 ns (``ro_data[2]`` hold, slow)
   * - Timing with the fill (``make fill-timing``)
     - 15 min
     - PASSED, the figures of run F1; the no-fill case equals this run's
       report to 0.0 ps

Total wall time 1 h 14 min 43 s. The process tree used 21,294 s of user
time, 4.95 cores on average. Memory in use on the machine peaked at 21.3 GiB
(34 minutes in, during sign-off); the largest single process held 9.0 GiB.

Items that changed
------------------

* Mutants, main bench alone: 27 of 30 (90.0%) and 19 of 20 control mutants
  (95%). The survivors are 6, 7 and 26 of all mutants and 102 of the control
  ones. Mutant 26 is caught by ``make bench-long-mutant``, and 6, 7 and 102
  have the written arguments of run M1.
* Coverage, main bench alone: 99.0% of lines and 97.4% of branches, as in R2.
* Bench: 14 of 14 items, the nine runs taking 34.26 s of the 40 s.
* Timing with the fill, least slack over the four cases: ``func`` setup
  +0.521 ns at slow, hold +0.115 ns at fast and +0.313 ns at slow; shift and
  capture setup +4.285 ns at slow, hold +0.115 ns at fast. From the extracted
  parasitics with fill: ``clk_core`` insertion 2.308 / 0.962 ns and skew
  0.183 / 0.083 ns (slow / fast), closest shift group edges 12.852 /
  13.519 ns.

Notes of the sign-off report
----------------------------

The notes are R2's, listed with what stands for each in ``r2_release.rst``,
with two changes. The mutants note now lists survivors 6, 7 and 26 and
control survivor 102 (run M1 gives a test or an argument for each). The
metal fill is now bounded by ``make fill-timing`` (the note on nominal
extraction rules is unchanged).

What did not run
----------------

* The kit's extra DRC rules; run D2 ran them on the same GDS.
* ``frozen``, ``rebuilt``, ``levels`` and ``faults`` are not applicable, as in
  R2.
* ``make ir-results`` and ``make check-antenna-strict`` are not part of
  ``make signoff``; their figures are from build B4 and run A1, on the same
  layout.
* CI runs separately (``.ci/run``).
