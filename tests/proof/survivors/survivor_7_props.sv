// Helper invariants of survivor 7

  // Equal squares wherever the sum reads them
  always @* begin
    if (gold_probe_u_capture_a_square_valid_q) begin
      square_read: assert (gold_probe_u_capture_a_im_square_q == mutant_probe_u_capture_a_im_square_q);
    end
  end
