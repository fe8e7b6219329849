// Two-cycle macro read checks
`timescale 1ns/1ps

module bdm_read_check (
  input logic        read_clk,
  input logic        read_rst_n,
  input logic [3:0]  read_enable_q,
  input logic [3:0]  capture_enable,
  input logic [31:0] macro_data [4],
  input logic [31:0] read_capture_q [4]
);

  logic [3:0]  read_before = '0;
  logic [3:0]  read_two_before = '0;
  logic [3:0]  capture_before = '0;
  logic [31:0] data_before [4];
  logic [31:0] capture_value_before [4];
  bit          sampled = 1'b0;
  longint      reads [4] = '{0, 0, 0, 0};
  longint      captures [4] = '{0, 0, 0, 0};

  // Check each macro on every edge from the values before it
  always @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_before = '0;
      read_two_before = '0;
      sampled = 1'b0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        // Never read one macro on two consecutive edges
        read_twice: assert (!(read_enable_q[m] && read_before[m]))
          else $error("read check: macro %0d is read on two consecutive edges at %0.3f ns", m, $realtime);

        // Capture on exactly the second edge after the read edge
        capture_edge: assert (capture_enable[m] == read_two_before[m])
          else $error("read check: capture_enable[%0d] is %0d before the edge at %0.3f ns, but macro %0d was %0sread two edges before",
                      m, capture_enable[m], $realtime, m, read_two_before[m] ? "" : "not ");

        if (read_enable_q[m])
          reads[m]++;
        if (capture_enable[m])
          captures[m]++;
      end
      read_two_before = read_before;
      read_before = read_enable_q;
    end
  end

  // Check what each capture register took on the last edge
  // The values before each rising edge are kept, and the register is checked on the falling edge, once it has
  // settled. It must hold the macro's word where the enable was high before the edge, and its old value elsewhere.
  always @(posedge read_clk) begin
    capture_before = capture_enable;
    for (int m = 0; m < 4; m++) begin
      data_before[m] = macro_data[m];
      capture_value_before[m] = read_capture_q[m];
    end
  end

  always @(negedge read_clk) begin
    if (!read_rst_n)
      sampled = 1'b0;
    else if (sampled) begin
      for (int m = 0; m < 4; m++) begin
        capture_load: assert (read_capture_q[m] === (capture_before[m] ? data_before[m] : capture_value_before[m]))
          else $error("read check: read_capture_q[%0d] is 0x%08x after the edge before %0.3f ns, not %0s 0x%08x",
                      m, read_capture_q[m], $realtime, capture_before[m] ? "the macro's word" : "its old value",
                      capture_before[m] ? data_before[m] : capture_value_before[m]);
      end
    end else
      sampled = 1'b1;
  end

  // Report the reads, and fail a check that never saw one
  final begin
    $display("read check: %m: reads %0d %0d %0d %0d and captures %0d %0d %0d %0d by macro",
             reads[0], reads[1], reads[2], reads[3], captures[0], captures[1], captures[2], captures[3]);
    if (reads[0] + reads[1] + reads[2] + reads[3] == 0)
      $error("read check: %m: no macro was read, so the check is vacuous");
  end

endmodule

bind bdm_sample_buffer bdm_read_check u_read_check (
  .read_clk(read_clk), .read_rst_n(read_rst_n), .read_enable_q(read_enable_q), .capture_enable(capture_enable),
  .macro_data(macro_data), .read_capture_q(read_capture_q)
);
