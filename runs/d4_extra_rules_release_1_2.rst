D4: DRC with the kit's extra rules on the release 1.2 layout
============================================================

``make drc-extra`` ran in the clean checkout of commit ``8d6d0f8`` whose build
folder was that of release run R5, right after R5 and ``make ir-results``
on the same build. The make target found every stage up to date and read
R5's final GDS and database, whose SHA-256 sums equal those that R5's
sign-off report lists::

  build/skiffwake/final.gds  a53f74a8a786cff5fa375d5ba53774746bfe33adc9a13837bdef0ce10caaf033
  build/skiffwake/final.odb  dcbef3329c14c437007ec7f6614b196b8134c05cd4539f2c7ab31f407f5da116

The layout is therefore that of release 1.2 as R5 signed it off. As in D2 and
D3, the target writes a configuration variant with ``[decks] extra_rules =
true`` and ``patience = 4``, validates it, and runs ``signoff run --only drc
-j 8`` on it. It ran under ``/usr/bin/time -v``, with the machine's memory in
use sampled every 10 seconds, and no other run of any kind went on beside
it.

Result::

  PASS  drc          3 of 3 items passed, 8011 s
          note: not counted: 949 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
  SIGNOFF PARTIAL skiffwake_extra (not signed off): 1 passed; not run: ...

``--only drc`` leaves every other check out, so the verdict is PARTIAL by
design, and the DRC check itself passed. It ran 863 KLayout rules and the
density rules and counted no marker. The gds items held the GDS to the
database: no shape missing, no cell different. The 949 markers of Pad.fR_M2
to Pad.fR_TM2 inside the kit's bond pad and I/O cells are the same as in D2,
D3 and every DRC run of this chip, and were noted and not counted.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 12 26

   * - Rule group
     - Started
     - Ended
     - Minutes
     - Markers
   * - density
     - 15:09
     - 15:36
     - 27
     - 0
   * - extra0 (seal ring, implants, contacts, wells, devices, pads, fill;
       flat on one core)
     - 15:09
     - 17:17
     - 127
     - 0
   * - extra1
     - 15:09
     - 15:24
     - 15
     - 0
   * - extra2
     - 15:09
     - 15:38
     - 28
     - 0
   * - extra4
     - 15:09
     - 15:56
     - 46
     - 0
   * - back (main back-end rules, tiled)
     - 15:24
     - 15:41
     - 17
     - 949, noted and not counted (Pad.fR)
   * - extra5 (among them the metal enclosure and fill rules)
     - 15:38
     - 16:00
     - 22
     - 0
   * - wells (main rules)
     - 15:41
     - 15:52
     - 10
     - 0
   * - front (main front-end rules)
     - 15:52
     - 16:05
     - 13
     - 0
   * - extra3
     - 15:56
     - 16:23
     - 27
     - 0

The times are those of each group's command and log files. Before the
groups, exporting the layout and holding the GDS to the database took 6
minutes (15:03 to 15:09).

Resources: wall time 2 h 13 min 39 s, 20,840 s of user time (2.6 cores on
average; after 16:23 only extra0 ran, on one core). The largest single
process held 5.7 GiB. Memory in use on the machine peaked at 15.0 GiB at
15:59, while several groups ran. The run took 5 minutes longer than D3, of
which 7 were in extra0.

Release 1.2 moved placement and routing against release 1.1 and added 1,818
integrated clock gates and two spare groups. No rule of the extra groups
found anything on the new layout, so release 1.2 passes the kit's extra
rules, and the hand-off of its GDS is complete in this respect.
