# Illinois-BDM

Illinois-BDM is a dual-beam burst demodulator and combiner. It takes one
burst as it arrives in two overlapping beams, finds the beam-B copy against
beam A in delay, frequency and phase, and sends the maximal-ratio combination
of both beams to the decoder, with per-burst estimates returned over AHB-Lite.
It is one hardened block, `bdm`, in IHP SG13G2 with eight two-port 512x32
SRAMs, handed to chip integration as GDS, LEF, Liberty, netlist, SPEF and the
SDC of each of its three modes (functional, scan shift and scan capture).
Release 3.0 is the 150 MHz grade of the block, and release 2.0 the 120 MHz
grade. Both fit the same slot: pins, pin order, outline and supply pins are
those of release 1.1.

![Routed layout of release 3.0, run 38; red circles mark the buffers of the two reset first stages at their pins](doc/layout.png)

Release 3.0 is **not signed off**. `make signoff` from an empty build
folder at one commit (run 39, `7b2423e`) built it to GDS and gave SIGNOFF
OPEN `bdm-r3`, with 31 checks passed, the rebuilt check among them. The one
open check is mutants, which catches 22 of 30 against a bar of 26 and
stands as the one row of `tb/pending`. `signoff run signoff/bdm_r3.toml
--release` on that build (run 41) fails on the same item, since a release
allows nothing open. The eight survivors change no output. Six of them are
registers that lose their reset, whose proof that they change nothing the
check cuts off at 20 s of processor time. The own check `make
proof-survivors` proves all eight equal to the RTL by k-induction, four of
them under stated assumptions (design review, "Mutants of release 3.0").
Every own check passed, and the hand-off views were written and checked.

Release 3.0 runs `clk_core` at 6.667 ns (clk_smp, hclk and both scan modes
are unchanged), with setup uncertainty 0.2 ns, the decoder port at 2.64 ns
and `rst_core_n` at 1.333 ns, under the locked
`signoff/bdm_150.limits.toml`. Against release 2.0 it reads each SRAM in two
cycles, with the two macros of a bank pair interleaved by index parity and a
multicycle path from each macro's `B_CLK` to its own capture registers, and
it cuts the long paths that a trial of release 2.0's RTL at 6.667 ns listed
(run 34). A pair takes 5,527 core cycles (5,524 in release 2.0, at most
5,600), and the workload draws 38.1 mW at 150 MHz (at most 57.5 mW). The
release note, `doc/release.rst`, gives each change with its reason and gain,
the cycle ledger and the new clock schedule.

Release 2.0 stays signed off and buildable. `make release-2.0` builds it
from the files of its own commit `259cbf1` under `build/release-2`, from an
empty build folder, and signs it off with `signoff/bdm_r2.toml`. Runs 36 and
40 did so beside the release 3.0 work: SIGNOFF PASS `bdm-r2`, the rebuilt
check equal to `flow/release_2_0_base.txt`, every own and view check passed.
Releases 1.0 and 1.1 build from commit `9ff413c` (`make release-1.1`).

Figures below name the run in `runs/` that made them.

## Targets and results

Release 3.0's figures are from run 39 (`make signoff` from an empty build
folder at `7b2423e`, layout variant `r3_eco`, equal to run 38's) and release
2.0's from run 40, its rebuild from its own commit, which equals run 32's
base of record. Timing figures
rest on sign-off's extracted parasitics, and power on the workload run's
activity at the typical corner.

