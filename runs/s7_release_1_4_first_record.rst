S7: first record run of release 1.4
===================================

Release 1.4 moves every amplitude of a cluster to the end of its target chain
(specification, Charge-sharing correction; review rows CS-8 to CS-13). This run
took layout L7 rebuilt at commit ``4b468b3`` (``runs/l4_release_1_4_layouts.rst``)
in the working checkout and ran the whole sign-off with the own checks:

.. code-block:: sh

   make signoff SIGNOFF_ARGS=--record

It took 42 min 17 s, with the extra-rules DRC D7 on the same GDS beside it.
The own checks, the long runs and the long mutant run passed, and the
sign-off verdict was::

   SIGNOFF PASS skiffwake: 30 passed; not applicable: rebuilt, levels, faults, record

with setup +0.300 ns (func, slow), hold +0.120 ns (fast), 61.516 mW for the
workload, mutants 27 of 30 (90%) and control mutants 100%, lines 99.2% and
branches 97.4%. The views passed 13 of 13 read-backs and agreed with flat
timing at all three corners. The run then stopped in ``make fill-timing``::

   fill-timing: FAIL func slow setup -0.158 ns with grounded fill on every net, under +0.000
   fill-timing: FAIL func slow setup -0.134 ns with grounded fill on data nets only, under +0.000

One path missed, from bit 1 of the ``VIEW`` register
(``u_core.u_time_base.view[1]``) into the SPI read mux (``read_hold[1]``). Its
first two nets carry 0.37 and 0.33 pF across the core, and the fill's coupling
added 0.97 ns along it (arrival 10.764 ns against 9.798 ns without fill), while
no cluster path lost more than 0.46 ns. The routed-database ECO stage now puts
repeaters on nets longer than 600 um and repairs setup to a margin of 0.5 ns
(``flow/eco.tcl``), which gave layouts L11 to L14 and the record run S8.

This run wrote ``runs/signoff.csv``, which S8 wrote again. D7, the extra-rules
DRC on this run's GDS, passed with 0 markers (949 Pad.fR markers inside the
kit's pad cells noted and not counted) in 57 min. A second run of it on L11
was stopped when that layout changed, and none has run on the layout of S8.
