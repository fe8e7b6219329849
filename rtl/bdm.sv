// Illinois-BDM dual-beam burst demodulator

module bdm #(
  parameter int LAGS = 8
) (
  // Each raw reset is also data to the peer synchronizers of the other two domains
  // verilator lint_off SYNCASYNCNET
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic        hclk,
  input  logic        hresetn,
  // verilator lint_on SYNCASYNCNET

  input  logic [31:0] smp_a_data,
  input  logic        smp_a_valid,
  input  logic        smp_a_start,
  input  logic [31:0] smp_b_data,
  input  logic        smp_b_valid,
  input  logic        smp_b_start,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  output logic [31:0] dec_data,
  output logic        dec_first,
  output logic        dec_last,
  output logic [15:0] dec_snr,
  output logic        dec_valid,
  input  logic        dec_ready,

  input  logic        scan_en,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  // Reset requests seen in each domain
  logic               core_from_smp_n;
  logic               core_from_hclk_n;
  logic               smp_from_core_n;
  logic               smp_from_hclk_n;
  logic               hclk_from_core_n;
  logic               hclk_from_smp_n;
  logic               core_rst_n;
  logic               smp_rst_n;
  logic               hclk_logic_rst_n;

  // Capture and bank control
  logic               a_start_seen;
  logic               a_counting;
  logic [9:0]         a_count;
  logic               a_sample_valid;
  logic [23:0]        a_noise;
  logic               a_open_capture;
  logic               a_open_dropped;
  logic               a_open_pair;
  logic               a_write_en;
  logic               a_write_pair;
  logic [9:0]         a_write_index;
  logic [31:0]        a_write_data;
  logic               a_burst_done;
  logic               b_start_seen;
  logic               b_counting;
  logic [9:0]         b_count;
  logic               b_sample_valid;
  logic [23:0]        b_noise;
  logic               b_open_capture;
  logic               b_open_dropped;
  logic               b_open_pair;
  logic               b_write_en;
  logic               b_write_pair;
  logic [9:0]         b_write_index;
  logic [31:0]        b_write_data;
  logic               b_burst_done;
  logic               control_enable;
  logic               event_write;
  logic [66:0]        event_write_data;
  logic               event_full;

  // Event and descriptor queues
  logic [66:0]        event_data;
  logic               event_empty;
  logic               event_pop;
  logic [2:0]         event_write_level;
  // verilator lint_off UNUSEDSIGNAL
  logic [2:0]         event_read_level;
  // verilator lint_on UNUSEDSIGNAL
  logic               desc_valid;
  logic [11:0]        desc_base;
  logic               desc_pop;
  logic               result_write;
  logic [255:0]       result_data;
  logic               result_full;

  // Buffer read ports and their owners
  logic               read_select;
  logic               buffer_a_read_en;
  logic               buffer_a_read_wait;
  logic               buffer_a_read_pair;
  logic [9:0]         buffer_a_read_index;
  logic [31:0]        buffer_a_read_data;
  logic               buffer_a_read_valid;
  logic               buffer_b_read_en;
  logic               buffer_b_read_wait;
  logic               buffer_b_read_pair;
  logic [9:0]         buffer_b_read_index;
  logic [31:0]        buffer_b_read_data;
  logic               buffer_b_read_valid;
  logic               rotator_read_en;
  logic               rotator_read_pair;
  logic [9:0]         rotator_read_index;
  logic               correlator_read_en;
  logic               correlator_read_pair;
  logic [9:0]         correlator_read_index;
  logic               aligner_a_read_en;
  logic               aligner_a_read_pair;
  logic [9:0]         aligner_a_read_index;
  logic               aligner_b_read_en;
  logic               aligner_b_read_pair;
  logic [9:0]         aligner_b_read_index;
  logic               aligner_a_taken;
  logic               aligner_b_taken;

  // Search
  logic               search_start;
  logic               search_pair;
  logic signed [10:0] search_lag_low;
  logic               pass_start;
  logic [1:0]         pass_bin;
  logic               pass_pair;
  logic               ref_valid;
  logic signed [7:0]  ref_re;
  logic signed [7:0]  ref_im;
  logic               a_power_valid;
  logic [22:0]        a_power;
  logic               dump_valid;
  logic [LAGS*44-1:0] dump_data;
  logic signed [10:0] dump_lag_low;
  logic [1:0]         dump_bin;
  logic               dump_first;
  logic               dump_last;
  logic               peak_valid;
  logic signed [10:0] peak_lag;
  logic [1:0]         peak_bin;
  logic [15:0]        peak_phase;
  logic [20:0]        peak_magnitude;
  logic [30:0]        power_a;

  // Alignment and combining
  logic               pilot_start;
  logic               pilot_done;
  logic [15:0]        inc_fine;
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0]        theta0;
  // verilator lint_on UNUSEDSIGNAL
  logic               stream_start;
  logic               symbol_valid;
  logic               symbol_ready;
  logic signed [11:0] symbol_a_re;
  logic signed [11:0] symbol_a_im;
  logic signed [12:0] symbol_b_re;
  logic signed [12:0] symbol_b_im;
  logic               symbol_a_alone;
  logic               symbol_last;
  logic               estimate_start;
  logic               estimate_done;
  logic [23:0]        noise_a;
  logic [23:0]        noise_b;
  logic [11:0]        amp_a;
  logic [11:0]        amp_b;
  logic [15:0]        weight_a;
  logic [15:0]        snr;
  logic [10:0]        alone_count;
  logic               stream_done;
  logic [1:0]         release_toggle;

  // Synchronize each raw reset into the other two domains
  bdm_sync u_sync_core_from_smp (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(rst_smp_n),
    .q(core_from_smp_n)
  );

  bdm_sync u_sync_core_from_hclk (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(hresetn),
    .q(core_from_hclk_n)
  );

  bdm_sync u_sync_smp_from_core (
    .clk(clk_smp),
    .rst_n(rst_smp_n),
    .d(rst_core_n),
    .q(smp_from_core_n)
  );

  bdm_sync u_sync_smp_from_hclk (
    .clk(clk_smp),
    .rst_n(rst_smp_n),
    .d(hresetn),
    .q(smp_from_hclk_n)
  );

  bdm_sync u_sync_hclk_from_core (
    .clk(hclk),
    .rst_n(hresetn),
    .d(rst_core_n),
    .q(hclk_from_core_n)
  );

  bdm_sync u_sync_hclk_from_smp (
    .clk(hclk),
    .rst_n(hresetn),
    .d(rst_smp_n),
    .q(hclk_from_smp_n)
  );

  // Logic reset of each domain
  bdm_reset_sync u_reset_core (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .request_n(core_from_smp_n & core_from_hclk_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  bdm_reset_sync u_reset_smp (
    .clk(clk_smp),
    .rst_n(rst_smp_n),
    .request_n(smp_from_core_n & smp_from_hclk_n),
    .test_mode(test_mode),
    .rst_out_n(smp_rst_n)
  );

  bdm_reset_sync u_reset_hclk_logic (
    .clk(hclk),
    .rst_n(hresetn),
    .request_n(hclk_from_core_n & hclk_from_smp_n),
    .test_mode(test_mode),
    .rst_out_n(hclk_logic_rst_n)
  );

  // Sample capture
  bdm_capture u_capture_a (
    .clk(clk_smp),
    .rst_n(smp_rst_n),
    .scan_en(scan_en),
    .smp_data(smp_a_data),
    .smp_valid(smp_a_valid),
    .smp_start(smp_a_start),
    .start_seen(a_start_seen),
    .counting(a_counting),
    .count(a_count),
    .sample_valid(a_sample_valid),
    .noise(a_noise),
    .open_capture(a_open_capture),
    .open_dropped(a_open_dropped),
    .open_pair(a_open_pair),
    .write_en(a_write_en),
    .write_pair(a_write_pair),
    .write_index(a_write_index),
    .write_data(a_write_data),
    .burst_done(a_burst_done)
  );

  bdm_capture u_capture_b (
    .clk(clk_smp),
    .rst_n(smp_rst_n),
    .scan_en(scan_en),
    .smp_data(smp_b_data),
    .smp_valid(smp_b_valid),
    .smp_start(smp_b_start),
    .start_seen(b_start_seen),
    .counting(b_counting),
    .count(b_count),
    .sample_valid(b_sample_valid),
    .noise(b_noise),
    .open_capture(b_open_capture),
    .open_dropped(b_open_dropped),
    .open_pair(b_open_pair),
    .write_en(b_write_en),
    .write_pair(b_write_pair),
    .write_index(b_write_index),
    .write_data(b_write_data),
    .burst_done(b_burst_done)
  );

  bdm_bank_control u_bank_control (
    .clk(clk_smp),
    .rst_n(smp_rst_n),
    .scan_en(scan_en),
    .a_start_seen(a_start_seen),
    .a_counting(a_counting),
    .a_count(a_count),
    .a_sample_valid(a_sample_valid),
    .a_noise(a_noise),
    .a_burst_done(a_burst_done),
    .a_open_capture(a_open_capture),
    .a_open_dropped(a_open_dropped),
    .a_open_pair(a_open_pair),
    .b_start_seen(b_start_seen),
    .b_counting(b_counting),
    .b_count(b_count),
    .b_sample_valid(b_sample_valid),
    .b_noise(b_noise),
    .b_burst_done(b_burst_done),
    .b_open_capture(b_open_capture),
    .b_open_dropped(b_open_dropped),
    .b_open_pair(b_open_pair),
    .release_toggle(release_toggle),
    .control_enable(control_enable),
    .event_write(event_write),
    .event_data(event_write_data),
    .event_full(event_full),
    .event_level(event_write_level)
  );

  // Event queue to the core clock
  bdm_async_fifo #(
    .WIDTH(67)
  ) u_event_fifo (
    .write_clk(clk_smp),
    .write_rst_n(smp_rst_n),
    .write_en(event_write),
    .write_data(event_write_data),
    .write_full(event_full),
    .write_level(event_write_level),
    .read_clk(clk_core),
    .read_rst_n(core_rst_n),
    .read_en(event_pop),
    .read_data(event_data),
    .read_empty(event_empty),
    .read_level(event_read_level),
    .scan_en(scan_en)
  );

  // Offer an aligner read to one buffer only while the other buffer takes its partner
  // The aligner holds both requests on either wait, so a read taken alone would be read again.
  assign aligner_a_taken = aligner_a_read_en & ~(aligner_b_read_en & buffer_b_read_wait);
  assign aligner_b_taken = aligner_b_read_en & ~(aligner_a_read_en & buffer_a_read_wait);

  // Share each buffer read port between the search and the aligner
  assign buffer_a_read_en = (rotator_read_en & ~read_select) | (aligner_a_taken & read_select);
  assign buffer_a_read_pair = (rotator_read_pair & ~read_select) | (aligner_a_read_pair & read_select);
  assign buffer_a_read_index = (rotator_read_index & {10{~read_select}}) | (aligner_a_read_index & {10{read_select}});
  assign buffer_b_read_en = (correlator_read_en & ~read_select) | (aligner_b_taken & read_select);
  assign buffer_b_read_pair = (correlator_read_pair & ~read_select) | (aligner_b_read_pair & read_select);
  assign buffer_b_read_index = (correlator_read_index & {10{~read_select}}) |
                               (aligner_b_read_index & {10{read_select}});

  // Sample buffers
  bdm_sample_buffer u_buffer_a (
    .write_clk(clk_smp),
    .write_rst_n(smp_rst_n),
    .scan_en(scan_en),
    .write_en(a_write_en),
    .write_pair(a_write_pair),
    .write_index(a_write_index),
    .write_data(a_write_data),
    .read_clk(clk_core),
    .read_rst_n(core_rst_n),
    .read_en(buffer_a_read_en),
    .read_pair(buffer_a_read_pair),
    .read_index(buffer_a_read_index),
    .read_wait(buffer_a_read_wait),
    .read_data(buffer_a_read_data),
    .read_valid(buffer_a_read_valid),
    .test_mode(test_mode)
  );

  bdm_sample_buffer u_buffer_b (
    .write_clk(clk_smp),
    .write_rst_n(smp_rst_n),
    .scan_en(scan_en),
    .write_en(b_write_en),
    .write_pair(b_write_pair),
    .write_index(b_write_index),
    .write_data(b_write_data),
    .read_clk(clk_core),
    .read_rst_n(core_rst_n),
    .read_en(buffer_b_read_en),
    .read_pair(buffer_b_read_pair),
    .read_index(buffer_b_read_index),
    .read_wait(buffer_b_read_wait),
    .read_data(buffer_b_read_data),
    .read_valid(buffer_b_read_valid),
    .test_mode(test_mode)
  );

  // Search
  bdm_rotator u_rotator (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .pass_start(pass_start),
    .pass_bin(pass_bin),
    .pass_pair(pass_pair),
    .a_read_en(rotator_read_en),
    .a_read_pair(rotator_read_pair),
    .a_read_index(rotator_read_index),
    .a_read_wait(buffer_a_read_wait),
    .a_read_data(buffer_a_read_data),
    .a_read_valid(buffer_a_read_valid),
    .ref_valid(ref_valid),
    .ref_re(ref_re),
    .ref_im(ref_im),
    .a_power_valid(a_power_valid),
    .a_power(a_power)
  );

  bdm_correlator #(
    .LAGS(LAGS)
  ) u_correlator (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .search_start(search_start),
    .search_pair(search_pair),
    .search_lag_low(search_lag_low),
    .b_read_en(correlator_read_en),
    .b_read_pair(correlator_read_pair),
    .b_read_index(correlator_read_index),
    .b_read_wait(buffer_b_read_wait),
    .b_read_data(buffer_b_read_data),
    .b_read_valid(buffer_b_read_valid),
    .pass_start(pass_start),
    .pass_bin(pass_bin),
    .pass_pair(pass_pair),
    .ref_valid(ref_valid),
    .ref_re(ref_re),
    .ref_im(ref_im),
    .dump_valid(dump_valid),
    .dump_data(dump_data),
    .dump_lag_low(dump_lag_low),
    .dump_bin(dump_bin),
    .dump_first(dump_first),
    .dump_last(dump_last)
  );

  bdm_peak_search #(
    .LAGS(LAGS)
  ) u_peak_search (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .dump_valid(dump_valid),
    .dump_data(dump_data),
    .dump_lag_low(dump_lag_low),
    .dump_bin(dump_bin),
    .dump_first(dump_first),
    .dump_last(dump_last),
    .a_power_valid(a_power_valid),
    .a_power(a_power),
    .peak_valid(peak_valid),
    .peak_lag(peak_lag),
    .peak_bin(peak_bin),
    .peak_phase(peak_phase),
    .peak_magnitude(peak_magnitude),
    .power_a(power_a)
  );

  // Alignment and combining
  bdm_aligner u_aligner (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .pilot_start(pilot_start),
    .pair(search_pair),
    .lag(peak_lag),
    .bin(peak_bin),
    .pilot_done(pilot_done),
    .inc_fine(inc_fine),
    .theta0(theta0),
    .stream_start(stream_start),
    .a_read_en(aligner_a_read_en),
    .a_read_pair(aligner_a_read_pair),
    .a_read_index(aligner_a_read_index),
    .a_read_wait(buffer_a_read_wait),
    .a_read_data(buffer_a_read_data),
    .a_read_valid(buffer_a_read_valid),
    .b_read_en(aligner_b_read_en),
    .b_read_pair(aligner_b_read_pair),
    .b_read_index(aligner_b_read_index),
    .b_read_wait(buffer_b_read_wait),
    .b_read_data(buffer_b_read_data),
    .b_read_valid(buffer_b_read_valid),
    .symbol_valid(symbol_valid),
    .symbol_ready(symbol_ready),
    .symbol_a_re(symbol_a_re),
    .symbol_a_im(symbol_a_im),
    .symbol_b_re(symbol_b_re),
    .symbol_b_im(symbol_b_im),
    .symbol_a_alone(symbol_a_alone),
    .symbol_last(symbol_last)
  );

  bdm_combiner u_combiner (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .estimate_start(estimate_start),
    .peak_magnitude(peak_magnitude),
    .peak_lag(peak_lag),
    .power_a(power_a),
    .noise_a(noise_a),
    .noise_b(noise_b),
    .estimate_done(estimate_done),
    .amp_a(amp_a),
    .amp_b(amp_b),
    .weight_a(weight_a),
    .snr(snr),
    .symbol_valid(symbol_valid),
    .symbol_ready(symbol_ready),
    .symbol_a_re(symbol_a_re),
    .symbol_a_im(symbol_a_im),
    .symbol_b_re(symbol_b_re),
    .symbol_b_im(symbol_b_im),
    .symbol_a_alone(symbol_a_alone),
    .symbol_last(symbol_last),
    .alone_count(alone_count),
    .stream_done(stream_done),
    .dec_data(dec_data),
    .dec_first(dec_first),
    .dec_last(dec_last),
    .dec_snr(dec_snr),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready)
  );

  // Burst sequencer
  bdm_sequencer u_sequencer (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .event_valid(!event_empty),
    .event_data(event_data),
    .event_pop(event_pop),
    .desc_valid(desc_valid),
    .desc_base(desc_base),
    .desc_pop(desc_pop),
    .search_start(search_start),
    .search_pair(search_pair),
    .search_lag_low(search_lag_low),
    .peak_valid(peak_valid),
    .peak_lag(peak_lag),
    .peak_bin(peak_bin),
    .peak_phase(peak_phase),
    .pilot_start(pilot_start),
    .pilot_done(pilot_done),
    .inc_fine(inc_fine),
    .stream_start(stream_start),
    .estimate_start(estimate_start),
    .estimate_done(estimate_done),
    .noise_a(noise_a),
    .noise_b(noise_b),
    .amp_a(amp_a),
    .amp_b(amp_b),
    .weight_a(weight_a),
    .snr(snr),
    .alone_count(alone_count),
    .stream_done(stream_done),
    .read_select(read_select),
    .release_toggle(release_toggle),
    .result_write(result_write),
    .result_data(result_data),
    .result_full(result_full)
  );

  // AHB-Lite slave with the descriptor and result queues
  bdm_ahb_regs u_ahb_regs (
    .hclk(hclk),
    .hresetn(hresetn),
    .logic_rst_n(hclk_logic_rst_n),
    .logic_request_n(hclk_from_core_n & hclk_from_smp_n),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hburst(ahb_hburst),
    .hprot(ahb_hprot),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hrdata(ahb_hrdata),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .irq(ahb_irq),
    .control_enable(control_enable),
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .desc_valid(desc_valid),
    .desc_base(desc_base),
    .desc_pop(desc_pop),
    .result_write(result_write),
    .result_data(result_data),
    .result_full(result_full),
    .scan_en(scan_en)
  );

  // Scan chains are stitched by the flow
  assign scan_out = 8'd0;

endmodule
