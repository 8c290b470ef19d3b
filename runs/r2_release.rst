R2: release run from a clean checkout
=====================================

Release 1.0 rests on this run. Commit ``b28e0c9`` was cloned into a new
folder beside the specification's lock, given an empty ``build/`` link (to a
new folder outside the checkout) and an empty ``HOME``, and built and signed
off with one command:

.. code-block:: sh

   make signoff SIGNOFF_ARGS=--release

No other sign-off, DRC, CI or layout run was on the machine while it ran. The
command ran under ``/usr/bin/time -v``, and a sampler wrote the memory in use
on the whole machine every 5 seconds.

Verdict, the last line of ``build/signoff-full.log``::

  SIGNOFF PASS skiffwake: 30 passed; not applicable: frozen, rebuilt, levels, faults

The report records ``release: true`` and no check left out. ``lock`` compared
the locked limits (2 of 2 items), and ``record`` held every figure within the
record of ``runs/signoff.csv`` (24 of 24), so the rebuilt layout gave the
figures of run S2. Figures::

  bench_sustained_msps=400 bench_edge_delivered_west=668 bench_edge_dropped_west=219
  bench_edge_delivered_east=670 bench_edge_dropped_east=232 bench_overrun=0
  bench_cluster_drop=0 bench_cycles=26451 synth_cells=57173 die_area_um2=8.8209e+06
  core_area_um2=4.1601e+06 cell_area_um2=1.2335e+06 wire_length_um=3.6174e+06
  power_mw=88.139 period_ns=8.695 setup_slack_ns=0.73982 hold_slack_ns=0.12112
  timed_endpoints=1.2659e+05 exceptions=25 excepted_endpoints=2354
  max_delays_ns=18 multicycles=11

What the command ran
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Step
     - Wall time
     - Result
   * - Synthesis to the routed database
     - 5 min
     - the same synthesized netlist, placed DEF, final DEF and final netlist
       as the B4 build, byte for byte
   * - GDS with seal ring and fill
     - 5 min
     - the same records as the B4 GDS, the dates in the library and cell
       headers aside (``scripts/gds_compare.py``, 18,470,428 records; the
       script was seen to fail on a copy of the GDS with one byte changed)
   * - Own checks (``make checks``)
     - 5 min
     - passed: scan shift through all eight chains (1242 to 1348 flops; this
       record first gave 1260, the shorter chain of group 0), the four-state
       check (2,984 cycles, no unknown output), MBIST on the netlist
       (0x00 clean, 0x24 injected and found), group edges 12.726 ns apart at
       slow and 13.248 ns at fast, insertion 2.710 / 1.577 ns and skew 0.386 /
       0.410 ns (slow / fast), hold buffers 1.38% of cell area, shift IR drop
       at 1.25 times its power 1.154% VDD and 1.277% VSS
   * - Long bench (``make bench-long``)
     - under 1 min
     - passed (counter saturation)
   * - Sign-off, ``-j 8 --release``
     - 46 min
     - SIGNOFF PASS, as above
   * - Views (``make views``)
     - 1 min
     - 13 of 13 read-backs passed

Total wall time 1 h 02 min 32 s. The process tree used 18,001 s of user time,
4.9 cores on average. Memory in use on the machine peaked at 19.2 GB, 40
minutes in, while sign-off ran the gate-level simulation, the RTL comparison,
LVS and DRC side by side; the largest single process held 9.1 GB. Of the
machine's 47 GB, at least 28 GB stayed free throughout.

Items of the sign-off checks
----------------------------

* Timing, worst of each mode: ``func`` and ``mbist`` setup +0.740 ns at slow
  (register paths; outputs +1.408 ns), +3.273 ns at fast (outputs +1.383 ns);
  hold +0.321 ns slow, +0.121 ns fast. ``shift`` and ``capture`` setup
  +5.706 ns (registers) and +4.791 ns (outputs) at slow, hold +0.124 ns at
  fast.
* IR drop of the pileup workload at its own power: 0.845% VDD, 0.979% VSS
  (limit 1.6%).
* Power of the pileup workload at the typical corner: 88.139 mW, of which
  10.779 mW in the pad cells and 0.251 mW in the SRAMs.
* Mutants, main bench alone (release bars): 26 of 30 (86.7%, at least 85) and
  18 of 20 control mutants (90%, at least 70). The survivors are 6, 7, 25 and
  26 of all mutants and 92 and 102 of the control ones, as in runs S2 and R1.
* Coverage, main bench alone: 98.99% of lines (1276 of 1289) and 97.37% of
  branches (481 of 494).
