D2: DRC with the kit's extra rules on the release layout
========================================================

``make drc-extra`` ran in the clean checkout of run R2 (commit ``b28e0c9``),
on its final GDS, after R2 had ended and with nothing else running. The
target writes a configuration variant with ``[decks] extra_rules = true`` and
``patience = 4``, validates it, and runs ``signoff run --only drc -j 8`` on
it. It ran under ``/usr/bin/time -v``, with the machine's memory in use
sampled every 5 seconds.

Result::

  PASS  drc          3 of 3 items passed, 6981 s
  SIGNOFF PARTIAL skiffwake_extra (not signed off): 1 passed; not run: ...

``--only drc`` leaves every other check out, so the verdict is PARTIAL by
design; the DRC check itself passed. It ran 863 KLayout rules and the density
rules (591 in a run without the extra rules) and counted no marker. The gds
items held the GDS to the database: no shape missing, no cell different. As
in every DRC run of this chip, 949 markers of Pad.fR_M2 to Pad.fR_TM2 inside
the kit's bond pad and I/O cells, where a bond pad meets its pad cell, were
noted and not counted.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 12 26

   * - Rule group
     - Started
     - Ended
     - Minutes
     - Markers
   * - density
     - 18:17
     - 18:41
     - 24
     - 0
   * - extra0 (seal ring, implants, contacts, wells, devices, pads, fill;
       179 rules, flat on one core)
     - 18:17
     - 20:06
     - 109
     - 0
   * - extra1
     - 18:17
     - 18:30
     - 13
     - 0
   * - extra2
     - 18:17
     - 18:43
     - 26
     - 0
   * - extra4
     - 18:17
     - 18:58
     - 41
     - 0
   * - back (main back-end rules, tiled)
     - 18:30
     - 18:46
     - 16
     - 949, noted and not counted (Pad.fR)
   * - extra5 (88 rules, among them the metal enclosure and fill rules)
     - 18:43
     - 19:01
     - 18
     - 0
   * - wells (main rules)
     - 18:47
     - 18:55
     - 8
     - 0
   * - front (main front-end rules)
     - 18:55
     - 19:07
     - 11
     - 0
   * - extra3
     - 18:58
     - 19:23
     - 24
     - 0

The times are those of each group's command and report files. Before the
groups, streaming and holding the GDS to the database took 7 minutes (18:10
to 18:17).

Resources: wall time 1 h 56 min 30 s, 18,517 s of user time (2.7 cores on
average; after 19:23 only extra0 ran, on one core). Memory in use on the
machine peaked at 15.3 GB, 52 minutes in, while several groups ran; the
largest single process held 5.6 GB.

Run D1 had found no marker in the six groups that it finished on the same
layout; this run finished all of them. The abutted-SRAM seam rules M2.b and
NW.b1 are main rules (``back`` and ``wells``) in this deck version and passed
here as in R2.
