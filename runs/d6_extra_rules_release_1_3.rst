D6: DRC with the kit's extra rules on the release 1.3 layout
===========================================================

``make drc-extra`` ran in the working checkout on layout L3, the layout that
the record run S6 signed off and the release run R7 rebuilt: R7's database
has the same SHA-256 sum, and KLayout's ``strmcmp`` finds R7's GDS equal to
the one checked here. The target writes a configuration variant of
``signoff/skiffwake.toml`` with ``[decks] extra_rules = true`` and ``patience =
4``, validates it, and runs ``signoff run --only drc -j 8`` on it. It started
at 20:36 and did not run alone: S6, the strict antenna deck, the IR maps and
R7 went on beside it.

Result::

  PASS  drc          3 of 3 items passed, 3578 s
          note: not counted: 949 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
  SIGNOFF PARTIAL skiffwake_extra (not signed off): 1 passed; not run: ...

The verdict is PARTIAL because ``--only drc`` leaves every other check out,
and the DRC check itself passed. It ran 863 KLayout rules and the density
rules and counted no marker, and the gds items held the GDS to the database
(0 shapes missing, 0 cells different). The 949 Pad.fR markers inside the
kit's bond pad and I/O cells are those of D2 to D5, noted and not counted.

The checked GDS was written at 20:39 and the last report, that of the group
``extra0``, which runs flat on one core, at 21:36. The whole target took
59 min 41 s, against 2 h 26 min 54 s for D5 and 2 h 14 min for D4; ``extra0``
took 57 minutes where it took 127 in D4, for a reason not looked into. The
largest process held 5.8 GiB.
