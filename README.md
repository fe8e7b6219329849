# Illinois-BDM

Illinois-BDM is a dual-beam burst demodulator and combiner. It takes one
burst as it arrives in two overlapping beams, finds the beam-B copy against
beam A in delay, frequency and phase, and sends the maximal-ratio combination
of both beams to the decoder, with per-burst estimates returned over AHB-Lite.
It is one hardened block, `bdm`, in IHP SG13G2 with eight two-port 512x32
SRAMs, clocked at 120 MHz, handed to chip integration as GDS, LEF, Liberty,
netlist, SPEF and the SDC of each of its three modes (functional, scan
shift and scan capture).

![Routed layout of release 2.0's base of record, runs 30 and 32; red circles mark the spare-cell groups](doc/layout.png)

Release 2.0 of the block is **signed off**, with the scan capture mode and
the kit's complete DRC deck. It is the power-recovery release: the function,
ports, pins, outline and targets of release 1.1, a new netlist and layout,
and 31.92 mW on the workload against release 1.1's 63.89 mW (the target is
at most 57.5 mW). It adds 28 clock gates (R5-4), drives the clock leaves with
`sg13g2_buf_4` in place of `sg13g2_buf_16`, and carries spare cells (R5-2)
and decoupling fill (R5-3).

The layout that run 27 signed off at commit `b6b8904` cannot be rebuilt
from that commit. A mirroring step in placement chose cell orientations in
an order that followed memory addresses, so the size of the process
environment decided the layout (run 29). Commit `f1b8f24` skips it, and
three builds from empty folders have since given one layout (runs 30 and
32). That layout is release 2.0's base of record and replaces run 27's in
every view. `flow/release_2_0_base.txt` lists it (instances with master,
place and orientation, fill included, pins, outline, and a digest of each
GDS layer), and sign-off's rebuilt check holds every build to it.

`make signoff SIGNOFF_RECORD=--record` from an empty `build/` at commit
`df783ab` (run 32) built the base of record and gave SIGNOFF PASS with
`signoff/bdm_r2.toml`, in the functional, scan shift and scan capture modes,
with the complete DRC deck. Every one of the project's own checks and view
checks passed. `signoff run signoff/bdm_r2.toml --release` then passed on
that layout at commit `bc7aa1e`, which adds the base list, the rebuilt
check and run 32's record rows, with nothing open (run 33, second attempt;
the first failed on the mutants check under load). The commits
after `df783ab` add the base list and its `[[rebuilt]]` entry, the
`capture-pairs` target and its script, which `make signoff` does not run,
and change only `doc/`, `runs/` and this file otherwise. Neither scan
capture nor the complete deck found anything to fix, so no ECO was made
and there is no release 2.1.

Figures below name the run in `runs/` that made them. The release note,
`doc/release.rst`, gives the base of record, the baseline, each change with
its gain, and power by group before and after.

Releases 1.0 and 1.1 stay as they were. They build from the files of their
build commit `9ff413c`, unpacked under `build/release-1`, by `make
release-1.0` and `make release-1.1`, so that nothing that release 2.0
changes reaches them (R6-3). `make release-1.1` from an empty `build/`
rebuilt both to run 21's netlists and database and signed them off (run 25).

## Targets and results

Release 2.0's figures are from run 32 (`make signoff` from an empty
`build/` at commit `df783ab`, layout variant `r2_eco`, the base of record),
run 27's from the layout that it replaced, and release 1.1's from run 21,
unless the row says otherwise. Timing figures rest on sign-off's extracted
parasitics, and power on the workload run's activity at the typical corner.

