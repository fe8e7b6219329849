Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
working concrete cases through it. A second reading of the plan against the
requirements found six more cases (R2-1 to R2-6). Every case below held
against the plan, and the plan was changed as stated. A review of the routed
design found R3-1 to R3-5 in the outline, the flow and the checks, and R3-6
to R3-10 in its reset and bus logic, and a review of the hand-off views
found R4-1 to R4-7. A review of release 1.0 found R5-1 to R5-5, and R5-1
was fixed by the functional ECO of release 1.1. Each was fixed in the design,
the flow, the bench or the views, or stated in the documents. Release 2.0
closes R5-2, R5-3 and R5-4. A review of the plan of release 2.0 found R6-1
to R6-5, and its clock-gating cases are listed after the table. A review of
the plan to rebuild release 2.0 exactly, time its scan capture cycles and
run the kit's complete DRC deck found R7-1 to R7-5, and the findings of
those checks follow the clock-gating cases. A review of the plan of release
3.0, the 150 MHz grade, found R8-1 to R8-4. Simulation of release 3.0's RTL
at its ports found the function faults R9-1 to R9-3 and R9-5, and a reading
of its configuration found R9-4. The last
column names the bench case or run, or the flow run or script, that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Two beam pairs with equal totals but different signal and noise give the same correlation and power, so weights from one shared amplitude were wrong and the combined SNR fell below beam A alone.
     - high
     - Each capture unit tracks its own noise power between bursts. The weights and SNR use the amplitudes against each beam's noise.
     - ``unequal_snr``
   * - DR-2
     - With a lag of 50, symbols 974 to 1,023 read beam B past the end of its bank.
     - high
     - The aligner reads only where ``0 <= n + L <= 1023`` and sends beam A alone elsewhere, counting those symbols in the result.
     - ``edge_lags``
   * - DR-3
     - Pairing banks by age lost step after one beam dropped a burst.
     - high
     - One allocator for both beams numbers every burst. The number travels with the pair.
     - ``drops``
   * - DR-4
     - A dropped burst took no descriptor, so every later result went to the wrong descriptor.
     - high
     - One descriptor is taken per burst number, and a dropped burst returns a DROPPED result.
     - ``drops``
   * - DR-5
     - A reset of one domain left the far end of each crossing stale, so a cleared toggle read as a new full bank.
     - high
     - Any reset input resets the logic of all three domains. Its assertion reaches the other domains through synchronizers.
     - ``reset_*`` runs
   * - DR-6
     - Hold at the macro data and address pins fails at the slow corner even with early macro clocks.
     - high
     - Hold is repaired at the slow and fast corners in both modes, with one delay cell budgeted for each macro input. Misses left after extraction are repaired by the ECO on the routed database, and the macro clock pins are driven by buffers, whose low slew keeps the macro's hold time down.
     - routed timing, hold-buffer area script
   * - DR-7
     - Loading the opening window for every pass made LAGS = 4 miss the throughput.
     - medium
     - The four bins are the inner loop over one lag block. The opening window is saved, and the next one is copied from the stream.
     - ``workload``
   * - DR-8
     - At the rated burst spacing, results came at the spacing, so the figure could not show the block's own time.
     - medium
     - The figure counts core cycles from starting a pair to releasing it, returned in each result.
     - ``workload``
   * - DR-9
     - A chain stitched by placement left a synchronizer at its first stage and fed a lockup latch from it.
     - medium
     - Each synchronizer's stages follow one another in their chain and the chain leaves at the last stage.
     - floorplan and scan check, crossings
   * - DR-10
     - One uniform delay could not hold the ``read_capture`` group within 150 ps of its offset.
     - medium
     - The capture registers get leaf nets of their own, and each leaf's delay is chosen from its measured arrival.
     - skew schedule script
   * - DR-11
     - The clock latency window was not stated.
     - medium
     - The mean ``clk_core`` latency is held between 1.8 and 2.4 ns at the slow corner.
     - insertion-delay script
   * - R2-1
     - A frequency offset midway between two bins turned beam B by two cycles over the burst, so the beams cancelled in parts of it.
     - high
     - A pilot pass over the unique word measures the remaining frequency from two half-correlations and corrects the aligner's NCO.
     - ``freq_between_bins``
   * - R2-2
     - A reset of ``clk_smp`` or ``hclk`` alone left the sequencer working on a pair that capture had freed and was overwriting.
     - high
     - Every reset input resets the ``clk_core`` logic too, so the pair in flight is dropped before capture can reuse it.
     - ``reset_*`` runs
   * - R2-3
     - A late start in a missing beam claimed the other pair and a burst number, shifting every later descriptor by one.
     - high
     - A missing beam's starts are ignored until the open burst ends. Any reset restarts the numbering in every domain.
     - ``drops``, ``reset_*`` runs
   * - R2-4
     - A combined reset asserted asynchronously in a running domain, so its state machines could see a queue flag change between edges.
     - high
     - In a domain that is not itself in reset, another domain's reset is synchronized and asserts the local reset on a clock edge.
     - ``reset_*`` runs
   * - R2-5
     - A dropped burst was reported only when a later burst was captured, so a host that waited for it waited forever.
     - medium
     - Every burst, captured or dropped, ends in one event through the event queue, written when the burst's samples have passed.
     - ``drops``
   * - R2-6
     - The reported delay omitted the difference between the two start markers, so a host could not search around the true delay.
     - medium
     - The start difference crosses with the event. The search base and the reported delay are true beam-to-beam delays.
     - ``start_offset``
   * - R3-1
     - The die was 2,847.84 x 1,436.40 um (1.983:1). Only the core was 2:1, while chip integration reserves a 2:1 slot.
     - high
     - The x margin is 47 sites (22.56 um), so the die is 2,872.80 x 1,436.40 um around the same core.
     - floorplan check (die width equal to twice its height), seen failing on run 10's outline
   * - R3-2
     - Run 10 carried 4,443 hold cells (6.67% of the cell area) against a plan of about 1.4%, mostly from a flat 0.2 ns margin after global routing on every endpoint.
     - medium
     - Margins are set by class of endpoint from the error of each stage's estimate against extraction, measured on run 10. Registers and scan paths take 0.05 and 0.08 ns, the SRAM pins more.
     - runs 13 (measurement), 14 and 17 (hold-buffer check, 556 cells and 0.89%)
   * - R3-3
     - The hold-buffer check read 1,722 buffers in the repair logs and 4,443 in the database, and the difference was not explained.
     - medium
     - The resizer's count restarts when it backs out a buffer. The check counts the cells of each stage database by step and class and fails where a step adds cells that no log reports.
     - hold-buffer check, seen failing on a database with one unreported hold cell
   * - R3-4
     - The ECO was skipped whenever its GDS was newer than the routed database, so an edited ECO script or SDC kept a stale layout.
     - medium
     - The ECO, the own checks and the views are redone when the hash of an input differs from their stamp, and kept when only dates differ.
     - runs 16 (a changed ECO script reruns the ECO) and 18 (``make stamps`` keeps every stage on a checkout laid anew)
   * - R3-5
     - Four of the 30 mutants of the current draw survived, three of them among the 20 in control logic, and none had been analysed.
     - medium
     - The ``edge_lags`` case now puts its highest-lag burst in bin 3, on the last lane of the last pass, which kills the inverted ``lane == LAST_LANE`` (peak search). The others change no output. ``pilot_seen`` left set (sequencer) is read only with ``pilot_done``, and the pilot (188 cycles) always ends before the estimate (at least 221). The inverted increment bit of the aligner's CORDIC still reaches the last scale step on the ninth cycle, and that instance's magnitude is unused. ``triple`` loaded every cycle equals three times ``x_value`` whenever it is read. ``im_square_q``, ``dump_bin`` and ``index_4`` without reset are read only behind valid flags that are reset and rise on the edge that loads them.
     - mutants check, ``edge_lags``
   * - R3-6
     - A ``DESC`` write sampled on the first or second ``hclk`` edge after ``hresetn`` rose was answered OKAY and not queued, and ``STATUS`` read 0, because a reset synchronizer of its own held the AHB response registers in reset for two more edges.
     - high
     - The response registers and ``RESET_SEEN`` are reset by ``hresetn`` directly. AHB releases ``hresetn`` just after an ``hclk`` edge, and the release is timed as a recovery path on ``hclk``.
     - the first-cycle access test after ``hresetn`` (``ID``, ``STATUS`` and ``DESC`` on the first and second edges)
   * - R3-7
     - A reset of ``clk_smp`` or ``hclk`` alone also reset the decoder port, so ``dec_valid`` fell with a symbol not taken and the burst ended without ``dec_last``, while the interface promised 1,024 symbols held until taken.
     - medium
     - No design change. The interface states that a reset ends the burst, that the symbols taken are its first ones in order, and that a decoder restarts on ``dec_first``. Keeping the port alive would take its skid buffer out of the core reset and still leave the burst short.
     - the mid-stream reset test (``hresetn`` alone and ``rst_smp_n`` alone at symbol 500 with ``dec_ready`` low)
   * - R3-8
     - The reset sweep was one run with one reset kind per step, no clock drift and no random start state. It left out the cycles before a result arrives and the result pop, descriptor pop, release toggle and ``CONTROL.ENABLE`` crossings.
     - high
     - No design change. The sweep is anchored on each crossing's own pointer or toggle change and steps one receiving-clock cycle at a time until the far side has acted, with each reset alone and all together at every step, clock drift and randomized registers. It fails where a crossing's swept range has a gap.
     - the reset sweep runs
   * - R3-9
     - A reset pulsed while another clock was stopped never reached that domain, which later delivered stale pointers and toggles.
     - medium
     - No design change. The specification and the integration notes require all three clocks to run while any reset input is low and for 5 cycles of each clock after the last one rises, the depth of the peer and reset synchronizers. Acknowledging each request would also need a release handshake across the three domains.
     - the reset test with the clocks stopped 5 cycles after the last reset input rises
   * - R3-10
     - After ``rst_core_n`` or ``rst_smp_n`` fell, the AHB side still accepted transfers for up to three ``hclk`` edges, and ``ahb_irq`` could pulse as the cleared result pointer arrived, with no result waiting.
     - medium
     - ``ahb_irq`` is held low while ``IN_RESET`` is set and falls on the edge that pops the last result. The specification states the window in which a transfer is still accepted. Closing it would put an unsynchronized reset into the address decode.
     - the peer-reset interrupt test (five results popped, then ``rst_core_n`` and ``rst_smp_n`` at eight phases of ``hclk``)
   * - R4-1
     - The skew schedule was a deliverable, but no document gave each group's members, offsets at both corners, reason and achieved latency, and no view carried it.
     - medium
     - The specification tabulates each group and each clock at slow and fast, and ``make signoff`` writes the same table as the ``skew_schedule.csv`` view.
     - skew-schedule check
   * - R4-2
     - The hold-buffer figure was neither traced nor stated for chip integration.
     - medium
     - The README and the integration notes give the traced count, area and share by step and class, from the release run, and the budget left for a later ECO.
     - hold-buffer check
   * - R4-3
     - Each corner's Liberty was timed on the flow's single SPEF, so the fast view carried the parasitics of another corner.
     - high
     - Each view is timed on sign-off's extraction of its own corner, in a session of its own, and one SPEF per corner is handed off.
     - Liberty view check
   * - R4-4
     - ``write_timing_model`` counted the driving cell that the functional constraints put on every input into every arc, 54 to 59 ps on the clock ports at slow.
     - medium
     - The views are written from the functional constraints less ``set_driving_cell``. The script fails if a driving cell is left.
     - Liberty view check, seen failing on run 10's views
   * - R4-5
     - No check compared the Liberty views with the block's own timing.
     - medium
     - Each view's setup and hold at sampled inputs of every interface and its clock-to-output at sampled outputs are compared with flat timing of the netlist on the same parasitics, within 2% or 5 ps.
     - Liberty view check (``make check-liberty``)
   * - R4-6
     - The abstract had no antenna figures on its pins, and its TopMetal1 obstruction covered the supply straps.
     - high
     - The abstract gets gate and diffusion areas on every signal pin that reaches a cell, and TopMetal1 is open over each strap. A check fails on a strap that is no pin shape or is covered.
     - LEF check, seen failing on run 10's abstract
   * - R4-7
     - The SDC views had not been read without the project's files, and their port delays counted from registers up to 130 ps from sign-off's. The netlist view lacked the antenna diodes that the SPEF names.
     - medium
     - The SDC views are resolved on sign-off's parasitics and read in a plain timer with the kit's libraries, the netlist and SPEF views alone. The netlist view keeps the diodes. ``scan_en`` arrival at the scan flops and clock gates is given to the tester.
     - SDC view check, seen failing on run 10's views
   * - R5-1
     - A ``RESULT`` read sampled on the first or second ``hclk`` edge after ``rst_core_n`` fell was answered OKAY with ``00000000`` in place of the queued record. A fall of ``rst_smp_n`` did the same on the second edge when it came up to about 10 ns after an ``hclk`` edge, because the core reset follows it within four ``clk_core`` edges. The writing side's reset cleared the queue words at once, while the reading side went on showing the entry until the reset reached it through its synchronizers.
     - high
     - The words of all three queues are kept through a reset, and the pointers alone mark which words hold entries. A read in the window now returns the record as it was queued. Release 1.1 carries the change into release 1.0's routed database as an ECO. The event queue, and the descriptor queue after a ``hresetn`` fall, had the same cleared words but showed nothing at the ports, because the reading side is reset within four of its edges, before it can act on a word.
     - ``+test=window`` (fails on release 1.0 at both seeds, passes on release 1.1)
   * - R5-2
     - The layout has no spare cells, so a logic fix found after tape-out, such as R5-1, would need every mask.
     - medium
     - From release 2.0 on, the flow adds 78 groups of 14 tied-off cells after global placement and scan stitching, with a group within 150 um of every point of the standard-cell area, 1.21% of the cell area. Every spare but the flops is ``dont_touch``, and the spare flops are in no scan chain.
     - Floorplan check, seen failing on a renamed spare flop and on a floating spare input; release 2.0's base of record (run 32), with every placed cell within 143.6 um of a group
   * - R5-3
     - The fill is plain fill cells without the kit's decoupling cells, and only static drop is analysed, while about 47% of the 63.9 mW switches on the clock edge.
     - medium
     - From release 2.0 on, the fill places the kit's decoupling cells first, about 3.39 nF at the slow corner (an estimate from the kit's models) for 0.079 mW of leakage. Releases 1.0 and 1.1 keep plain fill. The integration notes give the capacitance and state that dynamic drop was not analysed.
     - sign-off's DRC and LVS on release 2.0's layout (run 27); capacitance from run 20's model
   * - R5-4
     - Clock gates cover 15 register banks. The aligner's derotation pipeline, the combiner's pipeline, the sample-buffer write registers and the capture noise pipeline are held by enables but clocked every cycle, and the aligner and combiner are idle through the search, while the clock takes about 47% of the power.
     - medium
     - Release 2.0 adds 28 gates over the aligner, its queue entries and CORDIC, the combiner, the rotator, the peak search and its CORDIC, the sequencer's record and event fields, the capture units, the buffer write registers and the bank events. 6,408 of the 7,162 register bits are gated, against 2,519 before, and the specification's clock-gating section gives each gate with its share of a pair.
     - ``make gating-check`` on every bench run; ``scripts/clock_gate_bits.py``; sign-off's power check, 32.27 mW against release 1.1's 63.89 mW (run 27)
   * - R5-5
     - The mutant figure is not repeatable. Runs 15 and 17 caught 27 of the 30 mutants of the whole draw, and a ``make signoff`` from an empty ``build/`` with the same build inputs caught 26, with mutant 5 (``im_square_q`` never reset) among the survivors.
     - low
     - The draw is the same in every run, and none of the four mutants changes an output from any start state. Mutant 5 passes every bench run, and the check sets it aside only when the bounded proof that it changes no output finishes within the check's processor-time limit of 19 s. That proof took 10 to 13 s in eight runs on an idle machine and up to 17 s beside memory-bound jobs, so under load it can be cut off. Mutant 35, drawn in its place, is caught. The same sources therefore give 27 of 30, or 26 of 30 under load, which is still the bar. ``triple`` loaded every cycle equals three times ``x_value`` whenever it is read, and ``im_square_q``, ``dump_bin`` and ``index_4`` are read only behind valid flags that are reset and rise on the edge that loads them, so neither a random start nor a reset in mid-operation lets an old value reach an output. No test can catch them, and R3-5 stands.
     - mutants check: 27 of 30 in runs 15, 17 and 19, 26 of 30 in runs 21 and 22 (release 1.1); every bench run of mutants 1, 5, 19 and 21 from three random starts and from zeros
   * - R6-1
     - Gating the sample buffers' read sides would gate the ``read_capture`` registers, which the post-CTS hook moves onto a capture tree of their own, and that branch reaches 2.344 ns against the 2.7 ns insertion limit with no room for a gate.
     - high
     - The ``read_capture`` registers and the macros' clock pins stay on the free-running clocks. Each buffer's new gates hold only its ``clk_smp`` write registers.
     - ``scripts/clock_gate_bits.py`` (each buffer's 182 read-side bits on ``clk_core``)
   * - R6-2
     - A buffer write gate opened by ``write_en`` alone misses the edge that clears ``write_half_en_q``, and the macro writes address 511 again on every ``clk_smp`` edge until the next burst. An aligner gate registered from ``state == STATE_ALIGN`` opens one cycle after ``pilot_start`` and ``estimate_start``, and the sequencer waits in ``STATE_ALIGN`` for ever.
     - high
     - Every enable is high before each edge on which a register behind its gate changes. It takes the start pulses themselves, the flags whose clearing edge must be clocked (``write_half_en_q``, ``done``, ``estimate_done``, ``stream_done``, ``cordic_start``) and the valid flags of each stage, and none is registered.
     - ``make gating-check``, seen failing on ``tests/gating/bad_write_gate.patch``, on which the bench passes
   * - R6-3
     - Release 1.0's flow and release 1.1's ECO read ``rtl/``, ``flow/`` and ``scripts/`` of the working tree. Release 2.0's RTL and hooks would change the 1.0 layout that 1.1's ECO starts from, and release 1.1's patch would no longer apply.
     - high
     - Releases 1.0 and 1.1 build from the files of their build commit ``9ff413c``, unpacked under ``build/release-1`` (``make release-1.0``, ``make release-1.1``). Release 2.0 builds in the flow variant ``r2`` with its own configuration, ``signoff/bdm_r2.toml``.
     - ``make release-1.1`` from an empty ``build/``, to run 21's netlists and database (run 25)
   * - R6-4
     - The mutant check had no margin (26 of 30 in runs 21 and 22), and release 2.0 brings a new draw. An enable stuck high, or high outside its bank's idle phase, changes no output, so the bench and the comparison with release 1.1 pass on it while the gate saves nothing. A mutant of that kind survives.
     - medium
     - The extra bench checks every gate added in release 2.0. Its enable must be low in the idle phase that the clock-gating table gives it, and its gated clock must not rise while the gate is closed or the bank is idle. The mutants check runs the extra bench on a flattened copy of the RTL, where these checks do not bind, so they do not add to its count.
     - ``tb/bdm_gating_idle.sv`` in the coverage check, seen failing on ``tests/gating/enable_stuck_high.patch`` (``make gating-idle-bad``), on which the bench passes. The mutants check on the first complete 2.0 RTL caught 24 of 30, and its one new survivor (``theta0`` clocked once more before the stream read it) led to an exact enable in ``0470272``. The draw then gave 25 of 30 under load and 26 of 30 in runs 26 and 27. Its new survivor 20 (the peak CORDIC's ``phase`` never reset) changes no output, because the CORDIC returns to idle within 43 cycles of a reset and no search can start that soon.
   * - R6-5
     - A missed power target could be hidden by an easier goal, or a release could go out with the target open.
     - medium
     - The goal ``power_mw`` at most 57.5 is in release 2.0's configuration. Were it missed after three attempts, it would be the only row of ``tb/pending``, the verdict SIGNOFF OPEN and no ``--release`` run.
     - sign-off's goals check (run 27)
   * - R7-1
     - In capture the 27 synchronizer first stages (18 Gray pointer bits, 2 release toggles, ``CONTROL.ENABLE``, 6 reset inputs of peer synchronizers) are timed between clocks for the first time, and each such slack moves one for one with the skew between the three test-clock ports, which the chip sets. Repairing them with spare cells would fix a figure that the chip can undo.
     - high
     - The test program masks the 27 first stages (``bdm_capture_mask.csv`` in the hand-off views). Their capture paths get ``set_max_delay -ignore_clock_latency`` at the test-clock period and ``set_false_path -hold``, with the mask as the reason. Every other path between the clocks meets setup and hold with a test-clock skew budget of 0.15 ns as inter-clock uncertainty, which the integration notes give the chip.
     - ``make capture-mask``, seen failing on constraints that leave 9 first stages out (``make capture-mask-bad``); sign-off's capture mode at slow, typical and fast (runs 31 and 32)
   * - R7-2
     - Run 27's database may be gone, and ``doc/spare_cells.csv`` follows from the floorplan alone, so it cannot tell runs 26 and 27 apart.
     - high
     - Both databases still existed and were compared stage by stage (run 29): they part at the mirroring after the setup repair in placement, whose cell order follows heap addresses. Mirroring is skipped, so the layout that run 27 signed off cannot be rebuilt from its commit. Two builds from empty folders with different paths and environment sizes gave one layout (run 30), which is release 2.0's base of record, signed off again under ``bdm-r2``. ``flow/release_2_0_base.txt`` lists its instances, masters, places and orientations, fill included, its pins and outline, and a digest of each GDS layer.
     - runs 29 and 30; sign-off's ``rebuilt`` check on ``flow/release_2_0_base.txt`` (runs 31 and 33), which fails on run 27's layout
   * - R7-3
     - Signals and clocks route on Metal2 to Metal5, and an incremental detailed route also moves neighbouring nets and clock trunks, so a Metal5 keep fails, ``nets_rerouted`` exceeds the fix, and a moved trunk can take ``clk_smp``'s 28 ps of skew margin.
     - medium
     - An ECO routes only the changed nets, in a session where every other net is held as special wiring, on Metal2 to Metal4. No finding of release 2.0 called for an ECO, so none was made.
     - runs 31 and 32: no capture-mode path and no marker of the complete deck to fix
   * - R7-4
     - Cell goals at 0 and ``base_layers`` stay in force when a finding needs new cells, and release 2.0 has no free sites, so any added cell also displaces fill.
     - medium
     - A fallback configuration would keep logic, pins, pin order, outline and clock tree, and placement with the displaced fill under ``except``, set ``cells_added`` to the counted figure and not claim the base layers. No finding needed it.
     - runs 31 and 32
   * - R7-5
     - An own comparison of the base would copy sign-off's ``rebuilt`` and ``frozen`` checks.
     - low
     - The base list is a generated file (``scripts/base_list.py``, ``make base-list``) named under ``[[rebuilt]]`` in ``signoff/bdm_r2.toml``. The project compares nothing itself.
     - sign-off's ``rebuilt`` check (runs 31 and 33)
   * - R8-1
     - The cycle ledger charged the wrong units: overlapping the correlator's passes pays for nothing, a register in the divider step adds 40 cycles to each of six divisions, and a pipelined CORDIC iteration would take 72 of the 76 spare cycles.
     - high
     - The ledger follows the critical path of a pair and charges a register inside an iterative unit once per iteration. The divider and square-root steps and the CORDIC keep one cycle an iteration with a faster form; only feed-forward paths (the lane products and the split products) get stages. The tracking CORDIC finishes in 43 of its 55 cycles, and the aligner's read loop takes 7 cycles.
     - the ledger in the specification; the locked bench's 5,557 cycles a pair at 6.667 ns; the extra bench's word-7 rule
   * - R8-2
     - A load enable taken one register early captures the macro's word on the first edge after the read. The kit's model, gate simulation without delays, the multicycle and a proof of no read between read and capture all pass it, while the word settles 7.04 ns after the edge at slow.
     - medium
     - The proof shows loading on exactly the second edge after the read and no read on the edge between. Release 3.0 simulates with the project's macro model, which drives an inverted word from a read edge until the next edge. Faults ``read_twice`` and ``capture_early`` fail the proof, and ``capture_early`` fails the bench.
     - ``make proof`` (``tests/proof``); ``tb/bdm_read_check.sv`` in the extra bench; sign-off's faults check
   * - R8-3
     - The crossing bound into ``clk_core`` falls to 6.667 ns while ``hresetn`` keeps its 4.0 ns budget, and the input delay counts from the mean ``hclk`` arrival, so the path to its ``clk_core`` first stage fails by about 0.8 ns once the tree is built (run 34).
     - medium
     - The ``hresetn`` and ``rst_smp_n`` first stages get a buffer of their own on the port's net and are placed beside their pins, with both nets kept out of repair (``flow/place_first_stages.tcl``). ``sram_read`` moves to -0.30 ns, which lowers the mean latency that the input delay counts from.
     - run 34 (trial); the port paths after placement and sign-off's timing of release 3.0
   * - R8-4
     - Result word 7 holds the pair's core cycles, which the five-cycle read changes, so a record-by-record comparison with release 2.0 fails on the first result, and the aligner gate's idle check hard-codes a three-cycle tail.
     - low
     - The comparison masks word 7 and holds it to release 2.0's count plus the ledger's three cycles, and to 5,600. The idle checks take each tail from a parameter, set from the 3.0 pipeline.
     - ``tb/bdm_r20_check.sv`` and ``tb/bdm_gating_idle.sv`` in the extra bench
   * - R9-1
     - Four events fill the event queue while no descriptor is written. A start on the first or second ``clk_smp`` edge after the last sample of the fourth burst opens a dropped burst and takes number 4, because the admission tested only the queue's write-side full flag while the ending burst's event was still on its way in. Every later burst is paired with the wrong descriptor.
     - high
     - A first start is admitted only while the queue's write level, the waiting event and the ending burst's event leave an entry free. The specification counts an entry as taken from the cycle in which its burst ends.
     - ``queue_full_start``; the model's own test of bank control
   * - R9-2
     - At a bank lag of -60 the pilot's first half held only 4 products, so its centre moved and ``inc_fine`` measured half of the residual. ``amp_b`` was scaled from a correlation over 68 products as if over 128. The combined burst fell 5 to 6 dB below beam A alone.
     - high
     - The pilot covers the 128 samples from ``n0 = max(0, -L)``, so both halves lie inside the bank, and ``theta0`` is taken back ``n0 + 32`` samples. ``amp_b`` divides the peak's magnitude by ``m = 128 + L``, the products that lie in the bank.
     - ``negative_lags`` (L = -60, -36, -10 and 40); the model's test of negative lags
   * - R9-3
     - With beam A at -5.5 dB and beam B at 29 dB, ``amp_a`` is 0 and ``amp_b``, measured through ``amp_a``, is 0 too, so both weights go to beam A and the decoder gets beam A alone.
     - high
     - ``amp_b`` divides the peak's magnitude by beam A's rms ``r_a`` in place of ``amp_a``. ``r_a`` includes beam A's noise, so it stays above 0, and beam B keeps its weight.
     - ``weak_beam_a``
   * - R9-4
     - The unread-input entry listed ``ahb_hwdata[2*]`` and ``ahb_hwdata[3*]``, which also match bits 2 and 3, the live bits 3:2 of the ``DESC`` search base. An unread bit there would move every search window by 4 or 8 samples unseen.
     - medium
     - The entry lists bits 12 to 31 one by one.
     - sign-off's structure check
   * - R9-5
     - A descriptor whose delay is off by more than the window is legal, and the window then holds no copy of beam B. With ``amp_b`` taken from beam B's own pilot power, beam B kept 49 to 54% of the weight there, so the combined symbols of a burst that beam A alone carries at 23 dB lost 22 to 24 dB on beam A alone, with ``snr`` saturated.
     - high
     - ``amp_b`` is beam B's amplitude at the correlation peak, as in R9-2 and R9-3, so a peak of noise gives beam B 15 to 17% of the weight. The combined symbols then lose 8 to 11 dB on beam A alone, which stands as a weakness.
     - ``missed_window``; the model's test of the missed window

Clock-gating cases
------------------

Release 2.0's gates were reviewed for the cases in which a wrong enable
hides. Each case has the run, check or argument that covers it.

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - Case
     - Argument
     - Covered by
   * - First cycle of each enable window
     - Every enable takes the start pulse itself (``pilot_start``, ``stream_start``, ``estimate_start``, ``pass_start``, ``dump_valid``, ``start``, the write and noise takes), so the edge that acts on the pulse is clocked. None is registered, so none opens a cycle late (R6-2).
     - ``make gating-check`` (ports and the gated registers equal release 1.1's on every edge of every bench run); the extra bench's output comparison
   * - Last cycle of each enable window
     - Every flag whose clearing edge must be clocked is a term of its enable: ``write_half_en_q``, ``write_en_q``, ``done``, ``estimate_done``, ``stream_done``, ``cordic_start``, ``round_valid_q``, ``square_valid_q`` and each stage's valid flag.
     - ``make gating-check``, seen failing on ``tests/gating/bad_write_gate.patch`` (``make gating-check-bad``); the extra bench's idle checks, which fail when a gate closes a cycle late
   * - A reset, or ``CONTROL.ENABLE`` cleared, while a gate is open
     - A gate acts on the clock only. Every gated register keeps its asynchronous reset on its domain's reset, so a bank is cleared whole whether its gate is open or closed, and every enable term resets to a value that closes the gate. No enable uses ``CONTROL.ENABLE``, which only qualifies the opening of a burst, so a burst being captured goes on as in release 1.1.
     - the reset runs, the reset sweep (``CONTROL.ENABLE`` included) and the window runs under ``make gating-check`` and the extra bench
   * - ``dec_ready`` low while the combiner is gated
     - While ``dec_valid`` is high the combiner's pipeline gate is open, and the port and skid registers hold by their own logic as in release 1.1. While it is low nothing behind the gate depends on ``dec_ready``, and no enable uses ``dec_ready``.
     - the bench run with random ``dec_ready`` (70%) under ``make gating-check`` and the extra bench
   * - Scan shift
     - Every gate's test enable is ``scan_en``, so every gate is open while the chains shift, and scan stitching traces clock roots through the gates as it did for release 1.1's gates.
     - the scan shift simulation through all eight chains on release 2.0's netlist (run 27); sign-off's shift mode

Mutants of release 3.0
----------------------

The RTL of R9-5, which takes ``amp_b`` from the peak CORDIC's magnitude,
brings a new draw. The mutants check catches 23 of 30, below the bar of 26,
with 1 other proved equivalent and 2 set aside by rule and drawn again (9
and 12). Each of the seven survivors changes no output. Five are registers
that lose their reset, whose proof that they change no output does not end
within the check's 20 s of processor time. Release 2.0's proof of
``im_square_q`` took 10 to 13 s. The bench cannot catch any of them, so the
miss stands in ``tb/pending``.

The check catches 17 of 20 control mutants, above the bar of 14, and its
three control survivors change no output either. In 94 the case match for
``if (!running)`` in the ``w_a`` step is stuck at 1 in the logic of
``quotient``. While the divider runs, the later assignment of ``quotient``
in the iterate block takes over, and the reload in the end cycle is
overwritten by the next step's load of ``amp_a``, which does not read it. In
95 ``peak_valid`` is stuck at 0 where it clears the sequencer's
``pilot_seen``. A flag left set by the previous burst is read only together
with the estimates' done, and the pilot pass always ends before the
estimates. In 104 bit 1 of ``iteration + 1`` is inverted in the scale phase
of the aligner's CORDIC. The count still reaches 8 on the ninth cycle (0, 3,
6, 5, 4, 7, 10, 9, 8), and in that phase only the magnitude reads it, which
the aligner leaves unconnected.

Against the earlier draw, survivors 4, 5 and 22 now carry the numbers 5, 22
and 23, and survivor 2 (the peak CORDIC's ``triple`` loaded on every cycle)
is new. Survivor 12 (``u_sequencer.offset`` never reset) is now set aside by
rule, since it changes only scan mode.

``make proof-survivors`` is the own check that stands in. For each survivor
it builds a miter of the original RTL and a copy with that one mutation,
both reset in the first cycle and then fed the same free inputs, resets
included, and proves by k-induction (SBY, smtbmc with Z3, depth 3) that
every output is equal on every cycle. Each proof keeps the smallest part of
``bdm`` that the argument needs, with the other units cut at their ports and
their outputs left free. A lost reset is proved both as a register that
loads in reset and as one that holds (``PROOF_LOST_RESET=hold``). ``make
proof-survivors-bad`` plants a lost reset on ``u_capture_a.write_en_q``,
which an output shows at once, and the proof fails on it.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Survivor
     - Why it changes no output
     - Own proof
   * - 2, the peak CORDIC's ``triple`` loaded on every cycle
     - It is read only in the scale phase, which follows the triple phase with no add between. ``x_value`` changes only on a start and in the add phase, so every extra load repeats three times the same ``x_value``, and the magnitude that the combiner reads for ``amp_b`` is unchanged.
     - ``bdm_cordic`` alone at the peak search's width of 22, no assumption
   * - 5, the aligner's beam A read offered while beam B waits
     - The buffers never wait on the readers' access patterns: every run of indices, a pilot's from ``n0`` included, alternates between the two macros of a pair, and each run starts at least a cycle after the last read of its first macro.
     - Both sample buffers and the aligner. The sequencer is assumed to start a run only while it gives both read ports to the aligner and the aligner and both read sides are idle, and to take the ports back only once no run is active and no request is presented. ``clk_smp`` ticks with ``clk_core``.
   * - 7, ``u_capture_a.im_square_q`` never reset
     - It is read only behind the noise pipeline's valid flags, which are reset and rise on the edge that loads it.
     - ``u_capture_a``, no assumption
   * - 19, ``u_correlator.im_im`` never reset
     - The lanes' clock stops in reset, and the first accumulation of a search loads the product of step 8, by which time the product stage holds only that search's samples.
     - ``u_correlator``, with ``scan_en`` low, since the hold gate then opens and ``dump_data`` loads stale sums
   * - 21, ``u_correlator.dump_bin`` never reset
     - It is read only with ``dump_valid``, which is reset.
     - ``u_correlator`` and ``u_peak_search``, no assumption
   * - 22, the peak CORDIC's ``phase`` never reset
     - The CORDIC returns to idle within 43 cycles of a reset, and no search can start that soon.
     - ``u_peak_search``, ``u_sequencer`` and ``u_combiner``, with ``scan_en`` low, and no event, dump or power sample for 43 cycles after each core reset (42 fails)
   * - 23, ``u_aligner.last_1`` never reset
     - It travels with ``valid_1``, which is reset, and every later stage reads it only behind its valid flag.
     - ``u_aligner`` and ``u_combiner``, no assumption

Survivors 2, 7, 21 and 23 were in release 2.0's draw as well (R5-5), and 22
as R6-4. The assumptions of survivors 5 and 22 are not proved at the top
level, which would need all three clock domains.

Findings of scan capture and the complete deck
----------------------------------------------

Both checks ran on release 2.0's base of record (runs 31 and 32). None of
their findings calls for a change of the layout.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Finding
     - Argument
     - Covered by
   * - Capture paths into the 27 synchronizer first stages
     - Their capture depends on the test-clock skew, which the chip sets. They are masked by the test program, bounded to one test-clock period without clock latency and given no hold check (R7-1).
     - ``make capture-mask`` and ``make capture-mask-bad``; sign-off's capture mode (run 32)
   * - Queue words read across clocks in capture (event words into the sequencer, result words into ``hrdata``, descriptor words into the sequencer)
     - Timed with the 0.15 ns test-clock skew budget as inter-clock uncertainty, no exception. The worst meets hold by 0.099 ns at the fast corner, so it tolerates 0.249 ns of port skew.
     - sign-off's capture mode at slow, typical and fast; ``make capture-pairs`` (run 31)
   * - Lockup latches into the next chain's ``SCD`` pins in capture
     - ``scan_en`` is low, so ``SCD`` is not selected, and the check still meets hold by over 19.8 ns, half a test-clock period.
     - ``make capture-pairs`` (run 31)
   * - Paths within one clock in capture
     - Capture times the functional paths at the test clock, and the worst hold (+0.050 ns, ``clk_core``, fast) is the functional mode's.
     - sign-off's capture mode (run 32)
   * - The kit's extra DRC rules (front end, latch-up, metal, via, fill and slot extras)
     - No marker in any of the six decks, nor in the main rules.
     - sign-off's drc check with the complete deck (runs 31 and 32)
   * - The kit's density rules
     - Not run, since the block carries no metal fill of its own. Metal fill is left to the chip.
     - not covered; listed in the README

