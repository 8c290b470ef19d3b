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

<img src="doc/images/release_1_4_1_layout.png" width="330" alt="routed layout">

*The routed chip of release 1.4.1: 88 pads, the SRAM block in the north-east,
the keep-out in the north-west corner, and the pads, pins and outline of
release 1.2. `doc/images/spare_groups.png` marks the 120 spare-cell groups.*

**Status: release 1.4.1 is signed off.** The design of release 1.4.1 is that
of commit `7a0b6f5`; later commits change only records and documents. Its
release run R10 (`runs/r10_release.rst`) ran `make signoff
SIGNOFF_ARGS=--release` from a clean checkout of that commit and ended in
**SIGNOFF PASS**, with the own checks, the long runs, the hand-off views,
their comparison with flat timing, the timing with the metal fill and the
strict antenna deck. DRC with the kit's extra rules (D10) ran on the GDS of
the same run. One target is missed: at the floorplan the logic fills 54.97%
of the frozen core, against 53% +-1% (table below and the open list).

Release 1.4.1 keeps the netlist and constraints of release 1.4, and its RTL
but for the checks, and changes its layout: the core ring's two TopMetal2 sides stand 5 um apart,
the kit's recommended space beside lines wider than 5 um (TM2.bR, 4 um
before), antenna diodes stand beside the inputs of nets on the top metals
and of long memory nets, every gate above the LEF's antenna ratio by the
project's measure gets one in the routed ECO, and the clock tree's leaf
clusters span at most 100 um (`doc/integration.rst`, Supplies and Antenna
diodes; `runs/l18_release_1_4_1.rst`). The netlist, the routed database
and the DEF of R10 have the same SHA-256 sums as those of run R9 at commit
`e2d816a`, which signed release 1.4.1 off first; of the files that the
build reads, the commits between them changed only the RTL's checks, which
synthesis does not read, and the bench (`runs/m3_scan_capture.rst`).

The RTL of release 1.4 ends every cluster in its largest pixel when its pieces lie within
`WINDOW` cycles of it, whether its pieces have different stamps or one of them
came from a neighbor. Each sender takes a forward event at its decision,
pointers to a sender decided later move on with it, and the amplitudes of a
stamp move after the next stamp's decisions (`doc/plan.rst`,
Charge-sharing correction, Where amplitudes end). A chain that reaches an
event more than 7 cycles older stops at its target. The reference model, the
joined-run audit and the cluster unit follow this rule, and the `boundary`
case holds directed views of both kinds of cluster. The chip is a new layout
from `rtl/` with the pads, pins, pin order and outline of release 1.2, which
the frozen check proves against release 1.2 rebuilt from its commit (`make
start`). The ADC lanes' FIFO words and held samples take their clock through
clock gates written in the RTL. The routed-design ECO puts repeaters on long
nets, and then extracts the chip as sign-off does and mends every pin within
10% of a slew or capacitance limit at any sign-off corner
(`doc/integration.rst`, Routed ECO). The RTL's checks are off while their
reset is asserted and while `test_mode` is 1, where the flops hold whatever a
shift or a capture left (`doc/plan.rst`, Verification).

Release 1.4 (commit `f80e74c`, run R8, `runs/r8_release.rst`) had the same
RTL with the core ring 4 um apart and diodes at the memories' pins alone.
Release 1.3 (commit `50c3916`, run R7, `runs/r7_release.rst`) counted every
amplitude once but split such clusters. Release 1.2.1 (commit `c8294c2`, run
R6) was a revision of release 1.2 in metal only, made by the patches in `eco/`
and the revision stage of `flow/revision.mk` with its own sign-off
configuration `signoff/skiffwake_eco.toml`. Those files stay in the tree,
outside the build and CI, and run at commit `c8294c2` (`doc/integration.rst`,
A fix in metal). Release 1.2 (commit `8d6d0f8`, run R5) gated the clocks of
register banks that do not load, release 1.1 (commit `6954c21`, run R4) added
the link alignment and the spare cells, and releases 1.0 and 1.0.1 are
recorded in `runs/r2_release.rst` and `runs/r3_release.rst`.

