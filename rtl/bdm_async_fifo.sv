// Asynchronous FIFO with Gray pointers

module bdm_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_en,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,
  output logic [2:0]       write_level,
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_en,
  output logic [WIDTH-1:0] read_data,
  output logic             read_empty,
  output logic [2:0]       read_level,
  input  logic             scan_en
);

  localparam int INDEX_BITS = (DEPTH > 2) ? 2 : 1;
  localparam int POINTER_BITS = INDEX_BITS + 1;

  logic [POINTER_BITS-1:0] write_binary_q;
  logic [POINTER_BITS-1:0] write_gray_q;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic [POINTER_BITS-1:0] read_binary_synced;
  logic [POINTER_BITS-1:0] read_binary_q;
  logic [POINTER_BITS-1:0] read_gray_q;
  logic [POINTER_BITS-1:0] read_binary_next;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic [POINTER_BITS-1:0] write_binary_synced;
  logic [POINTER_BITS-1:0] write_used;
  logic [POINTER_BITS-1:0] read_used;
  logic                    write_accept;
  logic                    read_accept;
  logic [DEPTH-1:0]        word_enable;
  logic [DEPTH-1:0]        word_clk;
  logic [DEPTH-1:0][WIDTH-1:0] storage;

  // Convert the synchronized pointers back to binary
  always_comb begin
    for (int i = 0; i < POINTER_BITS; i++) begin
      read_binary_synced[i] = ^(read_gray_synced >> i);
      write_binary_synced[i] = ^(write_gray_synced >> i);
    end
  end

  // Count entries on each side
  assign write_used = write_binary_q - read_binary_synced;
  assign read_used = write_binary_synced - read_binary_q;

  // Treat a count above the depth as full on the write side and empty on the read side
  // Such a count is seen for a few cycles when the far side is reset before this one.
  assign write_full = (write_used >= POINTER_BITS'(DEPTH));
  assign read_empty = (read_used == '0) | (read_used > POINTER_BITS'(DEPTH));
  assign write_level = write_full ? 3'(DEPTH) : 3'(write_used);
  assign read_level = read_empty ? 3'd0 : 3'(read_used);

  // Advance the write pointer
  assign write_accept = write_en & ~write_full;
  assign write_binary_next = write_binary_q + POINTER_BITS'(write_accept);

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary_q <= '0;
      write_gray_q <= '0;
    end else begin
      write_binary_q <= write_binary_next;
      write_gray_q <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Store each word on its own gated clock
  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    assign word_enable[i] = write_accept & (write_binary_q[INDEX_BITS-1:0] == INDEX_BITS'(i));

    bdm_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (word_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (word_clk[i])
    );

    logic [WIDTH-1:0] word_q;

    // Keep the words through a reset
    // The pointers alone mark which words hold entries. A word cleared by the
    // writing side's reset could still be read for two edges of the reading
    // clock, before that reset reaches the reading side.
    always_ff @(posedge word_clk[i]) begin
      word_q <= write_data;
    end

    assign storage[i] = word_q;
  end

  // Advance the read pointer
  assign read_accept = read_en & ~read_empty;
  assign read_binary_next = read_binary_q + POINTER_BITS'(read_accept);

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary_q <= '0;
      read_gray_q <= '0;
    end else begin
      read_binary_q <= read_binary_next;
      read_gray_q <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Show the head entry
  assign read_data = storage[read_binary_q[INDEX_BITS-1:0]];

  // Cross the pointers
  // Three stages keep a pointer cleared by the far end's reset behind
  // that reset's own two-stage synchronizer.
  bdm_sync #(
    .WIDTH  (POINTER_BITS),
    .STAGES (3)
  ) u_sync_read_pointer (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray_q),
    .q     (read_gray_synced)
  );

  bdm_sync #(
    .WIDTH  (POINTER_BITS),
    .STAGES (3)
  ) u_sync_write_pointer (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray_q),
    .q     (write_gray_synced)
  );

endmodule
