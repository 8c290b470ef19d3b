# Skiffwake-PUR

Skiffwake-PUR is the pileup-rejection and charge-sharing correction readout chip
of a photon-counting CT detector module, in IHP SG13G2 at 115 MHz. It takes the
eight pixels of one 2x4 group from an external ADC (four 10-bit lanes at
100 MHz), finds and measures pulses in four filter engines, rejects pileup,
corrects charge sharing together with the chips on either side over two
quarter-rate links, and counts raw and corrected energy histograms in eight
two-port SRAMs that a nibble readout port drains. An SPI port sets the
coefficients and thresholds and starts memory BIST. Scan runs in four
staggered clock groups.

<img src="doc/images/final_layout.png" width="330" alt="routed layout">

*The routed chip of release 1.1: 88 pads, the SRAM block in the north-east,
the keep-out in the north-west corner. `doc/images/spare_groups.png` marks its
117 spare-cell groups.*

**Status: release 1.1.** Release 1.1 is the design of commit `6954c21`. Run
R4 built it from a clean checkout with `make signoff SIGNOFF_ARGS=--release`,
alone on the machine, and ended in **SIGNOFF PASS** (31 checks passed, the
frozen check and the record among them; rebuilt, levels and faults not
applicable). Every own check and long run passed, all 13 hand-off views were
read back, the timing models agreed with flat timing at all three corners,
and every timing target held with the metal fill. The record is
`runs/r4_release.rst`. `signoff/pending` is empty.

Release 1.1 fixes review finding B-1, in which a chip that leaves a datapath
reset misses a busy neighbor's frames, with an aligned state in each link
receiver and an alignment request (`doc/interface.rst`, Link alignment), and
it adds spare cells to the base layers (L-10, `doc/integration.rst`, Spare
cells). It keeps the pads, pins, pin order and outline of release 1.0.1,
which sign-off's frozen check proves against release 1.0.1 rebuilt from its
commit (`make start`). Run D3 ran DRC with the kit's extra rules on the same
layout and found no marker. Releases 1.0 and 1.0.1 are recorded in
`runs/r2_release.rst` and `runs/r3_release.rst`. What stays open is listed
below.

**Release 1.2 in progress.** Commits after `247c846` work toward release 1.2,
which gates the clocks of register banks that do not load, for a workload
power of at most 62 mW (`doc/plan.rst`, Clock gating). Run W1 measured
release 1.1's power by class, unit and register bank. The RTL states load
enables register by register, each with a hold assertion, synthesis infers
1,750 functional clock gates for 7,926 register bits, scan and the group
checks trace through them, and the layout keeps the pads, pins, pin order
and outline of release 1.1, proved by the frozen check against release 1.1
rebuilt from `6954c21`. The record run S4 at commit `81807cc` ended in
**SIGNOFF PASS** (30 checks) with the workload at **59.7 mW** against 88.8 mW
in release 1.1 (`runs/s4_release_1_2_record.rst`). Release 1.2 is not stated
yet: its release run from a clean checkout and DRC with the kit's extra
rules on its layout have not run. Until then the layout of release 1.1
stays the released design, and the table below is release 1.1's.

