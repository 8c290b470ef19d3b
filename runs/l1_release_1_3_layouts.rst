L1 to L3: the first layouts of release 1.3
==========================================

Release 1.3 changes where charge goes in the cluster unit (specification,
Charge-sharing correction; review rows CS-1 to CS-6). The change needs new
logic in every cluster column, more than the spare groups hold, so it is a new
layout from ``rtl/`` rather than a fix in metal. These runs took the changed
RTL to a layout that passes the sign-off groups that a layout change can move.
Each ran ``make final`` (synthesis to the GDS with seal ring and fill, about
5 minutes at four and eight threads) and then ``signoff run --only
slack,electrical,clocks`` on the result.

The bench before the change
---------------------------

The bench cases regenerated from the changed model were first played against
the RTL of commit ``ba9ab97``, which holds the cluster unit of release 1.2.1.
Eight of the twelve runs failed, each on a corrected-count word and nothing
else::

   fail run/test=chain: readout frame 0 word 52: expected 00000000, seen 0000000a
   fail run/test=chain_border: readout frame 0 word 34: expected 0000000a, seen 00000000
   fail run/test=workload: readout frame 0 word 35: expected 00030001, seen 00020001

``chain`` counts column 2 ten times one bin low (500 for 600), and
``chain_border`` counts nothing on this chip where the 100 must now be
counted. The same bench passed all twelve runs (17 items) on the changed RTL
(``ffb186f``).

Mutants
-------

The sign-off mutant draw on the changed RTL caught 25 of 30 (83.3%, the
release bar is 85%) and 19 of 20 control mutants. Besides the survivors of
release 1.2 (5, 6, 26 and control 92, answered in S4), mutants 2 and 30
survived. Mutant 2 inverts bit 3 of the amplitude that column 3's window
reports for its young group when the group's leader stands at index 3, four
cycles younger than the decided event. No case had a column-2 event beside a
column-3 event four cycles younger within 8 of it. The ``cluster`` case now
has such a pair in each row (600 and 596), and on the compiled mutant bench
mutant 2 fails the ``cluster`` run (frame 1 word 50 seen ``00010000`` for
``00000000``) while the unmutated run passes (``9100bd7``). Mutant 30 is
answered in the record run's record.

L1: the first layout (``ffb186f``)
----------------------------------

The flow's own timing after routing read +0.276 ns of setup at the slow
corner and +0.072 ns of hold at the fast corner, against +0.158 and +0.092 ns
for release 1.2 rebuilt from its commit. Sign-off passed ``slack`` (84 of 84)
and failed ``electrical`` on 17 pins at the slow corner in every mode::

   _044079_/A                              2.507400    3.165697   -0.658297 (VIOLATED)
   u_core.u_scan_mux_1.u_cell/S            2.507400    3.143500   -0.636100 (VIOLATED)
   _044065_/X                              2.507400    3.086619   -0.579218 (VIOLATED)
   u_core.g_memory[0].u_hist.u_sram.u_macro/B_MEN    0.595200    0.701851   -0.106651 (VIOLATED)

The pins lie on one net: a chain of ``sg13g2_buf_1`` cells that synthesis
put on ``test_mode`` drives the eight scan-out muxes and the memory-enable
gates of all eight memories across the SRAM block. Every mode holds
``test_mode`` and ``scan_en`` constant by case analysis, so the flow's
``repair_design`` saw no slew on them and left the chain as synthesis wrote
it. In release 1.2's layout each scan-out mux had a buffer of its own on
these nets, which a repair had placed. The clock-tree stage now lifts the case analysis of both pins in
``func`` for one ``repair_design`` and sets it again (``b1502c9``).

L2: the test controls repaired (``b1502c9``)
--------------------------------------------

Sign-off passed ``slack`` (84 of 84), ``electrical`` (37 of 37) and
``clocks`` (44 of 44), with setup +0.480 ns (func, slow) and hold +0.099 ns.
The record run started on this layout and stopped in the own checks:

.. code-block:: text

        unit  cells  middle x  middle y  group            to middle  to cell  result
        east    242    1072.2    1056.0  spare_c04r03         109.5     16.2  FAIL
     column3   1120     924.4    1880.2  spare_c02r09          99.6     20.4  pass

The spare groups are placed before the placement proper, at the units' places
in a first placement. The east link's group sat 1.5 um from the unit's
middle there, but the placement proper put the unit's cells 176 um away. The
first placement ran with ``-skip_io`` while the placement proper takes the
ports' nets. It now takes them too (``a9aa8f8``).

L3: the layout of the record run (``a9aa8f8``)
----------------------------------------------

Every unit now lies within 80.8 um of a group (the east link 23.0 um, column 3
51.3 um), and sign-off passed ``slack``, ``electrical`` and ``clocks`` with
setup +0.629 ns (func, slow) and hold +0.109 ns (fast). This is the layout of
the record run S6.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Release 1.2 (R5)
     - L1
     - L2
     - L3
   * - Setup, func, slow (ns)
     - +0.605
     - n/a (slack passed)
     - +0.480
     - +0.629
   * - Hold, fast (ns)
     - +0.102
     - n/a
     - +0.099
     - +0.109
   * - Slew over the limit (pins)
     - 0
     - 17
     - 0
     - 0
   * - Worst unit to its spare group (um)
     - 94.4
     - not run
     - 109.5
     - 80.8

What stays open
---------------

The spare groups still follow a first placement that the placement proper
can move away from. The first placement only takes the same nets now; it is
not the same placement, and L2 failed the check by 9.5 um. A later change
that moves a unit by more than its margin will fail the spare check again.
