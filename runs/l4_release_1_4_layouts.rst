L4 to L14: the layouts of release 1.4
=====================================

Release 1.4 moves every amplitude of a cluster to the end of its target chain
(specification, Charge-sharing correction; review rows CS-8 to CS-13). Each
cluster column gains forward pointers in seven window stages, a lookup and
resolution stage, and six landing ports, and the chip merges the senders of a
stamp by destination. That is far more logic than the 119 spare groups hold,
so release 1.4 is a new layout from ``rtl/``, not a fix in metal on the
database of release 1.3. Each run below is ``make final`` (synthesis to the
GDS with seal ring and fill, 5 to 6 minutes at four and eight threads) and
then ``signoff run --only slack,electrical,clocks`` on the result, with
``power`` from L5 on.

The bench before the change
---------------------------

The first two directed scenes, written as cases of their own
(``cluster_stamps`` and ``cluster_received``), were played against the RTL of
release 1.3 at commit ``0ca8980`` with the cases regenerated from the changed
model. Both failed on their corrected words and nothing else::

   cluster_stamps:   readout frame 0 word 42 (corrected memory 1, bin 1): seen 10, expected 0
   cluster_received: readout frame 0 word 34 (corrected memory 0, bin 1): seen 10, expected 0

With expected files made from the old rule, the same runs passed, so release
1.3 counts 100 in column 1 and 500 in column 2 for the first, and 100 in column
0 and 500 in column 1 for the second. The bench may hold twelve runs, so both
scenes now follow the random views of ``boundary`` (``15fbeb5``).

Runs
----

L4 (``371dc29``)
   The first layout met setup by +0.245 ns at the slow corner. The worst paths
   all ended in window sums, from the landing registers: a port's 4-bit index
   was decoded into a 16-way select of the destination sum, added to, and the
   new sum fanned out to the muxes of sixteen slots. Since the merge gives
   every event at most one amount per cycle, each slot now adds the amount
   whose index matches to its own sum (``a2c1013``).

L5 (``a2c1013``)
   Setup +0.188 ns, on the landing path again, now from the shared landing
   register of one source, whose twelve amount bits fanned out to 64 slot
   adders in four columns through weak buffers (about 2.5 ns of buffering).
   Power was 62.534 mW, above the goal of 62 mW. Against the record run of
   release 1.3 (61.315 mW), flop power was unchanged and the clock tree, the
   clock gates and the logic took 1.2 mW more. Each column now registers the
   amounts that land in it.

L6 (``df96657``)
   Setup +0.553 ns and hold +0.122 ns, but 62.828 mW, and one pin of the
   shift mode over the capacitance limit (305.2 fF for 300). The per-column
   landing registers took 0.3 mW. The breakdown by register bank
   (``scripts/power_breakdown.py``) shows where the chip clocks flops that
   never load: synthesis puts no clock gate behind the lanes' test clock
   muxes, so each lane's eight FIFO words (352 flops, 1.19 mW of idle clock
   power) and its two held samples (80 flops, 0.35 mW) took the 100 MHz clock
   in every cycle, although a word loads once in eight samples and the held
   samples twice after a reset. They now take their clock through the clock
   gate wrapper, with the test enable on ``scan_en`` (``277d24b``).

L7 (``277d24b``)
   Power 61.516 mW, setup +0.300 ns, hold +0.120 ns, electrical and clocks
   passed. The worst paths now ran through the loop that finds forward events:
   the registered row maximum's index selected one of seven stored pointers
   (1.6 ns), then the distance add, the three same-stamp rounds and the
   pointer moves into every stored pointer. Each window then looked up its
   row maxima in the decision cycle and registered the result (``8dcfa5f``).

L8 (``8dcfa5f``)
   The flow's own setup after the ECO read +0.196 ns at the slow corner,
   against +0.098 ns for L7. The spare stage stopped in the first placement:
   no room for the east link's group within 157 um of the link. That
   placement spread each link unit over about a millimetre around the lower
   SRAM pair (the west link's cells from y = 854 to 2003 um), with the middle
   of its cells inside an SRAM. With the search widened to 235 um the layout
   was finished, and the spare check then failed both links::

        west    242    1263.9    1359.5  spare_west           100.9     35.6  FAIL
        east    242    1291.0    1654.7  spare_east           122.9     28.5  FAIL

L9 (``8dcfa5f`` with a changed spare stage)
   A grid-sized group of its own for a link whose group lands more than half
   a step away found room within 100 um of the west link (97.9 um) but not of
   the east one, whose middle lies 95 um or more from any row. No change to
   the spare stage can put a group within 100 um of a middle inside an SRAM,
   so the RTL and the spare stage went back to those of L7 (``4b468b3``) and
   the layout was rebuilt from them.

L7 again (``4b468b3``)
   The rebuild gave L7's figures and passed the spare check (west link 34.1
   um, east 78.3 um from a group). A record run on it passed sign-off (SIGNOFF
   PASS, 30 checks) and every own check and long run, and then failed
   ``make fill-timing``: with grounded fill the least setup slack of ``func``
   at the slow corner fell from +0.300 to -0.158 ns, on one path only, from
   the ``VIEW`` register's bit 1 into the SPI read mux (``read_hold[1]``).
   Its first nets carry 0.37 and 0.33 pF across the core, and the fill's
   coupling added 0.97 ns along the path, against at most 0.46 ns on any
   cluster path.

L10 (ECO stage with a setup margin, not committed on its own)
   The routed-database ECO stage now repairs setup to a margin of 0.5 ns
   before hold. Sign-off setup rose to +0.636 ns and power to 61.571 mW,
   but the fill still took the ``VIEW`` path to -0.163 ns, since the flow's
   own extraction, without the fill, saw it above the margin.

L11 (``845b1cb``)
   The ECO stage also runs ``repair_design -max_wire_length 600``, which put
   561 repeaters into 454 nets. ``make fill-timing`` passed, with the least
   func setup slack at the slow corner +0.290 ns without fill and +0.004 ns
   with grounded fill on every net (``845b1cb``). The record run on it then
   failed sign-off's electrical check on two of the new repeaters, which
   drove 341.3 and 304 fF of routed wire against at most 300 fF.

L12 (``80c8933``) and L13
   The long-net repair sized against a capacitance 20% (L12) and then 50%
   (L13) below the limit. Sign-off's electrical check still found one
   repeater over the limit in each (346.4 and 309.8 fF).

L14 (``ed7941b``)
   Repeaters every 400 um, sized against half the limit. The ECO's own
   extracted report lists no net over the capacitance limit but the
   board-facing pads. This is the layout of the record run S8
   (``runs/s8_release_1_4_record.rst``).

.. list-table::
   :header-rows: 1
   :widths: 28 14 12 12 12 12 12

   * - Figure
     - Release 1.3 (S6)
     - L4
     - L5
     - L6
     - L7
     - L8
   * - Setup, func, slow (ns)
     - +0.629
     - +0.245
     - +0.188
     - +0.553
     - +0.300
     - not run
   * - Hold, fast (ns)
     - +0.109
     - +0.120
     - +0.102
     - +0.122
     - +0.120
     - not run
   * - Power, workload (mW)
     - 61.315
     - not run
     - 62.534
     - 62.828
     - 61.516
     - not run
   * - Electrical
     - pass
     - pass
     - pass
     - 1 pin over
     - pass
     - not run
   * - Spare check
     - pass
     - not run
     - not run
     - not run
     - not run
     - fails, 100.9 and 122.9 um