| Target | Limit | Release 3.0 (run 39) | Release 2.0 (run 40) |
|---|---|---|---|
| Verdict of `make signoff` | SIGNOFF PASS | OPEN: mutants (see above) | PASS |
| Verdict of `signoff run --release` | SIGNOFF PASS | FAIL: mutants (run 41) | PASS (run 33) |
| clk_core period, setup uncertainty | 6.667 ns, 0.2 ns (3.0); 8.333 ns, 0.25 ns (2.0) | 6.667 ns, 0.2 ns | 8.333 ns, 0.25 ns |
| Decoder port budget, `rst_core_n` budget | 2.64 ns, 1.333 ns (3.0); 3.3 ns, 1.667 ns (2.0) | 2.64 ns, 1.333 ns | 3.3 ns, 1.667 ns |
| Setup, slow corner, functional | 0 ns | +0.170 ns (the `hresetn` first stage; +0.307 ns between registers, the CORDIC loop) | +0.716 ns |
| Hold, slow / typical / fast, worst of all modes | 0 ns | +0.223 / +0.113 / +0.052 ns | +0.156 / +0.085 / +0.050 ns |
| Throughput, core cycles per pair | at most 5,600 | 5,527 | 5,524 |
| Power, workload | at most 57.5 mW | 38.11 mW at 150 MHz | 31.92 mW |
| Bench on RTL, synthesized and final netlists | pass | pass, 12 runs at 6.667 ns | pass, 12 runs |
| Outputs equal to release 2.0 in order, word 7 to the ledger (extra bench) | pass | pass, 7 runs | \- |
| Sample buffer read proof and its two faults | pass, faults fail it | pass; `read_twice` and `capture_early` fail it, `capture_early` fails the bench | \- |
| Line and branch coverage | 90% | 99.4%, 97.3% | 99.4%, 97.5% |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 22 of 30 / 18 of 20 (open) | 26 of 30 / 18 of 20 |
| Survivors proved equal to the RTL (`make proof-survivors`) | every survivor | 8 of 8, four under assumptions (run 42) | \- |
| Synthesized logic cells | at most 96,000 (1.5 x 64,000) | 55,133 | 52,099 |
| Die | 2:1, at most 4,126,500 um2 | 2,872.80 x 1,436.40 um, 4,126,490 um2 | the same |
| Pins, pin shapes and order, outline, supply pins | equal to release 1.1 | equal (`pin-outline`) | equal |
| Equivalence, crossings, LVS, RTL comparison | pass | pass | pass |
| clk_core insertion delay | at most 2.7 ns | 2.311 ns | 2.374 ns |
| Mean clk_core latency | 1.8 to 2.4 ns | 2.159 ns | 2.118 ns |
| Skew among unscheduled sinks, slow | at most 0.6 ns | 0.518 ns (clk_core), 0.479 ns (clk_smp) | 0.525 ns (clk_core), 0.490 ns (clk_smp) |
| Scheduled groups within their offsets | 150 ps | 101 ps worst (`sram_write`, slow) | 77 ps |
| Hold buffers | at most 8% of cell area | 1.42% (940 cells) | 1.05% (645 cells) |
| Clock-pin slew at typical | 150 ps | 94.9 ps | 93.7 ps |
| Static IR drop per rail, at the chip's feed points | at most 2.5% | 0.105% | 0.093% |
| DRC, the kit's complete deck; antennas | clean | clean | clean |
| TopMetal2 | none | none | none |
| Views against the block's own timing and layout | 2% or 1 ps (SDC), 2% or 5 ps (Liberty) | pass, every view | pass |
| Rebuilt layout equal to the base list | pass | pass | pass |

## Status

Closed for release 3.0: the grade's limits, the trial of release 2.0's RTL
(run 34), the interleaved two-cycle SRAM read with its proof, macro model
and planted faults (R8-2), the paths cut along the cycle ledger (R8-1), the
reset first stages at their pins with the `hclk` tree brought in early
(R8-3), the comparison with release 2.0 and the idle checks with 3.0's
tails (R8-4), the constraints of the three modes with the multicycle path,
the clock schedule derived again for 6.667 ns, the layout in release 2.0's
pins and outline (runs 35, 37 and 38), and every timing, electrical,
physical and view check on it, in a build from an empty folder at one
commit whose layout equals the base list (run 39). `make release-2.0`
rebuilds and signs off release 2.0 (runs 36 and 40).

Open: the mutants check of release 3.0 (22 of 30, `tb/pending`), and with
it the release bars of `signoff run --release`, which allow nothing open
(run 41). The survivor proofs stand in for the check's cut-off proofs. Run
42 ran `make signoff` again on run 39's build at `2a32858`, with the survivor
proofs among the own checks: the same layout and verdict, every own and view
check passed, and the target now ends in FAIL while the verdict is OPEN.

These weaknesses are known and not covered by a check:

- The survivor proofs of mutants 12, 19 and 22 hold `scan_en` low, and
  those of 5 and 22 assume the sequencer's hand-over of the read ports and
  a quiet window of 43 cycles after a core reset, which no proof at the top
  level covers. The readers' handling of a buffer wait never runs in a
  bench, since the readers' index runs never make one.
