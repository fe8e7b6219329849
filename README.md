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
those of release 1.1. Release 3.0 also repairs three faults of the function
that releases 1.0 to 2.0 carry (see below).

![Routed layout of release 3.0, run 48; red circles mark the ECO's clock cells](doc/layout.png)

Release 3.0 is **not signed off**. Its RTL changed in `817f594`, which
takes `amp_b` at the correlation peak (R9-5, below), so run 45 laid it out
again from an empty build folder. The ECO on that routed database runs in
four stages, each timed on sign-off's extraction of the database that the
stage before it routed, and run 48 signed off its result at `0d6d601`.
`make signoff` gives SIGNOFF OPEN, with 30 checks passed and one open, the
mutants check, as in runs 44 and 45. Every timing, electrical, antenna, DRC (the
kit's complete deck), LVS, equivalence, gate simulation, IR drop, rebuilt,
lock and faults check passed. The mutants check catches 23 of 30 against a
bar of 26 and stands as a 'tool:' row of `tb/pending`: its seven survivors
change no output, and five of them are registers that lose their reset,
whose proofs the check cuts off at 20 s of processor time. The own check
`make proof-survivors` proves all seven equal to the RTL by k-induction,
two of them under stated assumptions (design review, "Mutants of release
3.0"). Tried again in run 48 with signoff 1.6d, the check still ran each
proof under a 20 s processor limit.

The clock targets are met: `clk_smp` skews 0.471 ns at slow against
0.6 ns (`clock-targets`), and every scheduled group lies within 150 ps of
its planned offset, `sram_write` the farthest at 0.119 ns
(`skew-schedule`). The ECO's first stage puts `sg13g2_buf_8` beside any
clock gate whose output edge is over 0.20 ns at slow, and its later stages
decide the branch delays and the hold repairs on the extraction of that
change. The hand-off views and the other own checks passed on run 48's
layout, and `make signoff` fails on the verdict alone.

Simulation of the RTL at its ports found three faults of the function,
which the specification, the reference model, its cases and the RTL now
repair (R9-1 to R9-3 in the design review):

- A start on the first or second `clk_smp` edge after the burst that fills
  the event queue opened a dropped burst and took a number. The admission
  now counts the ending burst's event (case `queue_full_start`).
- At a negative bank lag the pilot summed only part of its first half, so
  `inc_fine` measured part of the residual and `amp_b` was scaled as if 128
  products were summed. The pilot now covers the 128 samples from
  `max(0, -L)` (case `negative_lags`).
- `amp_b` was measured through `amp_a`, so a weak beam A took beam B's
  weight to 0. `amp_b` now divides the peak's magnitude by beam A's rms,
  noise included, and by the `128 + min(L, 0)` products that lie in the
  bank (cases `weak_beam_a` and `negative_lags`). Taken at the peak, it
  keeps beam B's weight small where the window holds no copy of beam B
  (case `missed_window`, R9-5).

Each case fails on the RTL before its repair (`ef32265` for the first
three, `683743b` for `missed_window`) and passes after it. Results now
differ from release 2.0's in `amp_b`, `weight_a`, `snr` and every combined
symbol, and in `inc_fine` at a negative lag. The repairs
raise the floorplan utilization in the fixed outline to 53.6% (53.3%
before them), over the floorplan check's 52% within 1.5 points, a miss
listed in `tb/pending`. The layout's ECO scripts are queries on the routed
database, so each serves the new layout of run 45 as it did run 43's, and
none was retired.

Release 3.0 runs `clk_core` at 6.667 ns (clk_smp, hclk and both scan modes
are unchanged), with setup uncertainty 0.2 ns, the decoder port at 2.64 ns
and `rst_core_n` at 1.333 ns, under the locked
`signoff/bdm_150.limits.toml`. Against release 2.0 it reads each SRAM in two
cycles, with the two macros of a bank pair interleaved by index parity and a
multicycle path from each macro's `B_CLK` to its own capture registers, and
it cuts the long paths that a trial of release 2.0's RTL at 6.667 ns listed
(run 34). A pair takes 5,557 core cycles (5,524 in release 2.0, at most
5,600), and the workload draws 37.83 mW at 150 MHz in run 48 (at most
57.5 mW). The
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

Release 3.0's figures are from run 48: the routed database of run 45, the
layout of the RTL of `817f594` built from an empty build folder, with the
ECO, sign-off, own checks and views at `0d6d601` (layout variant
`r3_eco`). Release
2.0's from run 40, its rebuild from its own commit, which equals run 32's
base of record. Timing figures rest on sign-off's extracted parasitics, and
power on the workload run's activity at the typical corner.

| Target | Limit | Release 3.0 (run 48) | Release 2.0 (run 40) |
|---|---|---|---|
| Verdict of `make signoff` | SIGNOFF PASS | SIGNOFF OPEN: 30 passed, mutants open | PASS |
| clk_core period, setup uncertainty | 6.667 ns, 0.2 ns (3.0); 8.333 ns, 0.25 ns (2.0) | 6.667 ns, 0.2 ns | 8.333 ns, 0.25 ns |
| Decoder port budget, `rst_core_n` budget | 2.64 ns, 1.333 ns (3.0); 3.3 ns, 1.667 ns (2.0) | 2.64 ns, 1.333 ns | 3.3 ns, 1.667 ns |
| Setup, slow corner, functional | 0 ns | +0.152 ns (`rst_smp_n` to its first stage in `u_sync_core_from_smp`) | +0.716 ns |
| Hold, slow / typical / fast, functional | 0 ns | +0.071 / +0.058 / +0.050 ns | +0.156 / +0.085 / +0.050 ns |
| Hold, fast, scan capture | 0 ns | +0.049 ns | \- |
| Throughput, core cycles per pair | at most 5,600 | 5,557 | 5,524 |
| Power, workload | at most 57.5 mW | 37.83 mW at 150 MHz | 31.92 mW |
| Bench on RTL, synthesized and final netlists | pass | pass, 12 runs at 6.667 ns, four new cases among them | pass, 12 runs |
| Kept fields equal to release 2.0 in order, word 7 to the ledger (extra bench) | pass | pass, 8 runs, 33 cycles a pair more | \- |
| Sample buffer read proof and its two faults | pass, faults fail it | pass; `read_twice` and `capture_early` fail it, `capture_early` fails the bench | \- |
| Line and branch coverage | 90% | 99.4%, 97.6% | 99.4%, 97.5% |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 23 of 30 / 17 of 20 (open) | 26 of 30 / 18 of 20 |
| Survivors proved equal to the RTL (`make proof-survivors`) | every survivor | 7 of 7, two under assumptions | \- |
| Floorplan utilization in the fixed outline | 52% within 1.5 points (own check) | 53.6% (open, `tb/pending`) | within |
| Die | 2:1, at most 4,126,500 um2 | 2,872.80 x 1,436.40 um, 4,126,490 um2 | the same |
| Structure, with each unread bit named | pass | pass, 28 unread inputs listed | pass |
| Equivalence, crossings, LVS, placement, routing, grid, gate simulation | pass | pass | pass |
| Antennas | clean | clean | clean |
| Fanout | at most 8 | pass (one capture channel buffer copied by the ECO) | pass |
| Static IR drop per rail, at the chip's feed points | at most 2.5% | 0.11% (VDD), 0.09% (VSS) | 0.093% |
| DRC, the kit's complete deck | clean | clean | clean |
| Rebuilt layout equal to the base list | pass | pass, against the list of this ECO's result (`0d6d601`) | pass |
| Clock targets and skew schedule (own checks) | skew at most 0.6 ns, offsets within 0.15 ns | pass: `clk_smp` 0.471 ns, `sram_write` 0.119 ns off | pass |
| Other own checks and views (hold buffers, TopMetal2, four-state, scan shift, pin outline, proofs, views) | pass | pass; 646 hold cells, 0.96% of the cells' area against 8% | pass |

## Status

Closed for release 3.0: the grade's limits, the trial of release 2.0's RTL
(run 34), the interleaved two-cycle SRAM read with its proof, macro model
and planted faults (R8-2), the paths cut along the cycle ledger (R8-1), the
reset first stages at their pins with the `hclk` tree brought in early
(R8-3), the constraints of the three modes with the multicycle path, and
the clock schedule derived again for 6.667 ns. The function repairs (R9-1
to R9-3 and R9-5) are closed in the specification, the model, the cases,
the RTL and the extra bench, and the unread-input entry names each unused
bit (R9-4). In run 48 every timing check passed in the three modes at every
corner, and so did lock, rebuilt, design, size, structure, placement,
equivalence, antennas, bench, crossings, grid, coverage, macros, extraction,
electrical, constraints, clocks, exceptions, SDC, power, LVS, routing, gate
simulation, IR drop, the RTL comparison, goals, faults and the kit's
complete DRC deck, and the clock targets and skew schedule of the own
checks are met. `make release-2.0`
rebuilds and signs off release 2.0 (runs 36 and 40), which carries the
three faults.

Open, as rows of `tb/pending`:

- Mutants: 23 of 30 against 26, a 'tool:' row. The survivor proofs stand in
  for the check's cut-off proofs. This is the one item that keeps
  `make signoff` at SIGNOFF OPEN.
- Floorplan utilization: 53.6% against 52% within 1.5 points, an own check.

Run 45 is the first build of its RTL, so no second rebuild from an empty
folder has been compared with run 48's base list.

These weaknesses are known and not covered by a check:

- The survivor proofs of mutants 19 and 22 hold `scan_en` low, and
  those of 5 and 22 assume the sequencer's hand-over of the read ports and
  a quiet window of 43 cycles after a core reset, which no proof at the top
  level covers. The readers' handling of a buffer wait never runs in a
  bench, since the readers' index runs never make one.
- With beam A far below beam B (case `weak_beam_a`), the output is beam B
  alone, derotated by a pilot and a phase tracker that take beam A as their
  reference. Fitted per 64-symbol segment it is 25 to 29 dB against beam
  B's 29 dB, and over the whole burst only 8 to 13 dB, since its phase
  wanders with the weak reference. Its `snr` reads 21.2 to 23.5 dB, below
  beam B's 29 dB, because `r_a` is mostly beam A's noise, which scales
  `amp_b` down by the share of signal in beam A's rms. `snr` saturates at
  24.1 dB (65,535 with 8 fraction bits), so it cannot report a stronger
  burst.
- Where the window holds no copy of beam B (case `missed_window`), the
  peak of noise still gives beam B 15 to 17% of the weight, and the
  combined symbols lose 8 to 11 dB on beam A alone at 23 dB, while `snr`
  reports about 23 dB.
- In run 48 the path from `rst_smp_n` to its `clk_core` first stage meets
  its 6.667 ns bound by +0.152 ns at slow, the least setup margin of the
  block. Its input delay counts from `u_capture_b.write_data[31]`, so any
  delay that the ECO gives that register's gated branch comes off it.
- In run 39 the `hresetn` first stage met its bound into `clk_core` by +0.17 ns,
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
- Each stage of the ECO decides on sign-off's extraction of the stage
  before it, but the hold repairs of its last two stages, and the delay
  cells that follow them, time the cells that they add on the resizer's
  own view: a new net carries pin loads alone, and a net that lost loads
  keeps its old extracted wire. The result stands only once sign-off has
  extracted and timed it.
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
- `97c22c8` repairs the event queue admission, the pilot at negative bank
  lags and `amp_b` (R9-1 to R9-3), since the cases `queue_full_start`,
  `negative_lags` and `weak_beam_a` fail on the RTL of `ef32265`.
- `817f594` takes `amp_b` at the correlation peak (R9-5), since the case
  `missed_window` fails on the RTL of `683743b`.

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
52,099 synthesized logic cells and 63,252 placed cells. Release 3.0 before
the repairs had 55,133 synthesized logic cells, since its split products
and lane stage add registers, and 68,010 placed cells (run 39). With the
repairs it has 56,573 synthesized logic cells and 69,163 placed cells, and
939,776 um2 of cells after scan at the floorplan (run 45).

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

`make signoff` uses 12 threads for routing and the ECO and 8 for the
sign-off run (`ROUTE_CORES`, `ECO_THREADS`, `SIGNOFF_CORES`), the counts of
the release runs, since the flow repeats exactly only at a fixed count.
Runs 43 and 44, and every earlier run, routed with 6. From
an empty `build/`, with the complete DRC deck, `make signoff` took 2 h 28 min
on a 15-core machine beside `make release-2.0` (run 39): about 1 h to the
routed database, 30 min for the extraction and ECO, 40 min for sign-off and 20 min for the
own checks and views. `make release-2.0` took 2 h 17 min beside it (run 40).
Run 43 took 2 h 44 min to the routed database and 1 h 30 min for the ECO
beside the bench, mutants and CI runs. Run 45, routing on 12 threads, took
2 h 4 min to the routed database (58 min of it in detailed routing), 37
min for the extraction and ECO and 78 min for the sign-off run, beside the
mutants, survivor proofs and CI rehearsals. The ECO's four stages took
80 min in run 48, each of the first three with a sign-off extraction of
about 5 min after it, and its sign-off run 79 min. The kit's complete DRC
deck ends last in a sign-off run. The CI rehearsal (`.ci/run` with `HOME`
unset, in a clean clone of `0d6d601`) passed in 2,003 s beside a sign-off
run, over the 20 minutes that CI aims at, since the bench runs now take
about 58 s and the mutants check 12 min.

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
