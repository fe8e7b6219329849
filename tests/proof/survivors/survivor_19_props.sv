// Helper invariants of survivor 19

  // Name the lane vectors and the pass counters of the original
  wire        imim_differ = gold_probe_u_correlator_im_im != mutant_probe_u_correlator_im_im;
  wire        product_differ = gold_probe_u_correlator_product_re != mutant_probe_u_correlator_product_re;
  wire        sum_differ = gold_probe_u_correlator_accumulator_re != mutant_probe_u_correlator_accumulator_re;
  wire        busy = gold_probe_u_correlator_busy;
  wire [6:0]  pass_index = gold_probe_u_correlator_pass_index;
  wire [6:0]  step = gold_probe_u_correlator_step;

  always @* begin
    // Keep a stale product to the lanes' first edge after reset, before any sum reads it
    if (imim_differ) begin
      imim_before_first_edge: assert (!product_differ && !sum_differ &&
                                      (!busy || (pass_index == 7'd0 && step == 7'd119)));
    end

    // Keep a stale sum of products to the second edge
    if (product_differ) begin
      product_after_first_edge: assert (!sum_differ &&
                                        (!busy || (pass_index == 7'd0 && (step == 7'd119 || step == 7'd120))));
    end

    // Clear a stale sum at step 8 of pass 1, before the first dump at step 7 of pass 2
    if (sum_differ) begin
      sum_before_clear: assert (!gold_probe_u_correlator_hold_capture &&
                                (!busy || pass_index == 7'd0 || (pass_index == 7'd1 && step <= 7'd8)));
    end

    // Decode the clear and the dump from the pass counters alone
    if (busy && pass_index == 7'd1 && step == 7'd8) begin
      clear_at_step_8: assert (gold_probe_u_correlator_accumulate_clear);
    end
    if (!busy) begin
      idle_lanes: assert (!gold_probe_u_correlator_hold_capture && !gold_probe_u_correlator_accumulate_clear);
    end
  end
