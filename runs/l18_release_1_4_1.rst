L18, L19, S10: release 1.4.1, core ring space and antenna diodes
================================================================

Release 1.4.1 keeps the RTL, netlist and constraints of release 1.4 and
changes the layout in three ways: the core ring's lines stand 5 um apart,
antenna diodes go beside the gates at risk (``doc/integration.rst``,
Supplies and Antenna diodes), and the tree builder's sink clusters span at
most 100 um. This record gives what was measured on the layout of release
1.4 before the change, on layout L18 with the first two, and on L19 with all
three.

Release 1.4's layout, measured again
------------------------------------

The layout of commit ``829f1e0`` (release 1.4, equal to R8's) was rebuilt
with ``make final`` in a fresh build folder. Its nets carry the names that
the measures below report (``net19915`` from ``max_length20005/X`` to
``max_length20006/A``, and so on).

* ``scripts/tm2_wide_space.py``, the space beside TopMetal2 lines wider than
  5 um over a run of more than 50 um (TM2.bR): **FAIL, 2 markers**, at
  (1484.64, 443.16) and (1484.64, 2520.36), the 4 um gaps between the core
  ring's south and north sides. 515 TopMetal2 shapes, 109 of them wide.
* The kit's DRC deck with its recommended rules, only the tables
  ``topmetal1`` and ``topmetal2`` (25 rules): 0 markers, TM2.bR among the
  rules run. Its separation check takes two wide lines side by side as
  shielded by the line's own edge; the same check in KLayout unshielded gives
  the two markers. The check is therefore the project's own.
* ``make check-antenna-strict``, the kit's antenna deck made stricter: 31
  rules, **0 markers** (24 minutes). For ``max_length20006/A`` it computes
  a cumulative ratio of 192 on TopMetal1, below its 200.
* ``scripts/antenna_lef.py`` on the DEF, 204,323 gate inputs: by the
  cumulative measure, 0 above 200 (worst 198, ``clkbuf_3_0_0__000643_/A``);
  by the summed measure, **70 above 200 and 58 above 220** (worst 790,
  ``hold20915/A``), so the check fails. The gates of five nets that a
  measurement of this GDS outside the repository, with the memories' metal
  and gates, put at ratios of 227 to 274 on TopMetal1 read:

  .. list-table::
     :header-rows: 1

     * - Gate (net)
       - Cumulative
       - Summed
     * - ``max_length20006/A`` (``net19915``)
       - 192
       - 251
     * - ``max_cap19735/A`` (``net19644``)
       - 184
       - 200
     * - ``max_cap19674/A`` (``net8379``)
       - 177
       - 307
     * - ``u_core.u_router.cor_amp[31]$_DFFE_PN0P_/D`` (``net19449``)
       - 185
       - 201
     * - ``max_cap19739/A`` (``net19648``)
       - 171
       - 513

  Neither measure, nor the strict deck, gives those ratios, so that
  measurement is not repeated here. All five nets run on
  TopMetal1 and hop over TopMetal2, the router's jumpers, and none had a
  diode.
* 995 inputs on nets with TopMetal1 or TopMetal2 wiring had no diode within
  10 um, and 2,557 memory inputs or memory-driven inputs none within reach,
  since the repairs at global route had split their nets after the memory
  diodes went in (2,084 of these on nets spanning at most 50 um).

Layout L18
----------

L18 was built with ``make final`` from the flow of commit ``e5a6d91``. The
``record`` run on it, below, is not S10.

* Global route: 1,327 diodes on 483 nets after the repairs; 226 inputs left
  without one for want of room within reach (``build/skiffwake/input_diodes_grt.rpt``).
* Routed ECO: one diode round, 357 diodes on 256 nets, 281 inputs without
  room. The first limit round found 14 pins (9 over a capacitance limit, 1
  over a slew limit, 4 slow drivers) and 39 gates above 200 by the summed
  measure (32 above 220; none above 200 by the cumulative one); 39 diodes went
  beside them, all within 60 um, and 14 more in the diode round that follows
  the reroute. The second limit round found nothing.
* Final layout: 4,719 diodes (2,976 memory diodes, 1,737 input diodes and 6
  of the router's own). 266 inputs that want one have none: 69 cell inputs
  on top-metal nets and 197 memory pins, all for want of room.
* ``make check-antenna-lef`` on the final DEF: 204,411 gate inputs, **PASS**;
  cumulative worst 199 (``remap15038/A`` on Metal4), summed worst 199, none
  above 200 by either.
* ``make check-tm2-wide-space`` on the final GDS: **PASS, 0 markers**, 518
  TopMetal2 shapes, 109 wide.
* ``make check-antenna-strict`` on the final GDS: 31 rules, **0 markers**.
* ``signoff run --only slack,electrical``: both passed, setup slack +0.792 ns,
  hold +0.094 ns (release 1.4: +0.719 and +0.107).
* The ECO's own timing after the limit fixes: hold buffers 1,889 with
  20,200 um2 (1.48% of the cell area).
* ``signoff run --record --only
  placement,routing,power,slack,constrained,exceptions,electrical,clocks,size``:
  all nine passed, but the workload took **62.431 mW**, over the goal of 62
  mW (release 1.4: 61.705). By ``scripts/power_breakdown.py`` only the clock
  tree grew, from 16.4 to 17.2 mW; flops, clock gates, logic, hold buffers,
  SRAMs and pads stayed within 0.1 mW. The tree had 5,329 buffers and
  inverters against release 1.4's 4,998 (2,973 leaf buffers against 2,760),
  more of them large (1,143 ``sg13g2_inv_4`` against 491), though its wire
  was shorter (336,215 um against 347,079). The core ring had moved the
  placement a little (legalized wire 3,928,674 um against 3,932,957), and
  the tree builder, given no bound on a cluster's span, followed it. Its
  figures were not kept.

Tree clusters
-------------

The clock trees were built again at the tree stage alone, on L18's
placement and on release 1.4's, and the clock network's power estimated
there (``report_power``, slow corner, placement parasitics, default
activity: a comparison between trees, not a sign-off figure). With the
flow's options (cluster size 8, skew bound 0.2 ns):

.. list-table::
   :header-rows: 1

   * - Placement
     - Cluster span
     - Buffers
     - Leaf buffers
     - Skew (ps)
     - Clock network (mW)
   * - release 1.4
     - no bound
     - 4,998
     - 2,760
     - 126
     - 18.6
   * - L18
     - no bound
     - 5,329
     - 2,973
     - 109
     - 19.3
   * - release 1.4
     - 100 um
     - 5,370
     - 3,171
     - 129
     - 18.5
   * - L18
     - 100 um
     - 5,495
     - 3,210
     - 159
     - 18.3

Without the skew bound the same comparison read 18.3 to 19.3 mW for spans
of 60, 100 and 200 um and a load derate of 0.9, with skews of 174 to 235
ps, more than the bound leaves for the 5% derates (``tools/backend.mk``), so
none was taken. With a
span of 100 um the trees hold more leaf buffers on shorter leaf wire, and
their power no longer follows the placement. Layout L19 takes it
(``tools/backend.mk``).

Layout L19
----------

L19 was built with ``make final`` from the flow of commit ``0885aa0``, from
the same placement as L18.

* Clock tree: 5,495 buffers and inverters, 3,210 leaf buffers, skew 159 ps
  and wire 330,872 um by the tree builder's own figures.
* Global route: 1,488 diodes on 509 nets, 231 inputs without room. Routed
  ECO: one diode round, 339 diodes on 236 nets, 276 without room. The first
  limit round found 19 pins (4 over a capacitance limit, 15 slow drivers)
  and 25 gates above 200 by the summed measure (21 above 220, worst 1,168;
  none above 200 by the cumulative one, worst 198); 25 diodes went beside
  them, and 22 more in the diode round after the reroute. The second found
  4 pins over a capacitance limit, the third nothing.
* Final layout: 4,853 diodes (2,976 memory diodes, 1,874 input diodes, 3 of
  the router's own). 265 inputs that want one have none, all for want of
  room: 63 cell inputs on top-metal nets and 202 memory pins.
* ``make check-antenna-lef``: **PASS**; worst 198 by both measures
  (``u_core.g_column[0].u_lane.pin_data[1]$_DFF_PN0_/D`` on Metal4).
* ``make check-tm2-wide-space``: **PASS, 0 markers**.
* The ECO's own timing after the limit fixes: hold buffers 1,877 with
  19,789 um2 (1.44% of the cell area).
* S10, ``signoff run --record --only
  placement,routing,power,slack,constrained,exceptions,electrical,clocks,size``:
  all nine passed; power **60.904 mW**, setup slack +0.647 ns, hold +0.111 ns,
  cell area 1,435,136 um2. By ``scripts/power_breakdown.py`` the clock tree
  draws 15.6 mW (L18: 17.2, release 1.4: 16.4), flops 22.9, clock gates 5.2,
  logic 5.9, hold buffers 0.3, SRAMs 0.2 and pads 10.8. S10 wrote
  ``runs/signoff.csv``.

The strict antenna deck and the whole sign-off of L19's layout are in R9
(``runs/r9_release.rst``).

What stays open
---------------

* 266 inputs that the diode rule names have no diode, for want of room
  within reach; the antenna measure passes the 69 cell inputs among them,
  and it does not see the memory pins' own wire and gates, which only the
  strict antenna deck on the GDS reads.
* The ratios of 227 to 274 for the five nets were not reproduced by either
  measure or by the strict deck, so how they were measured is not known.
* Pad inputs are measured by neither script (the pad LEF has no antenna
  values); the strict deck reads them in the GDS.
