// Correlation peak search

module bdm_peak_search #(
  parameter int LAGS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  dump_valid,
  input  logic [LAGS*44-1:0]    dump_data,
  input  logic signed [10:0]    dump_lag_low,
  input  logic [1:0]            dump_bin,
  input  logic                  dump_first,
  input  logic                  dump_last,
  input  logic                  a_power_valid,
  input  logic [22:0]           a_power,
  output logic                  peak_valid,
  output logic signed [10:0]    peak_lag,
  output logic [1:0]            peak_bin,
  output logic [15:0]           peak_phase,
  output logic [20:0]           peak_magnitude,
  output logic [30:0]           power_a
);

  localparam logic [3:0] LAST_LANE = 4'(LAGS - 1);

  logic                scanning;
  logic [3:0]          lane;
  logic                part;
  logic                scan_first;
  logic                scan_last;
  logic signed [21:0]  lane_re;
  logic signed [21:0]  lane_im;
  logic signed [21:0]  fetch_re;
  logic signed [21:0]  fetch_im;
  logic                select_valid;
  logic                select_part;
  logic                select_first;
  logic                select_last;
  logic [3:0]          select_lane;
  logic signed [21:0]  select_value;
  logic signed [7:0]   top;
  logic        [6:0]   middle;
  logic        [6:0]   bottom;
  logic                product_valid;
  logic                product_part;
  logic                product_first;
  logic                product_last;
  logic [3:0]          product_lane;
  logic signed [15:0]  top_top;
  logic signed [14:0]  top_middle;
  logic signed [14:0]  top_bottom;
  logic        [13:0]  middle_middle;
  logic        [13:0]  middle_bottom;
  logic        [13:0]  bottom_bottom;
  logic [42:0]         total;
  logic                square_valid;
  logic                square_part;
  logic                square_first;
  logic                square_last;
  logic [3:0]          square_lane;
  logic [42:0]         square;
  logic [42:0]         square_re;
  logic                magnitude_valid;
  logic                magnitude_first;
  logic                magnitude_last;
  logic [3:0]          magnitude_lane;
  logic [43:0]         magnitude;
  logic [43:0]         kept_magnitude;
  logic signed [21:0]  kept_re;
  logic signed [21:0]  kept_im;
  logic                cordic_start;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0]         cordic_magnitude;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]          power_count;
  logic [23:0]         power_term;
  logic                squarer_enable;
  logic                power_enable;
  logic                squarer_clk;
  logic                power_clk;

  // Gate the squarer and the kept peak between the scans of two dumps
  assign squarer_enable = dump_valid || scanning || select_valid || product_valid || square_valid ||
                          magnitude_valid || cordic_start;

  bdm_clock_gate u_squarer_clock_gate (
    .clk(clk),
    .enable(squarer_enable),
    .test_enable(scan_en),
    .gated_clk(squarer_clk)
  );

  // Step through the lanes of a dump, real part first
  always_ff @(posedge squarer_clk or negedge rst_n) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      lane <= '0;
      part <= 1'b0;
      scan_first <= 1'b0;
      scan_last <= 1'b0;
    end else if (dump_valid) begin
      scanning <= 1'b1;
      lane <= '0;
      part <= 1'b0;
      scan_first <= dump_first;
      scan_last <= dump_last;
    end else if (scanning) begin
      part <= !part;
      if (part) begin
        lane <= lane + 4'd1;
      end
      if (part && lane == LAST_LANE) begin
        scanning <= 1'b0;
      end
    end
  end

  // Select a lane for the squarer, and again for the kept value
  always_comb begin
    lane_re = '0;
    lane_im = '0;
    fetch_re = '0;
    fetch_im = '0;
    for (int j = 0; j < LAGS; j++) begin
      if (lane == 4'(j)) begin
        lane_re = dump_data[44 * j +: 22];
        lane_im = dump_data[44 * j + 22 +: 22];
      end
      if (magnitude_lane == 4'(j)) begin
        fetch_re = dump_data[44 * j +: 22];
        fetch_im = dump_data[44 * j + 22 +: 22];
      end
    end
  end

  always_ff @(posedge squarer_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_part <= 1'b0;
      select_first <= 1'b0;
      select_last <= 1'b0;
      select_lane <= '0;
      select_value <= '0;
    end else begin
      select_valid <= scanning;
      select_part <= part;
      select_first <= scan_first && lane == 4'd0;
      select_last <= scan_last && lane == LAST_LANE;
      select_lane <= lane;
      select_value <= part ? lane_im : lane_re;
    end
  end

  // Square as (16384 * top + 128 * middle + bottom)**2 from six partial products
  assign top = select_value[21:14];
  assign middle = select_value[13:7];
  assign bottom = select_value[6:0];

  always_ff @(posedge squarer_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_part <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      product_lane <= '0;
      top_top <= '0;
      top_middle <= '0;
      top_bottom <= '0;
      middle_middle <= '0;
      middle_bottom <= '0;
      bottom_bottom <= '0;
    end else begin
      product_valid <= select_valid;
      product_part <= select_part;
      product_first <= select_first;
      product_last <= select_last;
      product_lane <= select_lane;
      top_top <= 16'(top) * 16'(top);
      top_middle <= 15'(top) * 15'(signed'({1'b0, middle}));
      top_bottom <= 15'(top) * 15'(signed'({1'b0, bottom}));
      middle_middle <= middle * middle;
      middle_bottom <= middle * bottom;
      bottom_bottom <= bottom * bottom;
    end
  end

  assign total = (43'(top_top) << 28) + (43'(top_middle) << 22) + (43'(top_bottom) << 15) + (43'(middle_middle) << 14) +
                 (43'(middle_bottom) << 8) + 43'(bottom_bottom);

  always_ff @(posedge squarer_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_part <= 1'b0;
      square_first <= 1'b0;
      square_last <= 1'b0;
      square_lane <= '0;
      square <= '0;
      square_re <= '0;
    end else begin
      square_valid <= product_valid;
      square_part <= product_part;
      square_first <= product_first;
      square_last <= product_last;
      square_lane <= product_lane;
      square <= total;
      square_re <= square;
    end
  end

  // Add the imaginary square to the real one before it
  always_ff @(posedge squarer_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      magnitude_first <= 1'b0;
      magnitude_last <= 1'b0;
      magnitude_lane <= '0;
      magnitude <= '0;
    end else begin
      magnitude_valid <= square_valid && square_part;
      magnitude_first <= square_first;
      magnitude_last <= square_last;
      magnitude_lane <= square_lane;
      magnitude <= 44'(square_re) + 44'(square);
    end
  end

  // Keep the first of the largest, fetching its sums again from the dump, which holds until the next pass ends
  always_ff @(posedge squarer_clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_magnitude <= '0;
      kept_re <= '0;
      kept_im <= '0;
      peak_lag <= '0;
      peak_bin <= '0;
      cordic_start <= 1'b0;
    end else begin
      cordic_start <= magnitude_valid && magnitude_last;
      if (magnitude_valid && (magnitude_first || magnitude > kept_magnitude)) begin
        kept_magnitude <= magnitude;
        kept_re <= fetch_re;
        kept_im <= fetch_im;
        peak_lag <= dump_lag_low + 11'(magnitude_lane);
        peak_bin <= dump_bin;
      end
    end
  end

  // Phase and magnitude of the peak
  bdm_cordic #(
    .WIDTH(22)
  ) u_cordic (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(cordic_start),
    .x(kept_re),
    .y(kept_im),
    .done(peak_valid),
    .angle(peak_phase),
    .magnitude(cordic_magnitude),
    // verilator lint_off PINCONNECTEMPTY
    .zero_input()
    // verilator lint_on PINCONNECTEMPTY
  );

  // The peak magnitude is below 2**20, since each part of every sum is at most 2**19
  assign peak_magnitude = 21'(cordic_magnitude);

  // Sum the power of beam A over the first pass, where all ones stands for 2**23
  assign power_term = 24'(a_power) + 24'(&a_power);

  // Gate the sum outside the first pass and the peak
  // The rotator sends a power with every sample of every pass, and the count ends the sum after the first.
  assign power_enable = (a_power_valid && !power_count[7]) || peak_valid;

  bdm_clock_gate u_power_clock_gate (
    .clk(clk),
    .enable(power_enable),
    .test_enable(scan_en),
    .gated_clk(power_clk)
  );

  always_ff @(posedge power_clk or negedge rst_n) begin
    if (!rst_n) begin
      power_count <= '0;
      power_a <= '0;
    end else if (peak_valid) begin
      power_count <= '0;
    end else if (a_power_valid && !power_count[7]) begin
      power_count <= power_count + 8'd1;
      power_a <= (power_count == 8'd0 ? 31'd0 : power_a) + 31'(power_term);
    end
  end

endmodule
