L15 to L17: the routed ECO against sign-off's extraction
=========================================================

Record run S8 failed sign-off's ``electrical`` check on one repeater of the
routed ECO, ``max_length19918/X``, which drove 307.2 fF at the slow corner
against a limit of 300 fF. The ECO's own report after routing listed no pin
over a limit but the board-facing pads. Each run below reran the ECO stage on
the routed database of S8 (``5_route.odb``, commit ``ed7941b`` and its
descendants, so synthesis, placement, tree and routing are unchanged), then
``signoff run --only slack,electrical,clocks`` (with ``power`` from L16 on) and
``make fill-timing`` on the result.

Cause
-----

Two differences between the ECO and sign-off were found on the layout of S8.

* Sign-off's SPEF headers scale the capacitance unit: ``*C_UNIT 1.12 PF`` at
  the slow corner, 1 at typical and 0.88 at fast, over one extraction with
  the kit's rules. The ECO read its one nominal extraction at both of its
  corners. The open extractor gave the repeater's net 0.274 pF nominal, which
  is 0.307 pF at 1.12.
* The place-and-route program's own extractor gives long wires far less
  resistance than sign-off's: on the net of one memory pin, 738 ohm summed
  over its resistors against 1,575 ohm in sign-off's SPEF, with equal
  capacitance (0.279 and 0.283 pF). Its slews therefore read low wherever a
  wire dominates.

Runs
----

L15 (ECO with the corner scaling only)
   The ECO read the slow corner at 1.12 and the fast corner at 0.88 times its
   extraction. No pin was over a capacitance limit, setup was +0.657 ns and
   hold +0.117 ns, but ``electrical`` failed at typical and fast on one memory
   pin, behind a ``sg13g2_buf_16`` 470 um away::

      slew/func/typ_1p20V_25C: 1 pins over; worst u_core.g_memory[0].u_hist.u_sram.u_macro/A_BIST_REN 0.4833 ns (at most 0.476)
      slew/func/fast_1p32V_m40C: 1 pins over; worst u_core.g_memory[0].u_hist.u_sram.u_macro/A_BIST_REN 0.4076 ns (at most 0.38)

   The ECO's own check, with the same scaling and a 10% margin, found nothing
   there, which led to the resistance comparison above.

L16 (the limit check without the drive round, not committed on its own)
   After the ECO, the routed database is written as DEF and extracted by the
   open extractor with sign-off's rules, and each sign-off corner is timed in
   all four modes with 10% more capacitance than sign-off reads
   (``flow/eco_limits.tcl``). The one pin found at all three corners (0.64,
   0.53 and 0.45 ns against 0.60, 0.48 and 0.38) got a ``sg13g2_buf_4`` in
   front of it, with its antenna diode, and the next check found none
   (``flow/eco_fix.tcl``). ``electrical`` passed at every corner, setup was
   +0.578 ns, hold +0.113 ns and power 61.70 mW. ``make fill-timing`` then
   failed::

      func     slow  setup    +0.578 (+1.596)   -0.007 (+1.691)   +0.584 (+1.596)   +0.030 (+1.692)      -0.585
      fill-timing: FAIL func slow setup -0.007 ns with grounded fill on every net, under +0.000

   The path runs from the ``VIEW`` register's bit 1 to the SPI read mux
   (``read_hold[1]``), through an ``sg13g2_inv_2`` that drives 0.343 pF with a
   slew of 1.08 ns and four ``sg13g2_buf_1`` repeaters that slew 0.43 to 0.96
   ns. The fill adds capacitance to those wires, and weak drivers slow the
   most.

L17 (``8f6626b``)
   The first round of the limit check also lists each data driver that
   slews over 0.35 ns on a path within 0.8 ns of its clock at the slow corner
   (16 drivers), and gives each one size up where the library has one (13
   were sized; two ``sg13g2_nand4_1`` and one ``sg13g2_a221oi_1`` have no
   stronger cell). The second check found no pin over a limit. The layout
   was then recorded with ``signoff run --record --only placement,routing,
   power,slack,constrained,exceptions,electrical,clocks,size`` (S9, all nine
   passed, ``f80e74c``), and ``make fill-timing`` passed::

      func     slow  setup    +0.720 (+1.805)   +0.487 (+1.923)   +0.708 (+1.807)   +0.490 (+1.921)      -0.233
      fill-timing: PASSED

The ECO's own report after the limit fixes reads 0.000 ns of setup at the slow
corner. That path is an ADC input whose hold repair added six delay cells
under the flow's own pad load; sign-off, with the pads' extracted wires, gives
every path at least +0.719 ns.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Figure
     - S8 (L14)
     - L15
     - L16
     - L17 (S9)
   * - Setup, func, slow (ns)
     - +0.218
     - +0.657
     - +0.578
     - +0.719
   * - Hold, fast (ns)
     - +0.105
     - +0.117
     - +0.113
     - +0.107
   * - Electrical
     - 1 pin over (307.2 fF)
     - 1 pin over (slew, typical and fast)
     - pass
     - pass
   * - Power, workload (mW)
     - 61.769
     - not run
     - 61.70
     - 61.705
   * - Setup with fill, func, slow (ns)
     - not run
     - not run
     - -0.007
     - +0.487
   * - Pins mended by the limit check
     - n/a
     - n/a
     - 1 buffer
     - 1 buffer, 13 drivers sized up

The check that the flow writes was seen to find the real fault: on L15 it
listed the ``A_BIST_REN`` pin at all three corners, which sign-off had failed
at two.