The release 1.4.1 column comes from run R10 at commit `7a0b6f5` and the checks
that `make signoff` ran in it, unless a row names another run. The release 1.4
column is run R8's at commit `f80e74c`, with the layout-check rows measured
again on its layout rebuilt (`runs/l18_release_1_4_1.rst`).

| Target | Specification | Release 1.4.1 (R10) | Release 1.4 (R8) | Run |
|---|---|---|---|---|
| Charge counted once, clusters whole | every amplitude in exactly one counted sum over both chips; a cluster within `WINDOW` of its largest pixel counted there | the joined audit of every case finds none counted twice, nowhere or split; the `boundary` views count 600 in column 2 whichever piece comes a sample late, and 600 in column 1 with a received 100 | the same | R10 bench, `make cases` |
| Power, pileup workload | at most 62 mW at the typical corner, pads included | **60.9 mW**: 50.1 mW in core cells and SRAMs, 10.8 mW in the pad cells | 61.7 mW: 51.0 mW and 10.7 mW | R10 |
| Core power by class | reported | flip-flops 22.9 mW, clock tree 15.6, clock gates and clock muxes 5.2, combinational cells 5.9, hold buffers 0.3, SRAMs 0.2 | flip-flops 22.9 mW, clock tree 16.4, clock gates and clock muxes 5.2, combinational cells 5.8, hold buffers 0.4, SRAMs 0.2 | R10 (`scripts/power_breakdown.py`) |
| Shift power | reported | 57.6 mW in core cells and SRAMs | 56.9 mW | R10 `make checks` |
| Core clock, setup | 115 MHz, met at slow and fast with 5% OCV | least +0.647 ns (func, slow); fast +1.474 ns | +0.719 ns slow, fast +1.526 ns | R10 |
| Hold | met at both corners | func +0.368 ns slow, +0.111 ns fast | +0.340 ns slow, +0.107 ns fast | R10 |
| Shift and capture | setup and hold met | setup +4.721 ns (slow), hold +0.119 ns (fast) | setup +4.130 ns, hold +0.107 ns | R10 |
| Timing with the metal fill | every slack above and the clock limits hold with the fill | passed: least setup +0.401 ns (func, slow, fill on data nets; +0.647 without fill), least hold +0.075 ns (shift, typical, fill on clock nets) | least setup +0.487 ns, hold +0.107 ns | R10, `make fill-timing` |
| Timing models | no port more than 10 ps optimistic against flat timing | at most 0.001 ns optimistic, 0.231 ns pessimistic (`ro_data[1]` hold, slow); 13 of 13 view read-backs | 0.001 ns optimistic, 0.230 ns pessimistic | R10, `make views-compare` |
| Group edges in shift | 10 ns apart at the flops | 12.601 ns (slow, `make checks`); extracted 12.710 ns, with fill 12.670 ns | 12.615 ns; extracted 12.745 ns, with fill 12.720 ns | R10, `make checks`, `make fill-timing` |
| Clock insertion / skew | 3.5 ns / 0.6 ns from the pad, flops behind the functional gates included | extracted 2.403 / 0.309 ns slow, 0.990 / 0.131 ns fast; with fill 2.620 / 0.300 and 1.056 / 0.124 ns | extracted 2.512 / 0.307 ns slow, 1.069 / 0.142 ns fast; with fill 2.711 / 0.297 and 1.135 / 0.136 ns | R10, `make fill-timing` |
| Hold buffers | under 8% of cell area | 1.44% | 1.66% | R10, `make checks` |
| Static IR drop, pileup workload | 1.6% per rail at its own power | 0.61% VDD, 0.71% VSS | 0.62% VDD, 0.72% VSS | R10 |
| Static IR drop, shift | 2% at 1.25 times its power, the larger of the two | 0.98% VDD, 1.16% VSS | 1.11% VDD, 1.22% VSS | R10, `make checks` |
| Sustained sample rate | 400 MS/s | 400 MS/s, no sample dropped | 400 MS/s | R10 bench `workload` |
| Edge events per side (workload) | reported | west 668 sent / 219 dropped, east 670 / 232 | the same | R10 bench `workload` |
| Link alignment after a reset | aligned within 92 cycles at line rate, 156 after a realignment | `align` passes | `align` passes | R10 `make bench-long` |
| Cells | about 33,000; reported | 57,933 logic cells in synthesis, and 1,834 spare cells | the same | R10 |
| Spare cells | groups on a grid of about 150 um and beside each named unit; 1.5 to 2% of the logic cell area | 120 groups, 2.40% of the logic cell area, every named unit within 84.6 um of a group | 120 groups, 2.40%, within 84.8 um | R10, `make check-spares` |
| `MF_TAPS` | 4 to 8, nearest the estimate | 4 | 4 | RTL |
| Pads, core, die | 88 pads; frozen outline; pad-limited die of 2970 um | kept from release 1.2 | the same | R10 `frozen` and goals |
| Utilization at the floorplan | square core at 53% starting utilization | **missed: 54.97%** of the free core, in the outline frozen at release 1.2 | missed: 54.97% | R10 synthesis, `make flowcheck` |
| Scan | 8 chains, 2 per group, each group 25% +-5% of flops; every scan flop behind exactly one group gate | 8 chains of 1353, 1353, 1420, 1421, 1425, 1426, 1335 and 1335 flops shifted through, the spare flops on none; 11,068 of 11,068 scan flops reach one group gate, 9,006 of them through a functional gate, and 2,021 of 2,021 functional gates take `scan_en` | the same chains; 2,020 of 2,020 gates | R10 `make checks` |
| Coverage, mutants | 90% lines and branches; 85% of mutants and 70% of control mutants at a release, by the main bench alone | 99.2% / 97.4%; 27 of 30 (90%) and control mutants 100%; survivors 5, 26 and 30 | the same | R10 |
| Main bench | within 40 s | twelve runs, 35.6 s alone in CI of commit `7e34185`; within 40 s in R10, with D10 beside it (the check notes a total only above 40 s) | twelve runs, 33.6 s | CI, R10 |
| DRC, LVS | clean | main rules clean, LVS clean | clean | R10 |
| DRC, the kit's extra rules | clean | 0 markers, 863 rules and density (949 Pad.fR inside the pad cells noted) | 0 markers (D8) | D10, `make drc-extra` |
| Space beside wide TopMetal2 lines (TM2.bR, a recommended rule that sign-off leaves out) | 5 um beside a line wider than 5 um over a run of more than 50 um | 0 markers | **2 markers**: the core ring's 4 um gaps | R10, `make check-tm2-wide-space` |
| Antenna ratio by the LEF's values, a driver or diode counted only from the metal that joins it | 200 by the LEF's cumulative measure; 220 by the summed one | worst 198 by both; 4,853 diodes | cumulative worst 198; summed: 58 gates above 220 | R10, `make check-antenna-lef` |
| Antennas in the GDS, the kit's deck made stricter | no ratio over 220 | 0 markers, 31 rules | 0 markers, 31 rules | R10, `make check-antenna-strict` |

