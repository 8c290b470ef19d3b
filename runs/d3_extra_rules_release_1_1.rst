D3: DRC with the kit's extra rules on the release 1.1 layout
============================================================

``make drc-extra`` ran in a clean checkout of commit ``6954c21`` whose build
folder was that of release run R4, which had rebuilt release 1.1 from the
committed files of that commit. The make target found every stage up to date
and read R4's final GDS and database, whose SHA-256 sums equal those that R4's
sign-off report lists::

  build/skiffwake/final.gds  bda1fd94500154c3eaa5741f7c12e1e3c83825a6313271e0c9db999940c2c37b
  build/skiffwake/final.odb  2353c6ac45489de80a9fec9daa68abed2918799d699e3af20ce5a6862acd1d3e

The layout is therefore that of R4 and of the record run S3, byte for byte.
As in D2, the target writes a configuration variant with ``[decks]
extra_rules = true`` and ``patience = 4``, validates it, and runs ``signoff
run --only drc -j 8`` on it. It ran under ``/usr/bin/time -v``, with the
machine's memory in use sampled every 5 seconds. No other sign-off, DRC, CI or
layout run went on beside it. Bench simulations, synthesis and equivalence
runs of the next release did run beside it, so the machine's load and memory
figures below include them.

Result::

  PASS  drc          3 of 3 items passed, 7675 s
          note: not counted: 949 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
  SIGNOFF PARTIAL skiffwake_extra (not signed off): 1 passed; not run: ...

``--only drc`` leaves every other check out, so the verdict is PARTIAL by
design, and the DRC check itself passed. It ran 863 KLayout rules and the
density rules and counted no marker. The gds items held the GDS to the
database: no shape missing, no cell different. The 949 markers of Pad.fR_M2
to Pad.fR_TM2 inside the kit's bond pad and I/O cells are the same as in D2
and in every DRC run of this chip, and were noted and not counted.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 12 26

   * - Rule group
     - Started
     - Ended
     - Minutes
     - Markers
   * - density
     - 08:38
     - 09:07
     - 29
     - 0
   * - extra0 (seal ring, implants, contacts, wells, devices, pads, fill;
       flat on one core)
     - 08:38
     - 10:38
     - 120
     - 0
   * - extra1
     - 08:38
     - 08:55
     - 17
     - 0
   * - extra2
     - 08:38
     - 09:09
     - 31
     - 0
   * - extra4
     - 08:38
     - 09:27
     - 49
     - 0
   * - back (main back-end rules, tiled)
     - 08:55
     - 09:13
     - 18
     - 949, noted and not counted (Pad.fR)
   * - extra5 (among them the metal enclosure and fill rules)
     - 09:09
     - 09:31
     - 22
     - 0
   * - wells (main rules)
     - 09:13
     - 09:23
     - 10
     - 0
   * - front (main front-end rules)
     - 09:23
     - 09:36
     - 13
     - 0
   * - extra3
     - 09:27
     - 09:52
     - 25
     - 0

The times are those of each group's command and report files. Before the
groups, streaming and holding the GDS to the database took 8 minutes (08:30 to
08:38).

Resources: wall time 2 h 8 min 28 s, 20,773 s of user time (2.7 cores on
average; after 09:52 only extra0 ran, on one core). The largest single
process held 5.7 GiB. Memory in use on the machine peaked at 18.9 GiB at
08:52, while several groups and the other work ran; D2, alone, peaked at
15.3 GB. The run took 12 minutes longer than D2, of which 11 were in extra0.

Release 1.1 moved placement and routing against release 1.0 and added the
spare-cell groups. No rule of the extra groups found anything on the new
layout, so release 1.1 passes the kit's extra rules, and the hand-off of its
GDS is complete in this respect.
