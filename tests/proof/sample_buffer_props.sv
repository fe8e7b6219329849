// Read timing properties of the sample buffer

module sample_buffer_props (
  input logic        read_clk,
  input logic        read_rst_n,
  input logic        read_en,
  input logic        read_pair,
  input logic [9:0]  read_index,
  input logic        read_wait,
  input logic [3:0]  read_enable_q,
  input logic [3:0]  capture_enable,
  input logic [31:0] macro_data_0,
  input logic [31:0] macro_data_1,
  input logic [31:0] macro_data_2,
  input logic [31:0] macro_data_3,
  input logic [31:0] capture_0,
  input logic [31:0] capture_1,
  input logic [31:0] capture_2,
  input logic [31:0] capture_3
);

  logic [3:0]  presented;
  logic [3:0]  read_last_q;
  logic [3:0]  read_before_q;
  logic [3:0]  read_earlier_q;
  logic [3:0]  taken_last_q;
  logic        waited_q;
  logic        waited_pair_q;
  logic [9:0]  waited_index_q;
  logic [3:0]  capture_held;
  logic [31:0] data_last_q [4];
  logic [31:0] capture_last_q [4];
  logic [31:0] macro_data [4];
  logic [31:0] capture [4];

  assign macro_data[0] = macro_data_0;
  assign macro_data[1] = macro_data_1;
  assign macro_data[2] = macro_data_2;
  assign macro_data[3] = macro_data_3;
  assign capture[0] = capture_0;
  assign capture[1] = capture_1;
  assign capture[2] = capture_2;
  assign capture[3] = capture_3;

  // Decode the macro of the presented request
  assign presented[0] = read_en & ~read_pair & ~read_index[0];
  assign presented[1] = read_en & ~read_pair & read_index[0];
  assign presented[2] = read_en & read_pair & ~read_index[0];
  assign presented[3] = read_en & read_pair & read_index[0];

  // Keep the last three read edges, the last request and the last capture inputs
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_last_q <= '0;
      read_before_q <= '0;
      read_earlier_q <= '0;
      taken_last_q <= '0;
      waited_q <= 1'b0;
      waited_pair_q <= 1'b0;
      waited_index_q <= '0;
      for (int m = 0; m < 4; m++) begin
        data_last_q[m] <= '0;
        capture_last_q[m] <= '0;
      end
    end else begin
      read_last_q <= read_enable_q;
      read_before_q <= read_last_q;
      read_earlier_q <= read_before_q;
      taken_last_q <= read_wait ? 4'd0 : presented;
      waited_q <= read_en && read_wait;
      waited_pair_q <= read_pair;
      waited_index_q <= read_index;
      for (int m = 0; m < 4; m++) begin
        data_last_q[m] <= macro_data[m];
        capture_last_q[m] <= capture[m];
      end
    end
  end

  // Compare each capture register with its macro's word of the last edge, loaded only two edges after a read
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      capture_held[m] = capture[m] == (read_earlier_q[m] ? data_last_q[m] : capture_last_q[m]);
    end
  end

  // Check the captures, the enables and the wait
  always_comb begin
    if (read_rst_n) begin
      capture_on_second_edge: assert (capture_held == 4'hf);
      capture_enable_before_second_edge: assert (capture_enable == read_before_q);
      no_read_on_consecutive_edges: assert ((read_enable_q & read_last_q) == 4'd0);
      request_taken_unless_waiting: assert (read_enable_q == taken_last_q);
      wait_lasts_one_cycle: assert (!(waited_q && read_en && read_pair == waited_pair_q && read_index == waited_index_q && read_wait));
    end
  end

endmodule

module sample_buffer_proof (
  input logic        clk,
  input logic        write_rst_n,
  input logic        scan_en,
  input logic        write_en,
  input logic        write_pair,
  input logic [9:0]  write_index,
  input logic [31:0] write_data,
  input logic        read_rst_n,
  input logic        read_en,
  input logic        read_pair,
  input logic [9:0]  read_index,
  input logic        test_mode
);

  logic        read_wait;
  logic [31:0] read_data;
  logic        read_valid;
  logic        started_q = 1'b0;

  // Start from a reset of both sides, after which every input is free
  always_ff @(posedge clk) begin
    started_q <= 1'b1;
  end

  always_comb begin
    if (!started_q) begin
      assume (!read_rst_n && !write_rst_n);
    end
  end

  bdm_sample_buffer dut (
    .write_clk(clk),
    .write_rst_n(write_rst_n),
    .scan_en(scan_en),
    .write_en(write_en),
    .write_pair(write_pair),
    .write_index(write_index),
    .write_data(write_data),
    .read_clk(clk),
    .read_rst_n(read_rst_n),
    .read_en(read_en),
    .read_pair(read_pair),
    .read_index(read_index),
    .read_wait(read_wait),
    .read_data(read_data),
    .read_valid(read_valid),
    .test_mode(test_mode)
  );

  bind bdm_sample_buffer sample_buffer_props props (
    .read_clk(read_clk),
    .read_rst_n(read_rst_n),
    .read_en(read_en),
    .read_pair(read_pair),
    .read_index(read_index),
    .read_wait(read_wait),
    .read_enable_q(read_enable_q),
    .capture_enable(capture_enable),
    .macro_data_0(macro_data[0]),
    .macro_data_1(macro_data[1]),
    .macro_data_2(macro_data[2]),
    .macro_data_3(macro_data[3]),
    .capture_0(read_capture_q[0]),
    .capture_1(read_capture_q[1]),
    .capture_2(read_capture_q[2]),
    .capture_3(read_capture_q[3])
  );

endmodule
