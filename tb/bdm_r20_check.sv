// Release 2.0 comparison of kept fields
`timescale 1ns/1ps

module bdm_r20_check (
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

  // Release 3.0 cycle ledger
  // Core cycles that release 3.0 adds to a combined pair that runs every division, fewest and most. The two-cycle
  // macro read adds one cycle to the search and one to the stream, and the correlator's product stage one to the
  // search, which gives 3. The estimates then take 30 cycles more (332 against 302 from their start). Release 2.0
  // runs a square root, six divisions of 42 and two squares of 18. Release 3.0 runs the same divisions and squares,
  // and adds the root of mean_a (12) and the product m * r_a (18) after snr_a, ahead of the amp_b division. It
  // no longer waits for the pilot pass, which ends earlier. The pair thus takes 33 cycles more.
  localparam int PAIR_ADDITION [2] = '{33, 33};
  localparam int PAIR_CYCLE_LIMIT = 5600;

  // A division skipped on a zero operand takes 1 cycle in place of 42
  localparam int SKIP_SAVING = 41;

  localparam logic [11:0] ADDR_POP     = 12'h014;
  localparam logic [11:0] ADDR_RESULT0 = 12'h020;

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

  // Release 2.0 on the same inputs as dut
  bdm_r20 u_reference (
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

  typedef struct packed {
    logic [7:0]   words_read;
    logic [255:0] words;
  } record_t;

  // Outputs of each copy not yet matched, index 0 dut and 1 release 2.0
  logic [49:0] symbol_queue [2][$];
  record_t     record_queue [2][$];
  int          stall_queue [2][$];
  int          stall_cycles [2] = '{0, 0};
  record_t     record_open [2];

  bit     armed = 1'b0;
  longint symbols_compared = 0;
  longint bursts_compared = 0;
  int     records_compared = 0;
  int     pairs_timed = 0;
  int     addition_low = 0;
  int     addition_high = 0;
  int     mismatches = 0;
  int     inc_fine_skipped = 0;

  // Start once the bench has released all three resets
  // Registers without a reset start apart in the two copies, so nothing is taken before every reset input has
  // been low and then high.
  always @(posedge rst_core_n or posedge rst_smp_n or posedge hresetn)
    if (rst_core_n && rst_smp_n && hresetn && !armed) begin
      armed = 1'b1;
      $display("[%0.3f us] release 2.0 check: comparing symbol framing and the kept fields of result records in order from here",
               $realtime / 1000.0);
    end

  function automatic void mismatch(string message);
    mismatches++;
    $error("release 2.0 check: %s at %0.3f us", message, $realtime / 1000.0);
  endfunction

  // Compare the framing of the symbols in order
  // The weights of release 3.0 differ from release 2.0's, so dec_data and dec_snr are left out and only dec_first
  // and dec_last are held to release 2.0. They are kept in the queues for the messages.
  function automatic void compare_symbols();
    while (symbol_queue[0].size() > 0 && symbol_queue[1].size() > 0) begin
      logic [49:0] seen;
      logic [49:0] expected;
      seen = symbol_queue[0].pop_front();
      expected = symbol_queue[1].pop_front();
      if (seen[49:48] !== expected[49:48])
        mismatch($sformatf("symbol %0d framing differs: dut first %0d last %0d, release 2.0 first %0d last %0d (dut data 0x%08x snr 0x%04x, release 2.0 data 0x%08x snr 0x%04x)",
                           symbols_compared, seen[49], seen[48], expected[49], expected[48],
                           seen[31:0], seen[47:32], expected[31:0], expected[47:32]));
      symbols_compared++;
      if (seen[48] && expected[48]) begin
        bursts_compared++;
        $display("[%0.3f us] release 2.0 check: burst %0d framed alike, %0d symbols so far",
                 $realtime / 1000.0, bursts_compared, symbols_compared);
      end
    end
  endfunction

  // Take each copy's symbols on the edge that follows the falling one
  // dec_ready changes on the falling edge, so the handshake of the next rising edge is read 1 ps after it. The
  // decoder stall cycles of each burst are counted too, because word 7 includes them and the two copies meet
  // dec_ready in different cycles.
  always @(negedge clk_core) begin
    #0.001;
    if (!rst_core_n || !rst_smp_n || !hresetn) begin
      stall_cycles = '{0, 0};
      stall_queue[0] = {};
      stall_queue[1] = {};
    end else if (armed) begin
      if (dec_valid === 1'b1 && dec_ready !== 1'b1)
        stall_cycles[0]++;
      if (reference_dec_valid === 1'b1 && dec_ready !== 1'b1)
        stall_cycles[1]++;
      if (dec_valid === 1'b1 && dec_ready === 1'b1) begin
        symbol_queue[0].push_back({dec_first, dec_last, dec_snr, dec_data});
        if (dec_last) begin
          stall_queue[0].push_back(stall_cycles[0]);
          stall_cycles[0] = 0;
        end
      end
      if (reference_dec_valid === 1'b1 && dec_ready === 1'b1) begin
        symbol_queue[1].push_back({reference_dec_first, reference_dec_last, reference_dec_snr, reference_dec_data});
        if (reference_dec_last) begin
          stall_queue[1].push_back(stall_cycles[1]);
          stall_cycles[1] = 0;
        end
      end
      compare_symbols();
    end
  end

  // Count the divisions that a copy skipped
  // Release 2.0 skips the amp_b division where amp_a is 0, and both releases skip the weight_a division where
  // w_a and w_b are both 0. A weak beam A thus skips two divisions in release 2.0 and at most one in release 3.0,
  // whose amp_b does not depend on amp_a. The fields come from each copy's own record, and no skip is counted
  // where words 3 to 5 were not read.
  function automatic int skipped_divisions(record_t record, bit reference);
    longint amp_a;
    longint amp_b;
    longint noise_a;
    longint noise_b;
    int     skipped;
    amp_a = longint'(record.words[96 +: 12]);
    amp_b = longint'(record.words[112 +: 16]);
    noise_a = longint'(record.words[128 +: 24]);
    noise_b = longint'(record.words[160 +: 24]);
    skipped = 0;
    if (!(record.words_read[3] && record.words_read[4] && record.words_read[5]))
      return 0;
    if (reference && amp_a == 0)
      skipped++;
    if ((amp_a << 16) < (noise_a > 0 ? noise_a : 1) && (amp_b << 16) < (noise_b > 0 ? noise_b : 1))
      skipped++;
    return skipped;
  endfunction

  // Hold word 7 to the ledger
  // A combined pair takes the ledger's addition more in release 3.0 (fewer where it is negative), once the decoder
  // stalls are taken out of both counts and the skipped divisions are credited. Any other result takes the same
  // count in both releases.
  function automatic void check_cycles(record_t seen, record_t expected);
    int seen_cycles;
    int expected_cycles;
    int seen_skipped;
    int expected_skipped;
    int addition;
    int status;
    seen_cycles = int'(seen.words[224 +: 16]);
    expected_cycles = int'(expected.words[224 +: 16]);
    status = int'(seen.words[10:8]);
    if (status != 0) begin
      if (seen_cycles != expected_cycles)
        mismatch($sformatf("result %0d (status %0d) counts %0d cycles, release 2.0 %0d", records_compared, status,
                           seen_cycles, expected_cycles));
      return;
    end
    if (stall_queue[0].size() > 0)
      seen_cycles -= stall_queue[0].pop_front();
    if (stall_queue[1].size() > 0)
      expected_cycles -= stall_queue[1].pop_front();
    seen_skipped = skipped_divisions(seen, 1'b0);
    expected_skipped = skipped_divisions(expected, 1'b1);
    addition = seen_cycles - expected_cycles + SKIP_SAVING * (seen_skipped - expected_skipped);
    if (pairs_timed == 0 || addition < addition_low)
      addition_low = addition;
    if (pairs_timed == 0 || addition > addition_high)
      addition_high = addition;
    pairs_timed++;
    if (addition < PAIR_ADDITION[0] || addition > PAIR_ADDITION[1])
      mismatch($sformatf("result %0d (burst %0d) takes %0d core cycles with %0d divisions skipped, release 2.0 %0d with %0d, an addition of %0d against the ledger's %0d to %0d",
                         records_compared, seen.words[7:0], seen_cycles, seen_skipped, expected_cycles,
                         expected_skipped, addition, PAIR_ADDITION[0], PAIR_ADDITION[1]));
    if (seen_cycles > PAIR_CYCLE_LIMIT)
      mismatch($sformatf("result %0d (burst %0d) takes %0d core cycles, over the %0d of a pair",
                         records_compared, seen.words[7:0], seen_cycles, PAIR_CYCLE_LIMIT));
  endfunction

  // Select the bits of each word that release 3.0 keeps
  // snr, amp_b and weight_a follow release 3.0's amp_b, which divides the peak by beam A's rms and by the products
  // in the bank. inc_fine differs where the bank lag L is negative, because the pilot then starts -L samples in.
  // L is taken from word 1 of dut, and inc_fine is left out when that word was not read.
  function automatic logic [31:0] kept_bits(int word, record_t record);
    logic signed [11:0] delay;
    logic signed [7:0]  offset;
    int                 lag;
    delay = record.words[32 +: 12];
    offset = record.words[48 +: 8];
    lag = int'(delay) - int'(offset);
    case (word)
      0:       return 32'h0000_ffff;
      2:       return (record.words_read[1] && lag >= 0) ? 32'hffff_ffff : 32'h0000_ffff;
      3:       return 32'h0000_ffff;
      6:       return 32'hffff_0000;
      default: return 32'hffff_ffff;
    endcase
  endfunction

  // Compare the kept fields of the records in order, word 7 apart
  function automatic void compare_records();
    while (record_queue[0].size() > 0 && record_queue[1].size() > 0) begin
      record_t seen;
      record_t expected;
      string   detail;
      seen = record_queue[0].pop_front();
      expected = record_queue[1].pop_front();
      detail = "";
      if (seen.words_read != expected.words_read)
        detail = $sformatf(" words read 0x%02x, release 2.0 0x%02x", seen.words_read, expected.words_read);
      if (seen.words_read[2] && kept_bits(2, seen) != 32'hffff_ffff)
        inc_fine_skipped++;
      for (int word = 0; word < 7; word++) begin
        logic [31:0] kept;
        kept = kept_bits(word, seen);
        if (seen.words_read[word] && (seen.words[word * 32 +: 32] & kept) !== (expected.words[word * 32 +: 32] & kept))
          detail = {detail, $sformatf(" word %0d 0x%08x, release 2.0 0x%08x, compared bits 0x%08x", word,
                                      seen.words[word * 32 +: 32], expected.words[word * 32 +: 32], kept)};
      end
      if (detail != "")
        mismatch($sformatf("result %0d differs in a kept field:%s", records_compared, detail));
      else if (seen.words_read[0] && seen.words_read[7])
        check_cycles(seen, expected);
      $display("[%0.3f us] release 2.0 check: result %0d compared, burst %0d status %0d, word 7 %0d and %0d in release 2.0",
               $realtime / 1000.0, records_compared, seen.words[7:0], seen.words[10:8], seen.words[224 +: 16],
               expected.words[224 +: 16]);
      records_compared++;
    end
  endfunction

  // Follow each copy's answers on the bus
  // The bench drives the bus on the falling edge of hclk, so 1 ps after it the address phase and each copy's
  // answer for the next rising edge are settled. A record counts once its pop is answered OKAY.
  bit          data_phase = 1'b0;
  bit          data_write = 1'b0;
  logic [11:0] data_address = '0;

  function automatic void bus_answer(int copy, logic [31:0] rdata, logic resp);
    if (resp !== 1'b0)
      return;
    if (!data_write && data_address >= ADDR_RESULT0 && data_address < ADDR_RESULT0 + 12'h020) begin
      record_open[copy].words[int'(data_address[4:2]) * 32 +: 32] = rdata;
      record_open[copy].words_read[data_address[4:2]] = 1'b1;
    end else if (data_write && data_address == ADDR_POP) begin
      record_queue[copy].push_back(record_open[copy]);
      record_open[copy] = '0;
    end
  endfunction

  always @(negedge hclk) begin
    #0.001;
    if (!hresetn || !rst_core_n || !rst_smp_n) begin
      data_phase = 1'b0;
      record_open[0] = '0;
      record_open[1] = '0;
    end else if (armed && ahb_hready === 1'b1) begin
      if (data_phase) begin
        bus_answer(0, ahb_hrdata, ahb_hresp);
        bus_answer(1, reference_ahb_hrdata, reference_ahb_hresp);
        compare_records();
      end
      data_phase = ahb_hsel && ahb_htrans[1];
      data_write = ahb_hwrite;
      data_address = ahb_haddr;
    end
  end

  // Fail on outputs that one copy gave and the other did not
  final begin
    $display("release 2.0 check: %0d result records compared in their kept fields (inc_fine left out in %0d, at a negative lag or without word 1) and %0d symbols (%0d bursts) in their framing, %0d pairs timed, %0d to %0d core cycles added (skipped divisions credited) against the ledger's %0d to %0d, mismatches %0d",
             records_compared, inc_fine_skipped, symbols_compared, bursts_compared, pairs_timed, addition_low,
             addition_high, PAIR_ADDITION[0], PAIR_ADDITION[1], mismatches);
    if (symbol_queue[0].size() > 0 || symbol_queue[1].size() > 0)
      $error("release 2.0 check: %0d symbols of dut and %0d of release 2.0 were not matched at the end",
             symbol_queue[0].size(), symbol_queue[1].size());
    if (record_queue[0].size() > 0 || record_queue[1].size() > 0)
      $error("release 2.0 check: %0d result records of dut and %0d of release 2.0 were not matched at the end",
             record_queue[0].size(), record_queue[1].size());
    if (reference_dec_valid === 1'b1 && dec_valid !== 1'b1)
      $error("release 2.0 check: release 2.0 still offers a symbol that dut does not");
    if (dec_valid === 1'b1 && reference_dec_valid !== 1'b1)
      $error("release 2.0 check: dut still offers a symbol that release 2.0 does not");
    if (records_compared == 0 && symbols_compared == 0)
      $error("release 2.0 check: nothing was compared");
  end

endmodule

bind bdm_tb bdm_r20_check u_r20_check (.*);