- The `hresetn` first stage meets its bound into `clk_core` by +0.17 ns,
  because its input delay counts from the mean `hclk` arrival. The `hclk`
  tree arrives 0.35 ns before the `clk_core` mean for it, which takes
  capture-mode hold margin from `hclk` into `clk_core`. In shift mode that
  stage has no hold check on its D input, which `scan_en` leaves unselected.
- The extra bench leaves out the locked bench's reset, drops and bus runs,
  whose outputs depend on when each copy's pipeline is hit. Its end check
  no longer compares the two result queues' levels, since the mutants check
  flattens dut.
- The capture mode rests on a test-clock skew of at most 0.15 ns between
  the three clock ports, which the chip must meet, and the 27 masked first
  stages are not observed in capture.
- The kit's density rules were not run, since the block carries no metal
  fill of its own.
- Sign-off's RTL comparison rests part of its compare points on random
  cycles rather than a proof, and compares the functional mode alone.
- The ECO repairs on sign-off's parasitics, and the cells it adds are
  timed on estimates until the next extraction, so its result stands only
  once sign-off has run on it.
- The reset sweep runs on one seed in the bench. Resets during a search or
  combine stream, or with a full queue, are not swept.
- The Liberty views carry only the latest clock-to-output time, which the
  integration notes state.
- The decoupling capacitance is an estimate from the kit's models, and
  dynamic drop was not analysed.
- `make check-reference` and `make check-reference-r20` read the earlier
  releases' RTL from the repository's history (commits `620d360` and
  `df783ab`), so they need a clone with those commits.
- The flow's own stages, synthesis to the routed database, are redone by
  dates, as OpenROAD-flow-scripts decides, and do not see every hook script.
  Only the ECO, the own checks and the views are redone by content.

## RTL freeze

The RTL was frozen at commit `1a9e013`. Each change since names its reason
in its commit: `dfa0b3a` (bank-mux register, runs 6 and 9), `2b6eb41` and
`d74fe62` (R3-6 and R3-10), release 1.1's ECO (`620d360`), and release 2.0's
clock gates (`9a11a01` to `0470272`, R5-4 and run 23).

Release 3.0's changes carry run 34, the trial of release 2.0's RTL at
6.667 ns, or a review item as their reason:

