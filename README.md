# Illinois-BDM

Illinois-BDM is a dual-beam burst demodulator and combiner. It takes one
burst as it arrives in two overlapping beams, finds the beam-B copy against
beam A in delay, frequency and phase, and sends the maximal-ratio combination
of both beams to the decoder, with per-burst estimates returned over AHB-Lite.
It is one hardened block, `bdm`, in IHP SG13G2 with eight two-port 512x32
SRAMs, clocked at 120 MHz, handed to chip integration as GDS, LEF, Liberty,
netlist, SPEF and the SDC of both modes.

![Routed layout, run 7](doc/layout.png)

The design is **not signed off**. It is routed at full size with the skew
schedule, and sign-off has run on the routed layouts. In the best run
(run 7) setup, parasitics, power and IR drop pass; hold at the SRAM write
pins, slew on a few pins and the DRC deck are still open, as listed in
`signoff/pending`. Figures below name the run in `runs/` that made them.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Bench on RTL, every run | pass | pass, 12 of 12 | signoff bench, commit `514196a` |
| Bench on the synthesized and final netlists | pass | pass | run 4 |
| Throughput, core cycles per pair | at most 9,500 | 5,521 | workload run |
| Line and branch coverage | 90% | pass | run 5 |
| Mutants caught, all / control | 85% / 70% | 83% (25 of 30) / pass | open, see `signoff/pending` |
| Synthesized logic cells | at most 96,000 (1.5 x 64,000) | 53,184 | run 3 |
| Starting utilization | 52% | 52.0% on the frozen outline | run 6 |
| Equivalence, crossings, LVS | pass | pass | runs 4, 5 and 6 |
| RTL comparison of the final netlist | pass | pass | run 4 |
| Setup, slow corner, both modes | 0 ns | +0.056 ns | run 7 |
| Hold, slow, typical and fast, both modes | 0 ns | -0.144 / -0.042 / -0.006 ns (SRAM write pins) | run 7 |
| clk_core insertion delay | at most 2.7 ns | 2.452 ns | run 6 |
| Mean clk_core latency | 1.8 to 2.4 ns | 2.065 ns | run 6 |
| Skew among unscheduled sinks | at most 0.6 ns | 0.360 ns worst (clk_core, slow) | run 6 |
| Scheduled groups within their offsets | 150 ps | pass, 113 ps worst | run 7 (63 ps in run 6, 30 ps in run 3) |
| Hold buffers | at most 8% of cell area | 6.02% | run 7 |
| Slew, capacitance and fanout | Liberty's and 8 | 25, 1 and 4 pins over | run 7 |
| Clock-pin slew at typical | 150 ps | 426 ps on 84 lockup-latch pins | run 7 |
| Static IR drop per rail | at most 2.5% | 0.15%, fed along the TopMetal1 straps | run 7 |
| Power, workload | \- | 63.4 mW | run 7 |
| TopMetal2 | none | none | run 5 |
| DRC | clean | router 0 markers; the kit's deck not finished | runs 4 to 7 |

Run 6 figures come from the flow's own parasitics; runs 5 and 7 from
sign-off's extraction.

## Status

Closed: the specification and review table, the reference model and its ten
cases, the RTL at full size (`LAGS` = 8, frozen), the testbench (12 runs,
passing on RTL, the synthesized and the final netlist), coverage, the
four-state reset check, the scan shift simulation through all eight chains,
both SDCs, the floorplan, the power grid, the clock trees with the skew
schedule, a clean detailed route, and setup, parasitics, power and IR drop
in run 7.

Open: hold at the SRAM write pins after extraction (an ECO on the routed
database is the next step), the remaining slew and fanout pins, the
lockup-latch clock slew, the kit's DRC deck, the mutants draw, IR drop with
the chip's real feed points, and a whole `make signoff` from a clean
checkout. Run 6 put the whole flow on the frozen outline without the
global-route margins and missed setup by 2.41 ns in the bank-mux stage of
beam B, which carries the mux, the rounding and a long wire, so the next RTL
change registers the bank-mux output in each sample buffer. Every open item
is listed in `signoff/pending`.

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
| `make signoff` | Rebuilds to GDS and runs the whole sign-off, the project's own scripts and the hand-off views |

`build/` may be a link to a folder elsewhere. A run of `make` rebuilds every
result from the committed files.

## Documents

- `doc/specification.rst`: the function, number formats, units, clocks, resets and floorplan
- `doc/interface.rst`: ports, registers and the AHB-Lite and decoder protocols
- `doc/design_review.rst`: the review cases and the test or run that covers each
- `runs/`: the table of runs and a record of each run that decided something
- `doc/integration.rst`: notes for placing the block in the chip
