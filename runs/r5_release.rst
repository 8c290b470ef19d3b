R5: release 1.2 from a clean checkout
=====================================

Release 1.2 rests on this run. Commit ``8d6d0f8`` was cloned into a new
folder, given an empty ``build/`` link (to a new folder outside the checkout)
and an empty ``HOME``, and built, signed off and checked with one command:

.. code-block:: sh

   make signoff SIGNOFF_ARGS=--release

No other run was on the machine. The command ran under ``/usr/bin/time -v``,
and a sampler wrote the memory in use on the whole machine every 30 seconds.
Against the commit of the record run S4 (``81807cc``), the commit adds S4's
record and its figures in ``runs/signoff.csv``, the integration notes, one
sentence of the specification and a fix of the scan group check (``a3dbd41``,
which finds the clock pad beside its bond pad and counts gated flops through
the tree); no file that synthesis or the layout flow reads changed.

Verdict, the last line of ``build/signoff-full.log``::

  SIGNOFF PASS skiffwake: 31 passed; not applicable: rebuilt, levels, faults

``lock`` compared the locked limits (3 of 3 items), ``record`` held every
figure within ``runs/signoff.csv`` as recorded in run S4 (24 of 24), and
``frozen`` kept the ports, pins, pin order and outline of release 1.1, which
the run built from commit ``6954c21`` first (``make start``; its final
database has the SHA-256 sum ``2353c6ac...cd1d3e`` that R4 and D3 list). The
goal ``power_mw`` passed at 59.713 mW against at most 62. Every figure of the
report that S4's record names equals S4's (the timing of every mode and
corner, power by kind, cells, area, wire length, vias, IR, the frozen
counts), except ``rtl_simulation_s``, 36.2 s here against 32.0 s in S4; the
spare-group picture of the final stage equals S4's byte for byte. The layout
is therefore S4's, and the power tables and surviving-mutant answers of
S4's record stand for this release. The sums of this run's layout, as its
sign-off report lists them::

  build/skiffwake/synth.v    915d1d3ae260d0ad40aec5b60752f41b50340eafdb6706ff3aba2272defcfb56
  build/skiffwake/final.gds  a53f74a8a786cff5fa375d5ba53774746bfe33adc9a13837bdef0ce10caaf033
  build/skiffwake/final.odb  dcbef3329c14c437007ec7f6614b196b8134c05cd4539f2c7ab31f407f5da116

What the command ran
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Step
     - Wall time
     - Result
   * - Synthesis to the routed database, the GDS with seal ring and fill, and
       the pictures
     - 11 min
     - equal to S4, as above: 1,750 inferred functional gates, 1,818 after
       the tree stage, router violations 0
   * - Release 1.1 from its commit (``make start``)
     - 10 min
     - the start layout of the frozen check
   * - Own checks (``make checks``)
     - 6 min
     - passed: spare cells (119 groups: 109 grid, 2 link, 8 unit; 1,821
       cells and 552 ties, 2.58% of the logic cell area), the scan group
       trace, scan shift through all eight chains (1260, 1261, 1349, 1349,
       1354, 1354, 1242 and 1243 flops, the 286 spare flops on none), the
       four-state check (2,984 cycles, no output unknown), MBIST on the
       netlist (``MBIST_FAIL`` 0x00 clean, 0x24 with 0x24 injected), group
       edges 12.624 ns slow and 13.275 ns fast and insertion 2.737 / 1.551 ns
       with skew 0.324 / 0.347 ns from placement estimates, hold buffers
       1.52%, shift IR drop 1.113% VDD and 1.216% VSS at 1.25 times 51.046 mW
   * - Long bench (``make bench-long``, ``make bench-long-mutant``)
     - 1 min
     - passed: ``saturation``, ``link_count`` and ``align``; the mutated copy
       failed as it must
   * - Sign-off, ``-j 8 --release``
     - 51 min
     - SIGNOFF PASS, as above
   * - Views (``make views``) and models against flat timing (``make
       views-compare``)
     - 5 min
     - 13 of 13 read-backs passed; PASS at all three corners, largest model
       excess +0.001, +0.001 and +0.000 ns, largest shortfall -0.205 ns
       (``ro_frame`` hold, slow)
   * - Timing with the fill (``make fill-timing``)
     - 14 min
     - PASSED, the figures of run S4 line for line; the no-fill case equals
       this run's report to 0.0 ps. With grounded fill the least setup slack
       is +0.462 ns (``func``, slow) and +4.549 ns (``shift``, slow, fill on
       data nets), the least hold slack +0.100 ns (fast, fill on clock nets)
       and +0.282 ns (slow); insertion 2.344 / 0.990 ns, skew 0.177 / 0.092
       ns and the closest group edges 12.724 / 13.482 ns (slow / fast)

Total wall time 1 h 37 min 4 s. The process tree used 28,204 s of user and
1,131 s of system time, 5.0 cores on average. Memory in use on the machine
peaked at 21.5 GiB (57 minutes in, during sign-off); the largest single
process held 11.1 GiB. The run took 5 minutes less than R4, about as much as
building release 1.1 for the frozen check took less than building release
1.0.1 did there.

Items of note
-------------

* Power, pileup workload at the typical corner: 59.713 mW, of which 10.782
  mW in the pad cells; sequential 23.421, clock 19.518 (tree and gates),
  combinational 5.766, SRAMs 0.225 mW. Release 1.1 took 88.85 mW (R4).
* Timing: ``func`` setup +0.605 ns (slow) and +1.447 ns (fast), hold +0.287
  ns (slow) and +0.102 ns (fast); ``shift`` and ``capture`` setup +4.881 ns
  (slow), hold +0.123 ns (fast).
* Mutants, main bench alone: 27 of 30 (90.0%) and 19 of 20 control mutants
  (95%). The survivors are 5, 6 and 26 of all mutants and 92 of the control
  ones, as in S4, each answered there.
* Coverage, main bench alone: 99.15% of lines and 97.42% of branches.
* Bench: 14 of 14 items, the nine runs taking 36.2 s of the 40 s.
* RTL comparison: 264 of 33,595 compare points rest on random runs (340 of
  33,562 in release 1.1); 10,116 of 10,380 registers' next states proved.
* Equivalence with the synthesized netlist: 10,418 of 10,418 next states,
  10,414 clocks and resets proved.
* DRC: 591 rules and density, 0 markers; the 949 Pad.fR markers inside the
  kit's bond pad and I/O cells noted and not counted, as in every run. LVS:
  24 of 24 items, 201,024 instances and 71,849 nets compared.
* Excepted endpoints 2,222, as in S4.

The notes of the sign-off report are those of S4, listed with what stands for
each in ``r2_release.rst`` and in S4's record.

What did not run
----------------

* The kit's extra DRC rules, which the release bars leave out at this size:
  ``make drc-extra`` ran afterwards on this run's layout as run D4.
* ``rebuilt``, ``levels`` and ``faults`` are not applicable, as in R4.
* ``make ir-results`` and ``make check-antenna-strict`` are not part of
  ``make signoff``. ``make ir-results`` ran after it on this run's build, alone
  (4 min 26 s): pileup 0.590% VDD and 0.684% VSS at its own power, 0.737% and
  0.855% at 1.25 times its 48.931 mW, and shift 1.113% and 1.216% at 1.25
  times 51.047 mW, S4's figures; its maps are those in the integration
  notes. The strict antenna deck's figure is from S4,
  on the same layout.
* CI runs separately (``.ci/run``).
