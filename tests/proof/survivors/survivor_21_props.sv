// Helper invariants of survivor 21

  // Equal bins wherever the scan of a dump may read them
  always @* begin
    if (gold_probe_u_correlator_dump_valid || gold_probe_u_peak_search_scanning ||
        gold_probe_u_peak_search_select_valid || gold_probe_u_peak_search_product_valid ||
        gold_probe_u_peak_search_square_valid || gold_probe_u_peak_search_magnitude_valid) begin
      bin_read: assert (gold_probe_u_correlator_dump_bin == mutant_probe_u_correlator_dump_bin);
    end
  end
