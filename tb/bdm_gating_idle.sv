// Clock-gate idle checks
`timescale 1ns/1ps

// One clock gate and the register bank behind it
module bdm_gating_idle_gate #(
  parameter int BITS = 1
) (
  input logic            clk,
  input logic            rst_n,
  input logic            scan_en,
  input logic            enable,
  input logic            idle,
  input logic [BITS-1:0] bank
);

  bit              armed = 1'b0;
  bit              reset_seen = 1'b0;
  bit              closed = 1'b0;
  logic [BITS-1:0] bank_before;
  longint          idle_cycles = 0;
  longint          closed_edges = 0;
  longint          enable_failures = 0;
  longint          hold_failures = 0;

  always @(negedge rst_n)
    reset_seen = 1'b1;

  // Sample in mid-cycle, once the enable for the next edge has settled
  always @(negedge clk) begin
    if (!rst_n) begin
      armed = 1'b1;
      closed = 1'b0;
    end else if (armed) begin
      // Check the edge since the last sample
      // The bank must keep its value over every edge for which its gate was closed or the bank was idle. This catches
      // a register of the bank on the free clock or on another gate's clock, a gated clock that pulses while its
      // enable is low, and, with an enable stuck high, a bank that still loads in its idle phase.
      if (closed && !reset_seen) begin
        closed_edges++;
        if (bank !== bank_before) begin
          hold_failures++;
          if (hold_failures == 1)
            $error("gating idle: %0d of %0d register bits changed at the clock edge before %0.3f ns with the gate closed or the bank idle",
                   $countones(bank ^ bank_before), BITS, $realtime);
        end
      end

      // Check the enable in the idle phase
      if (idle && !scan_en) begin
        idle_cycles++;
        if (enable !== 1'b0) begin
          enable_failures++;
          if (enable_failures == 1)
            $error("gating idle: enable is high at %0.3f ns in the idle phase", $realtime);
        end
      end

      closed = !scan_en && (!enable || idle);
      bank_before = bank;
    end
    reset_seen = 1'b0;
  end

  // Report the activations, and fail a check that never ran
  final begin
    $display("gating idle: %m: enable low in %0d idle cycles (%0d failed), %0d bits held over %0d closed edges (%0d failed)",
             idle_cycles, enable_failures, BITS, closed_edges, hold_failures);
    if (idle_cycles == 0)
      $error("gating idle: the idle phase never occurred, so the enable check is vacuous");
    if (closed_edges == 0)
      $error("gating idle: the gate never closed, so the hold check is vacuous");
  end

endmodule

// Rotator, from a pass start until its last sample leaves
module bdm_gating_idle_rotator (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        pass_start,
  input logic        pass_enable,
  input logic        a_read_en,
  input logic        a_read_pair,
  input logic [9:0]  a_read_index,
  input logic        request_first,
  input logic [1:0]  request_bin,
  input logic [3:0]  arrive_enable,
  input logic [2:0]  arrive_first,
  input logic [5:0]  arrive_bins,
  input logic [15:0] increment,
  input logic [15:0] phase,
  input logic [7:0]  cos_q,
  input logic [7:0]  sin_q,
  input logic [5:0]  a6_re,
  input logic [5:0]  a6_im,
  input logic [11:0] a12_re,
  input logic [11:0] a12_im,
  input logic [13:0] re_cos,
  input logic [13:0] im_sin,
  input logic [13:0] im_cos,
  input logic [13:0] re_sin,
  input logic [22:0] square_re,
  input logic [22:0] square_im,
  input logic [1:0]  sample_valid,
  input logic        ref_valid,
  input logic [7:0]  ref_re,
  input logic [7:0]  ref_im,
  input logic        a_power_valid,
  input logic [22:0] a_power
);

  int           pending;
  logic         idle;
  logic [256:0] bank;

  // Count the reference samples still to leave
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      pending <= 0;
    else
      pending <= pending + (pass_start ? 128 : 0) - int'(ref_valid);

  assign idle = !pass_start && pending == 0;
  assign bank = {a_read_en, a_read_pair, a_read_index, request_first, request_bin, arrive_enable, arrive_first,
                 arrive_bins, increment, phase, cos_q, sin_q, a6_re, a6_im, a12_re, a12_im, re_cos, im_sin, im_cos,
                 re_sin, square_re, square_im, sample_valid, ref_valid, ref_re, ref_im, a_power_valid, a_power};

  bdm_gating_idle_gate #(.BITS(257)) u_pass_clock_gate (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(pass_enable), .idle(idle), .bank(bank));

endmodule

// Peak squarer from a dump until its squares have drained, and the power sum in the first pass and at the peak
module bdm_gating_idle_peak #(
  parameter int LAGS = 8
) (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        dump_valid,
  input logic        a_power_valid,
  input logic        peak_valid,
  input logic        squarer_enable,
  input logic        power_enable,
  input logic        scanning,
  input logic [3:0]  lane,
  input logic        part,
  input logic        scan_first,
  input logic        scan_last,
  input logic        select_valid,
  input logic        select_part,
  input logic        select_first,
  input logic        select_last,
  input logic [3:0]  select_lane,
  input logic [21:0] select_value,
  input logic        product_valid,
  input logic        product_part,
  input logic        product_first,
  input logic        product_last,
  input logic [3:0]  product_lane,
  input logic [21:0] high_high,
  input logic [22:0] high_low,
  input logic [22:0] low_low,
  input logic        square_valid,
  input logic        square_part,
  input logic        square_first,
  input logic        square_last,
  input logic [3:0]  square_lane,
  input logic [42:0] square,
  input logic [42:0] square_re,
  input logic        magnitude_valid,
  input logic        magnitude_first,
  input logic        magnitude_last,
  input logic [3:0]  magnitude_lane,
  input logic [43:0] magnitude,
  input logic [43:0] kept_magnitude,
  input logic [21:0] kept_re,
  input logic [21:0] kept_im,
  input logic [10:0] peak_lag,
  input logic [1:0]  peak_bin,
  input logic        cordic_start,
  input logic [7:0]  power_count,
  input logic [30:0] power_a
);

  int           lanes_pending;
  int           first_pass_samples;
  logic         squarer_idle;
  logic         power_idle;
  logic [360:0] squarer_bank;
  logic [38:0]  power_bank;

  // Count the lane magnitudes still to come from each dump
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      lanes_pending <= 0;
    else
      lanes_pending <= lanes_pending + (dump_valid ? LAGS : 0) - int'(magnitude_valid);

  // Count the power samples of the first pass, which follows the previous peak
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      first_pass_samples <= 0;
    else if (peak_valid)
      first_pass_samples <= 0;
    else if (a_power_valid && first_pass_samples < 128)
      first_pass_samples <= first_pass_samples + 1;

  // Keep the CORDIC start pulse inside the squarer's window, since its edge clears it
  assign squarer_idle = !dump_valid && lanes_pending == 0 && !cordic_start;
  assign power_idle = !peak_valid && !(a_power_valid && first_pass_samples < 128);

  assign squarer_bank = {scanning, lane, part, scan_first, scan_last,
                         select_valid, select_part, select_first, select_last, select_lane, select_value,
                         product_valid, product_part, product_first, product_last, product_lane, high_high, high_low,
                         low_low,
                         square_valid, square_part, square_first, square_last, square_lane, square, square_re,
                         magnitude_valid, magnitude_first, magnitude_last, magnitude_lane, magnitude,
                         kept_magnitude, kept_re, kept_im, peak_lag, peak_bin, cordic_start};
  assign power_bank = {power_count, power_a};

  bdm_gating_idle_gate #(.BITS(361)) u_squarer_clock_gate (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(squarer_enable), .idle(squarer_idle), .bank(squarer_bank));

  bdm_gating_idle_gate #(.BITS(39)) u_power_clock_gate (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(power_enable), .idle(power_idle), .bank(power_bank));

endmodule

// CORDIC, from the start until done falls
// The aligner leaves the magnitude unread, so synthesis trims triple, scale_term and magnitude there and the
// specification's count for that instance is 178 bits. They are checked here all the same.
module bdm_gating_idle_cordic #(
  parameter int WIDTH = 22
) (
  input logic             clk,
  input logic             rst_n,
  input logic             scan_en,
  input logic             start,
  input logic             clock_enable,
  input logic [2:0]       phase,
  input logic [3:0]       iteration,
  input logic             done,
  input logic [WIDTH+1:0] x_value,
  input logic [WIDTH+1:0] y_value,
  input logic [15:0]      z_value,
  input logic             zero_input,
  input logic [WIDTH+1:0] x_step,
  input logic [WIDTH+1:0] y_step,
  input logic [15:0]      z_step,
  input logic             clockwise,
  input logic [WIDTH+2:0] triple,
  input logic [WIDTH+2:0] scale_term,
  input logic [WIDTH+1:0] magnitude
);

  localparam int BITS = 7 * WIDTH + 58;

  logic            running;
  logic            idle;
  logic [BITS-1:0] bank;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      running <= 1'b0;
    else if (start)
      running <= 1'b1;
    else if (done)
      running <= 1'b0;

  assign idle = !start && !running && !done;
  assign bank = {phase, iteration, done, x_value, y_value, z_value, zero_input, x_step, y_step, z_step, clockwise,
                 triple, scale_term, magnitude};

  bdm_gating_idle_gate #(.BITS(BITS)) u_clock_gate (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(clock_enable), .idle(idle), .bank(bank));

endmodule

// Aligner pipeline in the pilot and the stream, pilot results on their pulses, queue entries on their writes
module bdm_gating_idle_aligner (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        pilot_start,
  input logic        pilot_done,
  input logic        stream_start,
  input logic        symbol_valid,
  input logic        symbol_ready,
  input logic        symbol_last,
  input logic        a_read_valid,
  input logic        cordic_done,
  input logic        run_enable,
  input logic        result_enable,
  input logic [7:0]  entry_enables,
  input logic [391:0] entries,
  input logic        run_pair,
  input logic [1:0]  run_bin,
  input logic [10:0] run_lag,
  input logic        streaming,
  input logic        issue_active,
  input logic [9:0]  issue_index,
  input logic [11:0] b_position,
  input logic        a_read_en,
  input logic [9:0]  a_read_index,
  input logic        b_read_en,
  input logic [9:0]  b_read_index,
  input logic [3:0]  reserved,
  input logic [2:0]  write_pointer,
  input logic [2:0]  read_pointer,
  input logic [3:0]  fifo_count,
  input logic [9:0]  pop_index,
  input logic [15:0] phase,
  input logic [15:0] increment,
  input logic        valid_1,
  input logic        last_1,
  input logic        alone_1,
  input logic [9:0]  index_1,
  input logic [9:0]  table_index_1,
  input logic [11:0] a_re_1,
  input logic [11:0] a_im_1,
  input logic [11:0] b_re_1,
  input logic [11:0] b_im_1,
  input logic        valid_2,
  input logic        last_2,
  input logic        alone_2,
  input logic [9:0]  index_2,
  input logic [1:0]  quadrant_2,
  input logic [8:0]  sine_low_2,
  input logic [8:0]  sine_high_2,
  input logic [11:0] a_re_2,
  input logic [11:0] a_im_2,
  input logic [11:0] b_re_2,
  input logic [11:0] b_im_2,
  input logic        valid_3,
  input logic        last_3,
  input logic        alone_3,
  input logic [9:0]  index_3,
  input logic [9:0]  cosine_3,
  input logic [9:0]  sine_3,
  input logic [11:0] a_re_3,
  input logic [11:0] a_im_3,
  input logic [11:0] b_re_3,
  input logic [11:0] b_im_3,
  input logic        valid_4,
  input logic        last_4,
  input logic        alone_4,
  input logic [9:0]  index_4,
  input logic [21:0] re_cos_4,
  input logic [21:0] im_sin_4,
  input logic [21:0] im_cos_4,
  input logic [21:0] re_sin_4,
  input logic [11:0] a_re_4,
  input logic [11:0] a_im_4,
  input logic        valid_5,
  input logic        last_5,
  input logic        alone_5,
  input logic [9:0]  index_5,
  input logic [12:0] d_re_5,
  input logic [12:0] d_im_5,
  input logic [11:0] a_re_5,
  input logic [11:0] a_im_5,
  input logic        valid_6,
  input logic        segment_end_6,
  input logic [3:0]  segment_6,
  input logic [24:0] dre_are_6,
  input logic [24:0] dim_aim_6,
  input logic [24:0] dim_are_6,
  input logic [24:0] dre_aim_6,
  input logic        valid_7,
  input logic        segment_end_7,
  input logic [3:0]  segment_7,
  input logic [25:0] p_re_7,
  input logic [25:0] p_im_7,
  input logic [31:0] sum_re,
  input logic [31:0] sum_im,
  input logic [31:0] cordic_x,
  input logic [31:0] cordic_y,
  input logic [3:0]  cordic_segment,
  input logic        cordic_start,
  input logic        correction_ready,
  input logic [15:0] boundary_increment,
  input logic [15:0] correction_increment,
  input logic        pilot_active,
  input logic        pilot_finish,
  input logic [15:0] phi1,
  input logic        first_zero,
  input logic [15:0] inc_fine,
  input logic [15:0] theta0
);

  logic         pilot_open;
  logic         stream_open;
  logic [1:0]   stream_tail;
  logic [2:0]   next_entry;
  logic         in_pilot;
  logic         in_stream;
  logic         last_symbol;
  logic         arrival;
  logic         pipe_idle;
  logic         result_idle;
  logic [866:0] pipe_bank;
  logic [50:0]  result_bank;

  // Follow the pilot until pilot_done, and the stream until three cycles after its last symbol
  assign last_symbol = symbol_valid && symbol_ready && symbol_last;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pilot_open <= 1'b0;
      stream_open <= 1'b0;
      stream_tail <= 2'd0;
    end else begin
      if (pilot_start)
        pilot_open <= 1'b1;
      else if (pilot_done)
        pilot_open <= 1'b0;
      if (stream_start)
        stream_open <= 1'b1;
      else if (last_symbol)
        stream_open <= 1'b0;
      if (last_symbol)
        stream_tail <= 2'd3;
      else if (stream_tail != 2'd0)
        stream_tail <= stream_tail - 2'd1;
    end

  assign in_pilot = pilot_start || (pilot_open && !pilot_done);
  assign in_stream = stream_start || stream_open || stream_tail != 2'd0;

  // Count the beam-A samples that return in the pilot and the stream, one queue entry each
  assign arrival = a_read_valid && (in_pilot || in_stream);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      next_entry <= 3'd0;
    else if (arrival)
      next_entry <= next_entry + 3'd1;

  assign pipe_idle = !in_pilot && !in_stream;
  assign result_idle = !pilot_start && !(in_pilot && cordic_done) && !pilot_finish;

  assign pipe_bank = {run_pair, run_bin, run_lag, streaming, issue_active, issue_index, b_position,
                      a_read_en, a_read_index, b_read_en, b_read_index, reserved,
                      write_pointer, read_pointer, fifo_count, pop_index, phase, increment,
                      valid_1, last_1, alone_1, index_1, table_index_1, a_re_1, a_im_1, b_re_1, b_im_1,
                      valid_2, last_2, alone_2, index_2, quadrant_2, sine_low_2, sine_high_2, a_re_2, a_im_2, b_re_2,
                      b_im_2,
                      valid_3, last_3, alone_3, index_3, cosine_3, sine_3, a_re_3, a_im_3, b_re_3, b_im_3,
                      valid_4, last_4, alone_4, index_4, re_cos_4, im_sin_4, im_cos_4, re_sin_4, a_re_4, a_im_4,
                      valid_5, last_5, alone_5, index_5, d_re_5, d_im_5, a_re_5, a_im_5,
                      valid_6, segment_end_6, segment_6, dre_are_6, dim_aim_6, dim_are_6, dre_aim_6,
                      valid_7, segment_end_7, segment_7, p_re_7, p_im_7,
                      sum_re, sum_im, cordic_x, cordic_y, cordic_segment, cordic_start,
                      correction_ready, boundary_increment, correction_increment};
  assign result_bank = {pilot_active, pilot_finish, phi1, first_zero, inc_fine, theta0};

  bdm_gating_idle_gate #(.BITS(867)) u_pipe_clock_gate (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(run_enable), .idle(pipe_idle), .bank(pipe_bank));

  bdm_gating_idle_gate #(.BITS(51)) u_result_clock_gate (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(result_enable), .idle(result_idle), .bank(result_bank));

  for (genvar i = 0; i < 8; i++) begin : g_entry
    bdm_gating_idle_gate #(.BITS(49)) u_entry_clock_gate (
      .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(entry_enables[i]),
      .idle(!(arrival && next_entry == 3'(i))), .bank(entries[49 * i +: 49]));
  end

endmodule

// Combiner estimates from estimate_start until estimate_done falls, symbol pipeline in the stream and while the
// decoder holds a symbol
module bdm_gating_idle_combiner (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        estimate_start,
  input logic        estimate_done,
  input logic        symbol_valid,
  input logic        stream_done,
  input logic        dec_valid,
  input logic        estimate_enable,
  input logic        pipe_enable,
  input logic [3:0]  step,
  input logic        running,
  input logic [5:0]  count,
  input logic [23:0] root_bits,
  input logic [12:0] root_remainder,
  input logic [39:0] quotient,
  input logic [24:0] remainder,
  input logic [24:0] divisor,
  input logic [11:0] amp_a,
  input logic [15:0] amp_b,
  input logic [23:0] w_a,
  input logic [23:0] w_b,
  input logic [15:0] weight_a,
  input logic [15:0] snr_a,
  input logic [15:0] snr_b,
  input logic [15:0] snr,
  input logic        first_pending,
  input logic [10:0] alone_count,
  input logic        valid_1,
  input logic        first_1,
  input logic        last_1,
  input logic [12:0] base_re_1,
  input logic [12:0] base_im_1,
  input logic [13:0] difference_re_1,
  input logic [13:0] difference_im_1,
  input logic        valid_2,
  input logic        first_2,
  input logic        last_2,
  input logic [12:0] base_re_2,
  input logic [12:0] base_im_2,
  input logic [30:0] weighted_re_2,
  input logic [30:0] weighted_im_2,
  input logic        valid_3,
  input logic        first_3,
  input logic        last_3,
  input logic [18:0] sum_re_3,
  input logic [18:0] sum_im_3,
  input logic [31:0] dec_data,
  input logic        dec_first,
  input logic        dec_last,
  input logic        skid_valid,
  input logic [31:0] skid_data,
  input logic        skid_first,
  input logic        skid_last
);

  logic         estimating;
  logic         stream_open;
  logic         estimate_idle;
  logic         pipe_idle;
  logic [278:0] estimate_bank;
  logic [271:0] pipe_bank;

  // Follow the estimates until done, and the stream from its first symbol until stream_done
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      estimating <= 1'b0;
      stream_open <= 1'b0;
    end else begin
      if (estimate_start)
        estimating <= 1'b1;
      else if (estimate_done)
        estimating <= 1'b0;
      if (symbol_valid)
        stream_open <= 1'b1;
      else if (stream_done)
        stream_open <= 1'b0;
    end

  assign estimate_idle = !estimate_start && !estimating && !estimate_done;
  assign pipe_idle = !estimate_start && !symbol_valid && !stream_open && !dec_valid;

  assign estimate_bank = {step, running, count, root_bits, root_remainder, quotient, remainder, divisor,
                          amp_a, amp_b, w_a, w_b, weight_a, snr_a, snr_b, snr, estimate_done};
  assign pipe_bank = {first_pending, alone_count,
                      valid_1, first_1, last_1, base_re_1, base_im_1, difference_re_1, difference_im_1,
                      valid_2, first_2, last_2, base_re_2, base_im_2, weighted_re_2, weighted_im_2,
                      valid_3, first_3, last_3, sum_re_3, sum_im_3,
                      dec_valid, dec_data, dec_first, dec_last, skid_valid, skid_data, skid_first, skid_last,
                      stream_done};

  bdm_gating_idle_gate #(.BITS(279)) u_estimate_clock_gate (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(estimate_enable), .idle(estimate_idle),
    .bank(estimate_bank));

  bdm_gating_idle_gate #(.BITS(272)) u_pipe_clock_gate (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(pipe_enable), .idle(pipe_idle), .bank(pipe_bank));

endmodule

// Sequencer event fields on the take, result record in STATE_WRITE
module bdm_gating_idle_sequencer (
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic         waiting,
  input logic         writing,
  input logic         event_valid,
  input logic         desc_valid,
  input logic         event_enable,
  input logic         result_enable,
  input logic [7:0]   number,
  input logic         pair,
  input logic [7:0]   offset,
  input logic [23:0]  noise_a,
  input logic [23:0]  noise_b,
  input logic [12:0]  lag_low,
  input logic [255:0] result_data
);

  logic        event_idle;
  logic        result_idle;
  logic [77:0] event_bank;

  assign event_idle = !(waiting && event_valid && desc_valid);
  assign result_idle = !writing;
  assign event_bank = {number, pair, offset, noise_a, noise_b, lag_low};

  bdm_gating_idle_gate #(.BITS(78)) u_event_clock_gate (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(event_enable), .idle(event_idle), .bank(event_bank));

  bdm_gating_idle_gate #(.BITS(256)) u_result_clock_gate (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(result_enable), .idle(result_idle), .bank(result_data));

endmodule

// Capture noise tracker on samples outside a burst and two cycles after, write port in the burst and one cycle after
module bdm_gating_idle_capture (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        sample_valid_q,
  input logic        counting_q,
  input logic        opening,
  input logic        noise_enable,
  input logic        write_enable,
  input logic        round_valid_q,
  input logic [11:0] re_magnitude_q,
  input logic [11:0] im_magnitude_q,
  input logic        square_valid_q,
  input logic [22:0] re_square_q,
  input logic [22:0] im_square_q,
  input logic [31:0] sum_q,
  input logic [7:0]  group_q,
  input logic [23:0] noise_q,
  input logic        write_en_q,
  input logic        write_pair_q,
  input logic [9:0]  write_index_q,
  input logic [31:0] write_data_q
);

  logic         noise_sample;
  logic [1:0]   noise_before;
  logic         in_burst;
  logic         burst_before;
  logic         noise_idle;
  logic         write_idle;
  logic [135:0] noise_bank;
  logic [43:0]  write_bank;

  // Keep two cycles of history of each window
  assign noise_sample = sample_valid_q && !counting_q && !opening;
  assign in_burst = counting_q || opening;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      noise_before <= 2'b00;
      burst_before <= 1'b0;
    end else begin
      noise_before <= {noise_before[0], noise_sample};
      burst_before <= in_burst;
    end

  assign noise_idle = !noise_sample && noise_before == 2'b00;
  assign write_idle = !in_burst && !burst_before;

  assign noise_bank = {round_valid_q, re_magnitude_q, im_magnitude_q, square_valid_q, re_square_q, im_square_q,
                       sum_q, group_q, noise_q};
  assign write_bank = {write_en_q, write_pair_q, write_index_q, write_data_q};

  bdm_gating_idle_gate #(.BITS(136)) u_noise_clock_gate (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(noise_enable), .idle(noise_idle), .bank(noise_bank));

  bdm_gating_idle_gate #(.BITS(44)) u_write_clock_gate (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(write_enable), .idle(write_idle), .bank(write_bank));

endmodule

// Buffer write registers of each pair, in a burst into the pair and one cycle after
module bdm_gating_idle_buffer (
  input logic        write_clk,
  input logic        write_rst_n,
  input logic        scan_en,
  input logic        write_en,
  input logic        write_pair,
  input logic [9:0]  write_index,
  input logic [1:0]  pair_enables,
  input logic [85:0] pair_banks
);

  for (genvar p = 0; p < 2; p++) begin : g_write
    logic write;
    logic burst_open;
    logic write_before;

    assign write = write_en && write_pair == 1'(p);

    always_ff @(posedge write_clk or negedge write_rst_n)
      if (!write_rst_n) begin
        burst_open <= 1'b0;
        write_before <= 1'b0;
      end else begin
        if (write)
          burst_open <= write_index != 10'd1023;
        write_before <= write;
      end

    bdm_gating_idle_gate #(.BITS(43)) u_write_clock_gate (
      .clk(write_clk), .rst_n(write_rst_n), .scan_en(scan_en), .enable(pair_enables[p]),
      .idle(!write && !burst_open && !write_before), .bank(pair_banks[43 * p +: 43]));
  end

endmodule

// Bank events and noise estimates at the end of each beam's burst
module bdm_gating_idle_bank (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        a_burst_done,
  input logic        b_burst_done,
  input logic        event_enable,
  input logic [23:0] noise_a_q,
  input logic [23:0] noise_b_q,
  input logic [66:0] event_data_q
);

  bdm_gating_idle_gate #(.BITS(115)) u_event_clock_gate (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(event_enable), .idle(!a_burst_done && !b_burst_done),
    .bank({noise_a_q, noise_b_q, event_data_q}));

endmodule

// Each checker reads the enable at its gate's pin
bind bdm_rotator bdm_gating_idle_rotator u_gating_idle (
  .*,
  .pass_enable(u_pass_clock_gate.enable),
  .arrive_bins({arrive_bin[0], arrive_bin[1], arrive_bin[2]})
);

bind bdm_peak_search bdm_gating_idle_peak #(.LAGS(LAGS)) u_gating_idle (
  .*,
  .squarer_enable(u_squarer_clock_gate.enable),
  .power_enable(u_power_clock_gate.enable)
);

bind bdm_cordic bdm_gating_idle_cordic #(.WIDTH(WIDTH)) u_gating_idle (
  .*,
  .clock_enable(u_clock_gate.enable)
);

bind bdm_aligner bdm_gating_idle_aligner u_gating_idle (
  .*,
  .run_enable(u_pipe_clock_gate.enable),
  .result_enable(u_result_clock_gate.enable),
  .entry_enables({g_entry[7].u_entry_clock_gate.enable, g_entry[6].u_entry_clock_gate.enable,
                  g_entry[5].u_entry_clock_gate.enable, g_entry[4].u_entry_clock_gate.enable,
                  g_entry[3].u_entry_clock_gate.enable, g_entry[2].u_entry_clock_gate.enable,
                  g_entry[1].u_entry_clock_gate.enable, g_entry[0].u_entry_clock_gate.enable}),
  .entries({g_entry[7].entry_q, g_entry[6].entry_q, g_entry[5].entry_q, g_entry[4].entry_q,
            g_entry[3].entry_q, g_entry[2].entry_q, g_entry[1].entry_q, g_entry[0].entry_q})
);

bind bdm_combiner bdm_gating_idle_combiner u_gating_idle (
  .*,
  .estimate_enable(u_estimate_clock_gate.enable),
  .pipe_enable(u_pipe_clock_gate.enable)
);

bind bdm_sequencer bdm_gating_idle_sequencer u_gating_idle (
  .*,
  .waiting(state == STATE_IDLE),
  .writing(state == STATE_WRITE),
  .event_enable(u_event_clock_gate.enable),
  .result_enable(u_result_clock_gate.enable)
);

bind bdm_capture bdm_gating_idle_capture u_gating_idle (
  .*,
  .noise_enable(u_noise_clock_gate.enable),
  .write_enable(u_write_clock_gate.enable)
);

bind bdm_sample_buffer bdm_gating_idle_buffer u_gating_idle (
  .*,
  .pair_enables({g_write[1].u_write_clock_gate.enable, g_write[0].u_write_clock_gate.enable}),
  .pair_banks({g_write[1].write_half_en_q, g_write[1].write_addr_q, g_write[1].write_data_q,
               g_write[0].write_half_en_q, g_write[0].write_addr_q, g_write[0].write_data_q})
);

bind bdm_bank_control bdm_gating_idle_bank u_gating_idle (
  .*,
  .event_enable(u_event_clock_gate.enable)
);
