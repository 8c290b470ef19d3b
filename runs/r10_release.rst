R10: release 1.4.1 at commit 7a0b6f5 from a clean checkout
==========================================================

Release 1.4.1 rests on this run. Commit ``7a0b6f5`` holds the scan_capture
case and the RTL checks that hold off in test mode (run M3,
``m3_scan_capture.rst``). It was cloned into a new folder, given a
``build/`` link to a new, empty folder outside the checkout, and built,
signed off and checked with one command:

.. code-block:: sh

   make signoff SIGNOFF_ARGS=--release

It ran with the machine's usual ``HOME``, not an empty one, under
``/usr/bin/time -v``: 1 h 47 min of wall time, largest process 11.6 GiB.
Once the GDS and the pictures were written, ``make drc-extra`` (D10) was
started in the same checkout on the same GDS, so this run was not alone on
the machine. The later commits only add records and documents; no file that
synthesis, the layout flow or the bench reads changed.

Verdict, the last line of ``build/signoff-full.log``::

  SIGNOFF PASS skiffwake: 30 passed; not applicable: lock, rebuilt, levels, faults

The same layout as R9
---------------------

The RTL change touches only assertions, which synthesis does not read. The
SHA-256 sums of this run's files against R9's (``r9_release.rst``):

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - File
     - Sum (R10)
     - Against R9
   * - ``build/skiffwake/synth.v``
     - ``d7961399b0b3263c...``
     - equal
   * - ``build/skiffwake/final.def``
     - ``d6ec178a557b6636...``
     - equal
   * - ``build/skiffwake/final.odb``
     - ``c93ff1cbe5597411...``
     - equal
   * - ``build/skiffwake/final.gds``
     - ``3eecc25b3c39925c...``
     - differs in 1,758 bytes, the dates of the library and cell records;
       KLayout's ``strmcmp`` of the two files exits 0 (no difference in
       layers, cells, shapes or texts)

What differs from R9
--------------------

The sign-off report lists the same checks with the same verdicts and
figures as R9's, in another order, with two exceptions:

- ``bench``: R9 noted that the runs took 41 s in all, with D9 beside it.
  R10's report has no such note, which the check writes only above 40 s.
- ``rtl``: 200 of 35,587 compare points rest on 20,000 random cycles (203
  in R9), in the matched filters' products and the pileup test's product.

The reports of ``make checks`` and of the fill timing under ``build/checks/``
equal R9's but for folder names and run times. Every figure of R9's table
is R10's: power 60.904 mW, setup +0.647 ns and
hold +0.111 ns at sign-off, fill timing passed (least setup +0.401 ns, hold
+0.075 ns), clock insertion and skew 2.403 / 0.309 ns slow extracted, group
edges 12.710 ns extracted, the strict antenna deck 0 markers in 31 rules,
``record`` 24 of 24 against S10. The long runs passed, ``scan_capture``
among them (35,795 cycles, five frames compared).

D10
---

``make drc-extra`` on R10's GDS: drc 3 of 3 passed, 0 markers with the
kit's extra rules and density; 949 markers inside the pad cells' black
boxes, where a bond pad meets its I/O cell, are not counted, as in D9. It
took 1 h 11 min, largest process 6.2 GiB.
