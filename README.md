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

*The routed chip (run B2): 88 pads, the SRAM block in the north-east, the
keep-out in the north-west corner.*

**Status: not signed off.** The chip is routed with timing closed in every
mode, and the full sign-off run still fails DRC and the RTL comparison (see
below). RTL freeze is declared at commit `fab8a6c`; later RTL changes need a
reason from a report, a review or a failing test. The figures below come from
run B2 (layout inputs of commit `f473a7e`, RTL of `fab8a6c`) and its sign-off
run S1, unless a row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 115 MHz, met at slow and fast with 5% OCV | func +0.567 ns slow, +1.379 ns fast | B2, sign-off timing |
| Hold | met at both corners | func +0.336 ns slow, +0.092 ns fast | B2, sign-off timing |
| Shift and capture | setup and hold met | setup +4.111 ns, hold +0.128 ns (worst of both corners) | B2, sign-off timing |
| Group edges in shift | 10 ns apart at the flops | 12.9 ns closest | B2, `scripts/check_shift_edges` |
| Clock insertion / skew | 3.5 ns / 0.6 ns from the pad | 2.335 / 0.178 ns slow, 0.957 / 0.084 ns fast | B2, `scripts/check_shift_edges` |
| Hold buffers | under 8% of cell area | 1.53% | B2 |
| Static IR drop, pileup workload | 1.6% per rail at its own power | 0.85% VDD, 0.97% VSS | B2, sign-off `ir` |
| Static IR drop, shift | 2% at 1.25 times its power | 1.34% VDD, 1.21% VSS | B2, `scripts/ir_shift` |
| Sustained sample rate | 400 MS/s | 400 MS/s, no sample dropped | bench `workload` |
| Edge events per side (workload) | reported | west 668 sent / 219 dropped, east 670 / 232 | bench `workload` |
| Cells | about 33,000 | 54,991 logic cells (57,294 in all) | P2 |
| `MF_TAPS` | 4 to 8, nearest the estimate | 4 | synthesis |
| Pads | 88, sides as planned | south 29, west 26, east 14, north 19 | `make flowcheck` |
| Core | square, 53% starting utilization, 300 um keep-out | 2038 x 2041 um, 52.9%, keep-out empty | P2, `make flowcheck` |
| Die | pad-limited, about 2.97 mm | 2970 x 2970 um | P2 |
| Scan | 8 chains, 2 per group, each group 25% +-5% of flops | 8 chains, groups -2.9, +3.4, +3.8, -4.3% | `make flowcheck`, `scripts/scan_shift_sim` |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.0% / 97.3%; 27 of 30, 18 of 20 | sign-off bench |
| DRC, LVS | clean | DRC fails on fill grid and density; LVS passes | S1 |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface
(`doc/interface.rst`), the design review table (`doc/design_review.rst`), the
RTL of every unit at full size, the reference model and its tests, the bench
with nine runs and an extra test-mode run that pass on the RTL, coverage and
mutants, the constraints of all four modes, the flow to a routed database with
seal ring and fill, timing in every mode at both corners, clock insertion and
skew, hold-buffer share, IR drop of both workloads, the gate-level scan shift,
four-state and MBIST simulations, and equivalence of the placed netlist.

Open (each stands in `signoff/pending` with its figure):

- Sign-off verdict of run S1: FAIL, with 26 checks passed, `drc` failed,
  and `rtl` and `record` open.
- DRC: the GDS fill of that run was off the 5 nm grid and too sparse; the fill
  script is mended but the GDS was not streamed again. The extra rules, run
  once without a verdict, found that the back-to-back SRAM pairs abut and break
  Metal2 spacing (4,140 markers) and NWell spacing (16). The pairs need a gap,
  which changes the floorplan.
- The sign-off `rtl` comparison finds 248 engine registers whose next state
  differs from the RTL and 396 undecided, although the equivalence checks prove
  the RTL equal to the synthesized netlist and that equal to the routed one.
- The extra DRC rules are left out of the sign-off run (`[decks] extra_rules =
  false`), as a release run does at this size.
- The cell count is well above the estimate, mainly because of the cluster
  unit (23,000 cells).
- The cluster's delay FIFOs index 12 entries with 4-bit pointers, so synthesis
  sees reads past the end that never happen, and the equivalence job treats an
  unknown value of the RTL as don't-care. A guarded index is the fix, after
  RTL freeze only with this reason.
- At a release, when extra benches do not count, the mutants caught fall to
  25 of 30, because two are caught only by the test-mode run.
- The counter saturation case needs 311,000 cycles and runs outside the
  sign-off bench (`make bench-long`).
- Flat timing across a hierarchy does not apply: the chip is one flat level.

## Using the repository

You need the machine's installed tools: the sign-off command `signoff`, the
synthesis, layout, simulation and equivalence programs named in
[tools/README.rst](tools/README.rst), OpenROAD, Verilator, KLayout and
Python 3. `build/` should be a link to a folder outside the checkout.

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
| `make signoff` | Rebuilds the chip to the GDS, runs the own checks and then the whole sign-off |
| `make views` | Writes the hand-off views of the final database (GDS, LEF, Liberty and SPEF of each corner, netlists, SDC of each mode) into `build/skiffwake/views/`, reads each back and prints `views_check.rpt` |

Documents: `doc/plan.rst` (specification, floorplan and clocking),
`doc/interface.rst` (pins, registers, protocols), `doc/design_review.rst`,
`runs/` (the run table and records), `model/README.rst`.
