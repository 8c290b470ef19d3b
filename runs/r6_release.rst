R6: release 1.2.1 from a clean checkout
=======================================

Release 1.2.1 rests on this run. Commit ``46d6e45`` was cloned into a new
folder, given an empty ``build/`` link (to a new folder outside the checkout)
and an empty ``HOME``, and built, revised, signed off and checked with one
command:

.. code-block:: sh

   make signoff SIGNOFF_ARGS=--release

No other run was on the machine. The command ran under ``/usr/bin/time -v``,
and a sampler wrote the memory in use on the whole machine every 10 seconds.
Against the commit of the record run S5 (``383c461``), the commit adds the
power workload of each configuration (``83ad5cb``), S5's record and its
figures in ``runs/signoff.csv``, the reset-pin timing target and the README;
no file that synthesis, the layout flow or the revision stage reads changed.

Verdict, the last line of ``build/signoff-revision.log``::

  SIGNOFF PASS skiffwake_eco: 31 passed; not applicable: rebuilt, levels, faults

The run built release 1.2 from the RTL, and its final database had R5's sum,
so the revision stage went on::

  revision: release 1.2's database matches the release run

The edit, the seven changed nets and the route were those of S5, line for
line, and the revised DEF and database have S5's sums. The GDS equals S5's,
and so the one that D5 checked, in every record but the creation dates that
its library and its 145 cells carry (291 date records of 18,445,902, compared
record by record)::

  build/revision/synth.v    6670ca0818739f294462527d3a1401e280e7bffee6eecb630fa6d1a91276b053
  build/revision/final.def  1cac49a54a74bcc596b53e9ecb2e9205744e033250d116bfa57975f3ca5bccd5
  build/revision/final.odb  002681ca24a434be3394df613b097a4c52d79e1f1445b372c9cec0fd5e3a4fb8
  build/revision/final.gds  2736dcfc171228c46db5b5032957e91f7613dd8357e9e2e0c2411eb37fe1ff60

``lock`` compared the locked limits, among them the revision's
``signoff/skiffwake_eco.limits.toml`` (3 of 3 items), ``record`` held every
figure within ``runs/signoff.csv`` as S5 recorded it (24 of 24), ``frozen``
kept the base layers, ports, pins, pin order and outline of release 1.2
(0 changes each), and ``goals`` passed all ten: cells added, removed, resized
and moved 0, rerouted nets 7 against at most 7, power 59.715 mW against at
most 62, and the sample rate, die and core of the specification. Every
figure of the report equals S5's except ``rtl_simulation_s``, 39.8 s here
against 36.0 s in S5, within the 40 s that sign-off allows.

What the command ran
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Step
     - Wall time
     - Result
   * - Release 1.2 from synthesis to the routed database and the GDS
     - 13 min
     - database with R5's sum, so the revision went on
   * - Revision stage (edit, route, splice, GDS, pictures) and the synthesis
       of the patched RTL
     - 10 min
     - as S5: seven changed nets, 0 router violations
   * - Compare checks, own checks, long runs (``make revision-compare
       revision-checks revision-bench-long``)
     - 16 min
     - passed: 7 nets differ, all listed; every base layer equal; spare
       check with the taken spare, scan shift through all eight chains,
       four-state and MBIST on the revised netlist, clock edges and shift IR
       drop; the three long runs on the patched RTL, and the mutant run
       failed as it must
   * - Sign-off, ``-j 8 --release``
     - 60 min
     - SIGNOFF PASS, as above; IR drop of the pileup workload at its own
       power 0.590 / 0.684% (VDD / VSS)
   * - Reset-pin timing (``make revision-reset-timing``)
     - 4 min
     - passed: recovery at least +1.543 ns, removal at least +2.227 ns
   * - Views and models against flat timing
     - 6 min
     - 13 of 13 read-backs passed; PASS at all three corners, largest model excess +0.001, +0.001 and +0.000 ns, largest shortfall -0.205 ns (``ro_frame`` hold, slow)
   * - Timing with the fill (``make fill-timing``)
     - 11 min
     - PASSED, the tables of S5 line for line; the no-fill case equals this run's report to 0.0 ps; with grounded fill the least setup slack is +0.462 ns (``func``, slow) and the least hold slack +0.100 ns (fast); insertion 2.353 / 0.990 ns and skew 0.186 / 0.092 ns (slow / fast)

Total wall time 1 h 59 min 48 s, 23 minutes more than R5, for the
revision stage, its compare checks and the reset-pin timing, less the build
of release 1.1 that release 1.2's frozen check needed. The process tree used 30,417 s of user time and
peaked at 20.3 GiB in use on the machine; the largest single process held
10.6 GiB.

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (R5)
     - Release 1.2.1 (R6)
   * - Verdict
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
   * - Cells added, removed, resized, moved; rerouted nets
     - n/a (against release 1.1)
     - 0, 0, 0, 0; 7 (goal 7)
   * - Setup, ``func`` slow; hold, fast
     - +0.605, +0.102 ns
     - +0.605, +0.102 ns
   * - Readout output setup, slow
     - +1.633 ns
     - +1.620 ns
   * - Clock insertion / skew, slow, with fill
     - 2.344 / 0.177 ns
     - 2.353 / 0.186 ns
   * - Workload power
     - 59.713 mW
     - 59.715 mW
   * - IR drop, pileup workload at its own power, VDD / VSS
     - 0.590 / 0.684%
     - 0.590 / 0.684%
   * - Mutants, control mutants
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Lines, branches
     - 99.15, 97.42%
     - 99.15, 97.42%
   * - Main bench
     - 36.2 s
     - 39.8 s, ten runs
   * - Wall time
     - 1 h 37 min
     - 1 h 59 min 48 s

What was not run
----------------

The extra-rules DRC is not part of ``make signoff`` at this size; D5 ran it
on the same layout. ``make ir-results`` and ``make check-antenna-strict``
ran in S5 on the same layout, not in this run.

The shift IR drop that ``make checks`` printed in this run was not kept, so
no record gives a shift figure for the revised layout. The 0.590 / 0.684%
above are the pileup workload's drop at its own power, sign-off's ``ir``
items as in S5. The README gives release 1.2's shift figure from R5 (1.113%
VDD and 1.216% VSS at 1.25 times 51.046 mW).
