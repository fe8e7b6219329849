// Beam combiner and burst estimates

module bdm_combiner (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               estimate_start,
  input  logic        [20:0] peak_magnitude,
  input  logic signed [10:0] peak_lag,
  input  logic        [30:0] power_a,
  input  logic        [23:0] noise_a,
  input  logic        [23:0] noise_b,
  output logic               estimate_done,
  output logic        [11:0] amp_a,
  output logic        [11:0] amp_b,
  output logic        [15:0] weight_a,
  output logic        [15:0] snr,

  input  logic               symbol_valid,
  output logic               symbol_ready,
  input  logic signed [11:0] symbol_a_re,
  input  logic signed [11:0] symbol_a_im,
  input  logic signed [12:0] symbol_b_re,
  input  logic signed [12:0] symbol_b_im,
  input  logic               symbol_a_alone,
  input  logic               symbol_last,

  output logic        [10:0] alone_count,
  output logic               stream_done,

  output logic        [31:0] dec_data,
  output logic               dec_first,
  output logic               dec_last,
  output logic        [15:0] dec_snr,
  output logic               dec_valid,
  input  logic               dec_ready
);

  typedef enum logic [3:0] {
    STEP_IDLE,
    STEP_ROOT_A,
    STEP_W_A,
    STEP_SQUARE_A,
    STEP_SNR_A,
    STEP_RMS_A,
    STEP_SCALE,
    STEP_AMP_B,
    STEP_W_B,
    STEP_WEIGHT,
    STEP_SQUARE_B,
    STEP_SNR_B,
    STEP_FINISH
  } step_t;

  step_t              step;
  logic               running;
  logic        [5:0]  count;

  logic        [23:0] mean_a;
  logic        [24:0] radicand_difference_a;
  logic        [23:0] radicand_a;
  logic        [7:0]  products;
  logic        [18:0] scale;
  logic        [23:0] root_bits;
  logic        [11:0] root_value;
  logic        [12:0] root_remainder;
  logic        [14:0] root_partial;
  logic        [14:0] root_trial;
  logic        [15:0] root_difference;
  logic               root_fits;

  logic        [39:0] quotient;
  logic signed [25:0] remainder;
  logic        [24:0] divisor;
  logic signed [26:0] partial;
  logic signed [26:0] divisor_term;
  logic signed [26:0] trial;
  logic               fits;

  logic        [15:0] multiplicand;
  logic        [16:0] product_sum;

  logic        [23:0] divisor_a;
  logic        [23:0] divisor_b;
  logic        [24:0] weight_sum;
  logic        [23:0] w_a;
  logic        [23:0] w_b;
  logic        [15:0] snr_a;
  logic        [15:0] snr_b;
  logic        [16:0] snr_sum;

  logic               advance;
  logic               accept;
  logic               first_pending;
  logic signed [12:0] base_re;
  logic signed [12:0] base_im;
  logic               valid_1;
  logic               first_1;
  logic               last_1;
  logic signed [12:0] base_re_1;
  logic signed [12:0] base_im_1;
  logic signed [13:0] difference_re_1;
  logic signed [13:0] difference_im_1;
  logic               valid_2;
  logic               first_2;
  logic               last_2;
  logic signed [12:0] base_re_2;
  logic signed [12:0] base_im_2;
  logic signed [22:0] weighted_high_re_2;
  logic signed [22:0] weighted_high_im_2;
  logic signed [22:0] weighted_low_re_2;
  logic signed [22:0] weighted_low_im_2;
  logic               valid_3;
  logic               first_3;
  logic               last_3;
  logic signed [18:0] sum_re_3;
  logic signed [18:0] sum_im_3;
  logic        [31:0] symbol_out;
  logic               push;
  logic               skid_valid;
  logic        [31:0] skid_data;
  logic               skid_first;
  logic               skid_last;

  logic               estimate_enable;
  logic               pipe_enable;
  logic               estimate_clk;
  logic               pipe_clk;

  // Saturate a 19-bit sum to 16 bits
  function automatic logic signed [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -19'sd32768) begin
      return -16'sh8000;
    end
    return value[15:0];
  endfunction

  // Form the operands of each step
  assign mean_a = 24'(power_a >> 7);
  assign radicand_difference_a = {1'b0, mean_a} - {1'b0, noise_a};
  assign radicand_a = radicand_difference_a[24] ? 24'd0 : radicand_difference_a[23:0];
  // The peak's products that lie in the bank, 128 + min(L, 0), where L is at least -64
  assign products = peak_lag[10] ? 8'(11'(peak_lag) + 11'd128) : 8'd128;
  // The scale m * r_a from the square step, at least 1
  assign scale = quotient[18:0] == 19'd0 ? 19'd1 : quotient[18:0];
  assign divisor_a = noise_a == 24'd0 ? 24'd1 : noise_a;
  assign divisor_b = noise_b == 24'd0 ? 24'd1 : noise_b;
  assign weight_sum = {1'b0, w_a} + {1'b0, w_b};

  // Restoring square root, two radicand bits a cycle
  // The root of mean_a is formed in amp_b, which the amp_b division then replaces
  assign root_value = step == STEP_RMS_A ? amp_b : amp_a;
  assign root_partial = {root_remainder, root_bits[23:22]};
  assign root_trial = {1'b0, root_value, 2'b01};
  assign root_difference = {1'b0, root_partial} - {1'b0, root_trial};
  assign root_fits = !root_difference[15];

  // Non-restoring division, one quotient bit a cycle
  // The sign of the remainder register picks add or subtract, so the step holds one adder and no compare.
  // Its quotient bits equal those of restoring division, and the remainder is never used.
  assign partial = {remainder, quotient[39]};
  assign divisor_term = remainder[25] ? 27'(divisor) : ~27'(divisor);
  assign trial = partial + divisor_term + 27'(!remainder[25]);
  assign fits = !trial[26];

  // Shift-and-add product in the quotient register, one multiplier bit a cycle
  assign multiplicand = {4'd0, step == STEP_SQUARE_A ? amp_a : amp_b};
  assign product_sum = {1'b0, quotient[31:16]} + (quotient[0] ? {1'b0, multiplicand} : 17'd0);

  assign snr_sum = {1'b0, snr_a} + {1'b0, snr_b};

  // Gate the estimates from their start until estimate_done has fallen again
  assign estimate_enable = estimate_start || step != STEP_IDLE || estimate_done;

  bdm_clock_gate u_estimate_clock_gate (
    .clk(clk),
    .enable(estimate_enable),
    .test_enable(scan_en),
    .gated_clk(estimate_clk)
  );

  always_ff @(posedge estimate_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
      running <= 1'b0;
      count <= 6'd0;
      root_bits <= 24'd0;
      root_remainder <= 13'd0;
      quotient <= 40'd0;
      remainder <= 26'sd0;
      divisor <= 25'd0;
      amp_a <= 12'd0;
      amp_b <= 12'd0;
      w_a <= 24'd0;
      w_b <= 24'd0;
      weight_a <= 16'd0;
      snr_a <= 16'd0;
      snr_b <= 16'd0;
      snr <= 16'd0;
      estimate_done <= 1'b0;
    end else begin
      estimate_done <= 1'b0;
      case (step)
        STEP_IDLE: begin
          if (estimate_start) begin
            root_bits <= radicand_a;
            root_remainder <= 13'd0;
            amp_a <= 12'd0;
            count <= 6'd11;
            step <= STEP_ROOT_A;
          end
        end

        // amp_a = floor(sqrt(max(mean_a - N_A, 0)))
        STEP_ROOT_A: begin
          root_bits <= {root_bits[21:0], 2'b00};
          if (root_fits) begin
            root_remainder <= root_difference[12:0];
            amp_a <= {amp_a[10:0], 1'b1};
          end else begin
            root_remainder <= root_partial[12:0];
            amp_a <= {amp_a[10:0], 1'b0};
          end
          count <= count - 6'd1;
          if (count == 6'd0) begin
            step <= STEP_W_A;
          end
        end

        // w_a = (amp_a << 16) / max(N_A, 1)
        STEP_W_A: begin
          if (!running) begin
            quotient <= {12'd0, amp_a, 16'd0};
            divisor <= {1'b0, divisor_a};
            remainder <= 26'sd0;
            count <= 6'd39;
            running <= 1'b1;
          end else if (count == 6'd63) begin
            w_a <= |quotient[39:24] ? 24'hffffff : quotient[23:0];
            running <= 1'b0;
            step <= STEP_SQUARE_A;
          end
        end

        // amp_a * amp_a
        STEP_SQUARE_A: begin
          if (!running) begin
            quotient <= {28'd0, amp_a};
            count <= 6'd15;
            running <= 1'b1;
          end else if (count == 6'd63) begin
            running <= 1'b0;
            step <= STEP_SNR_A;
          end
        end

        // snr_a = (amp_a * amp_a << 8) / max(N_A, 1)
        STEP_SNR_A: begin
          if (!running) begin
            quotient <= {quotient[31:0], 8'd0};
            divisor <= {1'b0, divisor_a};
            remainder <= 26'sd0;
            count <= 6'd39;
            running <= 1'b1;
          end else if (count == 6'd63) begin
            snr_a <= |quotient[39:16] ? 16'hffff : quotient[15:0];
            running <= 1'b0;
            root_bits <= mean_a;
            root_remainder <= 13'd0;
            amp_b <= 12'd0;
            count <= 6'd11;
            step <= STEP_RMS_A;
          end
        end

        // r_a = floor(sqrt(mean_a)), beam A's rms over its unique word, formed in amp_b
        STEP_RMS_A: begin
          root_bits <= {root_bits[21:0], 2'b00};
          if (root_fits) begin
            root_remainder <= root_difference[12:0];
            amp_b <= {amp_b[10:0], 1'b1};
          end else begin
            root_remainder <= root_partial[12:0];
            amp_b <= {amp_b[10:0], 1'b0};
          end
          count <= count - 6'd1;
          if (count == 6'd0) begin
            step <= STEP_SCALE;
          end
        end

        // m * r_a, with m = 128 + min(L, 0)
        STEP_SCALE: begin
          if (!running) begin
            quotient <= {32'd0, products};
            count <= 6'd15;
            running <= 1'b1;
          end else if (count == 6'd63) begin
            running <= 1'b0;
            step <= STEP_AMP_B;
          end
        end

        // amp_b = usat((|C| << 12) / max(m * r_a, 1), 12)
        STEP_AMP_B: begin
          if (!running) begin
            quotient <= {7'd0, peak_magnitude, 12'd0};
            divisor <= {6'd0, scale};
            remainder <= 26'sd0;
            count <= 6'd39;
            running <= 1'b1;
          end else if (count == 6'd63) begin
            amp_b <= |quotient[39:12] ? 12'hfff : quotient[11:0];
            running <= 1'b0;
            step <= STEP_W_B;
          end
        end

        // w_b = (amp_b << 16) / max(N_B, 1)
        STEP_W_B: begin
          if (!running) begin
            quotient <= {12'd0, amp_b, 16'd0};
            divisor <= {1'b0, divisor_b};
            remainder <= 26'sd0;
            count <= 6'd39;
            running <= 1'b1;
          end else if (count == 6'd63) begin
            w_b <= |quotient[39:24] ? 24'hffffff : quotient[23:0];
            running <= 1'b0;
            step <= STEP_WEIGHT;
          end
        end

        // weight_a = (w_a << 15) / (w_a + w_b)
        STEP_WEIGHT: begin
          if (!running && w_a == 24'd0 && w_b == 24'd0) begin
            weight_a <= 16'd32768;
            step <= STEP_SQUARE_B;
          end else if (!running) begin
            quotient <= {1'b0, w_a, 15'd0};
            divisor <= weight_sum;
            remainder <= 26'sd0;
            count <= 6'd39;
            running <= 1'b1;
          end else if (count == 6'd63) begin
            weight_a <= quotient[15:0];
            running <= 1'b0;
            step <= STEP_SQUARE_B;
          end
        end

        // amp_b * amp_b
        STEP_SQUARE_B: begin
          if (!running) begin
            quotient <= {28'd0, amp_b};
            count <= 6'd15;
            running <= 1'b1;
          end else if (count == 6'd63) begin
            running <= 1'b0;
            step <= STEP_SNR_B;
          end
        end

        // snr_b = (amp_b * amp_b << 8) / max(N_B, 1)
        STEP_SNR_B: begin
          if (!running) begin
            quotient <= {quotient[31:0], 8'd0};
            divisor <= {1'b0, divisor_b};
            remainder <= 26'sd0;
            count <= 6'd39;
            running <= 1'b1;
          end else if (count == 6'd63) begin
            snr_b <= |quotient[39:16] ? 16'hffff : quotient[15:0];
            running <= 1'b0;
            step <= STEP_FINISH;
          end
        end

        default: begin
          snr <= snr_sum[16] ? 16'hffff : snr_sum[15:0];
          estimate_done <= 1'b1;
          step <= STEP_IDLE;
        end
      endcase

      // Iterate the divider or the multiplier of the step that runs
      if (running && count != 6'd63) begin
        count <= count - 6'd1;
        if (step == STEP_SQUARE_A || step == STEP_SCALE || step == STEP_SQUARE_B) begin
          quotient <= {8'd0, product_sum, quotient[15:1]};
        end else begin
          remainder <= trial[25:0];
          quotient <= {quotient[38:0], fits};
        end
      end
    end
  end

  // Advance the symbol pipeline whenever the skid register is free
  assign advance = !skid_valid;
  assign symbol_ready = advance;
  assign accept = symbol_valid && advance;

  // Gate the symbol pipeline while it holds no symbol and the port has nothing to hand over
  // A stalled decoder keeps dec_valid high, which keeps the gate open.
  assign pipe_enable = estimate_start || symbol_valid || valid_1 || valid_2 || valid_3 || skid_valid || dec_valid ||
                       stream_done;

  bdm_clock_gate u_pipe_clock_gate (
    .clk(clk),
    .enable(pipe_enable),
    .test_enable(scan_en),
    .gated_clk(pipe_clk)
  );

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pending <= 1'b0;
      alone_count <= 11'd0;
    end else if (estimate_start) begin
      first_pending <= 1'b1;
      alone_count <= 11'd0;
    end else if (accept) begin
      first_pending <= 1'b0;
      alone_count <= alone_count + {10'd0, symbol_a_alone};
    end
  end

  // A symbol of beam A alone takes beam A in place of beam B, which gives a * 16 below
  assign base_re = symbol_a_alone ? 13'(symbol_a_re) : symbol_b_re;
  assign base_im = symbol_a_alone ? 13'(symbol_a_im) : symbol_b_im;

  // Weight both beams as (b << 15) + weight_a * (a - b), since weight_b = 32768 - weight_a
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      first_1 <= 1'b0;
      last_1 <= 1'b0;
      base_re_1 <= 13'sd0;
      base_im_1 <= 13'sd0;
      difference_re_1 <= 14'sd0;
      difference_im_1 <= 14'sd0;
      valid_2 <= 1'b0;
      first_2 <= 1'b0;
      last_2 <= 1'b0;
      base_re_2 <= 13'sd0;
      base_im_2 <= 13'sd0;
      weighted_high_re_2 <= 23'sd0;
      weighted_high_im_2 <= 23'sd0;
      weighted_low_re_2 <= 23'sd0;
      weighted_low_im_2 <= 23'sd0;
      valid_3 <= 1'b0;
      first_3 <= 1'b0;
      last_3 <= 1'b0;
      sum_re_3 <= 19'sd0;
      sum_im_3 <= 19'sd0;
    end else if (advance) begin
      // Take the symbol and form a - b
      valid_1 <= symbol_valid;
      first_1 <= first_pending;
      last_1 <= symbol_last;
      base_re_1 <= base_re;
      base_im_1 <= base_im;
      difference_re_1 <= 14'(symbol_a_re) - 14'(base_re);
      difference_im_1 <= 14'(symbol_a_im) - 14'(base_im);

      // Multiply by each byte of weight_a
      // The two halves are summed in the next stage, which has time to spare, to keep the product off the critical path.
      valid_2 <= valid_1;
      first_2 <= first_1;
      last_2 <= last_1;
      base_re_2 <= base_re_1;
      base_im_2 <= base_im_1;
      weighted_high_re_2 <= signed'({1'b0, weight_a[15:8]}) * difference_re_1;
      weighted_high_im_2 <= signed'({1'b0, weight_a[15:8]}) * difference_im_1;
      weighted_low_re_2 <= signed'({1'b0, weight_a[7:0]}) * difference_re_1;
      weighted_low_im_2 <= signed'({1'b0, weight_a[7:0]}) * difference_im_1;

      // Add beam B and round
      valid_3 <= valid_2;
      first_3 <= first_2;
      last_3 <= last_2;
      sum_re_3 <= 19'(((32'(base_re_2) <<< 15) + (32'(weighted_high_re_2) <<< 8) + 32'(weighted_low_re_2) + 32'sd1024) >>> 11);
      sum_im_3 <= 19'(((32'(base_im_2) <<< 15) + (32'(weighted_high_im_2) <<< 8) + 32'(weighted_low_im_2) + 32'sd1024) >>> 11);
    end
  end

  // Skid buffer to the decoder port
  assign symbol_out = {saturate(sum_im_3), saturate(sum_re_3)};
  assign push = advance && valid_3;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_data <= 32'd0;
      dec_first <= 1'b0;
      dec_last <= 1'b0;
      skid_valid <= 1'b0;
      skid_data <= 32'd0;
      skid_first <= 1'b0;
      skid_last <= 1'b0;
    end else if (skid_valid) begin
      if (dec_ready) begin
        dec_data <= skid_data;
        dec_first <= skid_first;
        dec_last <= skid_last;
        skid_valid <= 1'b0;
      end
    end else if (push && dec_valid && !dec_ready) begin
      skid_valid <= 1'b1;
      skid_data <= symbol_out;
      skid_first <= first_3;
      skid_last <= last_3;
    end else if (push) begin
      dec_valid <= 1'b1;
      dec_data <= symbol_out;
      dec_first <= first_3;
      dec_last <= last_3;
    end else if (dec_ready) begin
      dec_valid <= 1'b0;
    end
  end

  assign dec_snr = snr;

  // Signal the end of the burst once its last symbol is taken
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_done <= 1'b0;
    end else begin
      stream_done <= dec_valid && dec_ready && dec_last;
    end
  end

endmodule