| Target | Limit | Release 2.0 (run 32) | Run 27 | Release 1.1 | Run |
|---|---|---|---|---|---|
| Power, workload | at most 57.5 mW (2.0) | 31.92 mW | 32.27 mW | 63.89 mW | 32, 27, 21 |
| Rebuilt layout equal to the base list | pass | pass (runs 30, 33) | fails | \- | 30, 33 |
| Bench on RTL, synthesized and final netlists | pass | pass, 12 runs | pass | pass, 12 runs | 32, 27, 21 |
| Outputs equal to release 1.1 on every edge (extra bench, `make gating-check`) | pass | pass | pass | \- | 32 (extra bench), CI (`gating-check`) |
| Throughput, core cycles per pair | at most 5,600 | 5,524 | 5,524 | 5,524 | 32, 27, 21 |
| Line and branch coverage | 90% | 99.4%, 97.5% | 99.4%, 97.5% | 99.4%, 98.0% | 32, 27, 21 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 26 of 30 / 18 of 20 | 26 of 30 / 18 of 20 | 26 of 30 / 18 of 20 | 32, 27, 21 |
| Synthesized logic cells | at most 96,000 (1.5 x 64,000) | 52,099 | 52,099 | 52,649 | 32, 27, 21 |
| Die | 2:1, at most 4,126,500 um2 | 2,872.80 x 1,436.40 um, 4,126,490 um2 | the same | the same | 32, 27, 21 |
| Pins, pin shapes and order, outline, supply pins | equal to release 1.1 | equal (`pin-outline`) | equal | \- | 32, 27 |
| Equivalence, crossings, LVS, RTL comparison | pass | pass | pass | pass | 32, 27, 21 |
| Setup, slow corner | 0 ns | +0.716 ns (func), +16.6 ns (shift), +16.5 ns (capture) | +0.766 ns, +16.6 ns, not timed | +0.592 ns, +16.2 ns | 32, 27, 21 |
| Hold, slow, typical and fast | 0 ns | +0.161 / +0.085 / +0.050 ns (func and capture), +0.050 ns worst (shift) | +0.189 / +0.107 / +0.046 ns, +0.046 ns | +0.050 / +0.060 / +0.051 ns, +0.053 ns | 32, 27, 21 |
| Capture, hold between clocks with 0.15 ns test-clock skew | 0 ns | +0.099 ns worst (fast, `clk_smp` to `clk_core`) | +0.103 ns (trial, run 31) | not timed | 31 |
| clk_core insertion delay | at most 2.7 ns | 2.374 ns | 2.420 ns | 2.451 ns | 32, 27, 21 |
| Mean clk_core latency | 1.8 to 2.4 ns | 2.118 ns | 2.120 ns | 2.117 ns | 32, 27, 21 |
| Skew among unscheduled sinks | at most 0.6 ns | 0.525 ns worst (clk_core, slow), 0.490 ns (clk_smp) | 0.556, 0.572 ns | 0.368 ns (clk_core, slow) | 32, 27, 21 |
| Scheduled groups within their offsets | 150 ps | 77 ps worst (`sram_read`, slow) | 73 ps | 49 ps | 32, 27, 21 |
| Hold buffers | at most 8% of cell area | 1.05% (645 cells) | 1.14% (703 cells) | 0.89% (558 cells) | 32, 27, 21 |
| Spare cells | about 1% of cell area, a group within about 150 um | 78 groups, 1,092 cells, 1.21%, within 150 um | the same | none | 32, 27 |
| Decoupling fill | \- | 106,391 cells, about 3.4 nF at slow (estimate) | 106,310 cells | none | 30, 27 |
| Slew, capacitance and fanout | Liberty's and 8 | none over | none over | none over | 32, 27, 21 |
| Clock-pin slew at typical | 150 ps | 93.7 ps | 110.5 ps | 115.2 ps | 32, 27, 21 |
| Static IR drop per rail, at the chip's feed points | at most 2.5% | 0.093% | 0.088% | 0.084% | 32, 27, 21 |
| TopMetal2 | none | none | none | none | 32, 27, 21 |
| DRC, the kit's main rules | clean | clean | clean | clean | 32, 27, 21 |
| DRC, the kit's extra rules (front end, latch-up, metal) | clean | clean, 0 markers in 6 decks | clean (trial, run 31) | not run | 32 |
| Antennas, routing | clean | clean | clean | clean | 32, 27, 21 |
| Views against the block's own timing and layout | 2% or 1 ps (SDC), 2% or 5 ps (Liberty) | pass, every view, capture SDC views and mask included | pass | pass, every view | 32, 27, 21 |

## Status

Closed: the specification and review table (DR-1 to DR-11, R2-1 to R2-6,
R3-1 to R3-10, R4-1 to R4-7, R5-1 to R5-5, R6-1 to R6-5 with the
clock-gating cases, and R7-1 to R7-5), the reference model and its ten
cases, the RTL at full size (`LAGS` = 8) with release 2.0's clock gates, the
locked testbench with its reset sweep and reset-window probe, the extra
bench that compares every output with release 1.1 and checks each new
gate's idle phase, coverage, the four-state reset check, the scan shift
simulation through all eight chains, the SDCs of the functional, scan shift
and scan capture modes with the capture mask, the 2:1 floorplan with spare
cells, the power grid, the clock trees with the skew schedule, hold repair
by class of endpoint, routing, decoupling fill, the timing ECO on the routed
database, a flow that rebuilds its layout exactly with the base list that
holds it, every timing, electrical and physical check with the kit's
complete DRC deck, and the hand-off views with their checks. `tb/pending`,
the project's one list of open items, is empty.

