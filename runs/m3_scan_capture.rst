M3: RTL checks in the capture cycles of the scan procedure
==========================================================

The scan procedure (*Skiffwake-PUR integration notes*, Test, Scan) loads the
chains with ``scan_en`` high, sets it low for one test cycle in which all four
groups pulse once, and sets it high again to unload, with ``rst_n`` high
throughout. The RTL's checks of state that crosses the group clocks were
disabled only by their reset and by ``scan_en``, so they checked again at the
first edge with ``scan_en`` low, where the staggered shift has left the groups
out of step. No functional relation covers that state, and a capture edge
could stop a simulation that follows the procedure.

This record holds the runs that found the fault on the project's own bench,
the mend (commit ``7a0b6f5``) and the runs on the mended RTL. The release
run on that commit is R10 (``r10_release.rst``).

The case
--------

The case generator's shift_inflight body became ``shift_run()`` in
``tests/gen_cases.py``, which takes a plan of shifts and capture cycles
(commit ``6e109b0``). shift_inflight's plan is one shift of 800 cycles, and
its files came out unchanged. ``scan_capture`` has the same traffic (every
pixel at a level of 120 with spikes of 100 to 900 on 5% of its samples, both
neighbors at line rate, ``view_sync`` every 1,152 cycles), test mode from
cycle 9,778 and the shift from cycle 9,786, and then the plan:

- a load of 804 cycles;
- 16 times the capture cycle (``scan_en`` low for one cycle, ``test_mode``
  and ``rst_n`` high) and a shift of 800 cycles;
- the chip reset at cycle 23,406, ending test mode, and two checked views.

The case runs at the core period of 8.695 ns, as shift_inflight does, not at
the 20 ns test clock: the groups step in turn at any period.

Before the mend
---------------

At commit ``6e109b0`` (the case with the RTL of release 1.4.1),
``make bench-long LONG_RUNS=scan_capture`` fails: the simulator exits 1 with
11 RTL errors, although the bench's own verdict is BENCH PASS. Every error
falls on a capture edge, the first edge with ``scan_en`` low, at 7 of the 16
captures:

.. list-table::
   :header-rows: 1
   :widths: 14 10 40 36

   * - Time (ns)
     - Capture
     - Check
     - Where
   * - 92,098.745
     - 1
     - cluster window landed amount 2 on an empty stage (``land_on_event``)
     - column 1
   * - 99,063.440
     - 2
     - link receiver sampled outside beat phase 3
     - east link
   * - 126,922.220
     - 6
     - link receiver sampled outside beat phase 3
     - west and east links
   * - 133,886.915
     - 7
     - link transmitter changed outside beat phase 0
     - west link
   * - 154,781.000
     - 10
     - link receiver sampled outside beat phase 3
     - west and east links
   * - 161,745.695
     - 11
     - link transmitter changed outside beat phase 0
     - west and east links
   * - 182,639.780
     - 14
     - link receiver sampled outside beat phase 3
     - west and east links

How the plan was chosen. The plans below were written with ``shift_run()``
in a scratch folder and played on that RTL in the simulator, one run each,
with the same traffic. Each count is of runs with at least one RTL error:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Plan
     - Runs
     - Failed
   * - one shift of 400 to 403 or 800 to 803 cycles, one capture, a shift of
       400
     - 8
     - 0
   * - 12 times a shift of 400, 401, 402, 403, 200, 204, 96 or 100 cycles
       and a capture, then a shift of 400
     - 8
     - 7 (not 403)
   * - a load of 5,704 + d cycles (d = 0 to 7; 5,704 is four times the
       longest chain of release 1.4.1), then 6 captures, each followed by a
       shift of 5,704 cycles
     - 8
     - 8
   * - a load of 800 + 4d cycles (d = 0 to 7), then 16 times a capture and a
       shift of 800
     - 8
     - 7 (not d = 3)

A single capture after one shift met no check in eight tries, so the case
takes 16 captures. The plan with d = 1 is the case; it was the only one of
its row that failed all three kinds of check.

The mend
--------

Commit ``7a0b6f5``: every RTL assertion is disabled by its reset or by
``test_mode``, and none is removed. They all check in the functional and
MBIST modes, where ``test_mode`` is 0; ``scan_en`` opens the stagger only
together with ``test_mode``, so no check depends on it any more. Checks that
a shift cannot break in the RTL, because all the state they read lies in one
group (the filter engine's hold checks, the delay FIFO's and the link
counters'), are held off too: in test mode the flops hold what a pattern
left, and the specification's Verification section defines no relation for
them there. The modules whose ``scan_en`` input served only the checks take
``test_mode`` in its place.

After the mend
--------------

On the working tree of ``7a0b6f5`` before it was committed (the same files):

- ``make bench-long``: all five long runs pass, ``scan_capture`` included;
  ``make bench-long-mutant`` and ``make enable-mutant`` pass, 2 min 12 s
  for the three. In the forced-enable run the peak finder's hold check, now
  disabled by ``rst_n`` or ``test_mode``, fired 55,604 times in the
  functional mode, so the new term leaves it checking there.
- Eight of the plans above, which all failed before, pass: loads of 5,704 to
  5,707 cycles with six captures, and 12 captures between shifts of 400,
  401, 200 and 100 cycles.
- ``make bench`` (sign-off's lock, design, bench, mutants and coverage):
  5 of 5 passed, 17 of 17 bench items; the runs took 43 s with the long runs
  beside them; coverage 99.2% of lines and 97.4% of branches; mutants 27 of
  30 (90%) with survivors 5, 26 and 30, control mutants 100%, all as in R9.
- ``make synth``: the netlist's SHA-256 sum is
  ``d7961399b0b3263cdf2e9da4c9aa1aeef999bd4e6dcb68bf323262cda82327cf``,
  release 1.4.1's in R9. The checks are not synthesized and the new
  ``test_mode`` inputs of the submodules read nothing else, so synthesis
  writes the same netlist byte for byte.

What was not run
----------------

- No 8-tap build: the chip's top passes no ``MF_TAPS`` down, so the case runs
  on the 4-tap chip only.
- The case does not use the 20 ns test clock.
- Only three of the checks were seen failing in a capture (the cluster
  window's ``land_on_event`` and the two link phase checks). The others are
  held off by the same rule, not because a run showed them failing.
- Apart from the peak finder's hold check in the forced-enable run, no check
  was seen failing on a bad input after the mend; their conditions are
  unchanged, and only the disable term differs.
