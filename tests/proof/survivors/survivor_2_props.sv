// Helper invariants of survivor 2

  // Only the scale phase reads triple, and x_value changes only on a start and in the add phase. The scale phase
  // follows the triple phase with no add between, so the mutant's extra loads repeat three times the same x_value.
  wire [24:0] x_times_3 = {1'b0, gold_probe_x_value} + {gold_probe_x_value, 1'b0};

  // Equal triples of the final x in the scale phase
  always @* begin
    if (gold_probe_phase == 3'd4) begin
      triple_read: assert (gold_probe_triple == mutant_probe_triple);
      triple_of_x: assert (gold_probe_triple == x_times_3);
    end
  end
