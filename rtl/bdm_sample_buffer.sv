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
  output logic [31:0] read_data,
  output logic        read_valid,
  input  logic        test_mode
);

  logic [1:0]  macro_write_en [2];
  logic [8:0]  macro_write_addr [2];
  logic [31:0] macro_write_data [2];
  logic [3:0]  read_enable;
  logic [3:0]  read_enable_q;
  logic [8:0]  read_addr_q;
  logic [3:0]  read_select_q;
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
        write_half_en_q[0] <= write_en & (write_pair == 1'(p)) & ~write_index[9];
        write_half_en_q[1] <= write_en & (write_pair == 1'(p)) & write_index[9];
        if (write_en && write_pair == 1'(p)) begin
          write_addr_q <= write_index[8:0];
          write_data_q <= write_data;
        end
      end
    end

    assign macro_write_en[p] = write_half_en_q;
    assign macro_write_addr[p] = write_addr_q;
    assign macro_write_data[p] = write_data_q;
  end

  // Register the read request and enable only the addressed macro
  assign read_enable[0] = read_en & ~read_pair & ~read_index[9];
  assign read_enable[1] = read_en & ~read_pair & read_index[9];
  assign read_enable[2] = read_en & read_pair & ~read_index[9];
  assign read_enable[3] = read_en & read_pair & read_index[9];

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_enable_q <= '0;
      read_addr_q <= '0;
      read_select_q <= '0;
      capture_select_q <= '0;
    end else begin
      read_enable_q <= read_enable;
      read_select_q <= read_enable_q;
      capture_select_q <= read_select_q;
      if (read_en) begin
        read_addr_q <= read_index[8:0];
      end
    end
  end

  // Connect the macros by pair and half
  bdm_sram_2p u_sram_p0_lo (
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

  bdm_sram_2p u_sram_p0_hi (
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

  bdm_sram_2p u_sram_p1_lo (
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

  bdm_sram_2p u_sram_p1_hi (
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

  // Capture every macro output at once
  // No enable is placed in front of these registers, because the macro access leaves little of the cycle.
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      for (int m = 0; m < 4; m++) begin
        read_capture_q[m] <= '0;
      end
    end else begin
      for (int m = 0; m < 4; m++) begin
        read_capture_q[m] <= macro_data[m];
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