The figures below come from run R4 at commit `6954c21`, which equal those of
the record run S3 of the same layout (`runs/s3_release_1_1_record.rst`), and
from the checks that `make signoff` ran around it, unless a row says
otherwise. RTL freeze was declared at commit `fab8a6c`; the RTL changed after
it three times, each for a reason from a review or a report (the delay FIFO's
index, `585dae4`, the packed delay lines, `2e36059`, and the link alignment of
release 1.1, `69838ab` and `d9fae8e`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 115 MHz, met at slow and fast with 5% OCV | func register paths +0.911 ns slow, +3.342 ns fast; outputs +1.782 ns slow, +1.482 ns fast | R4 |
| Hold | met at both corners | func +0.335 ns slow, +0.115 ns fast | R4 |
| Shift and capture | setup and hold met | setup +4.984 ns on register paths and +4.026 ns on outputs (slow), hold +0.128 ns (fast) | R4 |
| Timing with the metal fill | every slack above and the clock limits hold with the fill | least setup +0.601 ns (func, slow), +3.407 ns (shift, slow); least hold +0.113 ns (fast) and +0.327 ns (slow), with grounded fill on all nets, clock nets or data nets | R4, `make fill-timing` |
| Timing models | no port more than 10 ps optimistic against flat timing | at most 0.001 ns optimistic, 0.204 ns pessimistic, at all three corners | R4, `make views-compare` |
| Group edges in shift | 10 ns apart at the flops | 12.865 ns closest (slow), 13.530 ns (fast); with the metal fill 12.841 and 13.519 ns | R4, `make fill-timing` |
| Clock insertion / skew | 3.5 ns / 0.6 ns from the pad | 2.200 / 0.178 ns slow, 0.911 / 0.075 ns fast; with the metal fill 2.361 / 0.189 and 0.963 / 0.070 ns | R4, `make fill-timing` |
| Hold buffers | under 8% of cell area | 1.35% | R4, `make checks` |
| Static IR drop, pileup workload | 1.6% per rail at its own power | 0.84% VDD, 0.98% VSS | R4 |
| Static IR drop, pileup workload at 1.25 times | 2% | 1.05% VDD, 1.23% VSS | S3, `make ir-results` |
| Static IR drop, shift | 2% at 1.25 times its power | 1.27% VDD, 1.26% VSS | R4, `make checks` |
| Power, pileup workload | reported | 88.8 mW at the typical corner, pad cells included: 78.1 mW in core cells and SRAMs, which the IR figures use, and 10.8 mW in the pad cells | R4 |
| Sustained sample rate | 400 MS/s | 400 MS/s, no sample dropped | R4 bench `workload` |
| Edge events per side (workload) | reported | west 668 sent / 219 dropped, east 670 / 232, as in release 1.0.1 | R4 bench `workload` |
| Link alignment after a reset | aligned within 92 cycles at line rate, 156 after a realignment | worst 76 and 84 cycles in the model; the bench compares the transmitted beats with the model outside the alignment windows and reads `STATUS` at the 156-cycle bound | M2, `make bench-long` (`align`) |
| Cells | about 33,000 | 54,954 logic cells, buffers and ties aside (57,383 in all), and 1,795 spare cells | R4 |
| Spare cells | groups on a grid of about 150 um and beside each named unit; 1.5 to 2% of the logic cell area | 117 groups (109 on a 13 x 13 grid of 157 um, 2 beside the links with 26 flops and 124 gates each, 6 beside units), 2.57% of the logic cell area | `make check-spares` |
| `MF_TAPS` | 4 to 8, nearest the estimate | 4 | synthesis |
| Pads | 88, sides as planned | south 29, west 26, east 14, north 19 | `make flowcheck` |
| Core | frozen outline, 300 um keep-out | 2038.08 x 2041.20 um at (465.60, 461.16), kept from release 1.0.1 | R4 `frozen` and goals |
| Die | pad-limited, 2970 um | 2970 x 2970 um | R4 goals |
| SRAM pairs | apart by what NW.b1 and M2.b need | 1.80 um | `make flowcheck` |
| Scan | 8 chains, 2 per group, each group 25% +-5% of flops | 8 chains of 1242 to 1354 flops, groups -3.2, +3.6, +4.0, -4.5%, the 282 spare flops left out of both | `make flowcheck`, R4 `make checks` |
| Coverage, mutants | 90% lines and branches; at a release 85% of mutants and 70% of control mutants, by the main bench alone | 99.1% / 97.3%; 27 of 30 (90.0%) and 19 of 20 (95%); mutant 26 caught by `make bench-long-mutant`, 6, 7 and 104 argued unobservable (M1, M2) | R4 |
| DRC, LVS | clean | main rules clean (591 rules and density), LVS 24 of 24 | R4 |
| DRC, the kit's extra rules | clean | 0 markers on release 1.1's layout (863 rules and density), as on release 1.0's (D2) | D3, `make drc-extra` |
| Antennas at the SRAM edges | no ratio over 220 | 0 markers in the strict deck | S3, `make check-antenna-strict` |

Release 1.2 in its record run S4 at commit `81807cc`, against the table above
(all from S4 and the checks around it):

| Target | Specification | S4 | Run |
|---|---|---|---|
| Power, pileup workload | at most 62 mW at the typical corner, pads included | 59.7 mW (48.9 mW in core cells and SRAMs, 10.8 mW in pads); flip-flops 23.4 mW (50.6 in release 1.1), clock tree 14.8 (19.8), clock gates 4.8 (0.05) | S4 |
| Power by unit, flip-flops | reported against release 1.1 | cluster unit 4.0 mW (19.0), filter engines 11.8 (16.4), histogram units 1.7 (6.7), ADC lanes 3.6 (4.0), links 0.8 (2.0) | S4, `scripts/power_breakdown.py` |
| Shift power | reported | 51.0 mW in core cells and SRAMs, now above the workload's | S4, `make ir-results` |
| Static IR drop | 2% at 1.25 times the larger workload | shift 1.11% VDD, 1.22% VSS; pileup 0.59% / 0.68% at its own power, 0.74% / 0.86% at 1.25 times | S4, `make ir-results` |
| Setup / hold | met at both corners in every mode | func +0.605 ns (slow) / +0.102 ns (fast); shift +4.881 / +0.123 ns | S4 |
| Clock-gate enables | setup and hold at every gate, every mode, both corners | 1,818 gates: least setup +1.992 ns (func, slow), least hold +0.197 ns (fast) | S4 timing reports |
| Clock insertion / skew | 3.5 ns / 0.6 ns from the pad, gated flops included | 2.183 / 0.164 ns slow, 0.939 / 0.090 ns fast; with fill 2.344 / 0.177 and 0.990 / 0.092 ns | S4, `make fill-timing` |
| Group edges in shift | 10 ns apart | 12.786 ns slow, 13.505 ns fast; with fill 12.724 and 13.482 ns | S4, `make fill-timing` |
| Timing with the metal fill | every slack holds | least setup +0.462 ns (func, slow), least hold +0.100 ns (fast) | S4, `make fill-timing` |
| Logic cells | reported against 54,954 | 51,697, buffers and ties aside | S4 |
| Hold buffers | under 8% of cell area | 1.52% | S4, `make checks` |
| Mutants, main bench alone | 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20; survivors 5, 6 and 26, control 92, each answered in S4 | S4 |
| Coverage | 90% lines and branches | 99.2% / 97.4% | S4 |
| Main bench | within 40 s | 32.0 s | S4 |
| Scan | 8 chains, each group 25% +-5%, every scan flop behind one group gate | 8 chains of 1242 to 1354 flops, groups -3.2, +3.6, +4.0, -4.5%; 10,412 of 10,412 scan flops reach one group gate, 7,926 through a functional gate | S4, `make checks` |
| Views, views-compare | pass | 13 of 13; at most 0.001 ns optimistic, 0.205 ns pessimistic | S4 |
| Frozen against release 1.1 | ports, pins, pin order, outline kept | 0 changes each | S4 |
| DRC main rules, LVS, strict antenna deck | clean | 591 rules and density clean, LVS clean; strict antenna deck 0 markers | S4 |
| DRC, the kit's extra rules | clean | not run on this layout | none |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface
(`doc/interface.rst`, with the link alignment of release 1.1), the
integration notes (`doc/integration.rst`, with the spare cells and how a
metal-only change uses them), the design review table with the findings L-1
to L-10 and LA-1 to LA-4 (`doc/design_review.rst`), the RTL of every unit at
full size, the reference model and its tests, the bench with nine runs, three
long runs and an extra test-mode run, coverage and a test or a written
argument for every surviving mutant (runs M1 and M2), the constraints of all
four modes, the flow from RTL to a GDS with seal ring and fill, spare cells
placed before global placement (`make check-spares`), the frozen check against
release 1.0.1, timing in every mode at three corners, timing with the metal
fill (`make fill-timing`), clock insertion and skew, the hold-buffer share, IR
drop of both workloads, the gate-level scan shift, four-state and MBIST
simulations, equivalence of the placed netlist, the sign-off RTL comparison,
DRC on the main rules and on the kit's extra rules (D3), LVS, the strict
antenna deck, and the hand-off views
and their agreement with flat timing (`make views-compare`). Review finding
B-1 is fixed: the `align` case fails on the RTL of release 1.0.1 and passes on
release 1.1 (run M2).

Open:

- Release 1.2 is not stated. Its record run S4 passed, but the release run
  from a clean checkout (`make signoff SIGNOFF_ARGS=--release`, about 1 h 45
  min alone) and `make drc-extra` on its layout (about 2 h 10 min alone) have
  not run. They did not fit in this working session beside the record run.
- Release 1.2's functional gates each carry two clock inverters behind them,
  which the tree builder adds (1,750 `sg13g2_inv_1` and their leaf drivers),
  so the clock tree grew from 2,093 to 4,595 cells. One trial that built the
  trees only down to the gates had 2.4 ns of skew at the tree stage and was
  dropped (S4).
- The lane FIFO words and the SPI slave registers sit behind the test clock
  muxes of their domains, where synthesis puts no gate, and stay ungated;
  the ADC lanes' flops take 3.6 mW of the 59.7.
- Sign-off times the functional gates' enable pins in every mode, but holds
  their test-enable pins constant by case analysis, as it holds the scan
  flops' scan-enable pins. Only the flow, which leaves `scan_en` free, times
  paths into them.
- The sign-off mutant draw reads the RTL without its assertions, so the hold
  assertions that catch an enable stuck at 1 count only in the simulator
  (`make enable-mutant`). Control mutant 92 of S4 survives the sign-off draw
  for that reason; its assertion fires in the simulator.
- The excepted endpoints rose from 2,186 to 2,222 in S4. A netlist trace finds
  the bound on `rst_n` reaching the enables of 10 functional gates of the two link transmitters in
  test mode only; the rest of the difference is not traced.
- The spare cells take 2.57% of the logic cell area, above the 1.5 to 2% that
  the plan estimated, because a grid of about 150 um over this core holds 109
  groups of the planned contents and the link groups hold twice the link fix
  (`doc/integration.rst`, Spare cells).
- The `align` case, which holds the B-1, LA-2 and LA-3 checks, runs with the
  long runs (`make bench-long`, part of CI and of `make signoff`), because
  the nine main bench runs already take 39.9 s of the 40 s that sign-off
  allows (R4). Its checks are therefore outside the sign-off mutant count. The
  transmitted beats are not compared while a chip's own link is aligning
  after its datapath reset, and for 16 cycles around a realignment
  (`runs/m2_link_alignment.rst`).
- The nine main bench runs take 39.9 s of the 40 s that sign-off allows (R4).
  In S3, with a second sign-off beside it, they took 40.9 s, and in the CI run
  of commit `a04829e` 40 s, with the mutant and coverage builds beside them.
  Sign-off passed the bench there with the note that over 40 s makes the
  gate-level and mutant checks slow.
- Three drawn mutants survive every bench, because no input that the
  specification allows tells them from the design: a window leader that needs
  two events of one pixel one cycle apart (6), a FIFO word reset that no read
  can see (7), and an SPI error flag that needs two frames closer than the
  200 ns that the interface requires (control mutant 104 in this draw, 102 in
  run M1). Each has a written argument in `runs/m1_surviving_mutants.rst`,
  not a proof. Mutant 26, the east sent counter's saturation value, is caught
  only by the long run `make bench-long-mutant` (1.2 million cycles), which CI
  and `make signoff` run but the sign-off mutant count does not.
- The sign-off RTL comparison rests 340 of 33,562 compare points in the
  matched filters and the pileup test's product on random runs, not a proof.
  The flow's equivalence job proves them.
- The cell count is well above the first estimate, mainly because of the
  cluster unit (B-2).
- Of the 2,976 antenna diodes at the SRAM edges, 340 were legalized more than
  30 um from their pins, up to 80.5 um.
- The bound on the fill's effect takes the fill as grounded and analyses no
  crosstalk through it, as sign-off analyses none between wires
  (`doc/integration.rst`, Metal fill).
- IR drop is static, with ideal supplies at the pads.
- The process-monitor and temperature-sensor macro for the keep-out is not
  part of this repository (see `doc/integration.rst`).
- The counter saturation and sent-count cases need 311,000 and 1.2 million
  cycles and run outside the sign-off bench (`make bench-long`).
- The timing models state `rst_n` against its latest end, a bypass mux input
  that no clock captures, so each `rst_n` arc alone is up to 1.6 ns
  pessimistic against its own clock. The models are compared with flat timing
  at zero input slew only, and the readout outputs read up to 0.20 ns
  pessimistic (R4).
- The clock insertion, skew and group-edge figures of `make checks`, which
  runs before the chip is extracted, come from placement estimates; the
  extracted figures are those of `make fill-timing` in the table.
- Flat timing across a hierarchy does not apply: the chip is one flat level.
- The sign-off report carries notes on what its checks left out or estimated
  (glitch power, the Gray sequence of the ADC FIFOs checked by the bench only,
  the nominal extraction rules and others). Each is listed with what stands
  for it, or as open, in `runs/r2_release.rst`.

## Using the repository

You need the machine's installed tools: the sign-off command `signoff`, the
synthesis, layout, simulation and equivalence programs named in
[tools/README.rst](tools/README.rst), OpenROAD, Verilator, KLayout and
Python 3. `build/` should be a link to a folder outside the checkout.

A full run needs the machine to itself. `make signoff` rebuilds the chip,
builds release 1.1 from its commit as the start of the frozen check, runs
the own checks and the whole sign-off with eight jobs, then writes the views,
compares the timing models with flat timing and times the chip with its metal
fill. In run R4, from a clean checkout on 15 cores and 47 GB, it took 1 h 42
min (11 to the GDS, 12 for release 1.0.1, 6 for the own checks and the long
bench, 50 for sign-off, 6 for the views and their comparison, 15 for the
timing with fill), used 4.4 cores on average, and peaked at 20.0 GiB in use
on the machine, 10.7 GiB in its largest process.
`make drc-extra`, DRC with the kit's extra rules, took 2 h 8 min on release
1.1's layout in run D3 (1 h 57 min on release 1.0's in D2), most of it in one
rule group that runs flat on one core (120 minutes), and peaked at 5.7 GiB in
its largest process; alone, in D2, the machine had 15.3 GB in use. Do not start a
second sign-off, DRC, CI or layout run beside either: two full sign-off runs
beside the extra-rules DRC and a CI run did not fit in 48 GB (runs R1 and C1,
review item L-7).

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, bench cases, bench, the long runs, the long mutant run and the forced-enable run, flow through placement, floorplan and scan group checks, early sign-off, equivalence. `.ci/run` calls it. |
| `make bench` | The bench runs through `signoff run --only lock,design,bench` |
| `make model-test` | Tests of the reference model |
| `make cases` | Regenerates `tests/cases/` from the model |
| `make synth`, `make floorplan`, `make place` | The flow up to each stage |
| `make flowcheck` | Floorplan, pad, layer and scan targets on the placed design |
| `make early` | `signoff run --early` on the placed DEF |
| `make equivalence` | RTL against the synthesized netlist, and that against the placed one |
| `make cts`, `make route`, `make eco`, `make final` | The back-end stages to the GDS, and the pictures of the layout and of the spare groups |
| `make start` | Builds release 1.1 from commit `6954c21` into `build/start/`, the start layout of the frozen check (about 10 minutes; `make signoff` runs it) |
| `make link-fix-size` | Synthesizes `nbr_link` at release 1.0.1 and now, and prints the cells of the link fix by kind |
| `make checks` | Spare cells, the scan group trace, scan shift, four-state, MBIST gate-level simulations, group edges, clock insertion and skew, shift IR drop |
| `make check-scan-groups` | Every scan flop's clock traced through the tree and the functional clock gates to exactly one group gate, and every functional gate's test enable on `scan_en` |
| `make enable-mutant` | The `engine` run on a copy of the RTL whose peak finder loads its division stages in every cycle; passes only when the hold assertion of those stages fails the run |
| `make check-spares` | The spare cells on the final (else the placed) DEF: kept in place, inputs tied, outputs open, off the chains, a group beside each unit named in the integration notes |
| `make bench-long` | The counter saturation, sent-count and link alignment (`align`) runs in the simulator |
| `make bench-long-mutant` | The sent-count run on a copy of the RTL whose east sent counter saturates at 0xFFF7; passes only when the bench catches it |
| `make signoff` | Rebuilds the chip to the GDS, runs the own checks, the long runs, the whole sign-off and, if it passes, `make views`, `make views-compare` and `make fill-timing` (`SIGNOFF_ARGS=--release` or `--record` are passed on) |
| `make ir-results` | Static IR drop of both workloads at 1x and 1.25x on both rails, with drop maps, on the final database |
| `make grid-report` | The power grid as built on the final database: straps, via stacks and the tracks a stack takes |
| `make fill-spacing` | Spacing of the metal fill to drawn metal on the final GDS, in two windows |
| `make check-antenna-strict` | The kit's antenna deck, made stricter at run time, on the final GDS (over half an hour, outside CI) |
| `make drc-extra` | Sign-off DRC with the kit's extra rules as well (about two hours, run alone, outside CI) |
| `make views` | Writes the hand-off views of the final database (GDS, LEF, Liberty and SPEF of each corner, netlists, SDC of each mode) into `build/skiffwake/views/`, reads each back and prints `views_check.rpt` |
| `make views-compare` | After `make views`: each corner's timing model against flat timing of the chip, port by port |
| `make fill-timing` | Extracts the final layout with its metal fill and times every mode at three corners, with fill on all nets, on clock nets and on data nets, and checks clock insertion, skew and group edges with it (about 15 minutes) |

Documents: `doc/plan.rst` (specification, floorplan and clocking),
`doc/interface.rst` (pins, registers, protocols), `doc/integration.rst`
(integration notes and results), `doc/design_review.rst`,
`runs/` (the run table and records), `model/README.rst`.