## What is closed and what is open

Closed:

- Documents: the specification (`doc/plan.rst`), the interface
  (`doc/interface.rst`), the integration notes (`doc/integration.rst`, with
  the spare cells, a fix in metal and the routed ECO), and the design review
  table (`doc/design_review.rst`, rows DR-1 to DR-12, L-1 to L-10, LA-1 to
  LA-4, B-1 to B-3, CG-1 to CG-4, RO-1 to RO-4 and CS-1 to CS-13).
- RTL of every unit at full size, with the charge-sharing rule of release 1.4,
  the clock gates of release 1.2 and the lane gates of release 1.4, and
  checks that hold off in test mode and check in the functional and MBIST
  modes.
- Reference model and its tests, the joined-run audit (seen failing on an
  amplitude counted nowhere and on a split cluster in `make model-test`), and
  the bench cases generated from the model.
- Bench: twelve sign-off runs, five long runs (`saturation`, `link_count`,
  `align`, `shift_inflight` and `scan_capture`, the scan procedure's capture
  cycles between shifts in mid-traffic), the test-mode run, the long mutant
  run and the forced-enable run; coverage, and a test or a written argument
  for every surviving mutant (runs M1 and M2, and the records of S4 and S6).
- Scan capture with `rst_n` high: no RTL check reads the state that a shift
  or capture leaves, and `scan_capture` passes (it failed on 11 checks at
  capture edges before, run M3).
