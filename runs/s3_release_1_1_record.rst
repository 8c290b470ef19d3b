S3: record run of the release 1.1 layout
========================================

The layout of release 1.1 carries the link alignment of review finding B-1
and 117 groups of spare cells (L-10). This run signed it off in full with
``--record`` and renewed ``runs/signoff.csv``. It ran in the working checkout
at commit ``a89053f`` as

.. code-block:: sh

   make signoff SIGNOFF_ARGS=--record

which rebuilt nothing (the layout was current), ran the own checks and the
long runs, signed off with eight jobs, then wrote the views, compared the
timing models and timed the chip with its fill. For the first 20 minutes a
second sign-off of the same layout (``--only logic,layout,lvs,timing``) ran
beside it, and the strict antenna deck ran beside it throughout, so its times
are not those of a run alone.

Verdict, the last line of ``build/signoff-full.log``::

  SIGNOFF PASS skiffwake: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check is no longer idle. It compared the layout with release 1.0.1
built from its commit by ``make start`` (byte for byte the final DEF of run
R3) and passed: ports, pins, pin order and outline, 0 changes each. It also
reported 11,370 cells added, 9,625 removed and 61,119 moved, which is a new
placement, as a change of the base layers must be.

The views step failed once after the verdict. Its SPEF read-back counted every
driver without parasitics as a routed net, and the 1,795 spare outputs, which
are on no net, failed it (``1795 drivers of routed nets without parasitics,
such as spare_c00r00_a21oi0/Y``). The check now counts pins of spare cells on
no net apart (commit ``50e950a``), and ``make views views-compare`` and ``make
fill-timing`` were run by hand on the same build.

Against release 1.0.1
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 22 22

   * - Figure
     - R3 (release 1.0.1)
     - S3 (release 1.1)
   * - func setup, registers, slow / fast (ns)
     - +0.740 / +3.273
     - +0.911 / +3.342
   * - func setup, outputs, slow / fast (ns)
     - +1.408 / +1.383
     - +1.782 / +1.482
   * - func hold, slow / fast (ns)
     - +0.321 / +0.121
     - +0.335 / +0.115
   * - shift setup, registers / outputs, slow (ns)
     - +5.706 / +4.791
     - +4.984 / +4.026
   * - shift hold, fast (ns)
     - +0.124
     - +0.128
   * - cell area (um2)
     - 1,233,490
     - 1,262,008
   * - logic cells, buffers and ties aside
     - 54,856
     - 54,954, and 1,795 spare cells
   * - power, pileup workload (mW)
     - 88.1
     - 88.8
   * - IR drop, pileup, VDD / VSS
     - 0.85% / 0.98%
     - 0.84% / 0.98%
   * - IR drop, shift at 1.25 times, VDD / VSS
     - 1.15% / 1.28%
     - 1.27% / 1.26%
   * - hold buffers
     - 1.38%
     - 1.35%
   * - scan chains (flops)
     - 1242 to 1348
     - 1242 to 1354
   * - timing models, optimistic / pessimistic (ns)
     - 0.001 / 0.184
     - 0.001 / 0.204
   * - main bench (s)
     - 34.3
     - 40.9, with a second sign-off running

Cell area grew by 28,518 um2, of which the spare cells and their ties are
31,552 um2. The link fix added 26 flops, and the rest of the logic came out
slightly smaller in the new placement.

The shift slacks moved by more than noise, and both are new paths of the new
placement, not slower cells. The least output slack is now the end of chain 7
at ``a_din[7]`` of histogram unit 7, which stitching by location put last in
that chain, at the north edge of the SRAM block and far from the east
transmit pad ``nbr_e_tx[3]``. The least register slack in shift is ``rst_n``
through the datapath reset bypass into ``drop_count[12]`` of the west link,
whose drop count now also depends on the alignment hold-off. Shift runs at 20
ns, and both keep 4 ns.

The func setup slack rose by 0.17 ns on the same kind of path (filter
coefficient to product), and hold at the fast corner fell by 6 ps to a memory
enable; both are within the spread of a new placement. The timing models read
one output 20 ps more pessimistic than before, at ``ro_data[1]``.

Own checks
----------

* ``make checks`` passed: spare cells (117 groups, 2,339 cells with ties, both
  link groups at 26 flops and 124 gates against a fix of 13 and 61), scan
  shift through all eight chains with the spare flops on none, four-state
  check, MBIST on the netlist, group edges 12.642 ns (placement estimate),
  hold buffers 1.35%, shift IR drop 1.27% / 1.26% at 1.25 times.
* ``make bench-long`` passed ``saturation``, ``link_count`` and ``align``;
  ``make bench-long-mutant`` caught the wrong full scale.
* ``make views`` passed 13 of 13 read-backs after the fix above, and ``make
  views-compare`` passed at all three corners.
* ``make fill-timing`` passed. The no-fill case equals the sign-off report to
  0.0 ps. With grounded fill the least setup slack is +0.601 ns (func, slow)
  and +3.407 ns (shift, slow), and the least hold slack +0.113 ns (fast, fill
  on clock nets only) and +0.327 ns (slow). Fill adds 14.3% to all net
  capacitance and 23.2% to the clock nets. Insertion is 2.200 / 0.911 ns
  without fill and 2.361 / 0.963 ns with it (slow / fast), skew 0.178 / 0.075
  and 0.189 / 0.070 ns, and the closest shift group edges 12.865 / 13.530 and
  12.841 / 13.519 ns.
* ``make ir-results``: pileup 0.84% / 0.98% at its own power and 1.05% / 1.23%
  at 1.25 times (VDD / VSS), shift 1.27% / 1.26% at 1.25 times.
* ``make check-antenna-strict`` on the final GDS: 0 markers.

What did not run
----------------

``make drc-extra`` did not run on this layout. It needs about two hours with
the machine to itself, which did not fit beside this run and the release
run. Sign-off's DRC ran the kit's main rules and density, 591 rules, clean.
