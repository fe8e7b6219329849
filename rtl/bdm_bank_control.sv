// Bank allocator for both beams

module bdm_bank_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        a_start_seen,
  input  logic        a_counting,
  input  logic [9:0]  a_count,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        a_sample_valid,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [23:0] a_noise,
  input  logic        a_burst_done,
  output logic        a_open_capture,
  output logic        a_open_dropped,
  output logic        a_open_pair,
  input  logic        b_start_seen,
  input  logic        b_counting,
  input  logic [9:0]  b_count,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        b_sample_valid,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [23:0] b_noise,
  input  logic        b_burst_done,
  output logic        b_open_capture,
  output logic        b_open_dropped,
  output logic        b_open_pair,
  input  logic [1:0]  release_toggle,
  input  logic        control_enable,
  output logic        event_write,
  output logic [66:0] event_data,
  input  logic        event_full,
  input  logic [2:0]  event_level
);

  localparam logic [1:0] STATUS_CAPTURED = 2'd0;
  localparam logic [1:0] STATUS_DROPPED = 2'd1;
  localparam logic [1:0] STATUS_MISSING_A = 2'd2;
  localparam logic [1:0] STATUS_MISSING_B = 2'd3;

  logic        enable_synced;
  logic [1:0]  release_synced;
  logic [1:0]  release_seen_q;
  logic [1:0]  release_pulse;
  logic [1:0]  claimed_q;
  logic [1:0]  free;
  logic        burst_open_q;
  logic        joined_a_q;
  logic        joined_b_q;
  logic        done_a_q;
  logic        done_b_q;
  logic        dropped_q;
  logic        pair_q;
  logic [7:0]  number_q;
  logic [7:0]  next_number_q;
  logic [7:0]  offset_q;
  logic [23:0] noise_a_q;
  logic [23:0] noise_b_q;
  logic        burst_end;
  logic        no_burst;
  logic [3:0]  event_taken;
  logic        event_room;
  logic        open_first;
  logic        first_dropped;
  logic        first_pair;
  logic [1:0]  claim;
  logic        join_a;
  logic        join_b;
  logic [1:0]  end_status;
  logic [23:0] end_noise_a;
  logic [23:0] end_noise_b;
  logic        event_write_q;
  logic [66:0] event_data_q;
  logic        event_enable;
  logic        event_clk;

  // Synchronize the enable and the release toggles
  bdm_sync u_sync_enable (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (control_enable),
    .q     (enable_synced)
  );

  bdm_sync #(
    .WIDTH (2)
  ) u_sync_release (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (release_toggle),
    .q     (release_synced)
  );

  assign release_pulse = release_synced ^ release_seen_q;

  // End the burst once every joined beam has counted its samples
  assign burst_end = burst_open_q
                   & (~joined_a_q | done_a_q | a_burst_done)
                   & (~joined_b_q | done_b_q | b_burst_done);
  assign no_burst = ~burst_open_q | burst_end;

  // Count the queue entries taken, the waiting event and the ending burst's among them
  assign event_taken = 4'(event_level) + 4'(event_write_q) + 4'(burst_end);
  assign event_room = event_taken < 4'd4;

  // Open a burst on the first start
  assign free = ~claimed_q;
  assign open_first = no_burst & (a_start_seen | b_start_seen) & enable_synced & event_room;
  assign first_dropped = (free == 2'b00);
  assign first_pair = ~free[0] & free[1];
  assign claim = (open_first & ~first_dropped) ? {first_pair, ~first_pair} : 2'b00;

  // Join the other beam within 64 samples of the first
  assign join_b = burst_open_q & joined_a_q & ~joined_b_q & b_start_seen & a_counting & (a_count < 10'd64);
  assign join_a = burst_open_q & joined_b_q & ~joined_a_q & a_start_seen & b_counting & (b_count < 10'd64);

  // Answer the capture units in the same cycle
  assign a_open_capture = open_first ? (a_start_seen & ~first_dropped) : (join_a & ~dropped_q);
  assign a_open_dropped = open_first ? (a_start_seen & first_dropped) : (join_a & dropped_q);
  assign a_open_pair = open_first ? first_pair : pair_q;
  assign b_open_capture = open_first ? (b_start_seen & ~first_dropped) : (join_b & ~dropped_q);
  assign b_open_dropped = open_first ? (b_start_seen & first_dropped) : (join_b & dropped_q);
  assign b_open_pair = open_first ? first_pair : pair_q;

  // Track the open burst
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_open_q <= 1'b0;
      joined_a_q <= 1'b0;
      joined_b_q <= 1'b0;
      done_a_q <= 1'b0;
      done_b_q <= 1'b0;
      dropped_q <= 1'b0;
      pair_q <= 1'b0;
      number_q <= '0;
      next_number_q <= '0;
      offset_q <= '0;
    end else if (open_first) begin
      burst_open_q <= 1'b1;
      joined_a_q <= a_start_seen;
      joined_b_q <= b_start_seen;
      done_a_q <= 1'b0;
      done_b_q <= 1'b0;
      dropped_q <= first_dropped;
      pair_q <= first_pair;
      number_q <= next_number_q;
      next_number_q <= next_number_q + 8'd1;
      offset_q <= '0;
    end else begin
      if (burst_end) begin
        burst_open_q <= 1'b0;
      end
      if (join_a) begin
        joined_a_q <= 1'b1;
        offset_q <= 8'd0 - b_count[7:0];
      end
      if (join_b) begin
        joined_b_q <= 1'b1;
        offset_q <= a_count[7:0];
      end
      if (a_burst_done) begin
        done_a_q <= 1'b1;
      end
      if (b_burst_done) begin
        done_b_q <= 1'b1;
      end
    end
  end

  // Gate the noise estimates and the event, which change only at the end of a beam's burst
  assign event_enable = burst_end | a_burst_done | b_burst_done;

  bdm_clock_gate u_event_clock_gate (
    .clk(clk),
    .enable(event_enable),
    .test_enable(scan_en),
    .gated_clk(event_clk)
  );

  // Hold each beam's noise estimate from the end of its burst
  // The tracker adds nothing during a burst, so the value at the end equals the estimate at the start once the
  // samples ahead of the start have left its pipeline.
  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_a_q <= '0;
      noise_b_q <= '0;
    end else begin
      if (a_burst_done) begin
        noise_a_q <= a_noise;
      end
      if (b_burst_done) begin
        noise_b_q <= b_noise;
      end
    end
  end

  // Free a pair on each release toggle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_seen_q <= '0;
      claimed_q <= '0;
    end else begin
      release_seen_q <= release_synced;
      claimed_q <= (claimed_q & ~release_pulse) | claim;
    end
  end

  // Build the event of the ending burst
  always_comb begin
    if (dropped_q) begin
      end_status = STATUS_DROPPED;
    end else if (!joined_a_q) begin
      end_status = STATUS_MISSING_A;
    end else if (!joined_b_q) begin
      end_status = STATUS_MISSING_B;
    end else begin
      end_status = STATUS_CAPTURED;
    end
  end

  assign end_noise_a = ~joined_a_q ? 24'd0 : (a_burst_done ? a_noise : noise_a_q);
  assign end_noise_b = ~joined_b_q ? 24'd0 : (b_burst_done ? b_noise : noise_b_q);

  // Hold the event until the queue takes it
  // A burst opens only with an entry free for its event, so the queue takes this one on the next edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_write_q <= 1'b0;
    end else if (burst_end) begin
      event_write_q <= 1'b1;
    end else if (!event_full) begin
      event_write_q <= 1'b0;
    end
  end

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_data_q <= '0;
    end else if (burst_end) begin
      event_data_q <= {end_noise_b, end_noise_a, offset_q, pair_q & ~dropped_q, end_status, number_q};
    end
  end

  assign event_write = event_write_q;
  assign event_data = event_data_q;

endmodule
