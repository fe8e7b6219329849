// Ping-pong sample buffer of one beam

module bdm_sample_buffer (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        scan_en,
  input  logic        write_en,
  input  logic        write_pair,
  input  logic [9:0]  write_index,
  input  logic [31:0] write_data,
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_en,
  input  logic        read_pair,
  input  logic [9:0]  read_index,
  output logic        read_wait,
  output logic [31:0] read_data,
  output logic        read_valid,
  input  logic        test_mode
);

  logic [1:0]  macro_write_en [2];
  logic [8:0]  macro_write_addr [2];
  logic [31:0] macro_write_data [2];
  logic [3:0]  request_macro;
  logic [3:0]  read_enable;
  logic [3:0]  read_enable_q;
  logic [8:0]  read_addr_q;
  logic [3:0]  read_settle_q;
  logic [3:0]  capture_enable;
  logic [3:0]  capture_select_q;
  logic [31:0] macro_data [4];
  logic [31:0] read_capture_q [4];
  logic [31:0] selected_data;

  // Register the writes once more beside each pair of macros
  // The gate stays open for the edge after the last write, which clears write_half_en_q. Otherwise the macro would
  // write its last address again on every edge.
  for (genvar p = 0; p < 2; p++) begin : g_write
    logic        pair_write_enable;
    logic        pair_write_clk;
    logic [1:0]  write_half_en_q;
    logic [8:0]  write_addr_q;
    logic [31:0] write_data_q;

    assign pair_write_enable = (write_en && write_pair == 1'(p)) || |write_half_en_q;

    bdm_clock_gate u_write_clock_gate (
      .clk(write_clk),
      .enable(pair_write_enable),
      .test_enable(scan_en),
      .gated_clk(pair_write_clk)
    );

    always_ff @(posedge pair_write_clk or negedge write_rst_n) begin
      if (!write_rst_n) begin
        write_half_en_q <= '0;
        write_addr_q <= '0;
        write_data_q <= '0;
      end else begin
        write_half_en_q[0] <= write_en & (write_pair == 1'(p)) & ~write_index[0];
        write_half_en_q[1] <= write_en & (write_pair == 1'(p)) & write_index[0];
        if (write_en && write_pair == 1'(p)) begin
          write_addr_q <= write_index[9:1];
          write_data_q <= write_data;
        end
      end
    end

    assign macro_write_en[p] = write_half_en_q;
    assign macro_write_addr[p] = write_addr_q;
    assign macro_write_data[p] = write_data_q;
  end

  // Decode the macro of the presented index, even indices in the first of a pair
  assign request_macro[0] = ~read_pair & ~read_index[0];
  assign request_macro[1] = ~read_pair & read_index[0];
  assign request_macro[2] = read_pair & ~read_index[0];
  assign request_macro[3] = read_pair & read_index[0];

  // Hold off a request to the macro that is read on the coming edge
  // read_wait ignores read_en, so that the aligner can hold one beam on the other's wait without a loop.
  assign read_wait = |(request_macro & read_enable_q);
  assign read_enable = request_macro & {4{read_en & ~read_wait}};

  // Register the request, then follow it to its capture edge
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_enable_q <= '0;
      read_addr_q <= '0;
      read_settle_q <= '0;
      capture_enable <= '0;
      capture_select_q <= '0;
    end else begin
      read_enable_q <= read_enable;
      read_settle_q <= read_enable_q;
      capture_enable <= read_settle_q;
      capture_select_q <= capture_enable;
      if (read_en) begin
        read_addr_q <= read_index[9:1];
      end
    end
  end

  // Connect the macros by pair and index parity
  bdm_sram_2p u_sram_p0_even (
    .write_clk  (write_clk),
    .write_en   (macro_write_en[0][0]),
    .write_addr (macro_write_addr[0]),
    .write_data (macro_write_data[0]),
    .read_clk   (read_clk),
    .read_en    (read_enable_q[0]),
    .read_addr  (read_addr_q),
    .read_data  (macro_data[0]),
    .test_mode  (test_mode)
  );

  bdm_sram_2p u_sram_p0_odd (
    .write_clk  (write_clk),
    .write_en   (macro_write_en[0][1]),
    .write_addr (macro_write_addr[0]),
    .write_data (macro_write_data[0]),
    .read_clk   (read_clk),
    .read_en    (read_enable_q[1]),
    .read_addr  (read_addr_q),
    .read_data  (macro_data[1]),
    .test_mode  (test_mode)
  );

  bdm_sram_2p u_sram_p1_even (
    .write_clk  (write_clk),
    .write_en   (macro_write_en[1][0]),
    .write_addr (macro_write_addr[1]),
    .write_data (macro_write_data[1]),
    .read_clk   (read_clk),
    .read_en    (read_enable_q[2]),
    .read_addr  (read_addr_q),
    .read_data  (macro_data[2]),
    .test_mode  (test_mode)
  );

  bdm_sram_2p u_sram_p1_odd (
    .write_clk  (write_clk),
    .write_en   (macro_write_en[1][1]),
    .write_addr (macro_write_addr[1]),
    .write_data (macro_write_data[1]),
    .read_clk   (read_clk),
    .read_en    (read_enable_q[3]),
    .read_addr  (read_addr_q),
    .read_data  (macro_data[3]),
    .test_mode  (test_mode)
  );

  // Capture each macro output on the second edge after its read
  // The macro needs more than one period to its output at the slow corner, and the functional SDC gives this path
  // two cycles. The enable is a data enable, because these registers stay on their own ungated clock leaves.
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      for (int m = 0; m < 4; m++) begin
        read_capture_q[m] <= '0;
      end
    end else begin
      for (int m = 0; m < 4; m++) begin
        if (capture_enable[m]) begin
          read_capture_q[m] <= macro_data[m];
        end
      end
    end
  end

  // Select the addressed macro
  always_comb begin
    selected_data = '0;
    for (int m = 0; m < 4; m++) begin
      selected_data = selected_data | (read_capture_q[m] & {32{capture_select_q[m]}});
    end
  end

  // Register the bank-mux output
  // The mux and the long wire to the readers then fall in separate cycles.
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_data <= '0;
      read_valid <= 1'b0;
    end else begin
      read_data <= selected_data;
      read_valid <= |capture_select_q;
    end
  end

endmodule
