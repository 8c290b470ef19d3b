R1 and C1: release run and clean rebuild, ended by lack of memory
=================================================================

Two runs were started side by side once run S2 had passed: a release run on
the B4 layout (``signoff run signoff/skiffwake.toml -j 8 --release``, at
commit ``0341827``) and ``make signoff`` in a fresh clone of the same commit
with an empty ``build/`` link and an empty ``HOME``, as a new user would run
it (C1). The extra-rules DRC run D1 and a CI run were going at the same time.
The machine ran out of memory at about 16:00, and the kernel ended the
sign-off processes of both runs while they were in DRC and LVS. Neither run
reached a verdict.

Release run R1
--------------

Before it was ended, the release run had passed 26 checks, with nothing
failed: lock, design, size, structure, bench, placement, antenna, coverage,
equiv, grid, crossings, macros, parasitics, electrical, corners, slack,
gatesim, power, exceptions, constrained, clocks, sdc, routing, ir, mutants
and rtl. The release bars that differ from a normal run held:

* mutants, counting the main bench alone: 26 of 30 and 18 of 20. The
  survivors are 6, 7, 25 and 26 of all mutants and 92 and 102 of the control
  ones; 25, the select of the scan-out mux on ``nbr_e_tx[0]``, is caught only
  by the test-mode run, which a release does not count.
* coverage by the main bench alone: 99.0% of lines and 97.4% of branches.

DRC, LVS, goals and record did not finish. A repeat (R2) was started at 16:10
with six jobs and no other sign-off run beside it, and had not finished when
this record was committed.

Clean rebuild C1
----------------

The clone rebuilt the chip from its committed files. Synthesis, placement and
every later stage gave the same results as the working build: the synthesized
netlist and the placed and final DEF are identical byte for byte, and the
final GDS has the same size and fill counts and first differs at byte 18, the
date in its header. The own checks (``make checks``) and the long bench run
passed on it. Its sign-off run passed 18 checks (design, size, structure,
bench, placement, coverage, grid, crossings, antenna, macros, equiv,
parasitics, electrical, gatesim, corners, slack, power, routing) before it was
ended. ``lock`` was not applicable there, since the clone has no lock beside
it.
``make views`` did not run there, since it follows a passing verdict.

What stays open
---------------

* No release verdict, and no ``make signoff`` from a clean checkout that ended
  in SIGNOFF PASS. Run S2, on the same layout and at the same inputs, passed
  every check and failed only on pending rows that were then removed.
* Runs of the full sign-off must not overlap on this machine. The process
  that the kernel ended held 8 GB, and two full runs beside a DRC with the
  extra rules and a CI run did not fit in 48 GB.
