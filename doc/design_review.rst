Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
working concrete cases through it. A second reading of the plan against the
requirements found six more cases (R2-1 to R2-6). Every case below held
against the plan, and the plan was changed as stated. The last column names
the bench run (a ``+test=`` entry of the testbench) or the flow run that
covers it.

=====  ===================================================================  ========  ====================================================================  ==============================
Case   Failing case                                                         Severity  Fix                                                                   Covered by
=====  ===================================================================  ========  ====================================================================  ==============================
DR-1   Two beam pairs with equal totals but different signal and noise      high      Each capture unit tracks its own noise power between bursts. The      ``unequal_snr``
       give the same correlation and power, so weights from one shared                 weights and SNR use the amplitudes against each beam's noise.
       amplitude were wrong and the combined SNR fell below beam A alone.
DR-2   With a lag of 50, symbols 974 to 1,023 read beam B past the end of    high      The aligner reads only where ``0 <= n + L <= 1023`` and sends beam A  ``edge_lags``
       its bank.                                                                       alone elsewhere, counting those symbols in the result.
DR-3   Pairing banks by age lost step after one beam dropped a burst.       high      One allocator for both beams numbers every burst. The number          ``drops``
                                                                                       travels with the pair.
DR-4   A dropped burst took no descriptor, so every later result went to    high      One descriptor is taken per burst number, and a dropped burst         ``drops``
       the wrong descriptor.                                                           returns a DROPPED result.
DR-5   A reset of one domain left the far end of each crossing stale, so    high      Any reset input resets the logic of all three domains. Its assertion  ``reset_*`` runs
       a cleared toggle read as a new full bank.                                       reaches the other domains through synchronizers.
DR-6   Hold at the macro data and address pins fails at the slow corner     high      Hold is repaired at the slow and fast corners in both modes, with     routed timing, hold-buffer
       even with early macro clocks.                                                   one delay cell budgeted for each macro input.                         area script
DR-7   Loading the opening window for every pass made LAGS = 4 miss the     medium    The four bins are the inner loop over one lag block. The opening      ``workload``
       throughput.                                                                     window is saved, and the next one is copied from the stream.
DR-8   At the rated burst spacing, results came at the spacing, so the      medium    The figure counts core cycles from starting a pair to releasing it,   ``workload``
       figure could not show the block's own time.                                     returned in each result.
DR-9   A chain stitched by placement left a synchronizer at its first       medium    Each synchronizer's stages follow one another in their chain and the  floorplan and scan check,
       stage and fed a lockup latch from it.                                           chain leaves at the last stage.                                       crossings
DR-10  One uniform delay could not hold the ``read_capture`` group within   medium    The capture registers get leaf nets of their own, and each leaf's     skew schedule script
       150 ps of its offset.                                                           delay is chosen from its measured arrival.
DR-11  The clock latency window was not stated.                             medium    The mean ``clk_core`` latency is held between 1.8 and 2.4 ns at the   insertion-delay script
                                                                                       slow corner.
R2-1   A frequency offset midway between two bins turned beam B by two       high      A pilot pass over the unique word measures the remaining frequency    ``freq_between_bins``
       cycles over the burst, so the beams cancelled in parts of it.                   from two half-correlations and corrects the aligner's NCO.
R2-2   A reset of ``clk_smp`` or ``hclk`` alone left the sequencer working   high      Every reset input resets the ``clk_core`` logic too, so the pair in   ``reset_*`` runs
       on a pair that capture had freed and was overwriting.                          flight is dropped before capture can reuse it.
R2-3   A late start in a missing beam claimed the other pair and a burst    high      A missing beam's starts are ignored until the open burst ends. Any    ``drops``, ``reset_*`` runs
       number, shifting every later descriptor by one.                                 reset restarts the numbering in every domain.
R2-4   A combined reset asserted asynchronously in a running domain, so     high      In a domain that is not itself in reset, another domain's reset is    ``reset_*`` runs
       its state machines could see a queue flag change between edges.                 synchronized and asserts the local reset on a clock edge.
R2-5   A dropped burst was reported only when a later burst was captured,   medium    Every burst, captured or dropped, ends in one event through the       ``drops``
       so a host that waited for it waited forever.                                    event queue, written when the burst's samples have passed.
R2-6   The reported delay omitted the difference between the two start      medium    The start difference crosses with the event. The search base and the  ``start_offset``
       markers, so a host could not search around the true delay.                      reported delay are true beam-to-beam delays.
=====  ===================================================================  ========  ====================================================================  ==============================
