// Release 1.1 output comparison
`timescale 1ns/1ps

module bdm_gating_check (
  input logic        clk_core,
  input logic        rst_core_n,
  input logic        clk_smp,
  input logic        rst_smp_n,
  input logic        hclk,
  input logic        hresetn,
  input logic [31:0] smp_a_data,
  input logic        smp_a_valid,
  input logic        smp_a_start,
  input logic [31:0] smp_b_data,
  input logic        smp_b_valid,
  input logic        smp_b_start,
  input logic        ahb_hsel,
  input logic [11:0] ahb_haddr,
  input logic [1:0]  ahb_htrans,
  input logic        ahb_hwrite,
  input logic [2:0]  ahb_hsize,
  input logic [2:0]  ahb_hburst,
  input logic [3:0]  ahb_hprot,
  input logic [31:0] ahb_hwdata,
  input logic        ahb_hready,
  input logic [31:0] ahb_hrdata,
  input logic        ahb_hreadyout,
  input logic        ahb_hresp,
  input logic        ahb_irq,
  input logic [31:0] dec_data,
  input logic        dec_first,
  input logic        dec_last,
  input logic [15:0] dec_snr,
  input logic        dec_valid,
  input logic        dec_ready,
  input logic        scan_en,
  input logic        test_mode,
  input logic [7:0]  scan_in,
  input logic [7:0]  scan_out
);

  logic [31:0] reference_ahb_hrdata;
  logic        reference_ahb_hreadyout;
  logic        reference_ahb_hresp;
  logic        reference_ahb_irq;
  logic [31:0] reference_dec_data;
  logic        reference_dec_first;
  logic        reference_dec_last;
  logic [15:0] reference_dec_snr;
  logic        reference_dec_valid;
  logic [7:0]  reference_scan_out;

  // Release 1.1 on the same inputs as dut
  bdm_r11 u_reference (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_smp       (clk_smp),
    .rst_smp_n     (rst_smp_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .smp_a_data    (smp_a_data),
    .smp_a_valid   (smp_a_valid),
    .smp_a_start   (smp_a_start),
    .smp_b_data    (smp_b_data),
    .smp_b_valid   (smp_b_valid),
    .smp_b_start   (smp_b_start),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (reference_ahb_hrdata),
    .ahb_hreadyout (reference_ahb_hreadyout),
    .ahb_hresp     (reference_ahb_hresp),
    .ahb_irq       (reference_ahb_irq),
    .dec_data      (reference_dec_data),
    .dec_first     (reference_dec_first),
    .dec_last      (reference_dec_last),
    .dec_snr       (reference_dec_snr),
    .dec_valid     (reference_dec_valid),
    .dec_ready     (dec_ready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (reference_scan_out)
  );

  // Start once the bench has released all three resets
  // Registers without a reset may start apart in the two copies, and each
  // copy's SRAM models start from their own contents, so nothing is compared
  // before every reset input has been low and then high.
  bit     armed = 1'b0;
  longint core_edges = 0;
  longint bus_edges = 0;
  int     mismatches = 0;

  always @(posedge rst_core_n or posedge rst_smp_n or posedge hresetn)
    if (rst_core_n && rst_smp_n && hresetn && !armed) begin
      armed = 1'b1;
      $display("[%0.3f us] gating check: comparing every output with release 1.1 from here", $realtime / 1000.0);
    end

  function automatic void mismatch(string port, logic [31:0] seen, logic [31:0] expected, string clock_edge);
    $error("gating check: %s differs from release 1.1 at %0.3f ns (%s): dut 0x%0h, release 1.1 0x%0h",
           port, $realtime - 0.001, clock_edge, seen, expected);
    mismatches++;
    $finish;
  endfunction

  // Compare on both edges of each output's clock
  // Each comparison waits 1 ps after its edge, so that the gated clocks and
  // every delta cycle of the edge have settled in both copies.
  always @(posedge clk_core or negedge clk_core) begin
    automatic string clock_edge = clk_core ? "rising clk_core" : "falling clk_core";
    #0.001;
    if (armed) begin
      if (clk_core)
        core_edges++;
      if (dec_data !== reference_dec_data)
        mismatch("dec_data", dec_data, reference_dec_data, clock_edge);
      else if (dec_first !== reference_dec_first)
        mismatch("dec_first", 32'(dec_first), 32'(reference_dec_first), clock_edge);
      else if (dec_last !== reference_dec_last)
        mismatch("dec_last", 32'(dec_last), 32'(reference_dec_last), clock_edge);
      else if (dec_snr !== reference_dec_snr)
        mismatch("dec_snr", 32'(dec_snr), 32'(reference_dec_snr), clock_edge);
      else if (dec_valid !== reference_dec_valid)
        mismatch("dec_valid", 32'(dec_valid), 32'(reference_dec_valid), clock_edge);
      else if (scan_out !== reference_scan_out)
        mismatch("scan_out", 32'(scan_out), 32'(reference_scan_out), clock_edge);
    end
  end

  always @(posedge hclk or negedge hclk) begin
    automatic string clock_edge = hclk ? "rising hclk" : "falling hclk";
    #0.001;
    if (armed) begin
      if (hclk)
        bus_edges++;
      if (ahb_hrdata !== reference_ahb_hrdata)
        mismatch("ahb_hrdata", ahb_hrdata, reference_ahb_hrdata, clock_edge);
      else if (ahb_hreadyout !== reference_ahb_hreadyout)
        mismatch("ahb_hreadyout", 32'(ahb_hreadyout), 32'(reference_ahb_hreadyout), clock_edge);
      else if (ahb_hresp !== reference_ahb_hresp)
        mismatch("ahb_hresp", 32'(ahb_hresp), 32'(reference_ahb_hresp), clock_edge);
      else if (ahb_irq !== reference_ahb_irq)
        mismatch("ahb_irq", 32'(ahb_irq), 32'(reference_ahb_irq), clock_edge);
    end
  end

  // Report the cycles compared
  final
    $display("gating check: %0d clk_core and %0d hclk cycles compared with release 1.1, mismatches %0d",
             core_edges, bus_edges, mismatches);

endmodule

bind bdm_tb bdm_gating_check u_gating_check (.*);