- Constraints of all four modes with a reason for every exception (run X1).
- Flow from RTL to a GDS with seal ring and fill, spare cells placed before
  global placement, antenna diodes beside the inputs of top-metal and long
  memory nets, and the routed ECO with its check against sign-off's
  extraction at every corner and its antenna measure.
- Release 1.4.1 signed off in R10 from a clean checkout: every sign-off check,
  frozen against release 1.2, the own checks (spare cells, scan group trace,
  scan shift, four-state and MBIST simulations, group edges, clock insertion
  and skew, shift IR drop, the space beside wide TopMetal2 lines and the
  antenna ratios by the LEF), the hand-off views and their agreement with
  flat timing, the timing with the metal fill and the strict antenna deck,
  all on the GDS of R10, with DRC with the kit's extra rules (D10) beside it.
- `skiffwake:drc:rule/TM2.bR`: the core ring's TopMetal2 sides stood 4 um
  apart over the whole core; they stand 5 um apart, and the own check finds
  0 markers (2 on release 1.4's layout).
- `antenna`: the five gates named on release 1.4's layout (on TopMetal1,
  joined to their drivers only through TopMetal2) and every gate like them
  now have a diode beside them, or pass the LEF-based measure; worst ratio
  198 by both of its measures, 0 markers in the strict deck.
- Release 1.4's power goal held after the layout change: the tree's leaf
  clusters span at most 100 um, which took the workload from 62.4 mW on
  layout L18 to 60.9 mW.
- Earlier releases: 1.0 to 1.4 each signed off in its release run (R2 to R8),
  with release 1.2.1's metal-only revision at commit `c8294c2`.

Open:

- 265 inputs that the antenna diode rule names have no diode, for want of
  room in the rows within reach: 63 cell inputs on top-metal nets, which the
  LEF-based measure passes, and 202 memory pins, whose own wire and gates
  only the strict antenna deck reads. Neither script measures pad inputs.
- The ratios of 227 to 274 that a measurement of release 1.4's GDS outside
  this repository gave the five named gates are not reproduced here: the
  LEF's cumulative measure reads 171 to 192 for them, the stricter summed
  one 200 to 513, and the strict deck found no marker on that layout.
- The kit's DRC deck, run with its recommended rules, finds no TM2.bR
  marker between two wide lines side by side; the own check stands in for
  that rule alone, and the other recommended rules are not run.

- The utilization at the floorplan is 54.97% of the free core, against the
  specification's 53% +-1%. The core outline is frozen since release 1.2 and
  release 1.4 added the cluster logic. The floorplan check (`make flowcheck`)
  fails the item and counts it as open from its row in `scripts/pending`.
- A chain whose forward event lies more than 7 cycles before a sender stops
  at the sender's target and is counted there, so a cluster that spans more
  than `WINDOW` cycles can give more than one corrected count
  (specification, Where amplitudes end).
- The RTL's checks say nothing in test mode, so the bench checks the chip
  there only at its pins, and after the next reset. Of the checks, three
  were seen failing at a capture edge before the mend (run M3); the others
  hold off by the same rule.
- `shift_inflight` and `scan_capture` run on the 4-tap chip only, at the
  core period rather than the 20 ns test clock. The model and the case
  generator take 8 taps, but the chip's top passes no `MF_TAPS` down, so an
  8-tap run needs a top of its own and its own case; none is built.
- The routed ECO's setup and hold repairs read the place-and-route program's
  own extraction, which gives long wires about half sign-off's resistance.
  The limit check that follows reads sign-off's extraction, but only slews,
  loads and the slow drivers near their clock, and its sizing leaves cells
  without a stronger size as they are (four on R10's layout).
- The workload takes 60.9 mW of the 62 mW goal, and the clock tree's share
  of it moved by 0.8 mW with a small change of placement before its
  clusters were bounded. The SPI slave registers and
  the lanes' other registers behind the test clock muxes stay ungated.
- The spare groups are placed at the units' places in a first placement,
  which the placement proper can move a unit from. Layout L8 put both links
  around the lower SRAM pair with their middles inside an SRAM, where no
  group fits within 100 um, and its RTL was dropped for that reason; a later
  change can meet the same.
- One mutant of release 1.4's draw (5, entry 3 of the east receive pool never
  freed) survives every bench, with a written argument
  (`runs/s4_release_1_2_record.rst`) and no proof. Mutant 26, the east sent
  counter's saturation value, is caught only by `make bench-long-mutant`, and
  mutant 30 (the stagger bit inverted) only by an argument in S6.
