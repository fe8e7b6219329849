// Sample capture and noise tracker

module bdm_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] smp_data,
  input  logic        smp_valid,
  input  logic        smp_start,
  output logic        start_seen,
  output logic        counting,
  output logic [9:0]  count,
  output logic        sample_valid,
  output logic [23:0] noise,
  input  logic        open_capture,
  input  logic        open_dropped,
  input  logic        open_pair,
  output logic        write_en,
  output logic        write_pair,
  output logic [9:0]  write_index,
  output logic [31:0] write_data,
  output logic        burst_done
);

  logic [31:0]        sample_data_q;
  logic               sample_valid_q;
  logic               sample_start_q;
  logic               counting_q;
  logic               writing_q;
  logic               pair_q;
  logic [9:0]         count_q;
  logic               opening;
  logic               taking;
  logic               last_sample;
  logic               write_en_q;
  logic               write_pair_q;
  logic [9:0]         write_index_q;
  logic [31:0]        write_data_q;
  logic               burst_done_q;
  logic               noise_take;
  logic [12:0]        re_sum;
  logic [12:0]        im_sum;
  logic [11:0]        re_x12;
  logic [11:0]        im_x12;
  logic [11:0]        re_magnitude;
  logic [11:0]        im_magnitude;
  logic               round_valid_q;
  logic [11:0]        re_magnitude_q;
  logic [11:0]        im_magnitude_q;
  logic [22:0]        re_row;
  logic [22:0]        im_row;
  logic [22:0]        re_square;
  logic [22:0]        im_square;
  logic               square_valid_q;
  logic [22:0]        re_square_q;
  logic [22:0]        im_square_q;
  logic [31:0]        sum_next;
  logic [31:0]        sum_q;
  logic [7:0]         group_q;
  logic [23:0]        noise_q;
  logic               write_enable;
  logic               noise_enable;
  logic               write_clk;
  logic               noise_clk;

  // Register the sample port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_data_q <= '0;
      sample_valid_q <= 1'b0;
      sample_start_q <= 1'b0;
    end else begin
      sample_data_q <= smp_data;
      sample_valid_q <= smp_valid;
      sample_start_q <= smp_start;
    end
  end

  assign start_seen = sample_valid_q & sample_start_q & ~counting_q;
  assign opening = start_seen & (open_capture | open_dropped);
  assign taking = sample_valid_q & (counting_q | opening);
  assign last_sample = taking & (count_q == 10'd1023);

  // Count the burst, real or dropped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting_q <= 1'b0;
      writing_q <= 1'b0;
      pair_q <= 1'b0;
      count_q <= '0;
      burst_done_q <= 1'b0;
    end else begin
      if (opening) begin
        counting_q <= 1'b1;
        writing_q <= open_capture;
        pair_q <= open_pair;
      end else if (last_sample) begin
        counting_q <= 1'b0;
      end
      if (taking) begin
        count_q <= count_q + 10'd1;
      end
      burst_done_q <= last_sample;
    end
  end

  // Gate the write port outside a burst, once write_en_q has fallen
  assign write_enable = taking | write_en_q;

  bdm_clock_gate u_write_clock_gate (
    .clk(clk),
    .enable(write_enable),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  // Present the sample to the buffer write port
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en_q <= 1'b0;
      write_pair_q <= 1'b0;
      write_index_q <= '0;
      write_data_q <= '0;
    end else begin
      write_en_q <= taking & (opening ? open_capture : writing_q);
      if (taking) begin
        write_pair_q <= opening ? open_pair : pair_q;
        write_index_q <= count_q;
        write_data_q <= sample_data_q;
      end
    end
  end

  // Round samples outside a burst to 12 bits
  assign noise_take = sample_valid_q & ~counting_q & ~opening;
  assign re_sum = {sample_data_q[15], sample_data_q[15:4]} + {12'd0, sample_data_q[3]};
  assign im_sum = {sample_data_q[31], sample_data_q[31:20]} + {12'd0, sample_data_q[19]};
  assign re_x12 = (re_sum[12:11] == 2'b01) ? 12'h7ff : re_sum[11:0];
  assign im_x12 = (im_sum[12:11] == 2'b01) ? 12'h7ff : im_sum[11:0];

  // Take magnitudes, where -2048 gives 2048 in 12 unsigned bits
  assign re_magnitude = re_x12[11] ? 12'd0 - re_x12 : re_x12;
  assign im_magnitude = im_x12[11] ? 12'd0 - im_x12 : im_x12;

  // Gate the noise tracker during a burst, once its last sample has been summed
  assign noise_enable = noise_take | round_valid_q | square_valid_q;

  bdm_clock_gate u_noise_clock_gate (
    .clk(clk),
    .enable(noise_enable),
    .test_enable(scan_en),
    .gated_clk(noise_clk)
  );

  always_ff @(posedge noise_clk or negedge rst_n) begin
    if (!rst_n) begin
      round_valid_q <= 1'b0;
      re_magnitude_q <= '0;
      im_magnitude_q <= '0;
    end else begin
      round_valid_q <= noise_take;
      if (noise_take) begin
        re_magnitude_q <= re_magnitude;
        im_magnitude_q <= im_magnitude;
      end
    end
  end

  // Square each magnitude
  // Row i holds bit i squared and the products of bit i with the bits above it, doubled. The rows carry half the
  // partial products of a general multiplier, which saves about 300 cells per square.
  always_comb begin
    re_square = '0;
    im_square = '0;
    for (int i = 0; i < 12; i++) begin
      re_row = (23'(re_magnitude_q[i]) << (2 * i))
             | (((23'(re_magnitude_q) >> (i + 1)) & {23{re_magnitude_q[i]}}) << (2 * i + 2));
      im_row = (23'(im_magnitude_q[i]) << (2 * i))
             | (((23'(im_magnitude_q) >> (i + 1)) & {23{im_magnitude_q[i]}}) << (2 * i + 2));
      re_square = re_square + re_row;
      im_square = im_square + im_row;
    end
  end

  always_ff @(posedge noise_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid_q <= 1'b0;
      re_square_q <= '0;
      im_square_q <= '0;
    end else begin
      square_valid_q <= round_valid_q;
      if (round_valid_q) begin
        re_square_q <= re_square;
        im_square_q <= im_square;
      end
    end
  end

  // Accumulate groups of 256 powers
  assign sum_next = sum_q + 32'(re_square_q) + 32'(im_square_q);

  always_ff @(posedge noise_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q <= '0;
      group_q <= '0;
      noise_q <= '0;
    end else if (square_valid_q) begin
      group_q <= group_q + 8'd1;
      if (group_q == 8'd255) begin
        sum_q <= '0;
        noise_q <= sum_next[31:8];
      end else begin
        sum_q <= sum_next;
      end
    end
  end

  assign counting = counting_q;
  assign count = count_q;
  assign sample_valid = sample_valid_q;
  assign noise = noise_q;
  assign write_en = write_en_q;
  assign write_pair = write_pair_q;
  assign write_index = write_index_q;
  assign write_data = write_data_q;
  assign burst_done = burst_done_q;

endmodule
