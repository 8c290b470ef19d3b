M2: link alignment tests and mutants of release 1.1
===================================================

Release 1.1 changes the link units (review finding B-1). The model and the
bench cases were written from the interface specification, section Link
alignment, and run on the new RTL (commits ``a1378c9`` and ``d9fae8e``). Two
readings that the specification had left open were settled in it from the
model, and the RTL was changed to follow them: the receiver samples its pins
through a datapath reset, so the first nibble it counts afterwards is one that
the neighbor sent, and no request starts in the cycle in which the receiver
aligns.

The B-1 case on the RTL of release 1.0.1
----------------------------------------

The long case ``align`` was run in the simulator on a copy of the RTL of
commit ``18be33f`` with the bench of this release. It fails, as it must:

.. code-block:: text

   BENCH ERROR at 47753.315 ns: SPI_READ 02 (command 6): expected 3000 under mask 3000, read 0f09
   BENCH ERROR at 114310.122 ns: nbr_w_tx beat 2006 (cycle 13145): expected 4, seen e
   BENCH FAIL: 10 errors

The first error is only the missing ``STATUS`` bits of the link state. The
second is the first beat after the B-1 datapath reset (written in cycle 8564,
under line-rate traffic from the west neighbor) at which the releases part:
release 1.0.1 starts an event frame on the west link (e, a start bit of row
1) where the model of release 1.1 expects 4, and the frames differ from there
on. On the RTL of release 1.1, which sends no event until its receiver is
aligned and then holds back those stamped up to T+8, the case passes
(``make bench-long``).

Bench and mutants
-----------------

``signoff run signoff/skiffwake.toml --only bench`` and ``--only
mutants,coverage`` on commit ``d9fae8e``:

.. code-block:: text

   PASS  bench        14 of 14 items passed
   figures: ... rtl_simulation_s=37.13
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   figures: lines_percent=99.10 branches_percent=97.26 mutants_percent=90.0 control_mutants_percent=95.0

The new draw leaves the same survivors as run M1, and none lies in the link
alignment or the ``STATUS`` logic. The mutants drawn there, the hold-off and
the transmit gate among them, were killed.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Mutant
     - Change
     - Test or argument
   * - 6
     - ``!member[j]`` stuck at 1 in the old-group leader of cluster column 2
     - argument of run M1
   * - 7
     - the words of lane 3's clock-crossing FIFO are not reset
     - argument of run M1
   * - 26
     - bit 3 of the east sent counter's full scale inverted
     - killed by ``make bench-long-mutant``, as in run M1
   * - 104 (control)
     - ``read_frame`` stuck at 1 where the SPI error toggle is set
     - the control mutant 102 of run M1, numbered anew in this draw; the
       argument of run M1 holds

The main bench took 37.1 s here, with a layout run beside it, and 39.8 s in
an earlier run of the same cases. The ``align`` case (60,881 cycles, about
10 s) runs with the long runs for that reason, so the B-1, LA-2 and LA-3
checks are outside the sign-off bench and the mutant count.

What the cases leave out
------------------------

* The transmitted beats are not compared from a datapath reset of the chip
  until its link is aligned, because the request's cycle follows the SPI
  timing of the release, nor for 16 cycles around a realignment.
* The chip's own pixels are held flat near its realignments and reset
  releases, where results are not specified.
* In ``align`` the neighbor's stream comes from the late timing reading of
  the model. The early and nominal readings are played against the same
  stream, so only the late one is a consistent pair of chips.
* The 92 and 156 cycle bounds on alignment are checked in the model (worst
  seen 76 and 84 cycles) and are seen to fail there with a bound of 60. The
  bench reads ``STATUS`` bits 12 and 13 at the bound, which shows alignment
  by then but not the exact cycle.