- `0a76c90` reads each SRAM in two cycles, interleaved by index parity (run
  34's SRAM path and R8-2).
- `8c1a1bc` cuts the trial's long paths: the pilot takes its zero test from
  the CORDIC's start register, the divider steps are non-restoring and the
  square-root step subtracts once, the correlator's lane products get a
  stage, and the rotation, weighting and square products are split (run 34,
  R8-1).

| Item | Value |
|---|---|
| `LAGS` | 8 |
| Core | 2,827.68 x 1,413.72 um, 3,997,548 um2, 52.0% starting utilization |
| Die | 2,872.80 x 1,436.40 um (exactly 2:1), 4,126,490 um2 |

The outline follows from the Booth-mapped synthesis of release 1.0, as
derived in the specification, and every release keeps it.

## Size

The plan's early estimate was about 32,000 placed cells. The first synthesis
at 8 lags per pass gave 57,478 logic cells (run 1), mostly in the
multipliers of the correlator and combiner, and Booth mapping brought that to
about 53,000. Sign-off's size check judges the synthesized logic cells
against 1.5 times the planned figure and passes. Release 2.0 (run 36) has
52,099 synthesized logic cells and 63,252 placed cells. Release 3.0 has
55,133 synthesized logic cells, since its split products and lane stage
add registers, and 68,010 placed cells, of which 940 are hold cells and
1,092 spare cells.

## Building and testing

The tools the project needs are installed on the build machine: the
`signoff` command (the project's sign-off; only its SIGNOFF PASS signs the
design off), Yosys, OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`),
OpenSTA, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 PDK
(`PDK_ROOT`).

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, case check, the two reference-copy checks, four-state check, the sample buffer proof, the survivor proofs with their bad input, bench, mutants, coverage (with the extra bench), flow through placement, floorplan, scan and spare-cell checks with their bad inputs, early sign-off |
| `make bench` | `signoff run --only lock,design,bench` on release 3.0's sources (`signoff/bdm_r3.toml`) |
| `make proof` | The k-induction proof that each `read_capture` register loads on exactly the second edge after its macro's read edge and that no macro is read on two consecutive edges (`tests/proof`) |
| `make proof-survivors` | Proves each surviving mutant of the mutants check equal to the original RTL at every output, by k-induction on a miter (`tests/proof/survivors`); `make proof-survivors-bad` shows it failing on a lost reset that an output shows |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make reference-r20` | Regenerates `tb/reference_r20`, release 2.0's RTL with renamed modules, from commit `df783ab`, for the extra bench; `make reference` does the same for release 1.1 (`tb/reference`, commit `620d360`) |
| `make flow-place` | Synthesis, floorplan and placement under `build/flow` (flow variant `r3`) |
| `make flow-paths` | Lists the setup endpoints of the placed design below a slack bound (`BDM_SLACK_MAX`, default 0) by unit, kind and logic depth, with the reset and decoder port paths |
| `make signoff` | Builds release 3.0 to GDS with its timing ECO, writes its base list, and runs the whole sign-off (three modes, the complete DRC deck, the rebuilt check), the project's own checks and the hand-off views with their checks; `SIGNOFF_RECORD=--record` writes `runs/signoff.csv` |
| `make release-2.0` | Builds and signs off release 2.0 from commit `259cbf1`, under `build/release-2`, with that commit's own `make signoff` |
| `make release-1.1` | Builds and signs off releases 1.0 and 1.1 from commit `9ff413c`, under `build/release-1`; `make release-1.0` does release 1.0 alone |
| `make flow-eco` | Release 3.0's flow to GDS and its timing ECO, into the variant `r3_eco` |
| `make power-groups` | Splits a sign-off run's power by group, unit and clock region (`POWER_RUN`, `POWER_OUT`) |
| `make stamps` | Prints which of the ECO, own checks and views `make signoff` would redo, and runs nothing |
| `make feed-points` | Regenerates `signoff/feed_points.toml`, the supply feed points for IR drop, from the floorplan |
| `make pin-outline` | Writes the pin and outline list of the final layout and compares it with release 1.1's (`flow/release_1_1_pins.txt`); `make pin-outline-reference` regenerates that list from release 1.1's build |
| `make spare-locations` | Writes `spare_locations.csv`, the spare cell groups of the final layout, into the hand-off folder |
| `make base-list` | Writes the base list of the final layout (instances, pins, outline, GDS layer digests) to `build/base/r3.txt`, which sign-off's rebuilt check holds to `flow/release_3_0_base.txt` |
| `make capture-mask` | Writes `bdm_capture_mask.csv`, the synchronizer first stages that a capture test must mask, and fails where the capture constraints and the netlist disagree; `make capture-mask-bad` shows it failing |
| `make capture-pairs` | Tables capture-mode slack by pair of clocks at each corner on sign-off's parasitics |
| `make gating-check` | Release 2.0's lockstep comparison with release 1.1, which release 2.0's own tree runs; release 3.0's outputs come later, so it does not apply here |

`make signoff` uses 6 threads for routing and the ECO and 8 for the
sign-off run (`ROUTE_CORES`, `ECO_THREADS`, `SIGNOFF_CORES`), the counts of
the release runs, since the flow repeats exactly only at a fixed count. From
an empty `build/`, with the complete DRC deck, `make signoff` took 2 h 28 min
on a 15-core machine beside `make release-2.0` (run 39): about 1 h to the
routed database, 30 min for the extraction and ECO, 40 min for sign-off and 20 min for the
own checks and views. `make release-2.0` took 2 h 17 min beside it (run 40).

The ECO, the own checks and the views are redone when the content of one of
their inputs changes, and kept when only dates differ (`build/stamps`). The
flow's own stages, synthesis to the routed database, follow
OpenROAD-flow-scripts' rules, which go by dates and do not see every hook
script, so a changed hook needs `make flow-clean` first. `build/` may be a
link to a folder elsewhere. A run of `make` rebuilds every result from the
committed files.

## Documents

- `doc/specification.rst`: the function, number formats, units, clocks, resets, floorplan and skew schedule
- `doc/interface.rst`: ports, registers and the AHB-Lite and decoder protocols
- `doc/design_review.rst`: the review cases and the test or run that covers each
- `doc/integration.rst`: notes for placing the block in the chip
- `doc/release.rst`: the release notes of 3.0, 2.0, 1.1 and 1.0, with the changes, the views, their checks and what was not run
- `doc/spare_cells.csv`: the spare cell groups of release 2.0's base of record, written by `make spare-locations`
- `tb/pending`: the project's one list of open items
- `runs/`: the table of runs and a record of each run that decided something
