S6: record run of release 1.3
=============================

Release 1.3 counts every amplitude of the cluster unit exactly once
(specification, Charge-sharing correction; review rows CS-1 to CS-6), and takes
the readout port of release 1.2.1 into ``rtl/``. It is a new layout, built from
``rtl/`` by the flow, with the frozen check against release 1.2 rebuilt from
its commit. This run took the layout L3 (``runs/l1_release_1_3_layouts.rst``)
in the working checkout at commit ``a9aa8f8`` and signed it off in full with
``--record``:

.. code-block:: sh

   make signoff SIGNOFF_ARGS=--record

A first start with ``--release --record`` ran the own checks and the long runs
(all passed) and then stopped, because sign-off refuses to write the record in
a release run::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The second start took 42 min 15 s, with the extra-rules DRC D6 and the strict
antenna deck on the same GDS beside it, and peaked at 11.1 GiB in its largest
process. The sign-off verdict::

   SIGNOFF PASS skiffwake: 30 passed; not applicable: rebuilt, levels, faults, record

``record`` was not applicable because this run wrote ``runs/signoff.csv``
(``50c3916``). ``frozen`` kept the ports, pins, pin order and outline of
release 1.2, whose database ``make start`` rebuilt from ``8d6d0f8`` with the
SHA-256 sum of R5 (``dcbef332...f5da116``). The goal ``power_mw`` passed at
61.31 mW against at most 62.

What the run gave
-----------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.2.1 (R6)
     - Release 1.3 (S6)
     - Limit
   * - Setup, func, slow
     - +0.605 ns
     - +0.629 ns
     - 0
   * - Hold, func, fast
     - +0.102 ns
     - +0.109 ns
     - 0
   * - Setup with the metal fill, func, slow
     - +0.462 ns
     - +0.368 ns
     - 0
   * - Hold with the metal fill, fast
     - +0.100 ns
     - +0.113 ns
     - 0
   * - Clock insertion / skew, slow, extracted (with fill)
     - 2.195 / 0.175 ns (2.353 / 0.186)
     - 2.278 / 0.264 ns (2.450 / 0.264)
     - 3.5 / 0.6 ns
   * - Closest shift group edges, slow (with fill)
     - 12.786 ns (12.724)
     - 12.799 ns (12.785)
     - 10 ns
   * - Workload power, typical, pads included
     - 59.715 mW
     - 61.315 mW
     - 62 mW
   * - Core cells and SRAMs
     - 48.9 mW
     - 50.5 mW
     - reported
   * - Shift power, core
     - 51.0 mW
     - 53.5 mW
     - reported
   * - IR drop, shift at 1.25 times, VDD / VSS
     - 1.113 / 1.216% (R5)
     - 0.993 / 1.053%
     - 2%
   * - IR drop, pileup workload at its own power, worst rail
     - 0.684%
     - 0.702%
     - 1.6%
   * - Logic cells (synthesis)
     - 53,069
     - 53,993
     - reported
   * - Cell area
     - 1.286 mm2
     - 1.312 mm2
     - reported
   * - Hold buffers
     - 1.52%
     - 1.37%
     - 8%
   * - Mutants, control mutants
     - 27 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 85%, 70%
   * - Lines, branches
     - 99.2%, 97.4%
     - 99.2%, 97.4%
     - 90%
   * - Main bench, simulation time
     - 39.8 s (ten runs)
     - 29.1 s (twelve runs)
     - 40 s

The workload's power rose by 1.6 mW, 1.1 mW of it in the clock tree (15.9 mW
of buffers and inverters against 14.8): every counted event now carries its
sum, row and view through the window's exit stages, where release 1.2.1 moved
only winners' (CS-6), and the tree has 4,681 buffers and inverters against
4,595.
``scripts/power_breakdown.py`` on this run gives flip-flops 23.6 mW, the clock
tree 15.9, clock gates and clock muxes 4.8, combinational cells 5.6, hold
buffers 0.3 and the SRAMs 0.2 mW; by unit the cluster unit's flops take 4.3 mW
(4.0 in release 1.2).

The fill takes 0.26 ns from the least functional setup slack (+0.629 to
+0.368 ns) against 0.14 ns in release 1.2.1, and it stays positive in every
mode and corner with fill on all nets, clock nets or data nets.

Own checks and runs
-------------------

* ``make checks`` passed: spare cells (119 groups, 2.55% of the logic cell
  area, every unit within 80.8 um of a group), the scan group trace (10,462
  of 10,462 scan flops reach exactly one group gate, 7,948 through a
  functional gate, 1,841 of 1,841 functional gates take ``scan_en``), scan
  shift through all eight chains (1266, 1267, 1355, 1356, 1360, 1361, 1248
  and 1249 flops, the 286 spare flops on none), the four-state check (2,984
  cycles, no output unknown), MBIST on the netlist (0x00 clean, 0x24 with
  0x24 injected), group edges 12.731 ns (slow, placement estimate),
  insertion 2.840 / 1.656 ns and skew 0.291 / 0.336 ns (placement
  estimates), hold buffers 1.37%, shift IR drop 0.993% VDD and 1.053% VSS at
  1.25 times 53.504 mW.
* ``make bench-long`` passed ``saturation``, ``link_count`` and ``align``,
  and ``make bench-long-mutant`` caught the wrong full scale.
* ``make views`` passed 13 of 13 read-backs; ``make views-compare`` passed at
  all three corners (largest model excess +0.001 ns, largest shortfall
  -0.216 ns, ``ro_data[3]`` hold at the slow corner).
* ``make fill-timing`` passed; the no-fill case equals the sign-off report to
  0.0 ps.
* ``make check-antenna-strict`` on the same GDS: 31 rules, 0 markers (18 min,
  beside this run). ``make ir-results`` ran on this run's layout after it.

Surviving mutants
-----------------

The draw caught 26 of 30 (86.7%) and 19 of 20 control mutants. Survivors 5, 6
and 26 and control mutant 92 are those of release 1.2, answered in S4 as
before: the RTL they mutate did not change. Mutant 2 of the first draw on this
RTL was caught after the ``cluster`` case gained its four-cycle pair
(``runs/l1_release_1_3_layouts.rst``).

* 30, bit 0 of the stagger counter inverted in ``test_ctrl``. The groups then
  pulse in the order 1, 0, 3, 2 within each four test cycles instead of 0, 1,
  2, 3. Each group still pulses once every four cycles and all groups pulse
  together in capture, and no chain crosses a group, so every chain shifts
  and captures the same bits. The order shows only in the timing of paths
  between groups in shift, which no bench sees and the shift constraints
  state by each group's pulse cycle. This is an argument, not a proof, and no
  check of this run catches the mutant.

What was not run
----------------

The kit's extra DRC rules are not part of this run (``[decks] extra_rules =
false``); D6 ran them beside it on the same GDS. The record check did not
compare, since this run wrote the record.