Nothing is open. Run 31 signed off build A of run 30 in the same way as run
32 and failed only the mutants check (25 of 30), because mutant 6's proof
ran past its processor-time limit while run 32 shared the machine (see the
weaknesses below). The first attempt of run 33 failed the same way beside
the CI rehearsal. Run 32 and the second attempt of run 33 caught 26 of 30.

These weaknesses are known and not covered by a check:

- The skew among unscheduled sinks is 0.525 ns on `clk_core` and 0.490 ns
  on `clk_smp` at the slow corner, within 75 and 110 ps of the 0.6 ns
  limit, because the tree builder balances the gated branches against the
  free ones only coarsely. The `clk_smp` tree's mean latency is 2.40 ns,
  against 2.09 ns in release 1.1, which moves the `smp_*` ports' hold times
  in the Liberty views by up to about 0.6 ns (see the integration notes).
- The mutant figure has no margin. Four mutants of release 2.0's draw
  survive, each argued in the review table to change no output (R3-5, R5-5,
  R6-4), and mutant 6 (`im_square_q` never reset) is set aside only when
  its bounded proof ends within the check's 20 s processor limit, so under
  load the same sources can give 25 of 30, below the bar. Run 31 and the
  first attempt of run 33 did so.
  The extra bench's checks do not bind in the mutants check, which runs a
  flattened copy.
- Mirroring is skipped in placement so that the layout repeats. The
  placed wirelength is 1.8% longer for it (2,168,571 um against 2,130,821
  um in run 27), although the routed wire length came out 0.1% shorter.
  The global
  router's database (`5_1_grt.odb`) still differs in its bytes between
  builds, although its instances, nets, guides and everything routed after
  it are equal.
- The capture mode rests on a test-clock skew of at most 0.15 ns between
  the three clock ports, which the chip must meet. The worst crossing
  tolerates 0.249 ns. The 27 synchronizer first stages are masked, so a
  capture test does not observe their inputs.
- The kit's density rules were not run, since the block carries no metal
  fill of its own.
- Sign-off's RTL comparison rests part of its compare points on random
  cycles rather than a proof, and compares the functional mode alone.
- The ECO repairs hold on sign-off's parasitics, but the cells it adds are
  timed on estimates until the next extraction, so its result stands only
  once sign-off has run on it.
- The reset sweep runs on one seed in the bench. Resets during a search or
  combine stream, or with a full queue, are not swept.
- The Liberty views carry only the latest clock-to-output time, which the
  integration notes state.
- The decoupling capacitance is an estimate from the kit's models, and
  dynamic drop was not analysed.
- `make gating-check` and `make check-reference` read release 1.1's RTL
  from the repository's history (commit `620d360`), so they need a clone
  with that commit.
- The flow's own stages, synthesis to the routed database, are redone by
  dates, as OpenROAD-flow-scripts decides, and do not see every hook script.
  Only the ECO, the own checks and the views are redone by content.

## RTL freeze

The RTL was frozen at commit `1a9e013`. It has changed three times since,
each time with its reason named in the commit:

- `dfa0b3a` registers the bank-mux output in each sample buffer (runs 6 and 9
  missed setup there).
- `2b6eb41` resets the AHB response registers and `RESET_SEEN` on
  `hresetn` directly (review item R3-6; the first-cycle access test fails on
  the earlier RTL with ten errors), and `d74fe62` holds `ahb_irq` low in
  reset (R3-10; the peer-reset interrupt test fails there at all eight
  phases).

Release 1.1's change stands in `eco/eco1.patch` of commit `9ff413c`, which
that commit's `make` applies to a copy of its sources. Commit `620d360`
applied it to `rtl/` as the start of release 2.0, with the locked bench.

Release 2.0's clock gates (commits `9a11a01` to `0470272`) carry R5-4 and
the baseline of run 23 as their reason. They change no output on any edge
of any bench run.

Any further change needs a reason from a report, a review or a failing test,
named in its commit.

