Runs
====

Each row is a run of the flow that decided something. WNS and TNS are the
``func`` setup slack of ``clk_core`` at the slow corner, in ns. Before the
clock tree they are taken with ideal clocks, and the forwarded ``ro_clk``
outputs are left out of WNS because an ideal generated clock on a port has no
latency (see P2). Hold is the worst hold slack where a run measured it.
Overflow is the global router's, DRC the router's violation count, and area
the standard-cell area without pads and SRAMs. From B3 on, WNS and hold are
sign-off's figures, since the flow times the ADC inputs with an estimated pad
load.

.. list-table::
   :header-rows: 1
   :widths: 6 12 14 8 8 8 8 6 12 28

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - P1
     - ``a76c343``
     - detailed placement
     - -0.664
     - n/a
     - not run
     - not run
     - not run
     - 1,007,144
     - ``p1_first_placement.rst``
   * - P2
     - ``3de4597``
     - detailed placement
     - +0.186
     - 0
     - not run
     - not run
     - not run
     - 947,561
     - ``p2_pipelined_cluster.rst``
   * - B1
     - ``fab8a6c``
     - ECO on the routed database
     - -4.867
     - -26.61
     - +0.105
     - 2 tracks
     - 0
     - 1,176,876
     - ``b1_first_backend.rst``
   * - B2
     - ``f473a7e``
     - GDS, full sign-off
     - +0.567
     - 0
     - +0.092
     - 0
     - 0
     - 1,200,046
     - ``b2_closed_timing.rst``
   * - S1
     - ``f473a7e``
     - full sign-off
     - +0.567
     - 0
     - +0.092
     - 0
     - 0
     - 1,200,046
     - ``s1_first_signoff.rst``
   * - B3
     - ``2ae43c4``
     - GDS streamed, sign-off timing and RTL comparison
     - +0.261
     - 0
     - +0.107
     - 0
     - 0
     - not measured
     - ``b3_seam_and_outline.rst``
   * - B4
     - ``3266397``
     - GDS with seal ring and fill
     - +0.740
     - 0
     - +0.121
     - 0
     - 0
     - 1,233,490
     - ``b4_read_registers.rst``
   * - A1
     - ``3266397``
     - strict antenna deck on the B4 layout
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 markers
     - n/a
     - ``a1_strict_antenna.rst``
   * - S2
     - ``97d2b67``
     - full sign-off of B4, recorded
     - +0.740
     - 0
     - +0.121
     - 0
     - 0
     - 1,233,490
     - ``s2_second_signoff.rst``
   * - R1, C1
     - ``0341827``
     - release run and clean rebuild, ended by lack of memory before a verdict
     - +0.740
     - 0
     - +0.121
     - 0
     - 0
     - 1,233,490
     - ``r1_release_and_rebuild.rst``
   * - D1
     - ``0341827``
     - DRC with the extra rules on the B4 layout, not finished
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 in six of eight groups
     - n/a
     - ``d1_extra_rules.rst``
   * - R2
     - ``b28e0c9``
     - release run, ``make signoff SIGNOFF_ARGS=--release`` from a clean
       checkout, run alone: SIGNOFF PASS
     - +0.740
     - 0
     - +0.121
     - 0
     - 0
     - 1,233,490
     - ``r2_release.rst``
   * - D2
     - ``b28e0c9``
     - DRC with the extra rules on the release layout, run alone: drc passed,
       863 rules and density, 0 markers
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - ``d2_extra_rules.rst``
   * - V1
     - ``b28e0c9``
     - timing models against flat timing on the R2 views: ``rst_n`` setup
       0.5 to 1.3 ns optimistic in the model, two SPI hold slacks 12 ps
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``v1_views_compare.rst``
   * - F1
     - ``d113b88``
     - timing with the metal fill on the release layout (``make
       fill-timing``): passed, least setup +0.521, least hold +0.115 with fill
     - +0.521
     - n/a
     - +0.115
     - n/a
     - n/a
     - n/a
     - ``f1_fill_timing.rst``
   * - V2
     - ``f1c4d30``
     - timing models against flat timing on the release layout, models
       rewritten: passed at three corners, no port over 1 ps optimistic
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``v2_views_compare.rst``
   * - M1
     - ``1984275``
     - bench, coverage and mutants with the new tests: 27 of 30 and 19 of 20
       by the main bench, mutant 26 by the long run, 6, 7 and 102 argued
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``m1_surviving_mutants.rst``
   * - R3
     - ``18be33f``
     - release 1.0.1, ``make signoff SIGNOFF_ARGS=--release`` from a clean
       checkout, run alone: SIGNOFF PASS, views compared, fill timing passed;
       layout equal to R2
     - +0.740
     - 0
     - +0.121
     - 0
     - 0
     - 1,233,490
     - ``r3_release.rst``
   * - M2
     - ``d9fae8e``
     - release 1.1 link alignment: the ``align`` case fails on release
       1.0.1's RTL and passes on the new RTL; bench 37.1 s, 27 of 30 and 19 of
       20 by the main bench, the survivors of M1
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``m2_link_alignment.rst``
   * - S3
     - ``a89053f``
     - release 1.1 layout (link alignment, spare cells), ``make signoff
       SIGNOFF_ARGS=--record``: SIGNOFF PASS with frozen against release
       1.0.1, views after a fix of their read-back, fill timing passed
     - +0.911
     - 0
     - +0.115
     - 0
     - 0
     - 1,262,008
     - ``s3_release_1_1_record.rst``
   * - R4
     - ``6954c21``
     - release 1.1, ``make signoff SIGNOFF_ARGS=--release`` from a clean
       checkout, run alone: SIGNOFF PASS with frozen and record, views
       compared, fill timing passed; layout equal to S3
     - +0.911
     - 0
     - +0.115
     - 0
     - 0
     - 1,262,008
     - ``r4_release.rst``
   * - W1
     - ``6954c21``
     - power of release 1.1 by class, unit and register bank from the R4
       sign-off folder (``scripts/power_breakdown.py``): 88.85 mW, flops
       50.64, clock tree 19.81, pads 10.78; 43 to 46 mW estimated after
       gating 9,518 flops
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``w1_power_release_1_1.rst``
   * - D3
     - ``6954c21``
     - DRC with the extra rules on the release 1.1 layout (R4's GDS), no other
       sign-off, DRC, CI or layout run beside it: drc passed, 863 rules and
       density, 0 markers
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - ``d3_extra_rules_release_1_1.rst``
   * - S4
     - ``81807cc``
     - release 1.2 layout (functional clock gates), ``make signoff
       SIGNOFF_ARGS=--record``: SIGNOFF PASS with frozen against release
       1.1, power 59.7 mW, views, views-compare and fill timing passed
     - +0.605
     - 0
     - +0.102
     - 0
     - 0
     - 1,285,805
     - ``s4_release_1_2_record.rst``
   * - R5
     - ``8d6d0f8``
     - release 1.2, ``make signoff SIGNOFF_ARGS=--release`` from a clean
       checkout, run alone: SIGNOFF PASS with frozen against release 1.1 and
       record, power 59.7 mW, views compared, fill timing passed; figures
       equal to S4
     - +0.605
     - 0
     - +0.102
     - 0
     - 0
     - 1,285,805
     - ``r5_release.rst``
   * - D4
     - ``8d6d0f8``
     - DRC with the extra rules on the release 1.2 layout (R5's GDS), alone
       on the machine: drc passed, 863 rules and density, 0 markers
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - ``d4_extra_rules_release_1_2.rst``
   * - X1
     - ``8d6d0f8``
     - exceptions of release 1.2 (R5's layout) and release 1.1 listed with
       reason and endpoint kinds (``scripts/exception_table.py``): 25
       exceptions, 2,222 and 2,186 endpoints as sign-off counts; the 36 added
       are 32 scan data pins at chain domain edges and 4 antenna diode pins on
       ``rst_n``; 12 exceptions wider than their reason, open
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``x1_exception_accounting.rst``
   * - S5
     - ``383c461``
     - release 1.2.1, the metal-only revision of release 1.2, ``make signoff
       SIGNOFF_ARGS=--record``: 7 nets rerouted through a spare buffer,
       every other net and every base layer unchanged; 27 checks passed,
       ``power``, ``ir`` and ``goals`` failed on the workload's name and then
       passed alone at ``83ad5cb`` (59.715 mW)
     - +0.605
     - 0
     - +0.102
     - 0
     - 0
     - 1,285,805
     - ``s5_release_1_2_1_record.rst``
   * - D5
     - ``383c461``
     - DRC with the kit's extra rules on the release 1.2.1 layout (``make
       revision-drc-extra``), beside S5: 863 rules and density, 0 markers
       (949 Pad.fR inside the pad cells noted), 2 h 27 min
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - ``d5_extra_rules_release_1_2_1.rst``
   * - R6
     - ``46d6e45``
     - release 1.2.1, ``make signoff SIGNOFF_ARGS=--release`` from a clean
       checkout, run alone: release 1.2 rebuilt to R5's sum, revised, SIGNOFF
       PASS with frozen against release 1.2 (base layers kept) and record,
       7 nets rerouted, power 59.7 mW, views compared, fill timing passed;
       figures equal to S5 but the bench's 39.8 s
     - +0.605
     - 0
     - +0.102
     - 0
     - 0
     - 1,285,805
     - ``r6_release.rst``
   * - L1
     - ``ffb186f``
     - release 1.3, first layout of the changed cluster unit, GDS; sign-off
       slack passed, electrical failed on 17 slew pins of the ``test_mode``
       buffer chain
     - n/a
     - 0
     - n/a
     - not read
     - 0
     - n/a
     - ``l1_release_1_3_layouts.rst``
   * - L2
     - ``b1502c9``
     - GDS; slack, electrical and clocks passed; the record run's spare check
       then failed, east link 109.5 um from its group
     - +0.480
     - 0
     - +0.099
     - not read
     - 0
     - n/a
     - ``l1_release_1_3_layouts.rst``
   * - L3, S6
     - ``a9aa8f8``
     - release 1.3, ``make signoff SIGNOFF_ARGS=--record``: SIGNOFF PASS with
       frozen against release 1.2, power 61.3 mW, mutants 26 of 30, views
       compared, fill timing passed
     - +0.629
     - 0
     - +0.109
     - 0
     - 0
     - 1,311,588
     - ``s6_release_1_3_record.rst``
   * - D6
     - ``a9aa8f8``
     - DRC with the kit's extra rules on the release 1.3 layout (``make
       drc-extra``), beside S6 and R7: 863 rules and density, 0 markers
       (949 Pad.fR inside the pad cells noted), 59 min
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - ``d6_extra_rules_release_1_3.rst``
   * - R7
     - ``50c3916``
     - release 1.3, ``make signoff SIGNOFF_ARGS=--release`` from a clean
       checkout, beside D6: SIGNOFF PASS with frozen against release 1.2 and
       record, power 61.3 mW, views compared, fill timing passed; figures
       equal to S6 but the bench's 30.7 s
     - +0.629
     - 0
     - +0.109
     - 0
     - 0
     - 1,311,588
     - ``r7_release.rst``
   * - L4 to L14
     - ``371dc29`` to ``ed7941b``
     - release 1.4, layouts of the changed cluster unit: landing paths, power
       over 62 mW until the lane FIFO words were gated (L7: 61.5 mW), links
       around an SRAM in L8 and L9, the routed ECO's long-net repeaters
     - +0.188 to +0.636
     - 0
     - +0.102 to +0.122
     - n/a
     - 0
     - n/a
     - ``l4_release_1_4_layouts.rst``
   * - S7, D7
     - ``4b468b3``
     - ``make signoff SIGNOFF_ARGS=--record`` on L7: SIGNOFF PASS, 30 checks,
       then fill timing failed at -0.158 ns on the ``VIEW`` bits into the SPI
       read mux; D7 beside it, 0 markers
     - +0.300
     - 0
     - +0.120
     - 0
     - 0
     - 1,395,900
     - ``s7_release_1_4_first_record.rst``
   * - S8
     - ``ed7941b``
     - ``make signoff SIGNOFF_ARGS=--record`` on L14: SIGNOFF FAIL on one
       repeater at 307.2 fF, 300 allowed; views and fill timing not run
     - +0.218
     - 0
     - +0.105
     - 0
     - 0
     - 1,414,553
     - ``s8_release_1_4_record.rst``
   * - L15 to L17, S9
     - ``8f6626b``, ``f80e74c``
     - release 1.4, the routed ECO checked against sign-off's extraction at
       every corner: L15 one memory pin over its slew limit, L16 fill timing
       at -0.007 ns, L17 passed (S9: ``signoff run --record --only`` with
       nine checks, fill timing +0.487 ns)
     - +0.719
     - 0
     - +0.107
     - 0
     - 0
     - 1,415,025
     - ``l15_release_1_4_eco_limits.rst``
   * - R8, D8
     - ``f80e74c``
     - release 1.4, ``make signoff SIGNOFF_ARGS=--release`` from a clean
       checkout: SIGNOFF PASS with frozen against release 1.2 and record,
       power 61.7 mW, views compared, fill timing passed (+0.487 ns); D8
       beside it, 0 markers, and the strict antenna deck, 0 markers, on its
       GDS
     - +0.719
     - 0
     - +0.107
     - 0
     - 0
     - 1,415,025
     - ``r8_release.rst``
   * - L18, L19, S10
     - ``e5a6d91``, ``0885aa0``
     - release 1.4.1: L18, the core ring 5 um apart and antenna diodes
       beside the inputs of top-metal and memory nets, with the antenna
       measure in the ECO's limit rounds (on release 1.4's layout the own
       TM2.bR check found 2 markers and the summed antenna measure 58 gates
       above 220; on L18 none), drew 62.431 mW; L19, with sink clusters of
       at most 100 um, 60.904 mW (S10: ``signoff run --record --only`` with
       nine checks)
     - +0.647
     - 0
     - +0.111
     - 0
     - 0
     - 1,435,136
     - ``l18_release_1_4_1.rst``
   * - R9, D9
     - ``e2d816a``
     - release 1.4.1, ``make signoff SIGNOFF_ARGS=--release`` from a clean
       checkout: SIGNOFF PASS with frozen against release 1.2 and record,
       power 60.9 mW, views compared, fill timing passed (+0.401 ns), the
       strict antenna deck 0 markers; D9 beside it, 0 markers
     - +0.647
     - 0
     - +0.111
     - 0
     - 0
     - 1,435,136
     - ``r9_release.rst``
   * - M3
     - ``6e109b0``, ``7a0b6f5``
     - scan capture: ``scan_capture`` (16 capture cycles between shifts in
       mid-traffic, ``rst_n`` high) fails on release 1.4.1's RTL with 11
       RTL checks at capture edges and passes once every check holds off in
       test mode; bench, mutants and coverage as in R9; synthesis writes
       R9's netlist byte for byte
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``m3_scan_capture.rst``
   * - R10, D10
     - ``7a0b6f5``
     - release 1.4.1 with the RTL checks held off in test mode, ``make
       signoff SIGNOFF_ARGS=--release`` from a clean checkout: SIGNOFF PASS,
       the netlist, DEF and database of R9, figures as R9; D10 beside it,
       0 markers
     - +0.647
     - 0
     - +0.111
     - 0
     - 0
     - 1,435,136
     - ``r10_release.rst``
