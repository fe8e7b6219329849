// Search correlator

module bdm_correlator #(
  parameter int LAGS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  search_start,
  input  logic                  search_pair,
  input  logic signed [10:0]    search_lag_low,
  output logic                  b_read_en,
  output logic                  b_read_pair,
  output logic [9:0]            b_read_index,
  input  logic                  b_read_wait,
  input  logic [31:0]           b_read_data,
  input  logic                  b_read_valid,
  output logic                  pass_start,
  output logic [1:0]            pass_bin,
  output logic                  pass_pair,
  input  logic                  ref_valid,
  input  logic signed [7:0]     ref_re,
  input  logic signed [7:0]     ref_im,
  output logic                  dump_valid,
  output logic [LAGS*44-1:0]    dump_data,
  output logic signed [10:0]    dump_lag_low,
  output logic [1:0]            dump_bin,
  output logic                  dump_first,
  output logic                  dump_last
);

  // Pass 0 is the opening read of the first window, pass PASSES + 1 drains the lanes
  localparam int PASSES = 256 / LAGS;
  localparam logic [6:0] LAST_PASS = 7'(PASSES);
  localparam logic [6:0] DRAIN_PASS = 7'(PASSES + 1);
  localparam logic [6:0] SAVE_STEP = 7'(6 + LAGS);
  localparam logic signed [11:0] BLOCK = 12'(LAGS);

  logic                busy;
  logic [6:0]          pass_index;
  logic [6:0]          step;
  logic [6:0]          next_pass;
  logic [6:0]          next_step;
  logic                pass_end;
  logic [1:0]          bin;
  logic signed [11:0]  block_low;
  logic signed [11:0]  read_pointer;
  logic                read_active;
  logic                window_load;
  logic                hold_capture;
  logic                accumulate_clear;
  logic                saved_capture;
  logic signed [10:0]  previous_lag_low;
  logic [1:0]          previous_bin;
  logic                previous_first;
  logic                previous_last;
  logic                lane_clk;
  logic                hold_clk;
  logic                saved_clk;
  logic signed [5:0]   b6_re;
  logic signed [5:0]   b6_im;
  logic signed [7:0]   ref_re_q;
  logic signed [7:0]   ref_im_q;
  logic signed [5:0]   window_re [LAGS];
  logic signed [5:0]   window_im [LAGS];
  logic signed [5:0]   saved_re [LAGS];
  logic signed [5:0]   saved_im [LAGS];
  logic signed [13:0]  re_re [LAGS];
  logic signed [13:0]  im_im [LAGS];
  logic signed [13:0]  im_re [LAGS];
  logic signed [13:0]  re_im [LAGS];
  logic signed [14:0]  product_re [LAGS];
  logic signed [14:0]  product_im [LAGS];
  logic signed [21:0]  accumulator_re [LAGS];
  logic signed [21:0]  accumulator_im [LAGS];
  logic signed [21:0]  sum_re [LAGS];
  logic signed [21:0]  sum_im [LAGS];

  // Round a 16-bit sample to 6 bits
  function automatic logic signed [5:0] round_to_6(input logic signed [15:0] sample);
    logic signed [16:0] rounded;
    rounded = (17'(sample) + 17'sd512) >>> 10;
    if (rounded > 17'sd31) begin
      return 6'sd31;
    end
    return 6'(rounded);
  endfunction

  // Look one cycle ahead so that every control below is a register
  assign pass_end = step == 7'd127;
  assign next_step = step + 7'd1;
  assign next_pass = pass_end ? pass_index + 7'd1 : pass_index;

  // Count passes and steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      pass_index <= '0;
      step <= '0;
      bin <= '0;
      block_low <= '0;
      b_read_pair <= 1'b0;
      pass_pair <= 1'b0;
    end else if (!busy) begin
      if (search_start) begin
        busy <= 1'b1;
        pass_index <= '0;
        step <= 7'(127 - LAGS);
        bin <= '0;
        block_low <= 12'(search_lag_low);
        b_read_pair <= search_pair;
        pass_pair <= search_pair;
      end
    end else begin
      step <= next_step;
      pass_index <= next_pass;
      if (pass_index == DRAIN_PASS && step == 7'd7) begin
        busy <= 1'b0;
      end
      if (pass_end && pass_index != 7'd0) begin
        bin <= bin + 2'd1;
        if (bin == 2'd3) begin
          block_low <= block_low + BLOCK;
        end
      end
    end
  end

  // Read beam B, one sample a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_pointer <= '0;
    end else if (!busy) begin
      read_active <= 1'b0;
      if (search_start) begin
        read_pointer <= 12'(search_lag_low);
      end
    end else begin
      read_active <= next_pass == 7'd0 || (next_pass <= LAST_PASS && next_step != 7'd127);
      if (read_active && !(b_read_en && b_read_wait)) begin
        read_pointer <= read_pointer + 12'sd1;
      end else if (pass_end && pass_index != 7'd0 && pass_index != LAST_PASS) begin
        read_pointer <= block_low + (bin == 2'd3 ? 2 * BLOCK : BLOCK);
      end
    end
  end

  // Skip reads outside the bank, they give zero samples
  assign b_read_en = read_active && read_pointer[11:10] == 2'b00;
  assign b_read_index = read_pointer[9:0];

  // Start the rotator ten cycles before the lanes take its sample 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_start <= 1'b0;
      pass_bin <= '0;
    end else begin
      pass_start <= busy && next_step == 7'd124 && next_pass < LAST_PASS;
      if (busy && next_step == 7'd124 && next_pass < LAST_PASS) begin
        pass_bin <= next_pass == 7'd0 ? 2'd0 : pass_bin + 2'd1;
      end
    end
  end

  // Decode the lane controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_load <= 1'b0;
      hold_capture <= 1'b0;
      accumulate_clear <= 1'b0;
      saved_capture <= 1'b0;
      dump_valid <= 1'b0;
    end else begin
      window_load <= busy && next_step == 7'd5 && next_pass >= 7'd2 && next_pass <= LAST_PASS;
      hold_capture <= busy && next_step == 7'd7 && next_pass >= 7'd2;
      accumulate_clear <= busy && next_step == 7'd8 && next_pass >= 7'd1 && next_pass <= LAST_PASS;
      saved_capture <= busy && ((next_step == 7'd6 && next_pass == 7'd1) || (next_step == SAVE_STEP && next_pass[1:0] == 2'd0 && next_pass != 7'd0 && next_pass <= LAST_PASS));
      dump_valid <= hold_capture;
    end
  end

  // Keep the labels of the pass that the lanes finish next
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_lag_low <= '0;
      previous_bin <= '0;
      previous_first <= 1'b0;
      previous_last <= 1'b0;
    end else if (busy && pass_end && pass_index != 7'd0) begin
      previous_lag_low <= 11'(block_low);
      previous_bin <= bin;
      previous_first <= pass_index == 7'd1;
      previous_last <= pass_index == LAST_PASS;
    end
  end

  // Gate the lanes while idle, the holding and saved registers between loads
  bdm_clock_gate u_lane_clock_gate (
    .clk(clk),
    .enable(busy),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  bdm_clock_gate u_hold_clock_gate (
    .clk(clk),
    .enable(hold_capture),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  bdm_clock_gate u_saved_clock_gate (
    .clk(clk),
    .enable(saved_capture),
    .test_enable(scan_en),
    .gated_clk(saved_clk)
  );

  // Register the stream inputs
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      b6_re <= '0;
      b6_im <= '0;
      ref_re_q <= '0;
      ref_im_q <= '0;
    end else begin
      b6_re <= b_read_valid ? round_to_6(b_read_data[15:0]) : 6'sd0;
      b6_im <= b_read_valid ? round_to_6(b_read_data[31:16]) : 6'sd0;
      ref_re_q <= ref_valid ? ref_re : 8'sd0;
      ref_im_q <= ref_valid ? ref_im : 8'sd0;
    end
  end

  // Shift the window, or reload the opening window of the lag block
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < LAGS; j++) begin
        window_re[j] <= '0;
        window_im[j] <= '0;
      end
    end else if (window_load) begin
      for (int j = 0; j < LAGS; j++) begin
        window_re[j] <= saved_re[j];
        window_im[j] <= saved_im[j];
      end
    end else begin
      for (int j = 0; j < LAGS - 1; j++) begin
        window_re[j] <= window_re[j + 1];
        window_im[j] <= window_im[j + 1];
      end
      window_re[LAGS - 1] <= b6_re;
      window_im[LAGS - 1] <= b6_im;
    end
  end

  // Save an opening window
  always_ff @(posedge saved_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < LAGS; j++) begin
        saved_re[j] <= '0;
        saved_im[j] <= '0;
      end
    end else begin
      for (int j = 0; j < LAGS; j++) begin
        saved_re[j] <= window_re[j];
        saved_im[j] <= window_im[j];
      end
    end
  end

  // Multiply by the conjugate reference, the four products a stage ahead of their sums
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < LAGS; j++) begin
        re_re[j] <= '0;
        im_im[j] <= '0;
        im_re[j] <= '0;
        re_im[j] <= '0;
        product_re[j] <= '0;
        product_im[j] <= '0;
      end
    end else begin
      for (int j = 0; j < LAGS; j++) begin
        re_re[j] <= 14'(window_re[j]) * 14'(ref_re_q);
        im_im[j] <= 14'(window_im[j]) * 14'(ref_im_q);
        im_re[j] <= 14'(window_im[j]) * 14'(ref_re_q);
        re_im[j] <= 14'(window_re[j]) * 14'(ref_im_q);
        product_re[j] <= 15'(re_re[j]) + 15'(im_im[j]);
        product_im[j] <= 15'(im_re[j]) - 15'(re_im[j]);
      end
    end
  end

  // Accumulate, starting again from the product of sample 0 of each pass
  always_comb begin
    for (int j = 0; j < LAGS; j++) begin
      sum_re[j] = accumulator_re[j] + 22'(product_re[j]);
      sum_im[j] = accumulator_im[j] + 22'(product_im[j]);
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < LAGS; j++) begin
        accumulator_re[j] <= '0;
        accumulator_im[j] <= '0;
      end
    end else begin
      for (int j = 0; j < LAGS; j++) begin
        accumulator_re[j] <= accumulate_clear ? 22'(product_re[j]) : sum_re[j];
        accumulator_im[j] <= accumulate_clear ? 22'(product_im[j]) : sum_im[j];
      end
    end
  end

  // Dump the final sums to the peak search
  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_data <= '0;
      dump_lag_low <= '0;
      dump_bin <= '0;
      dump_first <= 1'b0;
      dump_last <= 1'b0;
    end else begin
      for (int j = 0; j < LAGS; j++) begin
        dump_data[44 * j +: 22] <= sum_re[j];
        dump_data[44 * j + 22 +: 22] <= sum_im[j];
      end
      dump_lag_low <= previous_lag_low;
      dump_bin <= previous_bin;
      dump_first <= previous_first;
      dump_last <= previous_last;
    end
  end

endmodule
