// Helper invariants of survivor 23

  // Equal last flags behind every valid flag of both pipelines
  always @* begin
    if (gold_probe_u_aligner_valid_1) begin
      last_1: assert (gold_probe_u_aligner_last_1 == mutant_probe_u_aligner_last_1);
    end
    if (gold_probe_u_aligner_valid_2) begin
      last_2: assert (gold_probe_u_aligner_last_2 == mutant_probe_u_aligner_last_2);
    end
    if (gold_probe_u_aligner_valid_3) begin
      last_3: assert (gold_probe_u_aligner_last_3 == mutant_probe_u_aligner_last_3);
    end
    if (gold_probe_u_aligner_valid_4) begin
      last_4: assert (gold_probe_u_aligner_last_4 == mutant_probe_u_aligner_last_4);
    end
    if (gold_probe_u_aligner_valid_5) begin
      last_5: assert (gold_probe_u_aligner_last_5 == mutant_probe_u_aligner_last_5);
    end
    if (gold_probe_u_combiner_valid_1) begin
      combiner_last_1: assert (gold_probe_u_combiner_last_1 == mutant_probe_u_combiner_last_1);
    end
    if (gold_probe_u_combiner_valid_2) begin
      combiner_last_2: assert (gold_probe_u_combiner_last_2 == mutant_probe_u_combiner_last_2);
    end
    if (gold_probe_u_combiner_valid_3) begin
      combiner_last_3: assert (gold_probe_u_combiner_last_3 == mutant_probe_u_combiner_last_3);
    end
  end
