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

<img src="doc/images/release_1_2_1_layout.png" width="330" alt="routed layout">
<img src="doc/images/release_1_2_1_wiring.png" width="420" alt="revised wiring near the readout">

*Left, the routed chip of release 1.2.1: 88 pads, the SRAM block in the
north-east, the keep-out in the north-west corner, and the base layers,
pads, pins and outline of release 1.2. Right, the wiring that release 1.2.1
changed near the readout, over the cells and the other wires: in red the four
datapath reset leaves that lost the readout pins, in green the core reset
leaf, the spare buffer's tie and its new net to the six readout port
registers. `doc/images/spare_groups.png` marks the 119 spare-cell groups.*

**Status: release 1.2.1.** Release 1.2.1 is the design of commit `46d6e45`
with the patches in `eco/`. Run R6 built it from a clean checkout with `make
signoff SIGNOFF_ARGS=--release`, alone on the machine: it rebuilt release 1.2
to the sum of its release run, applied the revision and ended in **SIGNOFF
PASS** (31 checks passed, the frozen check against release 1.2 with base
layers and the record among them; rebuilt, levels and faults not
applicable). Every own check and long run passed, all 13 hand-off views were
read back, the timing models agreed with flat timing at all three corners,
and every timing target held with the metal fill. The record is
`runs/r6_release.rst`; its figures equal those of the record run S5
(`runs/s5_release_1_2_1_record.rst`) but for the bench's time. Run D5 ran DRC
with the kit's extra rules on the same layout and found no marker in 863
rules and density (`runs/d5_extra_rules_release_1_2_1.rst`).
`signoff/pending` is empty.

Release 1.2.1 is a revision of release 1.2 in metal only. In release 1.2 the
divider flop of `ro_clk` took the datapath reset, so `ro_clk` stopped low
under `CTRL.dp_reset` and through MBIST, against the interface, which has it
toggle in every cycle (review finding RO-1). Release 1.2.1 moves the reset
pins of the six readout port registers (`ro_clk`, `ro_data[3:0]`,
`ro_frame`) to the core reset, and a datapath reset now ends a frame at the
next falling edge of `ro_clk` (`doc/interface.rst`, Readout port). `rtl/`,
`tb/`, `sdc/` and the flow scripts are those of release 1.2, so `make final`
rebuilds release 1.2's database with the sum of its release run. The RTL and
bench change is the pair of patches in `eco/`, and the layout change is the
revision stage of `flow/revision.mk`: it moves the six pins to a spare buffer
on the core reset tree, routes the seven changed nets alone with every other
net held, and writes the GDS by the release's last steps. No cell was added,
removed, resized or moved, every other net keeps its wiring, clock nets
included, and every base layer of the two GDS files is equal; only the masks
of Via1 to Via4 and Metal2 to Metal5 change (`doc/integration.rst`, A fix in
metal). The new bench case `readout_reset` fails on release 1.2's RTL and
passes on the patched RTL and both netlists of the revision.

