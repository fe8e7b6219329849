# Illinois-BDM

Illinois-BDM is a dual-beam burst demodulator and combiner. It takes one
burst as it arrives in two overlapping beams, finds the beam-B copy against
beam A in delay, frequency and phase, and sends the maximal-ratio combination
of both beams to the decoder, with per-burst estimates returned over AHB-Lite.
It is one hardened block, `bdm`, in IHP SG13G2 with eight two-port 512x32
SRAMs, clocked at 120 MHz, handed to chip integration as GDS, LEF, Liberty,
netlist, SPEF and the SDC of both modes.

![Routed layout, run 10](doc/layout.png)

The design is **signed off**: `make signoff` at commit `f8e26e5` (run 12)
gave SIGNOFF PASS and every one of the project's own checks passed, on the
layout that run 10 built with `make signoff` from a clean checkout whose
flow inputs are the same as this commit's. Run 12 found every flow stage up
to date, kept the ECO result, and ran sign-off, the own checks and the
views. A `make signoff` that starts from an empty `build/` at this commit
has not been run; it takes about two and a half hours. Figures below name the run
in `runs/` that made them.

## Targets and results

Figures come from run 10 (`make signoff` from a clean checkout, commit
`dfa0b3a`, layout variant `base_eco`), whose layout runs 11 and 12 signed
off with the same figures, unless the row says otherwise. Timing figures rest on sign-off's extracted
parasitics.

| Target | Limit | Result | Run |
|---|---|---|---|
| Bench on RTL, synthesized and final netlists | pass | pass, 12 runs | 10 |
| Throughput, core cycles per pair | at most 9,500 | 5,523 | 10 |
| Line and branch coverage | 90% | 99.4%, 97.9% | 10 |
| Mutants caught, all / control | 85% / 70% | 86.7% (26 of 30) / 85% | 10 |
| Synthesized logic cells | at most 96,000 (1.5 x 64,000) | 52,918 | 10 |
| Starting utilization | 52% | 52.0% on the frozen outline | 6 |
| Equivalence, crossings, LVS, RTL comparison | pass | pass | 10 |
| Setup, slow corner, both modes | 0 ns | +0.732 ns (func), +16.3 ns (shift) | 10 |
| Hold, slow, typical and fast, both modes | 0 ns | +0.052 / +0.063 / +0.054 ns (func), +0.060 ns worst (shift) | 10 |
| clk_core insertion delay | at most 2.7 ns | 2.439 ns | 10 |
| Mean clk_core latency | 1.8 to 2.4 ns | 2.126 ns | 10 |
| Skew among unscheduled sinks | at most 0.6 ns | 0.355 ns worst (clk_smp, slow) | 10 |
| Scheduled groups within their offsets | 150 ps | 58 ps worst (`read_capture`, fast) | 10 |
| Hold buffers | at most 8% of cell area | 6.67% | 10 |
| Slew, capacitance and fanout | Liberty's and 8 | none over | 10 |
| Clock-pin slew at typical | 150 ps | 134.8 ps | 10 |
| Static IR drop per rail, at the chip's feed points | at most 2.5% | 0.108% (VSS), 0.087% (VDD) | 10 |
| Power, workload | \- | 64.4 mW | 10 |
| TopMetal2 | none | none | 10 |
| DRC (the kit's main rules), antennas, routing | clean | clean | 10 |

## Status

Closed: the specification and review table, the reference model and its ten
cases, the RTL at full size (`LAGS` = 8), the testbench, coverage, the
four-state reset check, the scan shift simulation through all eight chains,
both SDCs, the floorplan, the power grid, the clock trees with the skew
schedule, routing, the ECO on the routed database, every timing, electrical
and physical check in run 10, and the hand-off views, which
`make signoff` writes to `build/handoff/base`.

Open: a `make signoff` from an empty `build/` at the current commit, as
described above. `signoff/pending` is empty. These weaknesses are
known and not covered by a check. The mutants draw changed with the RTL at
`dfa0b3a`, so the rise from 25 to 26 of 30 caught does not show stronger
tests; the five survivors of the earlier draw were shown to change no
output.
The ECO repairs setup and hold on sign-off's parasitics, but the cells it
adds are timed on estimates until the next extraction, so its result
stands only once sign-off has run on it, as in runs 10 to 12. The kit's
extra DRC rules were not run on the hand-off layout (`extra_rules = false`,
as a release of over 10,000 cells runs them); four of the six extra decks
were clean on an earlier layout, and two did not finish in two hours. The
layout holds 66,706 placed cells, 4,443 of them hold delay cells, which is
above the 64,000 that the limits' comment names as the ceiling; sign-off's
size check judges the 52,918 synthesized logic cells and passes. The
hold-buffer script counts 4,443 cells named as hold buffers in the database
(the figure it judges) but only 1,722 in the repair steps' log lines; the
difference was not traced.

Run 9 (the frozen RTL, clean checkout, no ECO stage yet) missed setup by
0.557 ns in the bank-mux stage of beam B, as run 6 had by 2.41 ns, so the
bank-mux output is now registered (commit `dfa0b3a`). The same ECO on run 9's
database also met setup (+0.111 ns) and hold, as its record shows.

## RTL freeze

The RTL was frozen at commit `1a9e013`. It has changed once since, at
`dfa0b3a`, to register the bank-mux output in each sample buffer, with runs
6 and 9 as the reason. Any further change needs a reason from a report, a
review or a failing test, named in its commit.

| Item | Value |
|---|---|
| `LAGS` | 8 |
| Throughput | 5,523 core cycles per pair (workload run; 5,521 before `dfa0b3a`) |
| Core | 2,827.68 x 1,413.72 um, 3,997,548 um2, 52.0% starting utilization |
| Die | 2,847.84 x 1,436.40 um, 4,090,637 um2 |

The outline follows from the Booth-mapped synthesis (873,543 um2 of cells
after scan, plus 1,205,201 um2 of macros, at 52%), as derived in the
specification.

## Building and testing

The tools the project needs are installed on the build machine: the
`signoff` command (the project's sign-off; only its SIGNOFF PASS signs the
design off), Yosys, OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`), Verilator, Icarus Verilog, KLayout and
the IHP SG13G2 PDK (`PDK_ROOT`).

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, case check, four-state check, bench, mutants, coverage, flow through placement, floorplan and scan check, early sign-off |
| `make bench` | `signoff run --only lock,design,bench` |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make flow-place` | Synthesis, floorplan and placement under `build/flow` |
| `make signoff` | Rebuilds to GDS, runs the ECO on the routed database, then the whole sign-off, the project's own scripts and the hand-off views; `SIGNOFF_RECORD=--record` writes `runs/signoff.csv` |
| `make flow-eco` | The flow to GDS and the ECO alone, into the variant `base_eco` |
| `make feed-points` | Regenerates `signoff/feed_points.toml`, the supply feed points for IR drop, from the floorplan |

`build/` may be a link to a folder elsewhere. A run of `make` rebuilds every
result from the committed files.

## Documents

- `doc/specification.rst`: the function, number formats, units, clocks, resets and floorplan
- `doc/interface.rst`: ports, registers and the AHB-Lite and decoder protocols
- `doc/design_review.rst`: the review cases and the test or run that covers each
- `runs/`: the table of runs and a record of each run that decided something
- `doc/integration.rst`: notes for placing the block in the chip
