F1: timing with the metal fill
==============================

Sign-off extracts the routed database, which holds no fill, so the coupling of
wires to the Metal1 to Metal5 fill (0.42 um from every drawn wire, clock nets
included) and to the TopMetal fill was in no timing figure of release 1.0
(review item L-6). ``make fill-timing`` (``scripts/fill_timing.py`` with
``flow/fill_extract.tcl``, ``flow/fill_timing.tcl`` and
``scripts/fill_shapes.py``, commit ``d113b88``) bounds it. This run read the
release layout of run R2 (commit ``b28e0c9``):

.. code-block:: sh

   python3 scripts/fill_timing.py --gds <R2 build>/final.gds \
     --database <R2 build>/final.odb --def <R2 build>/final.def \
     --signoff-report <R2 sign-off>/report.json

Method
------

The fill of the final GDS, 1,075,957 rectangles on Metal1 to TopMetal2, is
added to a copy of the routed database as special wires of one grounded net,
and the chip is extracted with the kit's rules and via resistances, exactly as
sign-off extracts it. A second extraction without the fill repeats sign-off's
parasitics byte for byte (the date aside). Both are scaled to the slow (1.12)
and fast (0.88) capacitance of sign-off.

Grounded fill gives each net its largest load. Floating fill gives a net less,
but by an amount that depends on its surroundings, so the run also forms two
mixed cases: fill on the 2,010 clock nets alone, which is the worst case for
hold and skew, and fill on the data nets alone, which is the worst case for
setup. Every mode is timed at all three corners in each of the four cases
(48 sessions) under the committed constraints, and the clock edge check of
``make checks`` runs on the extracted parasitics without and with fill.

The method leaves out crosstalk through floating fill (sign-off times coupling
as grounded capacitance too), a fill that differs from this GDS, and the
resistance of the fill itself. Fill on a net's own layer and on the layers
above and below it is counted, as the extraction rules model it.

Result
------

``fill-timing: PASSED`` in 12 minutes at four sessions of three threads. The
no-fill case equals the sign-off report of R2 to 0.0 ps at every mode and
corner. Fill adds 14.1% to the capacitance of all nets (527.4 to 601.8 pF,
nominal rules) and 23.7% to the clock nets (26.8 to 33.1 pF).

.. list-table:: Least slack of each check over the four cases (ns)
   :header-rows: 1
   :widths: 26 14 14 14 32

   * - Check
     - Sign-off
     - With fill
     - Change
     - Worst case
   * - func setup, slow
     - +0.740
     - +0.521
     - -0.219
     - fill on every net
   * - func output setup, slow
     - +1.408
     - +1.408
     - 0
     - no fill (fill makes it larger)
   * - func hold, fast
     - +0.121
     - +0.115
     - -0.006
     - fill on clock nets only
   * - func hold, slow
     - +0.321
     - +0.313
     - -0.008
     - fill on clock nets only
   * - shift and capture setup, slow
     - +4.791
     - +4.285
     - -0.506
     - fill on every net
   * - shift and capture hold, fast
     - +0.124
     - +0.115
     - -0.009
     - fill on clock nets only

mbist reads as func and capture as shift. At the typical corner the least
hold is +0.189 ns (func) and +0.226 ns (shift).

.. list-table:: Clock figures from extracted parasitics (ns)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Limit
     - No fill
     - Fill
     - Change
   * - ``clk_core`` insertion from the pad, slow / fast
     - 3.5
     - 2.167 / 0.905
     - 2.308 / 0.962
     - +0.141 / +0.057
   * - ``clk_core`` skew, slow / fast
     - 0.6
     - 0.178 / 0.070
     - 0.183 / 0.083
     - +0.005 / +0.013
   * - closest group edges in shift, slow / fast
     - 10 apart
     - 12.881 / 13.517
     - 12.852 / 13.519
     - -0.029 / +0.002

Every timing target holds with the fill, so the layout is unchanged and no
fill rule was changed. The insertion and skew figures of ``make checks`` in
R2 (2.710 / 0.386 ns at slow) come from placement estimates, since that
check runs before sign-off extracts the chip; the extracted figures above
are lower.

Seen to fail
------------

* The GDS before metal fill (``gds_work/sealed.gds``): ``fill_shapes: the GDS
  has no fill on Metal1``, ``fill-timing: FAILED``.
* The release GDS with a setup limit of +0.6 ns (``--least-setup 0.6``): FAIL
  on func and mbist setup at slow with the fill (+0.521 and +0.539 ns).

What was not run
----------------

Timing with the fill's own shapes at their real, floating potential, and any
crosstalk analysis. ``make signoff`` now runs ``make fill-timing`` after
SIGNOFF PASS, with the run's own report as the no-fill reference.
