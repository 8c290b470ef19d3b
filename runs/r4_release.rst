R4: release 1.1 from a clean checkout
=====================================

Release 1.1 rests on this run. Commit ``6954c21`` was cloned into a new
folder beside the specification's lock, given an empty ``build/`` link (to a
new folder outside the checkout) and an empty ``HOME``, and built, signed off
and checked with one command:

.. code-block:: sh

   make signoff SIGNOFF_ARGS=--release

No other run was on the machine. The command ran under ``/usr/bin/time -v``,
and a sampler wrote the memory in use on the whole machine every 5 seconds.

Verdict, the last line of ``build/signoff-full.log``::

  SIGNOFF PASS skiffwake: 31 passed; not applicable: rebuilt, levels, faults

``lock`` compared the locked limits (2 of 2 items), ``record`` held every
figure within ``runs/signoff.csv`` as recorded in run S3 (24 of 24), and
``frozen`` kept the ports, pins, pin order and outline of release 1.0.1,
which the run built from commit ``18be33f`` first (``make start``). The
layout is S3's: the synthesized netlist and the final DEF are equal byte for
byte, and every figure of the report equals S3's except ``rtl_simulation_s``,
39.89 s here against 40.93 s in S3, where a second sign-off ran beside it.
The timing, power, IR, DRC, LVS and goal items of S3's record therefore stand
for this release unchanged.

What the command ran
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Step
     - Wall time
     - Result
   * - Synthesis to the routed database, and the GDS with seal ring and fill
     - 9 min
     - equal to S3, as above
   * - Release 1.0.1 from its commit (``make start``)
     - 12 min
     - the start layout of the frozen check
   * - Own checks (``make checks``)
     - 5 min
     - passed, with S3's figures: spare cells, scan shift through all eight
       chains (1242 to 1354 flops, spare flops on none), four-state check,
       MBIST on the netlist, group edges, insertion and skew from placement
       estimates, hold buffers 1.35%, shift IR drop 1.27% / 1.26%
   * - Long bench (``make bench-long``, ``make bench-long-mutant``)
     - 1 min
     - passed: ``saturation``, ``link_count`` and ``align``; the mutated copy
       failed as it must
   * - Sign-off, ``-j 8 --release``
     - 51 min
     - SIGNOFF PASS, as above
   * - Views (``make views``) and models against flat timing (``make
       views-compare``)
     - 6 min
     - 13 of 13 read-backs passed; PASS at all three corners, largest model excess +0.001, +0.001 and +0.000 ns, largest shortfall -0.204 ns (``ro_data[1]`` hold, slow)
   * - Timing with the fill (``make fill-timing``)
     - 15 min
     - PASSED, the figures of run S3 line for line; the no-fill case equals this run's report to 0.0 ps

Total wall time 1 h 41 min 48 s. The process tree used 25,842 s of user
time, 4.42 cores on average. Memory in use on the machine peaked at 20.0 GiB
(61 minutes in, during sign-off); the largest single process held 10.7 GiB.
The run took 27 minutes longer than R3, of which 12 went to building the
start layout and about 10 to the LVS and DRC of the new layout.

Items of note
-------------

* Mutants, main bench alone: 27 of 30 (90.0%) and 19 of 20 control mutants
  (95%). The survivors are 6, 7 and 26 of all mutants and 104 of the control
  ones, as in run M2.
* Coverage, main bench alone: 99.1% of lines and 97.3% of branches.
* Bench: 14 of 14 items, the nine runs taking 39.89 s of the 40 s.
* RTL comparison: 340 of 33,562 compare points rest on random runs.

The notes of the sign-off report are those of R3, listed with what stands for
each in ``r2_release.rst``, and the mutant note names control survivor 104,
which is M1's 102 in this draw.

What did not run
----------------

* The kit's extra DRC rules (``make drc-extra``), which the release bars leave
  out at this size and which did not run on this layout at all (see S3).
* ``rebuilt``, ``levels`` and ``faults`` are not applicable, as in R3.
* ``make ir-results`` and ``make check-antenna-strict`` are not part of
  ``make signoff``; their figures are from S3, on the same layout.
* CI runs separately (``.ci/run``).
