// Helper invariants of survivor 2

  // Equal triples of the current x in the scale phase
  always @* begin
    if (gold_probe_phase == 3'd4) begin
      triple_read: assert (gold_probe_triple == mutant_probe_triple);
      triple_of_x: assert (gold_probe_triple == {1'b0, gold_probe_x_value} + {gold_probe_x_value, 1'b0});
    end
  end
