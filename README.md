# Illinois-BDM

Illinois-BDM is a dual-beam burst demodulator and combiner. It takes one
burst as it arrives in two overlapping beams, finds the beam-B copy against
beam A in delay, frequency and phase, and sends the maximal-ratio combination
of both beams to the decoder, with per-burst estimates returned over AHB-Lite.
It is one hardened block, `bdm`, in IHP SG13G2 with eight two-port 512x32
SRAMs, clocked at 120 MHz, handed to chip integration as GDS, LEF, Liberty,
netlist, SPEF and the SDC of both modes.

![Routed layout, run 5](doc/layout.png)

The design is **not signed off**. It is routed at full size with the skew
schedule (run 5), and the whole sign-off has run on it; setup, hold, slew,
parasitics, power and IR drop are still open, as listed in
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
| Starting utilization | 52% | 52.0% on the frozen outline | freeze floorplan |
| Equivalence, crossings, LVS | pass | pass | runs 4 and 5 |
| RTL comparison of the final netlist | pass | pass | run 4 |
| Setup, slow corner, both modes | 0 ns | -0.572 ns (80 endpoints) | run 5 |
| Hold, slow, typical and fast, both modes | 0 ns | -0.121 / -0.044 / -0.015 ns | run 5 |
| clk_core insertion delay | at most 2.7 ns | 2.551 ns | run 3 |
| Mean clk_core latency | 1.8 to 2.4 ns | 2.268 ns | run 3 |
| Skew among unscheduled sinks | at most 0.6 ns | 0.496 ns worst (clk_smp, slow) | run 3 |
| Scheduled groups within their offsets | 150 ps | 30 ps worst, both corners | run 3 |
| Hold buffers | at most 8% of cell area | 1.37% | run 5 |
| Slew and capacitance | Liberty's | 2,111 and 38 pins over | run 5 |
| Static IR drop per rail | at most 2.5% | not measured by sign-off yet; the flow's estimate is 106 mV on VSS | run 5 |
| TopMetal2 | none | none | run 5 |
| DRC | clean | router 0 markers; the kit's deck not yet finished | run 5 |

Runs 3 and 5 use placement and extracted parasitics respectively; the
clock figures of run 3 rest on placement parasitics.

## Status

Closed: the specification and review table, the reference model and its ten
cases, the RTL at full size (`LAGS` = 8, frozen), the testbench (12 runs,
passing on RTL, the synthesized and the final netlist), coverage, the
four-state reset check, the scan shift simulation through all eight chains,
both SDCs, the floorplan, the power grid, the clock trees with the skew
schedule, and a clean detailed route.

Open: setup and hold with extracted parasitics, the slew of the SRAMs'
constant inputs, the SPEF names of the scan port buffers (which stop power
and IR drop), the IR drop itself, the kit's DRC deck, the mutants draw, and a
whole `make signoff` from a clean checkout. The global-routing hook already
carries the fixes for the tie nets, the port-buffer names and the repair
margins; no route had finished with it when these figures were taken. Run 6,
the whole flow on the frozen outline, showed the remaining setup miss to be
structural: the bank-mux stage of beam B carries the mux, the rounding and a
long wire (-2.41 ns there), so the next change registers the bank-mux output
in each sample buffer. Every open item is listed in `signoff/pending`.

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
