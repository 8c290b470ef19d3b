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

*The routed chip (run B4): 88 pads, the SRAM block in the north-east, the
keep-out in the north-west corner.*

**Status: release 1.0.** Release 1.0 is the design of commit `b28e0c9`. Run
R2 built it from a clean checkout with `make signoff SIGNOFF_ARGS=--release`,
alone on the machine, and ended in **SIGNOFF PASS** (30 checks passed; frozen,
rebuilt, levels and faults not applicable), with every own check passing and
all 13 hand-off views read back. The record is `runs/r2_release.rst`.
`signoff/pending` is empty. Commits after `b28e0c9` change documents, run
records, and two checks that run on a finished layout (a GDS comparison and
the comparison of the timing models with flat timing); none changes the
design, the flow's stages or the sign-off configuration. What stays open is
listed below.

The figures below come from run R2 at commit `b28e0c9` (its sign-off report
and the own checks that `make signoff` ran before it), unless a row says
otherwise. R2 rebuilt the layout of run B4 unchanged: the same netlists and
DEF byte for byte, and the same GDS records with the dates left out. RTL
freeze was declared at commit `fab8a6c`; the RTL changed after it twice, each
time for a reason from a review or a report (the delay FIFO's index,
`585dae4`, and the packed delay lines, `2e36059`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 115 MHz, met at slow and fast with 5% OCV | func register paths +0.740 ns slow, +3.273 ns fast; outputs +1.408 ns slow, +1.383 ns fast | R2 |
| Hold | met at both corners | func +0.321 ns slow, +0.121 ns fast | R2 |
| Shift and capture | setup and hold met | setup +5.706 ns on register paths and +4.791 ns on outputs (slow), hold +0.124 ns (fast) | R2 |
| Group edges in shift | 10 ns apart at the flops | 12.726 ns closest (slow), 13.248 ns (fast) | R2, `make checks` |
| Clock insertion / skew | 3.5 ns / 0.6 ns from the pad | 2.710 / 0.386 ns slow, 1.577 / 0.410 ns fast | R2, `make checks` |
| Hold buffers | under 8% of cell area | 1.38% | R2, `make checks` |
| Static IR drop, pileup workload | 1.6% per rail at its own power | 0.85% VDD, 0.98% VSS | R2 |
| Static IR drop, pileup workload at 1.25 times | 2% | 1.06% VDD, 1.22% VSS | B4, `make ir-results` |
| Static IR drop, shift | 2% at 1.25 times its power | 1.15% VDD, 1.28% VSS | R2, `make checks` |
| Power, pileup workload | reported | 88.1 mW at the typical corner, pad cells included: 77.4 mW in core cells and SRAMs, which the IR figures use, and 10.8 mW in the pad cells | R2 |
| Sustained sample rate | 400 MS/s | 400 MS/s, no sample dropped | R2 bench `workload` |
| Edge events per side (workload) | reported | west 668 sent / 219 dropped, east 670 / 232 | R2 bench `workload` |
| Cells | about 33,000 | 54,856 logic cells, buffers and ties aside (57,173 in all) | R2 |
| `MF_TAPS` | 4 to 8, nearest the estimate | 4 | synthesis |
| Pads | 88, sides as planned | south 29, west 26, east 14, north 19 | `make flowcheck` |
| Core | frozen outline, 300 um keep-out | 2038.08 x 2041.20 um at (465.60, 461.16), 52.9% at the floorplan | `make flowcheck`, R2 goals |
| Die | pad-limited, 2970 um | 2970 x 2970 um | R2 goals |
| SRAM pairs | apart by what NW.b1 and M2.b need | 1.80 um | `make flowcheck` |
| Scan | 8 chains, 2 per group, each group 25% +-5% of flops | 8 chains of 1260 to 1348 flops, groups -2.9, +3.4, +3.8, -4.3% | `make flowcheck`, R2 `make checks` |
| Coverage, mutants | 90% lines and branches; at a release 85% of mutants and 70% of control mutants, by the main bench alone | 99.0% / 97.4%; 26 of 30 (86.7%) and 18 of 20 (90%) | R2 |
| DRC, LVS | clean | main rules clean (591 rules and density), LVS 24 of 24 | R2 |
| DRC, the kit's extra rules | clean | 863 rules and density, 0 markers (left out of the release run at this size, run on its own) | D2, `make drc-extra` |
| Antennas at the SRAM edges | no ratio over 220 | 0 markers in the strict deck | A1, on the B4 GDS |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface
(`doc/interface.rst`), the integration notes (`doc/integration.rst`), the
design review table with the findings L-1 to L-7 (`doc/design_review.rst`),
the RTL of every unit at full size, the reference model and its tests, the
bench with nine runs and an extra test-mode run, coverage and mutants, the
constraints of all four modes, the flow from RTL to a GDS with seal ring and
fill, timing in every mode at three corners, clock insertion and skew, the
hold-buffer share, IR drop of both workloads, the gate-level scan shift,
four-state and MBIST simulations, equivalence of the placed netlist, the
sign-off RTL comparison, DRC on the main rules and on the kit's extra rules
(D2), LVS, the strict antenna deck, the hand-off views (`make views`; their
timing models' agreement with flat timing is open, below), and the release
run from a clean checkout (R2).

Open:

- One drawn mutant, the select of the scan-out mux on `nbr_e_tx[0]` stuck at
  0, is caught only by the test-mode run, an extra bench that a release does
  not count: no pad value in test mode holds on both the RTL and the stitched
  netlist. Three others survive every bench (a window leader that needs two
  events of one pixel one cycle apart, a FIFO word reset that no read can
  see, and the east sent counter's saturation value, which takes 1.2 million
  cycles), and two in control logic.
- The sign-off RTL comparison rests 345 of 33,398 compare points in the
  matched filters and the pileup test's product on random runs, not a proof.
  The flow's equivalence job proves them.
- After a neighbor's datapath reset, a chip can miss that neighbor's frames
  until its link has been idle for four beats (`doc/design_review.rst`, B-1).
- The cell count is well above the first estimate, mainly because of the
  cluster unit (B-2).
- The nine bench runs take about 36 s of the 40 s that sign-off allows
  (35.7 s in R2).
- Of the 2,976 antenna diodes at the SRAM edges, 345 were legalized more than
  30 um from their pins, up to 81 um.
- The sign-off parasitics leave out the metal fill, which stands 0.42 um from
  signal wires on Metal1 to Metal5 with no net kept further away, clock nets
  included, so timing with the fill's coupling is unchecked and no bound on
  it is given (`doc/integration.rst`, Metal fill; review item L-6).
- IR drop is static, with ideal supplies at the pads. The shift workload's
  drop on VSS would be about 1.9% if scaled to 1.25 times the pileup
  workload's power, which is under the 2% limit but closer to it.
- The process-monitor and temperature-sensor macro for the keep-out is not
  part of this repository (see `doc/integration.rst`).
- The counter saturation case needs 311,000 cycles and runs outside the
  sign-off bench (`make bench-long`, part of CI and of `make signoff`).
- The timing models disagree with flat timing at `rst_n`: against its 10 ns
  budget, which ignores clock latency, the model reads 0.5 to 1.3 ns more
  setup slack than the chip has (`make views-compare`, run V1, which fails on
  it). Two SPI hold slacks read 12 ps larger in the model at slow. All other
  port slacks agree within 10 ps optimistic and 0.18 ns pessimistic.
- Flat timing across a hierarchy does not apply: the chip is one flat level.
- The release run's report carries notes on what its checks left out or
  estimated (glitch power, the Gray sequence of the ADC FIFOs checked by the
  bench only, the nominal extraction rules and others). Each is listed with
  what stands for it, or as open, in `runs/r2_release.rst`.

## Using the repository

You need the machine's installed tools: the sign-off command `signoff`, the
synthesis, layout, simulation and equivalence programs named in
[tools/README.rst](tools/README.rst), OpenROAD, Verilator, KLayout and
Python 3. `build/` should be a link to a folder outside the checkout.

A full run needs the machine to itself. `make signoff` rebuilds the chip, runs
the own checks and the whole sign-off with eight jobs, then writes the views:
in run R2, from a clean checkout on 15 cores and 47 GB, it took 63 minutes (5
to the routed database, 5 for the GDS, 6 for the own checks and the long
bench, 46 for sign-off, 1 for the views), used 4.9 cores on average, and
peaked at 19.2 GB in use on the machine, 9.1 GB in its largest process.
`make drc-extra`, DRC with the kit's extra rules, took 1 h 57 min in run D2, most of
it in one rule group that runs flat on one core (109 minutes), and peaked at
15.3 GB in use on the machine, 5.6 GB in its largest process. Do not start a
second sign-off, DRC, CI or layout run beside either: two full sign-off runs
beside the extra-rules DRC and a CI run did not fit in 48 GB (runs R1 and C1,
review item L-7).

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, bench cases, bench, flow through placement, floorplan checks, early sign-off, equivalence. `.ci/run` calls it. |
| `make bench` | The bench runs through `signoff run --only lock,design,bench` |
| `make model-test` | Tests of the reference model |
| `make cases` | Regenerates `tests/cases/` from the model |
| `make synth`, `make floorplan`, `make place` | The flow up to each stage |
| `make flowcheck` | Floorplan, pad, layer and scan targets on the placed design |
| `make early` | `signoff run --early` on the placed DEF |
| `make equivalence` | RTL against the synthesized netlist, and that against the placed one |
| `make cts`, `make route`, `make eco`, `make final` | The back-end stages to the GDS |
| `make checks` | Scan shift, four-state, MBIST gate-level simulations, group edges, clock insertion and skew, shift IR drop |
| `make bench-long` | The counter saturation run in the simulator |
| `make signoff` | Rebuilds the chip to the GDS, runs the own checks, the whole sign-off and, if it passes, `make views` (`SIGNOFF_ARGS=--release` or `--record` are passed on) |
| `make ir-results` | Static IR drop of both workloads at 1x and 1.25x on both rails, with drop maps, on the final database |
| `make grid-report` | The power grid as built on the final database: straps, via stacks and the tracks a stack takes |
| `make fill-spacing` | Spacing of the metal fill to drawn metal on the final GDS, in two windows |
| `make check-antenna-strict` | The kit's antenna deck, made stricter at run time, on the final GDS (over half an hour, outside CI) |
| `make drc-extra` | Sign-off DRC with the kit's extra rules as well (about two hours, run alone, outside CI) |
| `make views` | Writes the hand-off views of the final database (GDS, LEF, Liberty and SPEF of each corner, netlists, SDC of each mode) into `build/skiffwake/views/`, reads each back and prints `views_check.rpt` |
| `make views-compare` | After `make views`: each corner's timing model against flat timing of the chip, port by port (fails today on `rst_n`, see the open list) |

Documents: `doc/plan.rst` (specification, floorplan and clocking),
`doc/interface.rst` (pins, registers, protocols), `doc/integration.rst`
(integration notes and results), `doc/design_review.rst`,
`runs/` (the run table and records), `model/README.rst`.
