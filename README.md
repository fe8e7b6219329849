# Illinois-BDM

Illinois-BDM is a dual-beam burst demodulator and combiner. It takes one
burst as it arrives in two overlapping beams, finds the beam-B copy against
beam A in delay, frequency and phase, and sends the maximal-ratio combination
of both beams to the decoder, with per-burst estimates returned over AHB-Lite.
It is one hardened block, `bdm`, in IHP SG13G2 with eight two-port 512x32
SRAMs, clocked at 120 MHz, handed to chip integration as GDS, LEF, Liberty,
netlist, SPEF and the SDC of both modes.

![Routed layout, run 21](doc/layout.png)

Release 1.1 of the block is **signed off**. It is release 1.0 with one
functional fault corrected by an ECO on release 1.0's routed database: a
`RESULT` read in the two `hclk` cycles after `rst_core_n` or `rst_smp_n`
fell returned zeros in place of the queued record (R5-1 in the design
review). `make signoff` from an empty `build/` at commit `9ff413c` (run
21) rebuilt release 1.0, gave SIGNOFF PASS on it and on the ECO layout of
release 1.1 (`signoff/bdm_eco1.toml`), and every one of the project's own
checks and view checks passed on both. `signoff run signoff/bdm_eco1.toml
--release` passed on that layout with nothing open (run 22). Figures below
name the run in `runs/` that made them. Commits after `9ff413c` change only
`doc/`, `runs/` (run 21's record among them) and this file. The release
note, `doc/release.rst`, says what changed from 1.0 and why, lists the
views and their checks, and says what was not run.

Release 1.0 (run 17, commit `8857e93`) stays as it was. Its RTL is
unchanged, and the script changes since then (the default thread counts,
the second release in `make signoff`, a comment in the flow's settings)
leave its layout as it was: run 21 rebuilt it to run 17's netlist and DEF,
and it is the start of release 1.1's ECO.

## Targets and results

Figures are release 1.1's, from run 21 (`make signoff` from an empty
`build/` at commit `9ff413c`, layout variant `base_eco1`), unless the row
says otherwise. Release 1.0's figures from the same run equal run 17's
and stand beside them. Timing figures rest on sign-off's extracted
parasitics.

| Target | Limit | Release 1.1 | Release 1.0 | Run |
|---|---|---|---|---|
| Bench on RTL, synthesized and final netlists | pass | pass, 12 runs | pass, 12 runs | 21 |
| Reset-window probe (R5-1) | pass | pass; fails on release 1.0's RTL | \- | 21 |
| Throughput, core cycles per pair | at most 5,600 | 5,524 | 5,524 | 21 |
| Line and branch coverage | 90% | 99.4%, 98.0% | 99.4%, 98.1% | 21 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 26 of 30 / 18 of 20 (runs 21 and 22; 27 of 30 in run 19, see R5-5) | 27 of 30 / 18 of 20 | 21 |
| Synthesized logic cells | at most 96,000 (1.5 x 64,000) | 52,649 | 52,649 | 21 |
| Die | 2:1, at most 4,126,500 um2 | 2,872.80 x 1,436.40 um, 4,126,490 um2 | the same | 21 |
| Starting utilization | 52% | 52.0% on the frozen core | the same | 6 |
| ECO against release 1.0: cells moved, removed, resized | 0 | 0, 0, 0 | \- | 21 |
| ECO: cells added, nets rerouted | at most 300, 700 | 278, 610 | \- | 21 |
| ECO: ports, pins, pin order, outline, clock tree, placement | unchanged | unchanged | \- | 21 |
| Equivalence, crossings, LVS, RTL comparison | pass | pass | pass | 21 |
| Setup, slow corner, both modes | 0 ns | +0.592 ns (func), +16.2 ns (shift) | +0.592 ns, +16.2 ns | 21 |
| Hold, slow, typical and fast, both modes | 0 ns | +0.050 / +0.060 / +0.051 ns (func), +0.053 ns worst (shift) | +0.051 / +0.060 / +0.047 ns, +0.047 ns | 21 |
| clk_core insertion delay | at most 2.7 ns | 2.451 ns | 2.450 ns | 21 |
| Mean clk_core latency | 1.8 to 2.4 ns | 2.117 ns | 2.117 ns | 21 |
| Skew among unscheduled sinks | at most 0.6 ns | 0.368 ns worst (clk_core, slow) | 0.369 ns | 21 |
| Scheduled groups within their offsets | 150 ps | 49 ps worst (`read_capture`, fast) | 49 ps | 21 |
| Hold buffers | at most 8% of cell area | 0.89% (558 cells) | 0.89% (556 cells) | 21 |
| Slew, capacitance and fanout | Liberty's and 8 | none over | none over | 21 |
| Clock-pin slew at typical | 150 ps | 115.2 ps | 115.2 ps | 21 |
| Static IR drop per rail, at the chip's feed points | at most 2.5% | 0.084% (VSS) | 0.084% (VSS) | 21 |
| Power, workload | \- | 63.9 mW | 63.9 mW | 21 |
| TopMetal2 | none | none | none | 21 |
| DRC (the kit's main rules), antennas, routing | clean | clean | clean | 21 |
| Views against the block's own timing and layout | 2% or 1 ps (SDC), 2% or 5 ps (Liberty) | pass, every view | pass, every view | 21 |

## Status

Closed: the specification and review table (DR-1 to DR-11, R2-1 to R2-6,
R3-1 to R3-10, R4-1 to R4-7, and R5-1, R5-3 and R5-5), the reference model
and its ten cases, the RTL at full size (`LAGS` = 8), the testbench with its
reset sweep and reset-window probe, coverage, the four-state reset check,
the scan shift simulation through all eight chains, both SDCs, the 2:1
floorplan, the power grid, the clock trees with the skew schedule, hold
repair by class of endpoint, routing, the timing ECO on the routed database,
the functional ECO of release 1.1, every timing, electrical and physical
check, and the hand-off views of both releases with their checks.
`signoff/pending` is empty.

The flow of release 2.0 adds spare cells, so that a fix found after tape-out
needs only metal masks (R5-2). Its layout is not built yet. Open for later
releases: clock gates on the aligner, combiner, sample-buffer write and
capture noise pipelines, which are held by enables but clocked every cycle
while the clock takes about 47% of the power (R5-4).

Release 1.1 changes the queues of `bdm_async_fifo` so that their words have
no reset. The patched bench's window probe fails on release 1.0's RTL and
passes on release 1.1's (runs 19 and 21). The ECO added 276 tie cells and 2
hold cells, moved, removed and resized nothing, and left setup and hold
within 1 ps of release 1.0 (run 19 against run 17).

Hold repair adds 556 cells (0.89% of the cell area) in release 1.0 where
run 10 added 4,443 (6.67%). Run 13 measured each stage's hold error against
extraction by class of endpoint, and run 14 routed the 2:1 die with margins
set from it. Run 15, the first `make signoff` from an empty `build/` on the
2:1 die, failed three checks whose causes lay outside the layout (a bench
force on the clock, an ECO repair count that restarted, and one SDC view
for three corners). Each was fixed, with run 15 named as the reason. Run 16
then passed at commit `8857e93` on run 15's routed database, and run 17
rebuilt the same commit from an empty `build/` to the same layout.

These weaknesses are known and not covered by a check:

- The kit's extra DRC rules were not run on the release layout
  (`extra_rules = false`, as a release of over 10,000 cells runs them). Four
  of the six extra decks were clean on an earlier layout, and two did not
  finish in two hours.
- Sign-off's RTL comparison rests 377 of its 22,904 compare points on
  20,000 random cycles rather than a proof on release 1.1 (381 on release
  1.0), and compares the functional mode alone (run 21).
- The ECOs repair hold on sign-off's parasitics, but the cells they add
  are timed on estimates until the next extraction, so their result stands
  only once sign-off has run on it, as in runs 17 and 21. The functional
  ECO reports slew and capacitance misses without repairing them. None
  arose in run 21, and sign-off's electrical check judges them.
- Three or four mutants of the draw and two in control logic survive. Each
  is argued in the review table (R3-5) to change no output; the proofs of
  the tool did not settle them. The figure of the whole draw is 27 of 30
  when the check's bounded proof sets mutant 5 aside within its 19 s
  processor limit, and 26 of 30, the bar, when the proof is cut off, as it
  was beside the check's own eight jobs in runs 21 and 22 (R5-5). The same
  sources can give either.
- The reset sweep runs on one seed in the bench. Two crossings (the read
  pointers of the event and result queues) are anchored on derived edges,
  not on edges seen at the ports, and resets during a search or combine
  stream, or with a full queue, are not swept. Randomized register contents
  are covered by the gate-level runs, not by the RTL runs.
- The Liberty views carry only the latest clock-to-output time. At the fast
  corner the earliest is up to 94 ps sooner, which the integration notes
  state. The capture cycles of a scan test have no SDC view and are not
  timed.
- The functional ECO carries only pins tied to a constant into the routed
  database, and `scripts/eco_changes.py` stops on any other difference
  between the netlists. A change of logic would need its cones copied in.
- The block provides no decoupling capacitance and dynamic drop was not
  analysed (R5-3). Fill with the kit's decoupling cells passed DRC on the
  release layout and would give about 3.4 nF (run 20).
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

Release 1.1's change stands in `eco/eco1.patch`, which `make` applies to a
copy of `rtl/`, `tb/` and `design.json` under `build/eco1/src`, so that
`rtl/` stays release 1.0's. Commit `318d55d` added it, with R5-1 and the
failing window probe as its reason.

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
against 1.5 times the planned figure and passes. Release 1.0 (run 17) has
52,649 synthesized logic cells and 62,493 placed cells, of which 556 are
hold cells. Release 1.1 (run 21) adds 276 tie cells and 2 hold cells, for
62,771 placed cells.

## Building and testing

The tools the project needs are installed on the build machine: the
`signoff` command (the project's sign-off; only its SIGNOFF PASS signs the
design off), Yosys, OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`),
OpenSTA, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 PDK
(`PDK_ROOT`).

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, case check, four-state check, bench, release 1.1's bench, mutants, coverage, flow through placement, floorplan and scan check, early sign-off |
| `make bench` | `signoff run --only lock,design,bench` on release 1.0's sources |
| `make eco1-bench` | The same on release 1.1's patched copy |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make flow-place` | Synthesis, floorplan and placement under `build/flow` |
| `make signoff` | Rebuilds release 1.0 to GDS with its timing ECO, then release 1.1's functional ECO, and runs for each the whole sign-off, the project's own checks and the hand-off views with their checks; `SIGNOFF_RECORD=--record` writes `runs/signoff.csv` |
| `make flow-eco` | Release 1.0's flow to GDS and its timing ECO, into the variant `base_eco` |
| `make flow-eco1` | Release 1.1's patch, synthesis and functional ECO, into the variant `base_eco1` |
| `make eco1-probe-release` | Release 1.1's bench on release 1.0's RTL, which must fail in the window probe and only there |
| `make stamps` | Prints which of release 1.0's ECO, own checks and views `make signoff` would redo, and runs nothing |
| `make feed-points` | Regenerates `signoff/feed_points.toml`, the supply feed points for IR drop, from the floorplan |
| `make pin-outline` | Writes the pin and outline list of the final layout and compares it with release 1.1's (`flow/release_1_1_pins.txt`); `make pin-outline-reference` regenerates that list from release 1.1's build |
| `make spare-locations` | Writes `spare_locations.csv`, the spare cell groups of the final layout, into the hand-off folder |

`make signoff` uses 6 threads for routing and the ECOs and 8 for each
sign-off run (`ROUTE_CORES`, `ECO_THREADS`, `SIGNOFF_CORES`), the counts of
the release runs, since the flow repeats exactly only at a fixed count. From
an empty `build/` it took 2 h 1 min on a 15-core machine (run 21), release 1.0's flow and timing ECO about 1 h 5 min of it.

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
- `doc/release.rst`: the release notes of 1.1 and 1.0, with the change, the views, their checks and what was not run
- `eco/eco1.patch`: release 1.1's change to the RTL and the bench, applied to a copy of the sources
- `runs/`: the table of runs and a record of each run that decided something
