# Illinois-BDM

Illinois-BDM is a dual-beam burst demodulator and combiner. It takes one
burst as it arrives in two overlapping beams, finds the beam-B copy against
beam A in delay, frequency and phase, and sends the maximal-ratio combination
of both beams to the decoder, with per-burst estimates returned over AHB-Lite.
It is one hardened block, `bdm`, in IHP SG13G2 with eight two-port 512x32
SRAMs, clocked at 120 MHz, handed to chip integration as GDS, LEF, Liberty,
netlist, SPEF and the SDC of both modes.

![Placed layout, run 2](doc/layout.png)

The design is **not signed off**. It is placed at full size; the clock tree,
routing and the whole sign-off run are open (see Status).

## Targets and results

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Bench on RTL, every run | pass | pass, 12 of 12 | signoff bench, `1a9e013` |
| Throughput, core cycles per pair | at most 9,500 | 5,521 | workload run, `1a9e013` |
| Line and branch coverage | 90% | pass | signoff coverage, `1a9e013` |
| Synthesized logic cells | at most 96,000 (1.5 x 64,000) | 57,478 | run 1, `33a2cd1` |
| Starting utilization | 52% | 52.1% | run 2, `33a2cd1` |
| Outline, 2:1, long edge south | fixed at RTL freeze | 2,847.84 x 1,436.40 um die | freeze floorplan |
| Setup, clk_core, slow corner | 0 ns | -0.288 ns (placed, ideal clocks) | run 2, `33a2cd1` |
| Setup and hold, every clock, both modes, slow and fast | 0 ns | not yet measured | open |
| clk_core insertion delay | at most 2.7 ns | not yet built | open |
| Skew among unscheduled sinks | at most 0.6 ns | not yet built | open |
| Scheduled groups within their offsets | 150 ps | not yet built | open |
| Hold buffers | at most 8% of cell area | not yet built | open |
| Static IR drop per rail | at most 2.5% | not yet measured | open |
| DRC and LVS | clean | not yet run | open |

## Status

Closed: the specification, the reference model and its cases, the RTL at
full size (`LAGS` = 8), the testbench (12 runs, all passing on the RTL),
coverage, the four-state reset check, both SDCs, and the flow through
detailed placement on the designed floorplan with eight scan chains.

Open: the clock tree with the skew schedule, timing repair and hold, routing,
the GDS, and the whole sign-off run. Every open item is listed in
`signoff/pending`.

## RTL freeze

The RTL is frozen at commit `1a9e013`; `rtl/` has not changed since. From
here on an RTL change needs a reason from a report, a review or a failing
test, named in its commit.

| Item | Frozen value |
|---|---|
| `LAGS` | 8 |
| Throughput | 5,521 core cycles per pair (workload run), search 4,165 cycles |
| Core | 2,827.68 x 1,413.72 um, 3,997,548 um2, 52.0% starting utilization |
| Die | 2,847.84 x 1,436.40 um, 4,090,637 um2 |

The outline follows from the Booth-mapped synthesis (873,543 um2 of cells
after scan, plus 1,205,201 um2 of macros, at 52%), as derived in the
specification.

## Building and testing

The tools the project needs are installed on the build machine: the
`signoff` command (the project's sign-off), Yosys, OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`), Verilator, Icarus Verilog, KLayout and
the IHP SG13G2 PDK (`PDK_ROOT`).

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, case check, four-state check, bench, mutants, coverage, flow through placement, floorplan and scan check, early sign-off |
| `make bench` | `signoff run --only lock,design,bench` |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make flow-place` | Synthesis, floorplan and placement under `build/flow` |
| `make signoff` | Rebuilds to GDS and runs the whole sign-off and the project's own scripts |

`build/` may be a link to a folder elsewhere. A run of `make` rebuilds every
result from the committed files.

## Documents

- `doc/specification.rst`: the function, number formats, units, clocks, resets and floorplan
- `doc/interface.rst`: ports, registers and the AHB-Lite and decoder protocols
- `doc/design_review.rst`: the review cases and the test or run that covers each
- `runs/`: the table of runs and a record of each run that decided something
