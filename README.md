# Illinois-BDM

Illinois-BDM is a dual-beam burst demodulator and combiner. It takes one
burst as it arrives in two overlapping beams, finds the beam-B copy against
beam A in delay, frequency and phase, and sends the maximal-ratio combination
of both beams to the decoder, with per-burst estimates returned over AHB-Lite.
It is one hardened block, `bdm`, in IHP SG13G2 with eight two-port 512x32
SRAMs, clocked at 120 MHz, handed to chip integration as GDS, LEF, Liberty,
netlist, SPEF and the SDC of both modes.

![Routed layout, run 17](doc/layout.png)

Release 1.0 of the block is **signed off**: `make signoff` from an empty
`build/` at commit `8857e93` (run 17) gave SIGNOFF PASS, every one of the
project's own checks passed, and so did every check of the hand-off views.
`signoff run signoff/bdm.toml --release` passed on the same layout with
nothing open (run 18). Commits after `8857e93` change only `doc/`, `runs/`
(the record that run 16 wrote among them) and this file. Figures below name the run in `runs/` that made them. The release
note, `doc/release.rst`, lists the views, their checks and what was not run.

## Targets and results

Figures come from run 17 (`make signoff` from an empty `build/` at commit
`8857e93`, layout variant `base_eco`) unless the row says otherwise. Timing
figures rest on sign-off's extracted parasitics.

| Target | Limit | Result | Run |
|---|---|---|---|
| Bench on RTL, synthesized and final netlists | pass | pass, 12 runs | 17 |
| Throughput, core cycles per pair | at most 5,600 | 5,524 | 17 |
| Line and branch coverage | 90% | 99.4%, 98.1% | 17 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 27 of 30 / 18 of 20 | 17 |
| Synthesized logic cells | at most 96,000 (1.5 x 64,000) | 52,649 | 17 |
| Die | 2:1, at most 4,126,500 um2 | 2,872.80 x 1,436.40 um, 4,126,490 um2 | 17 |
| Starting utilization | 52% | 52.0% on the frozen core | 6 |
| Equivalence, crossings, LVS, RTL comparison | pass | pass | 17 |
| Setup, slow corner, both modes | 0 ns | +0.592 ns (func), +16.2 ns (shift) | 17 |
| Hold, slow, typical and fast, both modes | 0 ns | +0.051 / +0.060 / +0.047 ns (func), +0.047 ns worst (shift) | 17 |
| clk_core insertion delay | at most 2.7 ns | 2.450 ns | 17 |
| Mean clk_core latency | 1.8 to 2.4 ns | 2.117 ns | 17 |
| Skew among unscheduled sinks | at most 0.6 ns | 0.369 ns worst (clk_core, slow) | 17 |
| Scheduled groups within their offsets | 150 ps | 49 ps worst (`read_capture`, fast) | 17 |
| Hold buffers | at most 8% of cell area | 0.89% (556 cells) | 17 |
| Slew, capacitance and fanout | Liberty's and 8 | none over | 17 |
| Clock-pin slew at typical | 150 ps | 115.2 ps | 17 |
| Static IR drop per rail, at the chip's feed points | at most 2.5% | 0.084% (VSS), 0.082% (VDD) | 17 |
| Power, workload | \- | 63.9 mW | 17 |
| TopMetal2 | none | none | 17 |
| DRC (the kit's main rules), antennas, routing | clean | clean | 17 |
| Views against the block's own timing and layout | 2% or 1 ps (SDC), 2% or 5 ps (Liberty) | pass, every view | 17 |

## Status

Closed: the specification and review table (DR-1 to DR-11, R2-1 to R2-6,
R3-1 to R3-10 and R4-1 to R4-7), the reference model and its ten cases, the
RTL at full size (`LAGS` = 8), the testbench with its reset sweep, coverage,
the four-state reset check, the scan shift simulation through all eight
chains, both SDCs, the 2:1 floorplan, the power grid, the clock trees with
the skew schedule, hold repair by class of endpoint, routing, the ECO on the
routed database, every timing, electrical and physical check, and the
hand-off views with their checks. `signoff/pending` is empty.

Hold repair now adds 556 cells (0.89% of the cell area) where run 10 added
4,443 (6.67%). Run 13 measured each stage's hold error against extraction by
class of endpoint, and run 14 routed the 2:1 die with margins set from it.
Run 15, the first `make signoff` from an empty `build/` on the 2:1 die,
failed three checks whose causes lay outside the layout (a bench force on
the clock, an ECO repair count that restarted, and one SDC view for three
corners). Each was fixed, with run 15 named as the reason. Run 16 then
passed at commit `8857e93` on run 15's routed database, and run 17 rebuilt
the same commit from an empty `build/` to the same layout.

These weaknesses are known and not covered by a check:

- The kit's extra DRC rules were not run on the release layout
  (`extra_rules = false`, as a release of over 10,000 cells runs them). Four
  of the six extra decks were clean on an earlier layout, and two did not
  finish in two hours.
- Sign-off's RTL comparison rests 381 of its 22,904 compare points on
  20,000 random cycles rather than a proof, and compares the functional
  mode alone (run 18).
- The ECO repairs setup and hold on sign-off's parasitics, but the cells it
  adds are timed on estimates until the next extraction, so its result
  stands only once sign-off has run on it, as in run 17.
- Three mutants of the draw and two in control logic survive. Each is argued
  in the review table (R3-5) to change no output; the proofs of the tool
  did not settle them.
- The reset sweep runs on one seed in the bench. Two crossings (the read
  pointers of the event and result queues) are anchored on derived edges,
  not on edges seen at the ports, and resets during a search or combine
  stream, or with a full queue, are not swept. Randomized register contents
  are covered by the gate-level runs, not by the RTL runs.
- The Liberty views carry only the latest clock-to-output time. At the fast
  corner the earliest is up to 94 ps sooner, which the integration notes
  state. The capture cycles of a scan test have no SDC view and are not
  timed.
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
against 1.5 times the planned figure and passes. Run 17 has 52,649
synthesized logic cells and 62,493 placed cells, of which 556 are hold
cells.

## Building and testing

The tools the project needs are installed on the build machine: the
`signoff` command (the project's sign-off; only its SIGNOFF PASS signs the
design off), Yosys, OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`),
OpenSTA, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 PDK
(`PDK_ROOT`).

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, case check, four-state check, bench, mutants, coverage, flow through placement, floorplan and scan check, early sign-off |
| `make bench` | `signoff run --only lock,design,bench` |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make flow-place` | Synthesis, floorplan and placement under `build/flow` |
| `make signoff` | Rebuilds to GDS, runs the ECO on the routed database, then the whole sign-off, the project's own checks and the hand-off views with their checks; `SIGNOFF_RECORD=--record` writes `runs/signoff.csv` |
| `make flow-eco` | The flow to GDS and the ECO alone, into the variant `base_eco` |
| `make stamps` | Prints which of the ECO, the own checks and the views `make signoff` would redo, and runs nothing |
| `make feed-points` | Regenerates `signoff/feed_points.toml`, the supply feed points for IR drop, from the floorplan |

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
- `doc/release.rst`: the release note, with the views, their checks and what was not run
- `runs/`: the table of runs and a record of each run that decided something