- The long runs, `align`, `shift_inflight` and `scan_capture` among them,
  are outside the sign-off mutant count and the gate-level simulations. The transmitted beats
  are not compared while a chip's own link is aligning after its datapath
  reset, and for 16 cycles around a realignment (`runs/m2_link_alignment.rst`).
- The sign-off mutant draw reads the RTL without its assertions, so the hold
  assertions that catch an enable stuck at 1 count only in the simulator
  (`make enable-mutant`).
- Sign-off times the functional gates' enable pins in every mode, but holds
  their test-enable pins constant by case analysis, as it holds the scan
  flops' scan-enable pins. Only the flow, which leaves `scan_en` free, times
  paths into them.
- Twelve timing exceptions cover more than their reason names (run X1,
  `runs/x1_exception_accounting.rst`, `make exception-table`): the `rst_n`
  bound and its hold cut (`sdc/functional.tcl` lines 75 and 76), the eight
  crossing bounds and hold cuts (lines 84, 85, 123, 124, 130, 131, 137 and
  138), and `test_mode` held high in shift and capture, which also holds the
  24 memory enables low. The five multicycle paths inside one clock (lines
  37, 38, 49, 50 and 62) rest on RTL assertions, not on a proof, and no run
  shows those three assertions failing on a design that loads at another
  phase.
- The functional clock gates each carry two clock inverters behind them,
  which the tree builder adds (release 1.2's tree grew from 2,093 to 4,595
  cells with them).
- The spare cells take 2.40% of the logic cell area, above the 1.5 to 2%
  that the plan estimated (`doc/integration.rst`, Spare cells).
- The sign-off RTL comparison rests 200 of its 35,587 compare points, in the
  matched filters' products and the pileup test's product, on 20,000 random
  cycles, not a proof (R10). The flow's equivalence job proves them.
- The cell count is well above the first estimate, mainly because of the
  cluster unit (B-2).
- The bound on the fill's effect takes the fill as grounded and analyses no
  crosstalk through it, as sign-off analyses none between wires
  (`doc/integration.rst`, Metal fill). IR drop is static, with ideal supplies
  at the pads.
- The process-monitor and temperature-sensor macro for the keep-out is not
  part of this repository (`doc/integration.rst`).
- The timing models state `rst_n` against its latest end, a bypass mux input
  that no clock captures, so each `rst_n` arc alone is up to 1.6 ns
  pessimistic against its own clock. The models are compared with flat
  timing at zero input slew only.