* RTL comparison: 7 of 7 items; 345 of 33,398 compare points rest on 20,000
  random cycles, not a proof.
* DRC: the main rules (591 KLayout rules and density), 0 markers; 949
  markers inside the kit's bond pad and I/O cells where a bond pad meets its
  pad cell are noted and not counted. The kit's extra rules were not run, as
  a release of over 10,000 cells leaves them out; run D2 runs them.
* LVS: 24 of 24 items, 206,329 instances, 71,446 nets and 76 ports compared.
* Goals: die 8,820,900 um2, core 4,160,129 um2, 400 MS/s.

Notes of the sign-off report
----------------------------

The report passes each check with notes on what it left out or estimated.
Each is listed here with what stands for it in the project, or as open.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Check
     - Note
     - What stands for it
   * - structure, crossings
     - no Liberty for ``bondpad_70x70``, so its pins' directions and clocks
       are unknown
     - the bond pad is metal only and joins its pad cell; LVS compares it
   * - antenna
     - the inputs of ``bondpad_70x70`` and ``sg13g2_IOPadOut16mA`` are not
       checked, their LEF having no gate area
     - the strict antenna deck on the whole GDS (run A1, B4 GDS): 0 markers
   * - crossings
     - mode ``shift`` was not searched; inputs timed against a clock are taken
       as synchronous unless listed
     - shift is covered by the scan shift simulation and shift timing; the
       link inputs and ``view_sync`` are system-synchronous on ``clk_core`` by
       the specification
   * - crossings
     - ``rst_n`` entries of the ``other`` scheme are listed with a reason and
       not verified
     - the reasons in ``signoff/skiffwake.toml``; the stagger counter's reset
       matters only in test mode, where the scan shift simulation resets and
       runs it
   * - crossings
     - structure only: Gray coding, pulse widths and the data's stability are
       left to the bench
     - the bench runs, which pass; no formal check of the Gray sequence (open)
   * - equiv, rtl
     - compared only with ``scan_en`` = 0 and ``test_mode`` = 0
     - test mode: the scan shift simulation on the final netlist and the
       test-mode bench on the RTL
   * - rtl
     - 345 of 33,398 compare points rest on 20,000 random cycles
     - the flow's equivalence job proves them (open as a sign-off item)
   * - coverage
     - 6 points in constant functions or switched-off code are not counted
     - none needed
   * - electrical
     - 15 pad pins face the board: load held to their delay tables, slew not
       judged
     - the 10 pF board load of the specification, listed with its reason
   * - corners
     - the extraction rules are nominal; max and min RC are 1.12 and 0.88
       times their capacitance
     - none; the spread is sign-off's
   * - exceptions
     - paths through the arcs disabled at ``sdc/functional.tcl:116`` are not
       timed
     - the scan data pins of the chain heads, not sampled while ``scan_en`` is
       0; shift mode times them
   * - exceptions
     - the multicycle paths at ``sdc/functional.tcl:37``, ``38``, ``49``,
       ``50`` and ``62`` need the project's proof or assertion
     - the assertions in ``link_rx``, ``link_tx`` and the readout named beside
       each exception, which every bench run carries
   * - power
     - activity from a run without cell delays, so glitch power is left out
     - open
   * - routing
     - the router's checker skips some LEF58_ENCLOSURE rules and holds nets
       with a non-default rule to the LEF's spacing
     - DRC with the kit's deck, clean on the main rules (R2) and the extra
       rules (D2)
   * - ir
     - static, ideal supplies at the 4 pads of each rail; the pads' own
       current left out; IOVDD and IOVSS not analysed
     - open (README)
   * - mutants
     - survivors 6, 7, 25 and 26 of all mutants, 92 and 102 of the control
       ones
     - open (README)
   * - drc, lvs
     - the kit's macros and pads are black boxes, not checked inside
     - the kit's own cells
   * - drc
     - the extra rules were not run at a release of this size; 949 Pad.fR
       markers inside the kit's bond pad and I/O cells are not counted
     - run D2: the extra rules, 0 markers

What did not run
----------------

* The kit's extra DRC rules (run D2).
* ``frozen``, ``rebuilt``, ``levels`` and ``faults`` are not applicable: the
  configuration freezes nothing, lists no rebuilt view, has no hardened block
  and lists no fault.
* ``make ir-results`` (pileup workload at 1.25 times its power, and the maps)
  is not part of ``make signoff``; its figures are from build B4, whose layout
  this run rebuilt unchanged.
* ``make check-antenna-strict`` is not part of ``make signoff``; run A1
  checked the B4 GDS.
