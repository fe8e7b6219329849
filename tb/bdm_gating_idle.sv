// Clock-gate idle checks
`timescale 1ns/1ps

// One clock gate, its idle phase and its gated clock
module bdm_gating_idle_gate (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic enable,
  input logic idle,
  input logic gated_clk
);

  bit     armed = 1'b0;
  bit     closed = 1'b0;
  longint gated_edges = 0;
  longint edges_before = 0;
  longint idle_cycles = 0;
  longint closed_cycles = 0;
  longint enable_failures = 0;
  longint edge_failures = 0;

  always @(posedge gated_clk)
    gated_edges++;

  // Sample in mid-cycle, once the enable for the next edge has settled
  always @(negedge clk) begin
    if (!rst_n) begin
      armed = 1'b1;
      closed = 1'b0;
    end else if (armed) begin
      // Check the gated clock over the cycle since the last sample
      // No edge may pass while the enable and scan_en are low or the bank is idle. This reads the clock that the
      // bank receives, so it also catches a gate whose cell is not driven by its enable pin, a test enable tied
      // high and a gate without its latch, which lets an enable that rises while the clock is high through.
      if (closed) begin
        closed_cycles++;
        if (gated_edges != edges_before) begin
          edge_failures++;
          if (edge_failures == 1)
            $error("gating idle: the gated clock rose in the cycle before %0.3f ns with the gate closed or the bank idle",
                   $realtime);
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
    end
    edges_before = gated_edges;
  end

  // Report the activations, and fail a check that never ran
  final begin
    $display("gating idle: %m: enable low in %0d idle cycles (%0d failed), clock held in %0d closed cycles (%0d failed)",
             idle_cycles, enable_failures, closed_cycles, edge_failures);
    if (idle_cycles == 0)
      $error("gating idle: the idle phase never occurred, so the enable check is vacuous");
    if (closed_cycles == 0)
      $error("gating idle: the gate never closed, so the clock check is vacuous");
  end

endmodule

// Rotator, from a pass start until its last sample leaves
module bdm_gating_idle_rotator (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic pass_start,
  input logic ref_valid,
  input logic pass_enable,
  input logic pass_clk
);

  int pending;

  // Count the reference samples still to leave
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      pending <= 0;
    else
      pending <= pending + (pass_start ? 128 : 0) - int'(ref_valid);

  bdm_gating_idle_gate u_pass_clock_gate (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(pass_enable), .idle(!pass_start && pending == 0),
    .gated_clk(pass_clk));

endmodule

// Peak squarer from a dump until its squares have drained, and the power sum in the first pass and at the peak
module bdm_gating_idle_peak #(
  parameter int LAGS = 8
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic dump_valid,
  input logic magnitude_valid,
  input logic cordic_start,
  input logic a_power_valid,
  input logic peak_valid,
  input logic squarer_enable,
  input logic squarer_clk,
  input logic power_enable,
  input logic power_clk
);

  int   lanes_pending;
  int   first_pass_samples;
  logic squarer_idle;
  logic power_idle;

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

  bdm_gating_idle_gate u_squarer_clock_gate (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(squarer_enable), .idle(squarer_idle),
    .gated_clk(squarer_clk));

  bdm_gating_idle_gate u_power_clock_gate (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(power_enable), .idle(power_idle), .gated_clk(power_clk));

endmodule

// CORDIC, from the start until done falls
module bdm_gating_idle_cordic (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic start,
  input logic done,
  input logic clock_enable,
  input logic gated_clk
);

  logic running;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      running <= 1'b0;
    else if (start)
      running <= 1'b1;
    else if (done)
      running <= 1'b0;

  bdm_gating_idle_gate u_clock_gate (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(clock_enable), .idle(!start && !running && !done),
    .gated_clk(gated_clk));

endmodule

// Aligner pipeline in the pilot and the stream, pilot results on their pulses, queue entries on their writes
module bdm_gating_idle_aligner #(
  parameter int STREAM_TAIL = 3
) (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic       pilot_start,
  input logic       pilot_done,
  input logic       pilot_finish,
  input logic       stream_start,
  input logic       symbol_valid,
  input logic       symbol_ready,
  input logic       symbol_last,
  input logic       a_read_valid,
  input logic       cordic_done,
  input logic       run_enable,
  input logic       pipe_clk,
  input logic       result_enable,
  input logic       result_clk,
  input logic [7:0] entry_enables,
  input logic [7:0] entry_clocks
);

  logic       pilot_open;
  logic       stream_open;
  int         stream_tail;
  logic [2:0] next_entry;
  logic       in_pilot;
  logic       in_stream;
  logic       pilot_settle;
  logic       last_symbol;
  logic       arrival;

  // Follow the pilot until pilot_done, and the stream until STREAM_TAIL cycles after its last symbol
  assign last_symbol = symbol_valid && symbol_ready && symbol_last;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pilot_open <= 1'b0;
      stream_open <= 1'b0;
      stream_tail <= 0;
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
        stream_tail <= STREAM_TAIL;
      else if (stream_tail != 0)
        stream_tail <= stream_tail - 1;
    end

  // Take theta0's stage, the cycle after pilot_finish
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      pilot_settle <= 1'b0;
    else
      pilot_settle <= pilot_finish;

  assign in_pilot = pilot_start || (pilot_open && !pilot_done);
  assign in_stream = stream_start || stream_open || stream_tail != 0;

  // Count the beam-A samples that return in the pilot and the stream, one queue entry each
  assign arrival = a_read_valid && (in_pilot || in_stream);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      next_entry <= 3'd0;
    else if (arrival)
      next_entry <= next_entry + 3'd1;

  bdm_gating_idle_gate u_pipe_clock_gate (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(run_enable), .idle(!in_pilot && !in_stream),
    .gated_clk(pipe_clk));

  bdm_gating_idle_gate u_result_clock_gate (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(result_enable),
    .idle(!pilot_start && !(in_pilot && cordic_done) && !pilot_finish && !pilot_settle), .gated_clk(result_clk));

  for (genvar i = 0; i < 8; i++) begin : g_entry
    bdm_gating_idle_gate u_entry_clock_gate (
      .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(entry_enables[i]),
      .idle(!(arrival && next_entry == 3'(i))), .gated_clk(entry_clocks[i]));
  end

endmodule

// Combiner estimates from estimate_start until estimate_done falls, symbol pipeline in the stream and while the
// decoder holds a symbol
module bdm_gating_idle_combiner (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic estimate_start,
  input logic estimate_done,
  input logic symbol_valid,
  input logic stream_done,
  input logic dec_valid,
  input logic estimate_enable,
  input logic estimate_clk,
  input logic pipe_enable,
  input logic pipe_clk
);

  logic estimating;
  logic stream_open;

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

  bdm_gating_idle_gate u_estimate_clock_gate (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(estimate_enable),
    .idle(!estimate_start && !estimating && !estimate_done), .gated_clk(estimate_clk));

  bdm_gating_idle_gate u_pipe_clock_gate (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(pipe_enable),
    .idle(!estimate_start && !symbol_valid && !stream_open && !dec_valid), .gated_clk(pipe_clk));

endmodule

// Sequencer event fields on the take, result record in STATE_WRITE
module bdm_gating_idle_sequencer (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic waiting,
  input logic writing,
  input logic event_valid,
  input logic desc_valid,
  input logic event_enable,
  input logic event_clk,
  input logic result_enable,
  input logic result_clk
);

  bdm_gating_idle_gate u_event_clock_gate (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(event_enable),
    .idle(!(waiting && event_valid && desc_valid)), .gated_clk(event_clk));

  bdm_gating_idle_gate u_result_clock_gate (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(result_enable), .idle(!writing), .gated_clk(result_clk));

endmodule

// Capture noise tracker on samples outside a burst and NOISE_TAIL cycles after, write port in the burst and
// WRITE_TAIL cycles after
module bdm_gating_idle_capture #(
  parameter int NOISE_TAIL = 2,
  parameter int WRITE_TAIL = 1
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic sample_valid_q,
  input logic counting_q,
  input logic opening,
  input logic noise_enable,
  input logic noise_clk,
  input logic write_enable,
  input logic write_clk
);

  logic                  noise_sample;
  logic [NOISE_TAIL-1:0] noise_before;
  logic                  in_burst;
  logic [WRITE_TAIL-1:0] burst_before;

  // Keep the tail of each window as history
  assign noise_sample = sample_valid_q && !counting_q && !opening;
  assign in_burst = counting_q || opening;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      noise_before <= '0;
      burst_before <= '0;
    end else begin
      noise_before <= NOISE_TAIL'({noise_before, noise_sample});
      burst_before <= WRITE_TAIL'({burst_before, in_burst});
    end

  bdm_gating_idle_gate u_noise_clock_gate (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(noise_enable),
    .idle(!noise_sample && noise_before == '0), .gated_clk(noise_clk));

  bdm_gating_idle_gate u_write_clock_gate (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(write_enable), .idle(!in_burst && burst_before == '0),
    .gated_clk(write_clk));

endmodule

// Buffer write registers of each pair, in a burst into the pair and WRITE_TAIL cycles after
module bdm_gating_idle_buffer #(
  parameter int WRITE_TAIL = 1
) (
  input logic       write_clk,
  input logic       write_rst_n,
  input logic       scan_en,
  input logic       write_en,
  input logic       write_pair,
  input logic [9:0] write_index,
  input logic [1:0] pair_enables,
  input logic [1:0] pair_clocks
);

  for (genvar p = 0; p < 2; p++) begin : g_write
    logic                  write;
    logic                  burst_open;
    logic [WRITE_TAIL-1:0] write_before;

    assign write = write_en && write_pair == 1'(p);

    always_ff @(posedge write_clk or negedge write_rst_n)
      if (!write_rst_n) begin
        burst_open <= 1'b0;
        write_before <= '0;
      end else begin
        if (write)
          burst_open <= write_index != 10'd1023;
        write_before <= WRITE_TAIL'({write_before, write});
      end

    bdm_gating_idle_gate u_write_clock_gate (
      .clk(write_clk), .rst_n(write_rst_n), .scan_en(scan_en), .enable(pair_enables[p]),
      .idle(!write && !burst_open && write_before == '0), .gated_clk(pair_clocks[p]));
  end

endmodule

// Bank events and noise estimates at the end of each beam's burst
module bdm_gating_idle_bank (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic a_burst_done,
  input logic b_burst_done,
  input logic event_enable,
  input logic event_clk
);

  bdm_gating_idle_gate u_event_clock_gate (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(event_enable), .idle(!a_burst_done && !b_burst_done),
    .gated_clk(event_clk));

endmodule

// Idle tails of release 3.0
// Each tail is the number of register stages that still change after the last input of its bank. The aligner's
// stream tail is valid_6, valid_7 and the tracking CORDIC's start, the capture noise tail round_valid_q and
// square_valid_q, and each write tail the registered write enable (write_en_q, write_half_en_q).
localparam int ALIGNER_STREAM_TAIL = 3;
localparam int CAPTURE_NOISE_TAIL = 2;
localparam int CAPTURE_WRITE_TAIL = 1;
localparam int BUFFER_WRITE_TAIL = 1;

// Each checker reads the enable and the clock at its gate's pins
bind bdm_rotator bdm_gating_idle_rotator u_gating_idle (
  .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .pass_start(pass_start), .ref_valid(ref_valid),
  .pass_enable(u_pass_clock_gate.enable), .pass_clk(u_pass_clock_gate.gated_clk)
);

bind bdm_peak_search bdm_gating_idle_peak #(.LAGS(LAGS)) u_gating_idle (
  .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .dump_valid(dump_valid), .magnitude_valid(magnitude_valid),
  .cordic_start(cordic_start), .a_power_valid(a_power_valid), .peak_valid(peak_valid),
  .squarer_enable(u_squarer_clock_gate.enable), .squarer_clk(u_squarer_clock_gate.gated_clk),
  .power_enable(u_power_clock_gate.enable), .power_clk(u_power_clock_gate.gated_clk)
);

bind bdm_cordic bdm_gating_idle_cordic u_gating_idle (
  .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .start(start), .done(done),
  .clock_enable(u_clock_gate.enable), .gated_clk(u_clock_gate.gated_clk)
);

bind bdm_aligner bdm_gating_idle_aligner #(.STREAM_TAIL(ALIGNER_STREAM_TAIL)) u_gating_idle (
  .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .pilot_start(pilot_start), .pilot_done(pilot_done),
  .pilot_finish(pilot_finish), .stream_start(stream_start), .symbol_valid(symbol_valid),
  .symbol_ready(symbol_ready), .symbol_last(symbol_last), .a_read_valid(a_read_valid), .cordic_done(cordic_done),
  .run_enable(u_pipe_clock_gate.enable), .pipe_clk(u_pipe_clock_gate.gated_clk),
  .result_enable(u_result_clock_gate.enable), .result_clk(u_result_clock_gate.gated_clk),
  .entry_enables({g_entry[7].u_entry_clock_gate.enable, g_entry[6].u_entry_clock_gate.enable,
                  g_entry[5].u_entry_clock_gate.enable, g_entry[4].u_entry_clock_gate.enable,
                  g_entry[3].u_entry_clock_gate.enable, g_entry[2].u_entry_clock_gate.enable,
                  g_entry[1].u_entry_clock_gate.enable, g_entry[0].u_entry_clock_gate.enable}),
  .entry_clocks({g_entry[7].u_entry_clock_gate.gated_clk, g_entry[6].u_entry_clock_gate.gated_clk,
                 g_entry[5].u_entry_clock_gate.gated_clk, g_entry[4].u_entry_clock_gate.gated_clk,
                 g_entry[3].u_entry_clock_gate.gated_clk, g_entry[2].u_entry_clock_gate.gated_clk,
                 g_entry[1].u_entry_clock_gate.gated_clk, g_entry[0].u_entry_clock_gate.gated_clk})
);

bind bdm_combiner bdm_gating_idle_combiner u_gating_idle (
  .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .estimate_start(estimate_start), .estimate_done(estimate_done),
  .symbol_valid(symbol_valid), .stream_done(stream_done), .dec_valid(dec_valid),
  .estimate_enable(u_estimate_clock_gate.enable), .estimate_clk(u_estimate_clock_gate.gated_clk),
  .pipe_enable(u_pipe_clock_gate.enable), .pipe_clk(u_pipe_clock_gate.gated_clk)
);

bind bdm_sequencer bdm_gating_idle_sequencer u_gating_idle (
  .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .waiting(state == STATE_IDLE), .writing(state == STATE_WRITE),
  .event_valid(event_valid), .desc_valid(desc_valid),
  .event_enable(u_event_clock_gate.enable), .event_clk(u_event_clock_gate.gated_clk),
  .result_enable(u_result_clock_gate.enable), .result_clk(u_result_clock_gate.gated_clk)
);

bind bdm_capture bdm_gating_idle_capture #(.NOISE_TAIL(CAPTURE_NOISE_TAIL), .WRITE_TAIL(CAPTURE_WRITE_TAIL))
  u_gating_idle (
  .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .sample_valid_q(sample_valid_q), .counting_q(counting_q),
  .opening(opening), .noise_enable(u_noise_clock_gate.enable), .noise_clk(u_noise_clock_gate.gated_clk),
  .write_enable(u_write_clock_gate.enable), .write_clk(u_write_clock_gate.gated_clk)
);

bind bdm_sample_buffer bdm_gating_idle_buffer #(.WRITE_TAIL(BUFFER_WRITE_TAIL)) u_gating_idle (
  .write_clk(write_clk), .write_rst_n(write_rst_n), .scan_en(scan_en), .write_en(write_en),
  .write_pair(write_pair), .write_index(write_index),
  .pair_enables({g_write[1].u_write_clock_gate.enable, g_write[0].u_write_clock_gate.enable}),
  .pair_clocks({g_write[1].u_write_clock_gate.gated_clk, g_write[0].u_write_clock_gate.gated_clk})
);

bind bdm_bank_control bdm_gating_idle_bank u_gating_idle (
  .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .a_burst_done(a_burst_done), .b_burst_done(b_burst_done),
  .event_enable(u_event_clock_gate.enable), .event_clk(u_event_clock_gate.gated_clk)
);
