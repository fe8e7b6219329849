// Helper invariants of survivor 5

  // Name the aligner's run state, its read accounting and both buffers' read stages
  wire       pilot = gold_probe_u_aligner_pilot_active;
  wire       streaming = gold_probe_u_aligner_streaming;
  wire       running = pilot || streaming;
  wire       issue_active = gold_probe_u_aligner_issue_active;
  wire       a_read_en = gold_probe_u_aligner_a_read_en;
  wire       b_read_en = gold_probe_u_aligner_b_read_en;
  wire [3:0] reserved = gold_probe_u_aligner_reserved;
  wire [9:0] issue_index = gold_probe_u_aligner_issue_index;
  wire [9:0] pop_index = gold_probe_u_aligner_pop_index;
  wire [9:0] last_index = streaming ? 10'd1023 : 10'd127;

  // Count the reads issued from the run's first index, n0 in a pilot, which is 127 below pilot_last
  wire [9:0] first_index = streaming ? 10'd0 : gold_probe_u_aligner_pilot_last - 10'd127;
  wire [9:0] issued = issue_index - first_index;
  wire       aligner_busy = issue_active || a_read_en || b_read_en;
  wire       cordic_busy = gold_probe_u_aligner_u_cordic_phase != 3'd0 || gold_probe_u_aligner_u_cordic_done ||
                           gold_probe_u_aligner_cordic_start;
  wire       pipeline_busy = gold_probe_u_aligner_valid_1 || gold_probe_u_aligner_valid_2 ||
                             gold_probe_u_aligner_valid_3 || gold_probe_u_aligner_valid_4 ||
                             gold_probe_u_aligner_valid_5 || gold_probe_u_aligner_valid_6 ||
                             gold_probe_u_aligner_valid_7;
  wire       a_stages_busy = gold_probe_u_buffer_a_read_enable_q != 4'd0 ||
                             gold_probe_u_buffer_a_read_settle_q != 4'd0 ||
                             gold_probe_u_buffer_a_capture_enable != 4'd0 ||
                             gold_probe_u_buffer_a_capture_select_q != 4'd0 || gold_probe_u_buffer_a_read_valid;
  wire       b_stages_busy = gold_probe_u_buffer_b_read_enable_q != 4'd0 ||
                             gold_probe_u_buffer_b_read_settle_q != 4'd0 ||
                             gold_probe_u_buffer_b_capture_enable != 4'd0 ||
                             gold_probe_u_buffer_b_capture_select_q != 4'd0 || gold_probe_u_buffer_b_read_valid;
  wire [4:0] in_flight = {4'd0, a_read_en} + {4'd0, gold_probe_u_buffer_a_read_enable_q != 4'd0} +
                         {4'd0, gold_probe_u_buffer_a_read_settle_q != 4'd0} +
                         {4'd0, gold_probe_u_buffer_a_capture_enable != 4'd0} +
                         {4'd0, gold_probe_u_buffer_a_capture_select_q != 4'd0} +
                         {4'd0, gold_probe_u_buffer_a_read_valid} + {1'b0, gold_probe_u_aligner_fifo_count};
  wire       aligner_idle = !running && !aligner_busy && reserved == 4'd0 && gold_probe_u_aligner_fifo_count == 4'd0 &&
                            !pipeline_busy && !cordic_busy && !gold_probe_u_aligner_pilot_finish && !a_stages_busy &&
                            !b_stages_busy;
  wire       aligner_start = cut_u_sequencer_pilot_start || cut_u_sequencer_stream_start;

  // Assume the sequencer's hand-over of the read ports: it starts a pilot or stream run only while it gives both
  // ports to the aligner and the aligner and both buffers' read sides are idle, and it takes the ports back only
  // once neither run is active and no request is presented
  always @* begin
    if (started && aligner_start) begin
      assume (cut_u_sequencer_read_select && aligner_idle);
    end
    if (started && (running || aligner_busy)) begin
      assume (cut_u_sequencer_read_select);
    end
  end

  // Name the aligner's requests and the macro that each buffer read on the last edge
  wire       run_pair = gold_probe_u_aligner_run_pair;
  wire [9:0] a_index = gold_probe_u_aligner_a_read_index;
  wire [9:0] b_index = gold_probe_u_aligner_b_read_index;
  wire [9:0] b_next = gold_probe_u_aligner_b_position[9:0];
  wire [3:0] a_last = gold_probe_u_buffer_a_read_enable_q;
  wire [3:0] b_last = gold_probe_u_buffer_b_read_enable_q;
  wire [9:0] a_before = a_read_en ? a_index - 10'd1 : issue_index - 10'd1;
  wire [9:0] b_before = a_read_en ? b_index - 10'd1 : b_next - 10'd1;

  // Name the pilot's last sample in each stage
  wire       last_5 = gold_probe_u_aligner_valid_5 && gold_probe_u_aligner_last_5;
  wire       last_any = (gold_probe_u_aligner_valid_1 && gold_probe_u_aligner_last_1) ||
                        (gold_probe_u_aligner_valid_2 && gold_probe_u_aligner_last_2) ||
                        (gold_probe_u_aligner_valid_3 && gold_probe_u_aligner_last_3) ||
                        (gold_probe_u_aligner_valid_4 && gold_probe_u_aligner_last_4) || last_5;
  wire       pilot_end_6 = gold_probe_u_aligner_valid_6 && gold_probe_u_aligner_segment_end_6 &&
                           gold_probe_u_aligner_segment_6 != 4'd0;
  wire       pilot_end_7 = gold_probe_u_aligner_valid_7 && gold_probe_u_aligner_segment_end_7 &&
                           gold_probe_u_aligner_segment_7 != 4'd0;
  wire       pilot_end_cordic = cordic_busy && gold_probe_u_aligner_cordic_segment != 4'd0;

  // Check a pipeline stage: popped at most depth - 1 pops ago, issued before the issue counter, last at the end
  function stage_ok(input valid, input [9:0] index, input last, input [9:0] depth);
    stage_ok = !valid || (pop_index - index - 10'd1 < depth && (!issue_active || index < issued) &&
                          last == (index == last_index));
  endfunction

  always @* begin
    // Keep a run active while it issues or has a read in flight, and never two runs at once
    if (started && !running) begin
      drained_between_runs: assert (!issue_active && !a_read_en && reserved == 4'd0 &&
                                    gold_probe_u_aligner_fifo_count == 4'd0);
    end
    run_alone: assert (!(pilot && streaming));

    // Count every read issued and not yet taken from the queue, wherever it is
    if (running) begin
      reads_counted: assert ({1'b0, reserved} == in_flight && {6'd0, reserved} == issued - pop_index &&
                             reserved <= 4'd8);
      if (issue_active) begin
        issue_ahead: assert (pop_index <= issued && issued <= last_index);
      end else begin
        issue_done: assert (issued == (streaming ? 10'd0 : 10'd128));
      end
    end
    if (pilot && !streaming) begin
      pilot_length: assert (pop_index <= 10'd128 && issued <= 10'd128);
    end

    // Keep each sample of the derotation pipeline within a few pops of the queue, and mark the last of a run
    if (running) begin
      stage_1: assert (stage_ok(gold_probe_u_aligner_valid_1, gold_probe_u_aligner_index_1,
                               gold_probe_u_aligner_last_1, 10'd1));
      stage_2: assert (stage_ok(gold_probe_u_aligner_valid_2, gold_probe_u_aligner_index_2,
                               gold_probe_u_aligner_last_2, 10'd2));
      stage_3: assert (stage_ok(gold_probe_u_aligner_valid_3, gold_probe_u_aligner_index_3,
                               gold_probe_u_aligner_last_3, 10'd3));
      stage_4: assert (stage_ok(gold_probe_u_aligner_valid_4, gold_probe_u_aligner_index_4,
                               gold_probe_u_aligner_last_4, 10'd4));
      stage_5: assert (stage_ok(gold_probe_u_aligner_valid_5, gold_probe_u_aligner_index_5,
                               gold_probe_u_aligner_last_5, 10'd5));
    end

    // Take the last sample of a run only once every read of the run has been taken from the queue
    if (running && last_any) begin
      last_taken: assert (!issue_active && reserved == 4'd0);
    end
    if (pilot && !streaming &&
        (pilot_end_6 || pilot_end_7 || pilot_end_cordic || gold_probe_u_aligner_pilot_finish)) begin
      pilot_taken: assert (!issue_active && reserved == 4'd0);
    end

    // Count each presented request one behind the issue counters
    if (a_read_en) begin
      issue_after_request: assert (issue_index == a_index + 10'd1 && b_next == b_index + 10'd1);
    end
    if (b_read_en) begin
      b_with_a: assert (a_read_en);
    end

    // Find the last macro read during a run at the index before the next request, so that no request waits
    if (running && a_last != 4'd0) begin
      a_last_before: assert (a_last == 4'd1 << {run_pair, a_before[0]});
    end
    if (running && b_last != 4'd0) begin
      b_last_before: assert (b_last == 4'd1 << {run_pair, b_before[0]});
    end
  end
