// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int Chains = 8;

  // Test clock and scan control
  logic test_clock = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  always #20 test_clock = ~test_clock;

  // Resets pass through the synchronizers in test mode
  logic rst_core_n = 1'b1;
  logic rst_smp_n = 1'b1;
  logic hresetn = 1'b1;

  // Idle functional inputs
  logic ahb_hready = 1'b1;
  logic ahb_hsel = 1'b0;
  logic ahb_hwrite = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = '0;
  logic [2:0] ahb_hsize = '0;
  logic [1:0] ahb_htrans = '0;
  logic [31:0] ahb_hwdata = '0;
  logic dec_ready = 1'b0;
  logic smp_a_start = 1'b0;
  logic smp_a_valid = 1'b0;
  logic [31:0] smp_a_data = '0;
  logic smp_b_start = 1'b0;
  logic smp_b_valid = 1'b0;
  logic [31:0] smp_b_data = '0;

  // Functional outputs
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic ahb_irq;
  logic [31:0] ahb_hrdata;
  logic dec_valid;
  logic dec_first;
  logic dec_last;
  logic [31:0] dec_data;
  logic [15:0] dec_snr;

  bdm dut (
    .clk_core(test_clock),
    .clk_smp(test_clock),
    .hclk(test_clock),
    .*
  );

  // Cells checked on their own
  logic check_clock = 1'b0;
  logic check_d = 1'b0;
  logic check_scd = 1'b0;
  logic check_sce = 1'b0;
  logic check_reset_n = 1'b1;
  logic check_gate_n = 1'b1;
  logic check_enable = 1'b0;
  logic check_flop_q;
  logic check_latch_q;
  logic check_gclk;

  sg13g2_sdfrbpq_1 check_flop (
    .CLK(check_clock),
    .D(check_d),
    .SCD(check_scd),
    .SCE(check_sce),
    .RESET_B(check_reset_n),
    .Q(check_flop_q)
  );

  sg13g2_dllrq_1 check_latch (
    .D(check_d),
    .GATE_N(check_gate_n),
    .RESET_B(check_reset_n),
    .Q(check_latch_q)
  );

  sg13g2_slgcp_1 check_gate (
    .CLK(check_clock),
    .GATE(check_enable),
    .SCE(check_sce),
    .GCLK(check_gclk)
  );

  int errors = 0;

  task automatic expect_bit(input logic actual, input logic expected, input string what);
    if (actual !== expected) begin
      $display("cell check: %s is %b, expected %b", what, actual, expected);
      errors++;
    end
  endtask

  task automatic check_cells();
    // Select D or SCD on the clock edge
    for (int code = 0; code < 8; code++) begin
      {check_sce, check_scd, check_d} = 3'(code);
      #1 check_clock = 1'b1;
      #1 expect_bit(check_flop_q, check_sce ? check_scd : check_d, $sformatf("flop Q after D=%b SCD=%b SCE=%b", check_d, check_scd, check_sce));
      check_clock = 1'b0;
    end

    // Clear the flop and latch asynchronously
    {check_sce, check_d, check_gate_n} = 3'b010;
    #1 check_clock = 1'b1;
    #1 check_clock = 1'b0;
    expect_bit(check_latch_q, 1'b1, "latch Q while open");
    check_reset_n = 1'b0;
    #1 expect_bit(check_flop_q, 1'b0, "flop Q in reset");
    expect_bit(check_latch_q, 1'b0, "latch Q in reset");
    check_reset_n = 1'b1;

    // Hold the latch while GATE_N is high
    #1 check_gate_n = 1'b1;
    #1 check_d = 1'b0;
    #1 expect_bit(check_latch_q, 1'b1, "latch Q while closed");

    // Gate the clock on the enable latched while low
    {check_sce, check_enable} = 2'b00;
    #1 check_clock = 1'b1;
    #1 expect_bit(check_gclk, 1'b0, "GCLK with enable low");
    check_enable = 1'b1;
    #1 expect_bit(check_gclk, 1'b0, "GCLK with enable raised while high");
    check_clock = 1'b0;
    #1 check_clock = 1'b1;
    #1 expect_bit(check_gclk, 1'b1, "GCLK with enable high");
    check_clock = 1'b0;
    check_enable = 1'b0;
    check_sce = 1'b1;
    #1 check_clock = 1'b1;
    #1 expect_bit(check_gclk, 1'b1, "GCLK with SCE high");
    check_clock = 1'b0;
  endtask

  // Chain lengths from the run script
  int chain_length [Chains];
  int longest;

  // Bit streams and what came out
  bit stream [];
  bit [Chains-1:0] observed [];

  initial begin
    int fill;
    int pattern_length;
    int cycles;
    int seed;
    logic [30:0] lfsr;

    // Check the cell models
    $display("checking cell models");
    check_cells();
    $display("cell models: %0d errors", errors);

    // Read the chain lengths
    longest = 0;
    for (int k = 0; k < Chains; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), chain_length[k])) begin
        $display("SIMULATION FAIL no +length%0d", k);
        $finish;
      end
      if (chain_length[k] > longest)
        longest = chain_length[k];
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // Build ones, zeros, then a pseudo-random pattern
    fill = longest + 16;
    pattern_length = 2 * longest;
    cycles = 2 * fill + pattern_length + longest;
    stream = new[cycles];
    observed = new[cycles];
    lfsr = 31'(seed) | 31'd1;
    for (int i = 0; i < cycles; i++) begin
      if (i < fill) begin
        stream[i] = 1'b1;
      end else if (i < 2 * fill) begin
        stream[i] = 1'b0;
      end else begin
        stream[i] = lfsr[30];
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
      end
    end
    $display("shifting %0d cycles: %0d ones, %0d zeros, %0d pattern bits, longest chain %0d",
             cycles, fill, fill, cycles - 2 * fill, longest);

    // Sample before the rising edge, then drive the next bit
    for (int i = 0; i < cycles; i++) begin
      @(negedge test_clock);
      #10;
      observed[i] = scan_out;
      scan_in = {Chains{stream[i]}};
      if (i % 1000 == 999)
        $display("cycle %0d of %0d", i + 1, cycles);
    end

    // Compare each output with the stream delayed by its length
    for (int k = 0; k < Chains; k++) begin
      int wrong [3];
      int first_error;
      int found;
      wrong = '{0, 0, 0};
      first_error = -1;
      found = -1;
      for (int i = chain_length[k]; i < cycles; i++) begin
        int source;
        source = i - chain_length[k];
        if (observed[i][k] != stream[source]) begin
          if (first_error < 0)
            first_error = i;
          wrong[source < fill ? 0 : source < 2 * fill ? 1 : 2]++;
        end
      end
      if (first_error < 0) begin
        $display("chain %0d length %0d: ones, zeros and pattern match", k, chain_length[k]);
        continue;
      end
      errors++;

      // Look for the delay that the pattern actually came out with
      for (int delay = 0; cycles - 2 * fill - delay >= 64 && found < 0; delay++) begin
        bit match;
        match = 1'b1;
        for (int i = 2 * fill + delay; i < cycles && i < 2 * fill + pattern_length + delay; i++)
          if (observed[i][k] != stream[i - delay])
            match = 1'b0;
        if (match)
          found = delay;
      end
      $display("chain %0d length %0d: %0d ones, %0d zeros and %0d pattern bits wrong, first at cycle %0d, %s",
               k, chain_length[k], wrong[0], wrong[1], wrong[2], first_error,
               found < 0 ? "no delay fits the pattern" : $sformatf("pattern comes out after %0d cycles", found));
    end

    if (errors == 0)
      $display("SIMULATION PASS");
    else
      $display("SIMULATION FAIL %0d errors", errors);
    $finish;
  end

endmodule
