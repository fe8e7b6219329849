// Helper invariants of survivor 12

  // Equal offsets once an event is taken
  always @* begin
    if (gold_probe_u_sequencer_state != 3'd0) begin
      offset_taken: assert (gold_probe_u_sequencer_offset == mutant_probe_u_sequencer_offset);
    end
  end
