// Helper invariants of survivor 22

  // Assume the environment of a search: for 43 cycles after each core reset no event is offered and neither a
  // dump nor a power sample arrives. A search needs an event, and its first dump and power sample come from the
  // correlator and the rotator, which start only after the sequencer has taken the event.
  localparam [5:0] QUIET = 6'd43;
  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] SHIFT = 3'd1;
  localparam [2:0] ADD = 3'd2;
  localparam [2:0] TRIPLE = 3'd3;
  localparam [2:0] SCALE = 3'd4;

  wire       core_reset = !cut_u_reset_core_rst_out_n;
  reg  [5:0] since_q;
  reg        stale_q;
  wire [5:0] since = core_reset ? 6'd0 : since_q;
  wire       stale = core_reset || stale_q;

  // Count cycles from the reset, and note the first CORDIC start after it
  always @(posedge clk_core) begin
    if (core_reset) begin
      since_q <= 6'd0;
      stale_q <= 1'b1;
    end else begin
      if (since_q != 6'd63) begin
        since_q <= since_q + 6'd1;
      end
      if (gold_probe_u_peak_search_cordic_start) begin
        stale_q <= 1'b0;
      end
    end
  end

  always @* begin
    if (since < QUIET) begin
      assume (cut_u_event_fifo_read_empty);
      assume (!cut_u_correlator_dump_valid);
      assume (!cut_u_rotator_a_power_valid);
    end
  end

  // Count the cycles that the mutant's CORDIC needs to fall idle, from the phase and iteration that it holds
  wire [2:0] phase = mutant_probe_u_peak_search_u_cordic_phase;
  wire [3:0] iteration = mutant_probe_u_peak_search_u_cordic_iteration;
  reg  [6:0] remaining;

  always @* begin
    case (phase)
      IDLE: remaining = {6'd0, mutant_probe_u_peak_search_u_cordic_done};
      SHIFT: remaining = 7'd43 - {2'd0, iteration, 1'b0};
      ADD: remaining = 7'd42 - {2'd0, iteration, 1'b0};
      TRIPLE: remaining = iteration <= 4'd8 ? 7'd11 - {3'd0, iteration} : 7'd27 - {3'd0, iteration};
      SCALE: remaining = iteration <= 4'd8 ? 7'd10 - {3'd0, iteration} : 7'd26 - {3'd0, iteration};
      default: remaining = 7'd1;
    endcase
  end

  // Name the CORDIC registers of both sides
  wire [2:0] gold_phase = gold_probe_u_peak_search_u_cordic_phase;
  wire [3:0] gold_iteration = gold_probe_u_peak_search_u_cordic_iteration;
  wire       gold_done = gold_probe_u_peak_search_u_cordic_done;
  wire       state_equal = gold_phase == phase && gold_done == mutant_probe_u_peak_search_u_cordic_done &&
                           gold_iteration == iteration;
  wire       values_equal =
    gold_probe_u_peak_search_u_cordic_x_value == mutant_probe_u_peak_search_u_cordic_x_value &&
    gold_probe_u_peak_search_u_cordic_y_value == mutant_probe_u_peak_search_u_cordic_y_value &&
    gold_probe_u_peak_search_u_cordic_z_value == mutant_probe_u_peak_search_u_cordic_z_value &&
    gold_probe_u_peak_search_u_cordic_zero_input == mutant_probe_u_peak_search_u_cordic_zero_input &&
    gold_probe_u_peak_search_u_cordic_scale_term == mutant_probe_u_peak_search_u_cordic_scale_term &&
    gold_probe_u_peak_search_u_cordic_magnitude == mutant_probe_u_peak_search_u_cordic_magnitude;
  wire       steps_equal =
    gold_probe_u_peak_search_u_cordic_x_step == mutant_probe_u_peak_search_u_cordic_x_step &&
    gold_probe_u_peak_search_u_cordic_y_step == mutant_probe_u_peak_search_u_cordic_y_step &&
    gold_probe_u_peak_search_u_cordic_z_step == mutant_probe_u_peak_search_u_cordic_z_step &&
    gold_probe_u_peak_search_u_cordic_clockwise == mutant_probe_u_peak_search_u_cordic_clockwise;
  wire       triple_equal = gold_probe_u_peak_search_u_cordic_triple == mutant_probe_u_peak_search_u_cordic_triple;
  wire [2:0] sequencer_state = gold_probe_u_sequencer_state;
  wire       sequencer_ok = gold_probe_u_sequencer_status == 3'd0;

  always @* begin
    // Keep the original idle and the mutant running down in the quiet cycles
    if (since < QUIET) begin
      quiet_original: assert (stale && gold_phase == IDLE && !gold_done && !gold_probe_u_peak_search_cordic_start &&
                              !gold_probe_u_peak_search_scanning && !gold_probe_u_peak_search_select_valid &&
                              !gold_probe_u_peak_search_product_valid && !gold_probe_u_peak_search_square_valid &&
                              !gold_probe_u_peak_search_magnitude_valid && sequencer_state == 3'd0 &&
                              gold_probe_u_peak_search_power_count == 8'd0);
      quiet_mutant: assert ({1'b0, since} + remaining <= {1'b0, QUIET});
    end

    // Hold both sides idle until the first start, with no estimate or OK record that reads the CORDIC
    if (since >= QUIET && stale) begin
      stale_idle: assert (gold_phase == IDLE && phase == IDLE && !gold_done &&
                          !mutant_probe_u_peak_search_u_cordic_done);
    end
    if (stale) begin
      stale_unread: assert (sequencer_state != 3'd3 && sequencer_state != 3'd4 &&
                            !((sequencer_state == 3'd5 || sequencer_state == 3'd6) && sequencer_ok) &&
                            gold_probe_u_combiner_step == 4'd0);
    end

    // Load every value that the iterations read before they read it, from the first start on
    if (!stale) begin
      started_state: assert (state_equal && values_equal);
      if (!steps_equal) begin
        steps_after_start: assert (gold_phase == SHIFT && gold_iteration == 4'd0);
      end
      if (!triple_equal) begin
        triple_before_phase: assert (gold_phase == SHIFT || gold_phase == ADD || gold_phase == TRIPLE);
      end
    end
  end