| Item | Value |
|---|---|
| `LAGS` | 8 |
| Core | 2,827.68 x 1,413.72 um, 3,997,548 um2, 52.0% starting utilization |
| Die | 2,872.80 x 1,436.40 um (exactly 2:1), 4,126,490 um2 |

The outline follows from the Booth-mapped synthesis (873,543 um2 of cells
after scan, plus 1,205,201 um2 of macros, at 52%), as derived in the
specification.

## Size

The plan's early estimate was about 32,000 placed cells. The first synthesis
at 8 lags per pass gave 57,478 logic cells (run 1), mostly in the
multipliers of the correlator and combiner, and Booth mapping brought that to
about 53,000. Sign-off's size check judges the synthesized logic cells
against 1.5 times the planned figure and passes. Release 1.1 (run 21) has
52,649 synthesized logic cells and 62,771 placed cells. Release 2.0's base of
record (run 32) has 52,099 synthesized logic cells and 63,252 placed cells,
of which 645 are hold cells and 1,092 spare cells.

## Building and testing

The tools the project needs are installed on the build machine: the
`signoff` command (the project's sign-off; only its SIGNOFF PASS signs the
design off), Yosys, OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`),
OpenSTA, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 PDK
(`PDK_ROOT`).

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, case check, reference-copy check, four-state check, bench, lockstep comparison with release 1.1, mutants, coverage (with the extra bench), flow through placement, floorplan, scan and spare-cell checks with their bad inputs, early sign-off |
| `make bench` | `signoff run --only lock,design,bench` on release 2.0's sources |
| `make gating-check` | Every bench run on release 2.0's and release 1.1's RTL in lockstep, comparing the ports and the registers behind the gates; `make gating-check-bad` and `make gating-idle-bad` show the checks failing on a wrong enable |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make reference` | Regenerates `tb/reference`, release 1.1's RTL with renamed modules, from commit `620d360` |
| `make flow-place` | Synthesis, floorplan and placement under `build/flow` |
| `make signoff` | Builds release 2.0 to GDS with its timing ECO, writes its base list, and runs the whole sign-off (three modes, the complete DRC deck, the rebuilt check), the project's own checks and the hand-off views with their checks; `SIGNOFF_RECORD=--record` writes `runs/signoff.csv` |
| `make release-1.1` | Builds and signs off releases 1.0 and 1.1 from commit `9ff413c`, under `build/release-1`; `make release-1.0` does release 1.0 alone |
| `make flow-eco` | Release 2.0's flow to GDS and its timing ECO, into the variant `r2_eco` |
| `make power-groups` | Splits a sign-off run's power by group, unit and clock region (`POWER_RUN`, `POWER_OUT`) |
| `make stamps` | Prints which of the ECO, own checks and views `make signoff` would redo, and runs nothing |
| `make feed-points` | Regenerates `signoff/feed_points.toml`, the supply feed points for IR drop, from the floorplan |
| `make pin-outline` | Writes the pin and outline list of the final layout and compares it with release 1.1's (`flow/release_1_1_pins.txt`); `make pin-outline-reference` regenerates that list from release 1.1's build |
| `make spare-locations` | Writes `spare_locations.csv`, the spare cell groups of the final layout, into the hand-off folder |
| `make base-list` | Writes the base list of the final layout (instances, pins, outline, GDS layer digests) to `build/base/r2.txt`, which sign-off's rebuilt check holds to `flow/release_2_0_base.txt` |
| `make capture-mask` | Writes `bdm_capture_mask.csv`, the synchronizer first stages that a capture test must mask, and fails where the capture constraints and the netlist disagree; `make capture-mask-bad` shows it failing |
| `make capture-pairs` | Tables capture-mode slack by pair of clocks at each corner on sign-off's parasitics |

`make signoff` uses 6 threads for routing and the ECO and 8 for the
sign-off run (`ROUTE_CORES`, `ECO_THREADS`, `SIGNOFF_CORES`), the counts of
the release runs, since the flow repeats exactly only at a fixed count. From
an empty `build/`, with the complete DRC deck, it took 2 h 41 min on a
15-core machine beside another sign-off run (run 32).
`make release-1.1` took 2 h 31 min beside other runs (run 25).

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
- `doc/release.rst`: the release notes of 2.0, 1.1 and 1.0, with the changes, the views, their checks and what was not run
- `doc/spare_cells.csv`: the spare cell groups of release 2.0's base of record, written by `make spare-locations`
- `runs/`: the table of runs and a record of each run that decided something
