// Four-state reset check of bdm

`timescale 1ns / 100fs

module bdm_four_state_tb;

  localparam realtime CORE_PERIOD = 8.333ns;
  localparam realtime SAMPLE_PERIOD = 16.666ns;
  localparam realtime BUS_PERIOD = 20.0ns;

  // Allow five cycles of hclk, the slowest clock, for the logic to leave reset
  localparam realtime SETTLE_TIME = 100.0ns;

  localparam realtime RUN_TIME = 4000.0ns;
  localparam logic [31:0] ID_VALUE = 32'h42444D01;
  localparam int REPORT_LIMIT = 10;

  logic        clk_core = 1'b0;
  logic        clk_smp = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_smp_n = 1'b0;
  logic        hresetn = 1'b0;

  logic [31:0] smp_a_data = 32'd0;
  logic        smp_a_valid = 1'b0;
  logic        smp_a_start = 1'b0;
  logic [31:0] smp_b_data = 32'd0;
  logic        smp_b_valid = 1'b0;
  logic        smp_b_start = 1'b0;

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 12'd0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [2:0]  ahb_hburst = 3'b000;
  logic [3:0]  ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = 32'd0;
  logic        ahb_hready = 1'b1;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        ahb_irq;

  logic [31:0] dec_data;
  logic        dec_first;
  logic        dec_last;
  logic [15:0] dec_snr;
  logic        dec_valid;
  logic        dec_ready = 1'b1;

  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;

  logic [14:0] control_outputs;
  logic        checking = 1'b0;
  int          errors = 0;
  realtime     last_release;

  bdm dut (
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
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .dec_data      (dec_data),
    .dec_first     (dec_first),
    .dec_last      (dec_last),
    .dec_snr       (dec_snr),
    .dec_valid     (dec_valid),
    .dec_ready     (dec_ready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run the three clocks
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(SAMPLE_PERIOD / 2) clk_smp = ~clk_smp;
  always #(BUS_PERIOD / 2) hclk = ~hclk;

  // Record one failure
  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("%t: ERROR %s", $realtime, message);
    end
  endtask

  // Check the control outputs at every change once the logic is out of reset
  assign control_outputs = {ahb_hreadyout, ahb_hresp, ahb_irq, dec_valid, dec_first, dec_last, scan_out};

  always @(control_outputs or checking) begin
    if (checking && $isunknown(control_outputs)) begin
      fail($sformatf("control output unknown: hreadyout=%b hresp=%b irq=%b dec_valid=%b dec_first=%b dec_last=%b scan_out=%b",
                     ahb_hreadyout, ahb_hresp, ahb_irq, dec_valid, dec_first, dec_last, scan_out));
    end
  end

  // Read one register with a single AHB transfer
  task automatic read_register(input logic [11:0] address, input string name, output logic [31:0] value);
    @(posedge hclk);
    #2ns;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;

    // Return the bus to idle in the data phase
    @(posedge hclk);
    #2ns;
    ahb_hsel = 1'b0;
    ahb_haddr = 12'd0;
    ahb_htrans = 2'b00;

    // Sample late in each data-phase cycle until the slave is ready
    @(negedge hclk);
    while (ahb_hreadyout !== 1'b1) begin
      if (ahb_hreadyout !== 1'b0) begin
        fail($sformatf("%s read: hreadyout=%b in the data phase", name, ahb_hreadyout));
        break;
      end
      @(negedge hclk);
    end
    value = ahb_hrdata;
    if ($isunknown(ahb_hrdata)) begin
      fail($sformatf("%s read: hrdata=%h in the data phase", name, ahb_hrdata));
    end
    if (ahb_hresp !== 1'b0) begin
      fail($sformatf("%s read: hresp=%b", name, ahb_hresp));
    end
    $display("%t: read %s = 0x%h", $realtime, name, value);
  endtask

  initial begin
    logic [31:0] value;

    $timeformat(-9, 1, " ns", 0);
    $display("four-state run: clk_core %0.3f ns, clk_smp %0.3f ns, hclk %0.3f ns", CORE_PERIOD, SAMPLE_PERIOD,
             BUS_PERIOD);

    // Release the resets one by one, off the clock edges
    #200ns;
    hresetn = 1'b1;
    $display("%t: hresetn released", $realtime);
    #11ns;
    rst_core_n = 1'b1;
    $display("%t: rst_core_n released", $realtime);
    #12ns;
    rst_smp_n = 1'b1;
    last_release = $realtime;
    $display("%t: rst_smp_n released", $realtime);

    // Start checking once every domain has left reset
    #(SETTLE_TIME);
    checking = 1'b1;
    $display("%t: checking control outputs from here (last reset + %0.0f ns)", $realtime, SETTLE_TIME);

    // Read ID and STATUS a few times between idle stretches
    repeat (2) begin
      read_register(12'h000, "ID", value);
      if (value !== ID_VALUE) begin
        fail($sformatf("ID read 0x%h, expected 0x%h", value, ID_VALUE));
      end
      read_register(12'h008, "STATUS", value);
      if (value[0] !== 1'b0) begin
        fail("STATUS shows the logic still in reset");
      end
      #1000ns;
    end

    // Stay idle to the end of the run
    #(last_release + RUN_TIME - $realtime);
    $display("%t: idle run ended", $realtime);

    if (errors == 0) begin
      $display("FOUR_STATE PASS");
      $finish;
    end
    $display("FOUR_STATE FAIL (errors: %0d)", errors);
    $fatal(1, "four-state check failed");
  end

endmodule