- The clock insertion, skew and group-edge figures of `make checks`, which
  runs before the chip is extracted, come from placement estimates; the
  extracted figures are those of `make fill-timing` in the table.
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
builds release 1.2 from its commit as the start of the frozen check, runs the
own checks and the long runs, signs off with eight jobs, and after SIGNOFF
PASS writes the views, compares the timing models with flat timing, times
the chip with its metal fill and runs the strict antenna deck. In run R10,
from a clean checkout on 15 cores and 47 GB, it took 1 h 47 min with the
extra-rules DRC beside it, and its largest process held 11.6 GiB. `make
drc-extra`, DRC with the kit's extra rules, took 1 h 11 min on release
1.4.1's layout in run D10 and 2 h 14
min on release 1.2's in D4, most of it in one rule group that runs flat on
one core, and its largest process held 6.2 GiB. Do not start a second
sign-off, DRC, CI or layout run beside either: two full sign-off runs beside
the extra-rules DRC and a CI run did not fit in 48 GB (runs R1 and C1,
review item L-7). The metal-only revision of release 1.2.1 and its targets
run at commit `c8294c2`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, the exception table's fixture test, the wide-line space check's and the antenna measure's tests, bench cases, bench, the long runs, the long mutant run and the forced-enable run, flow through placement, floorplan and scan group checks, early sign-off, equivalence. `.ci/run` calls it. |
| `make bench` | The bench runs through `signoff run --only lock,design,bench,mutants,coverage` |
| `make model-test` | Tests of the reference model |
| `make cases` | Regenerates `tests/cases/` from the model |
| `make synth`, `make floorplan`, `make place` | The flow up to each stage |
| `make flowcheck` | Floorplan, pad, layer and scan targets on the placed design; a missed item passes only while `scripts/pending` lists it |
| `make early` | `signoff run --early` on the placed DEF |
| `make equivalence` | RTL against the synthesized netlist, and that against the placed one |
| `make cts`, `make route`, `make eco`, `make final` | The back-end stages to the GDS (`make eco` with its limit check at the sign-off corners), and the pictures of the layout and of the spare groups |
| `make start` | Builds release 1.2 from commit `8d6d0f8` into `build/start/`, the start layout of the frozen check (about 10 minutes; `make signoff` runs it) |
| `make link-fix-size` | Synthesizes `nbr_link` at release 1.0.1 and now, and prints the cells of the link fix by kind |
| `make checks` | Spare cells, the scan group trace, scan shift, four-state, MBIST gate-level simulations, group edges, clock insertion and skew, shift IR drop, the TopMetal2 space beside wide lines, the antenna ratios by the LEF |
| `make check-scan-groups` | Every scan flop's clock traced through the tree and the functional clock gates to exactly one group gate, and every functional gate's test enable on `scan_en` |
| `make enable-mutant` | The `engine` run on a copy of the RTL whose peak finder loads its division stages in every cycle; passes only when the hold assertion of those stages fails the run |
| `make check-spares` | The spare cells on the final (else the placed) DEF: kept in place, inputs tied, outputs open, off the chains, a group beside each unit named in the integration notes |
| `make bench-long` | The counter saturation, sent-count, link alignment (`align`), scan shift in mid-traffic (`shift_inflight`) and scan capture between shifts (`scan_capture`) runs in the simulator |
| `make bench-long-mutant` | The sent-count run on a copy of the RTL whose east sent counter saturates at 0xFFF7; passes only when the bench catches it |
| `make signoff` | Rebuilds the chip, builds the frozen check's start, runs the own checks and long runs, the whole sign-off and, if it passes, the views, their comparison, the fill timing and the strict antenna deck (`SIGNOFF_ARGS=--release` or `--record` are passed on) |
| `make exception-table` | Every timing exception of every mode with its reason and endpoints, against sign-off's count (`make exception-table-test` on a fixture, in CI) |
| `make ir-results` | Static IR drop of both workloads at 1x and 1.25x on both rails, with drop maps, on the final database |
| `make grid-report` | The power grid as built on the final database: straps, via stacks and the tracks a stack takes |
| `make fill-spacing` | Spacing of the metal fill to drawn metal on the final GDS, in two windows |
| `make check-antenna-strict` | The kit's antenna deck, made stricter at run time, on the final GDS (about 20 minutes, at the end of `make signoff`, outside CI) |
| `make check-antenna-lef` | Antenna ratios of the final DEF by the LEF's values, a driver or diode counted only from the metal that joins it (`scripts/antenna_lef.py`, in `make checks`) |
| `make check-tm2-wide-space` | Space beside TopMetal2 lines wider than 5 um on the final GDS, the kit's TM2.bR (in `make checks`) |
| `make layout-check-tests` | The tests of those two checks on layouts that they draw (in CI) |
| `make drc-extra` | Sign-off DRC with the kit's extra rules as well (about two hours, run alone, outside CI) |
| `make views` | Writes the hand-off views of the final database (GDS, LEF, Liberty and SPEF of each corner, netlists, SDC of each mode) into `build/skiffwake/views/`, reads each back and prints `views_check.rpt` |
| `make views-compare` | After `make views`: each corner's timing model against flat timing of the chip, port by port |
| `make fill-timing` | Extracts the final layout with its metal fill and times every mode at three corners, with fill on all nets, on clock nets and on data nets, and checks clock insertion, skew and group edges with it (about 15 minutes) |

Documents: `doc/plan.rst` (specification, floorplan and clocking),
`doc/interface.rst` (pins, registers, protocols), `doc/integration.rst`
(integration notes and results), `doc/design_review.rst`,
`runs/` (the run table and records), `model/README.rst`.
