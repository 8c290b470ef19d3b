D1: DRC with the kit's extra rules on the final layout
======================================================

``make drc-extra`` runs the sign-off DRC with ``[decks] extra_rules = true``
in a configuration variant written to ``build/``, on the final GDS of run B4
(commit ``0341827``). It started at 14:51 with four jobs, beside other runs,
and had not finished when this record was committed at 16:35: the first
group of extra rules (``extra0``) and the main tiled rules were still running.

The groups that had finished reported no marker:

.. list-table::
   :header-rows: 1

   * - Rule group
     - Markers
     - Time
   * - front end, wells, density
     - 0
     - not taken
   * - extra1
     - 0
     - 1,444 s
   * - extra2
     - 0
     - 1,947 s
   * - extra3
     - 0
     - 1,644 s
   * - extra4
     - 0
     - 3,589 s
   * - extra5
     - 0
     - finished after 16:00
   * - extra0, main tiled rules
     - not finished
     -

The earlier run with the extra rules on the B2 layout found M2.b (4,140) and
NW.b1 (16) at the seams of the abutted SRAM pairs. In the decks of this
version both rules belong to the main groups (``back`` and ``wells``), which
run S2 ran on this same layout with no marker, so the 1.80 um seams are clean
of them. The extra groups that finished here hold the latch-up rules (LU.a,
LU.c, LU.c1, LU.d, LU.d1) and the 88 rules of ``extra5``, among them the
metal enclosure rules (M1.c to M5.d) and the metal fill rules (M1Fil.a1 to
M5Fil.d). ``extra0``, which holds the
remaining front-end rules (NW.a, NW.c to NW.d1 and 174 others), had not
finished. The run has to be repeated alone to a verdict.