Release 1.2 (commit `8d6d0f8`, release run R5, `runs/r5_release.rst`,
SIGNOFF PASS, and D4 with the kit's extra DRC rules, 0 markers) gates the
clocks of register banks that do not load (`doc/plan.rst`, Clock gating): synthesis infers 1,750 integrated clock gates
for 7,926 of the 10,414 flip-flops, and the clock-tree stage moves each gate
to its flops and copies 68 whose flops spread, so 1,818 stand in the layout.
The workload takes **59.7 mW** at the typical corner, pads included, against
88.8 mW in release 1.1 and the goal of at most 62 mW. Every port and readable
register behaves as in release 1.1 cycle for cycle: the locked bench passes
unchanged on the RTL and on both netlists. The layout keeps the pads, pins,
pin order and outline of release 1.1, which sign-off's frozen check proves
against release 1.1 rebuilt from its commit `6954c21` (`make start`). Run W1
measured release 1.1's power by class, unit and register bank, and the record
run S4 first signed the layout off (`runs/w1_power_release_1_1.rst`,
`runs/s4_release_1_2_record.rst`).

Release 1.1 (commit `6954c21`, run R4, `runs/r4_release.rst`) fixed review
finding B-1 with an aligned state in each link receiver and an alignment
request (`doc/interface.rst`, Link alignment), and added spare cells to the
base layers (`doc/integration.rst`, Spare cells). Run D3 ran DRC with the
kit's extra rules on its layout and found no marker. Releases 1.0 and 1.0.1
are recorded in `runs/r2_release.rst` and `runs/r3_release.rst`. What stays
open is listed below.

The release 1.2.1 column comes from run R6 at commit `46d6e45`, whose figures equal those of the record run S5, and from the checks that `make signoff` ran around it, unless a row names another run. The release 1.2 column is run R5's at commit `8d6d0f8`, whose
figures equal those of the record run S4, with the checks that `make
signoff` ran around it, unless a row names another run. Release 1.1's
figures stand in `runs/r4_release.rst`. RTL
freeze was declared at commit `fab8a6c`; the RTL changed after it for a
reason from a review or a report each time (the delay FIFO's index,
`585dae4`, the packed delay lines, `2e36059`, the link alignment of release
1.1, `69838ab` and `d9fae8e`, and the load enables of release 1.2, `145361b`,
`c38309b` and `d47c6a0`). Release 1.2.1 leaves `rtl/` as it is and patches a
copy (`eco/01_readout_reset_rtl.patch`).

| Target | Specification | Release 1.2.1 (R6) | Release 1.2 (R5) | Run |
|---|---|---|---|---|
| Base layers | frozen check with `base_layers`; cells added, removed, resized, moved 0; base-layer masks of both GDS equal | frozen passed on base layers, ports, pins, pin order and outline; 0, 0, 0, 0; every base layer of the flattened GDS equal, and only Via1 to Via4 and Metal2 to Metal5 with their fill differ | n/a | R6, `make revision-compare` |
| Routing | rerouted nets at most the count derived from the edit; every other net's wiring unchanged, clock nets included | 7 rerouted (goal 7); 69,946 other nets unchanged, 6,425 clock nets among them | n/a | R6, `make revision-wiring` |
| `ro_clk` through a datapath reset | the new case passes on the patched RTL and both netlists, and fails on release 1.2's RTL | passes on the patched RTL, its synthesized netlist and the final netlist; fails on release 1.2's RTL with 7 readout errors | stops low | R6 bench and `gatesim`, `make revision-case-check` |
| Recovery and removal at the moved reset pins | met at both corners | recovery +1.543 ns (func, slow), removal +2.227 ns (func, fast) at the least | on the datapath reset | R6, `make revision-reset-timing` |
| Power, pileup workload | reported; at most 62 mW from release 1.2, typical corner, pads included | **59.7 mW** (59.715): 48.9 mW in core cells and SRAMs, 10.8 mW in the pad cells | **59.7 mW**: 48.9 mW in core cells and SRAMs, 10.8 mW in the pad cells | R6 |
| Core power by class | reported against release 1.1 | flip-flops 23.4 mW, clock tree 14.8, clock gates and clock muxes 4.8, combinational cells 5.4, hold buffers 0.3, SRAMs 0.2 | flip-flops 23.4 mW, clock tree 14.8, clock gates and clock muxes 4.8, combinational cells 5.5, hold buffers 0.3, SRAMs 0.2 | S5 (`scripts/power_breakdown.py`) |
| Flip-flop power by unit | reported against release 1.1 | cluster unit 4.0 mW, filter engines 11.8, histogram units 1.7, ADC lanes 3.6, links 0.8, SPI registers 0.9, readout 0.36, the rest 0.3 | cluster unit 4.0 mW, filter engines 11.8, histogram units 1.7, ADC lanes 3.6, links 0.8, SPI registers 0.9, readout 0.35, the rest 0.3 | S5 |
| Shift power | reported | 51.0 mW in core cells and SRAMs | 51.0 mW in core cells and SRAMs | R6 `make checks` |
| Core clock, setup | 115 MHz, met at slow and fast with 5% OCV | func register paths +0.605 ns slow, +3.269 ns fast; outputs +1.620 ns slow, +1.443 ns fast | func register paths +0.605 ns slow, +3.269 ns fast; outputs +1.633 ns slow, +1.447 ns fast | R6 |
| Hold | met at both corners | func +0.287 ns slow, +0.102 ns fast | func +0.287 ns slow, +0.102 ns fast | R6 |
| Shift and capture | setup and hold met | setup +4.881 ns on register paths and +5.493 ns on outputs (slow), hold +0.123 ns (fast) | setup +4.881 ns on register paths and +5.493 ns on outputs (slow), hold +0.123 ns (fast) | R6 |
| Clock-gate enables | setup and hold at every gate, every mode, both corners | 1,818 gates: least setup +1.992 ns (func, slow), least hold +0.197 ns (fast) | 1,818 gates: least setup +1.992 ns (func, slow), least hold +0.197 ns (fast) | R6 |
| Timing with the metal fill | every slack above and the clock limits hold with the fill | least setup +0.462 ns (func, slow), +4.549 ns (shift, slow); least hold +0.100 ns (fast) and +0.282 ns (slow), with grounded fill on all nets, clock nets or data nets; no-fill case equal to sign-off to 0.0 ps | least setup +0.462 ns (func, slow), +4.549 ns (shift, slow); least hold +0.100 ns (fast) and +0.282 ns (slow), with grounded fill on all nets, clock nets or data nets | R6, `make fill-timing` |
| Timing models | no port more than 10 ps optimistic against flat timing | at most 0.001 ns optimistic, 0.205 ns pessimistic, at all three corners | at most 0.001 ns optimistic, 0.205 ns pessimistic, at all three corners | R6, `make views-compare` |
| Group edges in shift | 10 ns apart at the flops | 12.786 ns closest (slow), 13.505 ns (fast); with the metal fill 12.724 and 13.482 ns | 12.786 ns closest (slow), 13.505 ns (fast); with the metal fill 12.724 and 13.482 ns | R6, `make fill-timing` |
| Clock insertion / skew | 3.5 ns / 0.6 ns from the pad, flops behind the functional gates included | 2.195 / 0.175 ns slow, 0.939 / 0.090 ns fast; with the metal fill 2.353 / 0.186 and 0.990 / 0.092 ns | 2.183 / 0.164 ns slow, 0.939 / 0.090 ns fast; with the metal fill 2.344 / 0.177 and 0.990 / 0.092 ns | R6, `make fill-timing` |
| Hold buffers | under 8% of cell area | 1.52% | 1.52% | R6, `make checks` |
| Static IR drop, pileup workload | 1.6% per rail at its own power | 0.59% VDD, 0.68% VSS | 0.59% VDD, 0.68% VSS | R6 |
| Static IR drop, pileup workload at 1.25 times | 2% | 0.74% VDD, 0.86% VSS | 0.74% VDD, 0.86% VSS | S5, `make ir-results` |
| Static IR drop, shift | 2% at 1.25 times its power, now the larger of the two | 1.11% VDD, 1.22% VSS, release 1.2's figure from R5 | 1.11% VDD, 1.22% VSS | R5, `make checks` |
| Sustained sample rate | 400 MS/s | 400 MS/s, no sample dropped | 400 MS/s, no sample dropped | R6 bench `workload` |
| Edge events per side (workload) | reported | west 668 sent / 219 dropped, east 670 / 232 | west 668 sent / 219 dropped, east 670 / 232 | R6 bench `workload` |
| Link alignment after a reset | aligned within 92 cycles at line rate, 156 after a realignment | the same runs pass on the patched RTL | worst 76 and 84 cycles in the model; the bench compares the transmitted beats with the model outside the alignment windows and reads `STATUS` at the 156-cycle bound | R6 `make revision-bench-long` (`align`) |
| Cells | about 33,000; reported against release 1.1 | 51,697 logic cells, buffers and ties aside (53,069 in all), and 1,821 spare cells, one of them now in use | 51,697 logic cells, buffers and ties aside (53,069 in all), and 1,821 spare cells | R6 |
| Spare cells | groups on a grid of about 150 um and beside each named unit; 1.5 to 2% of the logic cell area | 119 groups, 2.58% of the logic cell area; one buffer of `spare_c08r08` taken by the revision | 119 groups (109 on the 13 x 13 grid, 2 beside the links with 26 flops and 124 gates each, 8 beside units), 2.58% of the logic cell area | R6, `make check-spares` |
| `MF_TAPS` | 4 to 8, nearest the estimate | 4 | 4 | patched RTL |
| Pads | 88, sides as planned | south 29, west 26, east 14, north 19, kept from release 1.2 | south 29, west 26, east 14, north 19 | R6 `frozen` |
| Core | frozen outline, 300 um keep-out | 2038.08 x 2041.20 um at (465.60, 461.16), kept from release 1.2 | 2038.08 x 2041.20 um at (465.60, 461.16), kept from release 1.1 | R6 `frozen` and goals |
| Die | pad-limited, 2970 um | 2970 x 2970 um | 2970 x 2970 um | R6 goals |
| SRAM pairs | apart by what NW.b1 and M2.b need | 1.80 um, base layers kept | 1.80 um | R6 `frozen` |
| Scan | 8 chains, 2 per group, each group 25% +-5% of flops; every scan flop behind exactly one group gate | 8 chains of 1260, 1261, 1349, 1349, 1354, 1354, 1242 and 1243 flops shifted through, the spare flops on none; 10,412 of 10,412 scan flops reach one group gate, 7,926 of them through a functional gate | 8 chains of 1242 to 1354 flops, groups -3.2, +3.6, +4.0, -4.5%, the spare flops on none; 10,412 of 10,412 scan flops reach one group gate, 7,926 of them through a functional gate | R6 `make checks` |
| Coverage, mutants | 90% lines and branches; 85% of mutants and 70% of control mutants at a release (26 of 30 and 14 of 20 for release 1.2), by the main bench alone | 99.2% / 97.4%; 27 of 30 (90.0%) and 19 of 20 (95%); the survivors of release 1.2, answered in S4 | 99.2% / 97.4%; 27 of 30 (90.0%) and 19 of 20 (95%); survivors answered in S4 | R6 |
| Main bench | within 40 s | 39.8 s, ten runs with `readout_reset` (36.0 s in S5) | 36.2 s | R6 |
| DRC, LVS | clean | main rules clean (591 rules and density), LVS clean | main rules clean (591 rules and density), LVS clean | R6 |
| DRC, the kit's extra rules | clean | 0 markers (863 rules and density) | 0 markers (863 rules and density) | D5, `make revision-drc-extra` |
| Antennas at the SRAM edges | no ratio over 220 | 0 markers in the strict deck | 0 markers in the strict deck | S5, `make check-antenna-strict` |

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
DRC on the main rules and on the kit's extra rules (D3 for release 1.1,
D4 for release 1.2), LVS, the strict antenna deck, and the hand-off views
and their agreement with flat timing (`make views-compare`). Review finding
B-1 is fixed: the `align` case fails on the RTL of release 1.0.1 and passes on
release 1.1 (run M2). For release 1.2: the power measurement of release 1.1
by class, unit and register bank (W1), the clock gating section of the
specification, review rows CG-1 to CG-4, the load enables of the RTL with a
hold assertion each and a run that shows one failing on a forced enable
(`make enable-mutant`), the inferred gates with their test enable on
`scan_en` and equivalence proved with them, the scan group trace through the
gates (`make check-scan-groups`, seen failing on cut, renamed and tied
netlists), the tree through the gates with each gate at its flops, the
frozen check against release 1.1, and the power goal of 62 mW in sign-off.
For release 1.2.1: the interface's readout port and reset table, review rows
RO-1 to RO-4, the RTL and bench patches in `eco/` with the `readout_reset`
case (failing on release 1.2's RTL, `make revision-case-check` in CI), the
revision stage on release 1.2's database with its sum check, the spare
buffer under the fanout limit, the route of the seven changed nets alone,
the wiring and base-layer comparisons, each seen failing once
(`make revision-compare-faults`), the spare check with the taken spare, the
reset-pin timing, sign-off of the revised chip with its own configuration and
goals, the extra-rules DRC D5 (0 markers), the strict antenna deck on the
revised GDS, and the integration notes' procedure for a fix in metal. For the constraints: run X1 lists every exception of every
mode with its reason and endpoints.

Open:

- The `readout_reset` case tries the reset just after a frame's last nibble
  at a falling `ro_clk` edge only, and that frame carries zero counts. `make
  revision-cases` is a plain comparison of folders and was not seen failing.
- The main bench of release 1.2.1 took 39.8 s of the 40 s that sign-off
  allows in R6 (36.0 s in S5), with the tenth run `readout_reset`.
- Record run S5 failed `power`, `ir` and `goals` on the workload's name; they
  passed in a run of those checks on the same layout, and R6 passed them all.
- The extra-rules DRC D5 ran beside the record run S5, not alone, on a GDS
  that equals R6's but for its creation dates.
- The new reset wires add coupling to some clock wires: at the slow corner
  the extracted clock insertion and skew rose by 12 and 11 ps and the
  readout outputs' setup fell by 13 ps, all within their limits.
- `make ir-results` and the strict antenna deck ran on the revised layout in
  S5, not in R6.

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
- Run X1 accounts for every endpoint under a timing exception of release 1.2
  (`runs/x1_exception_accounting.rst`, `make exception-table`). The 36
  endpoints that S4 found added against release 1.1 are 32 scan data pins
  that the new placement put at clock-domain edges of the chains, and 4 pins
  of an antenna diode on the `rst_n` tree; no clock-gate enable is among
  them, so the trace of S4 was wrong. Twelve exceptions cover more than
  their reason names, and the constraints of release 1.2 are left as signed
  off:
  - The `rst_n` bound and its hold cut (`sdc/functional.tcl` lines 75 and
    76) also end at the pad, the diode, the test inputs of the 10 reset
    bypass muxes and the 2 stagger-counter resets. Narrower form: bound the
    12 reset-synchronizer pins (`u_core.*_reset.stage*/RESET_B`) alone, and
    the stagger counter by a line of its own with its own reason.
  - The eight crossing bounds and hold cuts (lines 84, 85, 123, 124, 130,
    131, 137 and 138) also cover 123 scan data pins in each functional mode,
    never sampled while `scan_en` is held low. Narrower form: disable the
    `CLK` to `SCD` check of every scan flop in the functional modes, as line
    116 does for the chain heads.
  - `test_mode` held high in shift and capture (`sdc/shift.sdc` and
    `sdc/capture.sdc`, line 6) also holds the 24 memory enables low. No
    path is hidden, but the reason should say so.
  The five multicycle paths inside one clock (lines 37, 38, 49, 50 and 62)
  are covered by RTL assertions (`link_rx`, `link_tx`, and the readout's
  `output_on_falling_edge`), not by a proof, and no run shows those three
  assertions failing on a design that loads at another phase.
- The spare cells take 2.58% of the logic cell area (2.57% in release 1.1), above the 1.5 to 2% that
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
- The nine main bench runs take 36.2 s of the 40 s that sign-off allows
  in release 1.2 (R5), and took 39.9 s in release 1.1 (R4) and 40.9 s in S3,
  with a second sign-off beside it. Sign-off passed the bench there with the
  note that over 40 s makes the gate-level and mutant checks slow.
- Two mutants of release 1.2's draw survive every bench, because no input
  that the specification allows tells them from the design: entry 3 of the
  east receive pool never freed (5), which the arrival spacing and entry
  lifetime never reach, and lane 3's FIFO words left unreset (6), which no
  read sees before a write. Each has a written argument
  (`runs/s4_release_1_2_record.rst`, and `runs/m1_surviving_mutants.rst` for
  the FIFO), not a proof. Mutant 26, the east sent counter's saturation
  value, is caught only by the long run `make bench-long-mutant` (1.2 million
  cycles), which CI and `make signoff` run but the sign-off mutant count does
  not. Release 1.1's draw left mutants 6 and 7 and control mutant 104, each
  argued in `runs/m1_surviving_mutants.rst`.
- The sign-off RTL comparison rests 264 of 33,595 compare points in the
  matched filters and the pileup test's product on random runs, not a proof
  (R5; 340 of 33,562 in release 1.1).
  The flow's equivalence job proves them.
- The cell count is well above the first estimate, mainly because of the
  cluster unit (B-2).
- Of the 2,976 antenna diodes at the SRAM edges, 559 were legalized more than
  30 um from their pins in release 1.2, up to 82.1 um (340, up to 80.5 um, in
  release 1.1). The strict antenna deck finds no marker on either layout.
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
  at zero input slew only, and the readout outputs read up to 0.205 ns
  pessimistic (R5).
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

A full run needs the machine to itself. `make signoff` rebuilds release
1.2 and checks its database by the release run's sum, applies the revision
of release 1.2.1, runs the revision's compare checks, the own checks on the
revised netlist and the long runs on the patched RTL, and signs the revised
chip off with `signoff/skiffwake_eco.toml` and eight jobs. It then times the
moved reset pins, writes the views, compares the timing models with flat
timing and times the chip with its metal fill. In run R6, from a clean checkout on 15 cores and 47 GB, it took 2 h 0 min (13 to release 1.2's GDS, 10 for the revision stage, 16 for the compare checks, own checks and long runs, 60 for sign-off, 4 for the reset-pin timing, 6 for the views and their comparison, 11 for the timing with fill), and peaked at 20.3 GiB in use on the machine, 10.6 GiB in its largest process.
`make signoff-release-1.2` signs off release 1.2 itself as before: it builds
release 1.1 from its commit as the start of its frozen check, runs the own
checks and the whole sign-off, then the views and the fill timing. In run R5, from a clean checkout on 15 cores and 47 GB, it took 1 h 37
min (11 to the GDS, 10 for release 1.1, 7 for the own checks and the long
bench, 51 for sign-off, 5 for the views and their comparison, 14 for the
timing with fill), used 5.0 cores on average, and peaked at 21.5 GiB in use
on the machine, 11.1 GiB in its largest process.
`make revision-drc-extra` took 2 h 27 min on release 1.2.1's layout in run
D5, beside other runs. `make drc-extra`, DRC with the kit's extra rules, took 2 h 14 min on release
1.2's layout in run D4 (2 h 8 min on release 1.1's in D3), most of it in one
rule group that runs flat on one core (127 minutes), and peaked at 5.7 GiB in
its largest process and 15.0 GiB in use on the machine, alone. Do not start a
second sign-off, DRC, CI or layout run beside either: two full sign-off runs
beside the extra-rules DRC and a CI run did not fit in 48 GB (runs R1 and C1,
review item L-7).

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, the exception table's fixture test, bench cases, bench, the long runs, the long mutant run and the forced-enable run, the revision's model tests, cases, case check and bench, flow through placement, floorplan and scan group checks, early sign-off, equivalence. `.ci/run` calls it. |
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
| `make signoff` | Release 1.2.1: rebuilds release 1.2, applies the revision, runs its compare checks, the own checks and long runs, the whole sign-off of the revised chip and, if it passes, the reset-pin timing, the views, their comparison and the fill timing of the revised chip (`SIGNOFF_ARGS=--release` or `--record` are passed on) |
| `make signoff-release-1.2` | Release 1.2's own sign-off, as run in R5 |
| `make revision-src` | Applies the patches in `eco/` to a copy of the RTL, bench, model and cases in `build/revision/src/` |
| `make revision-final` | The revision stage on release 1.2's database: the sum check, the edit, the route of the changed nets, the splice, the GDS and the pictures, in `build/revision/` |
| `make revision-compare` | The count of changed nets against the sign-off goal, the wiring of every other net, and the base layers of both GDS files |
| `make revision-compare-faults` | Both compare checks on copies with a moved clock wire and a moved Activ shape; passes only when both fail |
| `make revision-synth` | Synthesis of the patched RTL, the netlist that the revision's `equiv` compares with |
| `make revision-cases`, `make revision-model-test` | Regenerates the copy's cases and compares them with the patch's; the patched model's tests |
| `make revision-case-check` | The `readout_reset` case on release 1.2's RTL (must fail through the readout checks) and on the patched RTL (must pass) |
| `make revision-bench` | The revision's bench runs through `signoff run --only lock,design,bench` |
| `make revision-reset-timing` | Recovery and removal at the six moved reset pins, from the revision's sign-off run |
| `make revision-drc-extra` | DRC with the kit's extra rules on the revised chip (about two hours, alone, outside CI) |
| `make exception-table` | Every timing exception of every mode with its reason and endpoints, against sign-off's count (`make exception-table-test` on a fixture, in CI) |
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
