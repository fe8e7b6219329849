// Illinois-BDM top-level testbench
`timescale 1ns/1ps

module bdm_tb;

  // Register map
  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS  = 12'h008;
  localparam logic [11:0] ADDR_DESC    = 12'h010;
  localparam logic [11:0] ADDR_POP     = 12'h014;
  localparam logic [11:0] ADDR_RESULT0 = 12'h020;
  localparam logic [31:0] ID_VALUE     = 32'h4244_4D01;
  localparam logic [31:0] CONTROL_RUN  = 32'h0000_0003;

  // Case storage
  localparam int MAX_LINES   = 1 << 18;
  localparam int MAX_RESULTS = 1024;
  localparam int MAX_SYMBOLS = 1 << 17;
  localparam int BURST       = 1024;

  // Clocks, resets and ports
  logic        clk_core = 1'b0;
  logic        clk_smp = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_smp_n = 1'b0;
  logic        hresetn = 1'b0;

  logic [31:0] smp_a_data = '0;
  logic        smp_a_valid = 1'b0;
  logic        smp_a_start = 1'b0;
  logic [31:0] smp_b_data = '0;
  logic        smp_b_valid = 1'b0;
  logic        smp_b_start = 1'b0;

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = 3'd0;
  logic [3:0]  ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         ahb_irq;

  wire  [31:0] dec_data;
  wire         dec_first;
  wire         dec_last;
  wire  [15:0] dec_snr;
  wire         dec_valid;
  logic        dec_ready = 1'b0;

  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  bdm dut (.*);

  // Run options
  string       test_name = "case";
  string       case_list = "";
  string       reset_kind = "core";
  string       ready_mode = "case";
  string       skip_list = "";
  int          seed = 1;
  int          ready_percent = 50;
  string       segment_reset = "";
  int          drift_ps = 0;
  int          hclk_drift_ps = 0;
  int          watchdog_us = 0;
  real         core_period = 8.333;
  real         smp_period = 16.666;
  real         hclk_period = 20.0;

  // Failure count and progress
  int          errors = 0;
  bit          finishing = 1'b0;

  function automatic string now_text();
    return $sformatf("%0.3f us", $realtime / 1000.0);
  endfunction

  function automatic void note(string message);
    if (!finishing)
      $display("[%s] %s", now_text(), message);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("[%s] BENCH FAIL %s", now_text(), message);
    if (errors >= 12 && !finishing) begin
      finishing = 1'b1;
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  task automatic finish_run();
    finishing = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // Pseudo-random numbers, one stream for the host and one for the decoder
  int unsigned random_state = 32'h2545_f491;
  int unsigned ready_state = 32'h9e37_79b9;

  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random(random_state) % (high - low + 1));
  endfunction

  // Clock generators
  // A generator leaves its clock low while the clock is held stopped.
  bit  clock_held [3] = '{1'b0, 1'b0, 1'b0};
  real core_phase;
  real smp_phase;
  real hclk_phase;

  initial begin : core_clock
    real high_time;
    real low_time;
    #1;
    high_time = $floor(core_period * 500.0) / 1000.0;
    low_time = core_period - high_time;
    #(core_phase);
    forever begin
      clk_core = !clock_held[0];
      #(high_time);
      clk_core = 1'b0;
      #(low_time);
    end
  end

  initial begin : smp_clock
    real high_time;
    real low_time;
    #1;
    high_time = $floor(smp_period * 500.0) / 1000.0;
    low_time = smp_period - high_time + drift_ps / 1000.0;
    #(smp_phase);
    forever begin
      clk_smp = !clock_held[1];
      #(high_time);
      clk_smp = 1'b0;
      #(low_time);
    end
  end

  initial begin : bus_clock
    #1;
    #(hclk_phase);
    forever begin
      hclk = !clock_held[2];
      #(hclk_period / 2.0);
      hclk = 1'b0;
      #(hclk_period / 2.0 + hclk_drift_ps / 1000.0);
    end
  end

  // Cycle counters
  longint core_cycles = 0;
  longint hclk_edges = 0;
  int     bus_up_edges = 0;

  always @(posedge clk_core) core_cycles++;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn)
      bus_up_edges = 0;
    else begin
      hclk_edges++;
      if (bus_up_edges < 1000)
        bus_up_edges++;
    end
  end

  task automatic core_wait(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic smp_wait(int cycles);
    repeat (cycles) @(negedge clk_smp);
  endtask

  task automatic hclk_wait(int cycles);
    repeat (cycles) @(negedge hclk);
  endtask

  // Descriptors that a probe writes as soon as the logic takes them
  logic [11:0] fresh_list[$];
  int          fresh_limit = 4;
  int          fresh_accepted = 0;

  // Case data
  logic [31:0]  meta [8];
  logic [67:0]  sample_line [MAX_LINES];
  logic [11:0]  descriptor_line [MAX_RESULTS];
  logic [255:0] result_line [MAX_RESULTS];
  logic [51:0]  symbol_line [MAX_SYMBOLS];
  logic [31:0]  segment_line [64];
  int           case_lines;
  int           case_descriptors;
  int           case_results;
  int           case_symbols;
  int           case_segments;

  // Bursts found in the samples
  int burst_start_line[$];
  int burst_end_line[$];

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // Segments and instructions from the case's own description
  typedef struct {
    int    line_first;
    int    line_last;
    int    desc_first;
    int    desc_last;
    int    results;
    int    symbols;
    int    desc_gate;
    string reset_after;
  } segment_t;

  segment_t case_segment[$];
  int       case_hold_symbol = -1;
  int       case_hold_line = -1;

  function automatic int find_text(string text, string key);
    for (int position = 0; position + key.len() <= text.len(); position++)
      if (text.substr(position, position + key.len() - 1) == key)
        return position;
    return -1;
  endfunction

  function automatic int number_after(string text, string key);
    int position;
    int value;
    position = find_text(text, key);
    if (position < 0 || $sscanf(text.substr(position + key.len(), text.len() - 1), "%d", value) != 1)
      return -1;
    return value;
  endfunction

  task automatic read_instructions(string path);
    int handle;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("no %s", path));
      finish_run();
    end
    case_segment = {};
    case_hold_symbol = -1;
    case_hold_line = -1;
    while ($fgets(line, handle) > 0) begin
      segment_t segment;
      int index;
      int fields_read;
      while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r"))
        line = line.substr(0, line.len() - 2);
      fields_read = $sscanf(line, "Segment %d: sample lines %d to %d, descriptor lines %d to %d, expected results %d, expected symbols %d.",
                            index, segment.line_first, segment.line_last, segment.desc_first, segment.desc_last,
                            segment.results, segment.symbols);
      if (fields_read == 7) begin
        if (index != case_segment.size())
          fail($sformatf("case.txt lists segment %0d out of order", index));
        segment.desc_gate = -1;
        segment.reset_after = "";
        case_segment.push_back(segment);
        continue;
      end
      if ($sscanf(line, "Segment %d:", index) == 1) begin
        if (index < 0 || index >= case_segment.size())
          fail($sformatf("case.txt: instruction for an unknown segment: %s", line));
        else if (find_text(line, "write its descriptors, up to four, before its first sample line, then push one more each time a result is popped") >= 0)
          case_segment[index].desc_gate = -1;
        else if (find_text(line, "write no descriptor before sample line") >= 0 &&
                 find_text(line, "then fill the queue and push one more each time a result is popped") >= 0)
          case_segment[index].desc_gate = number_after(line, "write no descriptor before sample line ");
        else if (find_text(line, "its expected results and symbols are all out before its last sample line") >= 0) begin
          if (find_text(line, "apply rst_core_n") >= 0)
            case_segment[index].reset_after = "rst_core_n";
          else if (find_text(line, "apply rst_smp_n") >= 0)
            case_segment[index].reset_after = "rst_smp_n";
          else if (find_text(line, "apply hresetn") >= 0)
            case_segment[index].reset_after = "hresetn";
          else
            fail($sformatf("case.txt: no reset named in: %s", line));
        end else
          fail($sformatf("case.txt: instruction not understood: %s", line));
        continue;
      end
      if (find_text(line, "dec_ready:") == 0) begin
        if (line == "dec_ready: hold high throughout.")
          ;
        else if (find_text(line, "dec_ready: hold low from the moment symbol line ") == 0 &&
                 find_text(line, "high at every other time") >= 0) begin
          case_hold_symbol = number_after(line, "symbol line ");
          case_hold_line = number_after(line, "until sample line ");
          if (case_hold_symbol < 0 || case_hold_line < 0)
            fail($sformatf("case.txt: dec_ready instruction not understood: %s", line));
        end else
          fail($sformatf("case.txt: dec_ready instruction not understood: %s", line));
        continue;
      end
      if (find_text(line, "Not compared:") == 0 &&
          line != "Not compared: result word 7 (core cycle count) of every result. Every other bit is compared.")
        fail($sformatf("case.txt: compare instruction not understood: %s", line));
    end
    $fclose(handle);
    if (case_segment.size() == 0)
      fail($sformatf("%s lists no segment", path));
  endtask

  bit load_case_pending = 1'b0;
  string load_case_name;

  task automatic load_case(string name);
    load_case_name = name;
    load_case_pending = 1'b1;
    wait (!load_case_pending);
  endtask

  initial forever begin : load_case_server
    wait (load_case_pending);
    load_case_body(load_case_name);
    load_case_pending = 1'b0;
  end

  task automatic load_case_body(string name);
    string folder;
    int results;
    int symbols;
    folder = {"tests/cases/", name, "/"};
    if (!file_exists({folder, "meta.hex"})) begin
      fail($sformatf("case %s has no meta.hex", name));
      finish_run();
    end
    $readmemh({folder, "meta.hex"}, meta, 0, 5);
    case_lines = meta[0];
    case_descriptors = meta[1];
    case_results = meta[2];
    case_symbols = meta[3];
    case_segments = meta[4];
    if (case_lines > MAX_LINES || case_descriptors > MAX_RESULTS || case_results > MAX_RESULTS ||
        case_symbols > MAX_SYMBOLS || case_segments > 64) begin
      fail($sformatf("case %s is larger than the bench holds", name));
      finish_run();
    end
    if (case_lines > 0)
      $readmemh({folder, "samples.hex"}, sample_line, 0, case_lines - 1);
    if (case_descriptors > 0)
      $readmemh({folder, "descriptors.hex"}, descriptor_line, 0, case_descriptors - 1);
    if (case_results > 0)
      $readmemh({folder, "results.hex"}, result_line, 0, case_results - 1);
    if (case_symbols > 0)
      $readmemh({folder, "symbols.hex"}, symbol_line, 0, case_symbols - 1);
    if (case_segments > 0)
      $readmemh({folder, "segments.hex"}, segment_line, 0, case_segments - 1);
    read_instructions({folder, "case.txt"});

    // Check that the description and the files agree
    results = 0;
    symbols = 0;
    foreach (case_segment[index]) begin
      if (index < case_segments && case_segment[index].line_first != segment_line[index])
        fail($sformatf("case %s: segment %0d starts at line %0d in case.txt and %0d in segments.hex", name, index,
                       case_segment[index].line_first, segment_line[index]));
      results += case_segment[index].results;
      symbols += case_segment[index].symbols;
    end
    if (case_segment.size() != case_segments || results != case_results || symbols != case_symbols)
      fail($sformatf("case %s: case.txt and meta.hex disagree on segments, results or symbols", name));
    find_bursts();
    note($sformatf("case %s: %0d sample lines, %0d descriptors, %0d results, %0d symbols, %0d segments, %0d bursts in the samples",
                   name, case_lines, case_descriptors, case_results, case_symbols, case_segments, burst_start_line.size()));
  endtask

  // Locate each burst from beam A's starts, ending where both beams have counted 1,024 samples
  task automatic find_bursts();
    int a_count;
    int b_count;
    int a_start;
    int a_end;
    int b_end;
    bit a_open;
    bit b_open;
    burst_start_line = {};
    burst_end_line = {};
    a_open = 1'b0;
    b_open = 1'b0;
    a_count = 0;
    b_count = 0;
    a_start = 0;
    a_end = -1;
    b_end = -1;
    for (int line = 0; line < case_lines; line++) begin
      logic [67:0] word;
      word = sample_line[line];
      if (word[66]) begin
        if (!a_open && word[67]) begin
          a_open = 1'b1;
          a_count = 0;
          a_start = line;
        end
        if (a_open) begin
          a_count++;
          if (a_count == BURST) begin
            a_open = 1'b0;
            a_end = line;
          end
        end
      end
      if (word[64]) begin
        if (!b_open && word[65]) begin
          b_open = 1'b1;
          b_count = 0;
        end
        if (b_open) begin
          b_count++;
          if (b_count == BURST) begin
            b_open = 1'b0;
            b_end = line;
          end
        end
      end
      if (a_end >= 0 && !b_open) begin
        burst_start_line.push_back(a_start);
        burst_end_line.push_back(a_end > b_end || b_end < a_start ? a_end : b_end);
        a_end = -1;
      end
    end
  endtask

  // Traffic plan: what the current segment applies and expects
  int           plan_first_line = 0;
  int           plan_lines = 0;
  logic [11:0]  plan_desc[$];
  int           plan_desc_gate = -1;
  logic [255:0] plan_result[$];
  logic [255:0] plan_mask[$];
  int           plan_first_symbol = 0;
  int           plan_symbols = 0;
  int           desc_next = 0;
  int           result_done = 0;
  int           symbol_next = 0;
  int           worst_cycles = 0;
  int           ok_results = 0;
  int           dropped_results = 0;
  logic [255:0] compare_mask = '1;

  // Result fields for reports and masks
  typedef struct {
    string name;
    int    word;
    int    low;
    int    width;
  } field_t;

  field_t fields[15] = '{
    '{"number", 0, 0, 8},     '{"status", 0, 8, 3},     '{"snr", 0, 16, 16},
    '{"delay", 1, 0, 12},     '{"bin", 1, 12, 2},       '{"offset", 1, 16, 8},
    '{"phase", 2, 0, 16},     '{"inc_fine", 2, 16, 16}, '{"amp_a", 3, 0, 16},
    '{"amp_b", 3, 16, 16},    '{"noise_a", 4, 0, 24},   '{"noise_b", 5, 0, 24},
    '{"weight_a", 6, 0, 16},  '{"alone", 6, 16, 11},    '{"cycles", 7, 0, 16}
  };

  function automatic logic [255:0] field_mask(int index);
    return ((256'd1 << fields[index].width) - 256'd1) << (fields[index].word * 32 + fields[index].low);
  endfunction

  function automatic int field_value(logic [255:0] record, int index);
    return int'((record >> (fields[index].word * 32 + fields[index].low)) & ((256'd1 << fields[index].width) - 1));
  endfunction

  // Build the compare mask: the cycle count is never compared, and +skip names more fields
  task automatic build_mask();
    string name;
    compare_mask = ~field_mask(14);
    name = "";
    for (int position = 0; position <= skip_list.len(); position++) begin
      if (position == skip_list.len() || skip_list[position] == ",") begin
        if (name.len() > 0) begin
          bit known;
          known = 1'b0;
          for (int index = 0; index < 15; index++)
            if (fields[index].name == name) begin
              compare_mask &= ~field_mask(index);
              known = 1'b1;
            end
          if (!known)
            fail($sformatf("+skip names an unknown field %s", name));
          else
            note($sformatf("result field %s is not compared in this run", name));
        end
        name = "";
      end else
        name = {name, string'(skip_list[position])};
    end
  endtask

  // Plan one segment of the loaded case
  task automatic plan_segment(int index);
    int result_first;
    int symbol_first;
    result_first = 0;
    symbol_first = 0;
    for (int earlier = 0; earlier < index; earlier++) begin
      result_first += case_segment[earlier].results;
      symbol_first += case_segment[earlier].symbols;
    end
    plan_first_line = case_segment[index].line_first;
    plan_lines = case_segment[index].line_last + 1;
    plan_desc = {};
    for (int line = case_segment[index].desc_first; line <= case_segment[index].desc_last; line++)
      plan_desc.push_back(descriptor_line[line]);
    plan_desc_gate = case_segment[index].desc_gate;
    plan_result = {};
    plan_mask = {};
    for (int line = 0; line < case_segment[index].results; line++) begin
      plan_result.push_back(result_line[result_first + line]);
      plan_mask.push_back(compare_mask);
    end
    plan_first_symbol = symbol_first;
    plan_symbols = case_segment[index].symbols;
    fresh_list = plan_desc;
    fresh_limit = plan_desc_gate >= 0 ? 0 : 4;
  endtask

  // AHB-Lite master
  typedef enum int {KIND_PLAIN, KIND_DESC_FRESH, KIND_OTHER} kind_t;

  typedef struct {
    kind_t     kind;
    bit        select;
    bit [1:0]  trans;
    bit        write;
    bit [2:0]  size;
    bit [2:0]  burst;
    bit [11:0] address;
    bit [31:0] wdata;
    int        other_waits;
    bit        cancel_on_error;
  } request_t;

  typedef struct {
    bit        done;
    bit        error;
    bit        aborted;
    bit        issued;
    bit        write;
    bit [11:0] address;
    bit [31:0] rdata;
    bit [31:0] wdata;
    int        waits;
    realtime   finish_time;
    longint    finish_edge;
  } reply_t;

  typedef enum int {OWNER_NONE, OWNER_SLAVE, OWNER_OTHER} owner_t;

  request_t    ahb_queue[$];
  reply_t      ahb_reply[$];
  int          ahb_issue_index = 0;
  int          ahb_complete_count = 0;
  bit          ahb_busy = 1'b0;
  int          addr_slot = -1;
  int          data_slot = -1;
  owner_t      data_owner = OWNER_NONE;
  int          other_left = 0;
  bit          snap_ready = 1'b1;
  bit          snap_resp = 1'b0;
  bit [31:0]   snap_rdata = '0;
  bit          snap_hresetn = 1'b0;

  // Descriptors that a probe writes as soon as the logic takes them

  function automatic request_t plain(bit write, bit [11:0] address, bit [31:0] wdata);
    request_t request;
    request.kind = KIND_PLAIN;
    request.select = 1'b1;
    request.trans = 2'b10;
    request.write = write;
    request.size = 3'd2;
    request.burst = 3'd0;
    request.address = address;
    request.wdata = wdata;
    request.other_waits = 0;
    request.cancel_on_error = 1'b0;
    return request;
  endfunction

  function automatic request_t other_slave(int waits);
    request_t request;
    request = plain(1'b0, 12'h0f0, 0);
    request.kind = KIND_OTHER;
    request.select = 1'b0;
    request.other_waits = waits;
    return request;
  endfunction

  function automatic request_t fresh_desc();
    request_t request;
    request = plain(1'b1, ADDR_DESC, 0);
    request.kind = KIND_DESC_FRESH;
    return request;
  endfunction

  function automatic bit is_status_read(reply_t reply);
    return !reply.write && reply.address == ADDR_STATUS;
  endfunction

  function automatic int fresh_in_flight();
    int count;
    count = 0;
    if (addr_slot >= 0 && ahb_queue[addr_slot].kind == KIND_DESC_FRESH)
      count++;
    if (data_slot >= 0 && ahb_queue[data_slot].kind == KIND_DESC_FRESH)
      count++;
    return count;
  endfunction

  // Retire a data phase and check its response timing
  function automatic void complete_transfer(int slot);
    reply_t reply;
    reply = ahb_reply[slot];
    reply.done = 1'b1;
    reply.finish_time = $realtime;
    reply.finish_edge = hclk_edges;
    if (data_owner == OWNER_SLAVE) begin
      reply.error = snap_resp;
      reply.rdata = snap_rdata;
      if (!ahb_queue[slot].trans[1] && (snap_resp || reply.waits != 0))
        fail($sformatf("IDLE or BUSY transfer to 0x%03x got hresp %0d after %0d wait states",
                       reply.address, snap_resp, reply.waits));
      if (snap_resp && reply.waits != 1)
        fail($sformatf("ERROR response to 0x%03x took %0d wait states, not one", reply.address, reply.waits));
      if (!snap_resp && reply.waits != 0)
        fail($sformatf("OKAY response to 0x%03x took %0d wait states, not zero", reply.address, reply.waits));
      if (snap_resp && !reply.write && snap_rdata != 0)
        fail($sformatf("ERROR read of 0x%03x returned 0x%08x, not 0", reply.address, snap_rdata));
    end else begin
      reply.error = 1'b0;
      reply.rdata = '0;
    end
    if (ahb_queue[slot].kind == KIND_DESC_FRESH && !reply.error)
      fresh_accepted++;
    if (is_status_read(reply) && !reply.error && reply.rdata[0])
      fresh_accepted = 0;
    ahb_reply[slot] = reply;
    ahb_complete_count++;
  endfunction

  function automatic void abort_transfer(int slot);
    ahb_reply[slot].aborted = 1'b1;
    ahb_reply[slot].done = 1'b1;
    ahb_reply[slot].finish_time = $realtime;
    ahb_complete_count++;
  endfunction

  // Let a run issue in the first cycle after a reset ends
  bit          issue_at_release = 1'b0;

  // Drive the bus at each falling edge from what the last rising edge sampled
  always @(negedge hclk) begin : ahb_engine
    if (!hresetn || !snap_hresetn) begin
      if (addr_slot >= 0)
        abort_transfer(addr_slot);
      if (data_slot >= 0)
        abort_transfer(data_slot);
      addr_slot = -1;
      data_slot = -1;
      data_owner = OWNER_NONE;
      if (!hresetn)
        fresh_accepted = 0;
    end else if (snap_ready) begin
      if (data_slot >= 0)
        complete_transfer(data_slot);
      data_slot = addr_slot;
      addr_slot = -1;
      data_owner = OWNER_NONE;
      if (data_slot >= 0) begin
        if (ahb_queue[data_slot].kind == KIND_OTHER) begin
          data_owner = OWNER_OTHER;
          other_left = ahb_queue[data_slot].other_waits;
        end else if (ahb_queue[data_slot].select)
          data_owner = OWNER_SLAVE;
        if (ahb_queue[data_slot].kind == KIND_DESC_FRESH) begin
          if (fresh_list.size() > 0)
            ahb_queue[data_slot].wdata = {20'd0, fresh_list[fresh_accepted % fresh_list.size()]};
          ahb_reply[data_slot].wdata = ahb_queue[data_slot].wdata;
        end
      end
    end else begin
      if (data_slot >= 0)
        ahb_reply[data_slot].waits++;
      if (data_owner == OWNER_OTHER && other_left > 0)
        other_left--;

      // A master may turn the next transfer into IDLE during the first cycle of an ERROR
      if (data_owner == OWNER_SLAVE && snap_resp && addr_slot >= 0 && ahb_queue[addr_slot].cancel_on_error) begin
        abort_transfer(addr_slot);
        addr_slot = -1;
      end
    end

    // Next address phase; none in the two cycles that the bus interface's reset synchronizer takes, unless asked
    if (hresetn && addr_slot < 0 && (bus_up_edges >= 2 || issue_at_release) && ahb_issue_index < ahb_queue.size()) begin
      addr_slot = ahb_issue_index;
      ahb_issue_index++;
      if (ahb_queue[addr_slot].kind == KIND_DESC_FRESH &&
          fresh_accepted + fresh_in_flight() > (fresh_limit < fresh_list.size() ? fresh_limit : fresh_list.size())) begin
        ahb_queue[addr_slot] = plain(1'b0, ADDR_STATUS, 0);
      end
      ahb_reply[addr_slot].issued = 1'b1;
      ahb_reply[addr_slot].write = ahb_queue[addr_slot].write;
      ahb_reply[addr_slot].address = ahb_queue[addr_slot].address;
      ahb_reply[addr_slot].wdata = ahb_queue[addr_slot].wdata;
    end

    if (addr_slot >= 0) begin
      ahb_hsel = ahb_queue[addr_slot].select;
      ahb_haddr = ahb_queue[addr_slot].address;
      ahb_htrans = ahb_queue[addr_slot].trans;
      ahb_hwrite = ahb_queue[addr_slot].write;
      ahb_hsize = ahb_queue[addr_slot].size;
      ahb_hburst = ahb_queue[addr_slot].burst;
      ahb_hprot = 4'(next_random(random_state));
    end else begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_haddr = 12'(next_random(random_state));
      ahb_hwrite = 1'(next_random(random_state));
      ahb_hsize = 3'd2;
      ahb_hburst = 3'd0;
    end
    ahb_hwdata = data_slot >= 0 ? ahb_queue[data_slot].wdata : next_random(random_state);

    case (data_owner)
      OWNER_SLAVE: ahb_hready = ahb_hreadyout;
      OWNER_OTHER: ahb_hready = other_left == 0;
      default:     ahb_hready = 1'b1;
    endcase
    snap_ready = ahb_hready;
    snap_resp = ahb_hresp;
    snap_rdata = ahb_hrdata;
    snap_hresetn = hresetn;
  end

  // Run a list of transfers back to back, one caller at a time
  request_t ahb_run_requests[$];
  reply_t   ahb_run_replies[$];
  bit       ahb_run_pending = 1'b0;

  task automatic ahb_run(input request_t requests[$], output reply_t replies[$]);
    while (ahb_busy)
      @(negedge hclk);
    ahb_busy = 1'b1;
    ahb_run_requests = requests;
    ahb_run_pending = 1'b1;
    wait (!ahb_run_pending);
    replies = ahb_run_replies;
    ahb_busy = 1'b0;
  endtask

  initial forever begin : ahb_run_server
    reply_t blank;
    wait (ahb_run_pending);
    blank = '{default: 0};
    ahb_reply = {};
    foreach (ahb_run_requests[index]) begin
      blank.write = ahb_run_requests[index].write;
      blank.address = ahb_run_requests[index].address;
      ahb_reply.push_back(blank);
    end
    ahb_complete_count = 0;
    ahb_issue_index = 0;
    ahb_queue = ahb_run_requests;
    while (ahb_complete_count < ahb_run_requests.size())
      @(negedge hclk);
    ahb_run_replies = ahb_reply;
    ahb_queue = {};
    ahb_issue_index = 0;
    ahb_run_pending = 1'b0;
  end

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    request_t requests[$];
    reply_t replies[$];
    requests.push_back(plain(1'b0, address, 0));
    ahb_run(requests, replies);
    data = replies[0].rdata;
    error = replies[0].error || replies[0].aborted;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    request_t requests[$];
    reply_t replies[$];
    requests.push_back(plain(1'b1, address, data));
    ahb_run(requests, replies);
    error = replies[0].error || replies[0].aborted;
  endtask

  // Status register
  typedef struct {
    bit in_reset;
    bit reset_seen;
    bit desc_full;
    bit result_ready;
    int desc_level;
    int result_level;
  } status_t;

  function automatic status_t decode_status(logic [31:0] value);
    status_t status;
    status.in_reset = value[0];
    status.reset_seen = value[1];
    status.desc_full = value[2];
    status.result_ready = value[3];
    status.desc_level = int'(value[6:4]);
    status.result_level = int'(value[10:8]);
    return status;
  endfunction

  function automatic void check_status_form(logic [31:0] value, realtime read_time = $realtime);
    status_t status;
    string when;
    status = decode_status(value);
    when = $sformatf("read at %0.3f us", read_time / 1000.0);
    if (value[31:11] != 0 || value[7] != 0)
      fail($sformatf("STATUS 0x%08x %s sets unused bits", value, when));
    if (status.desc_level > 4 || status.result_level > 4)
      fail($sformatf("STATUS 0x%08x %s gives a level above the queue depth of 4", value, when));
    if (status.desc_full != (status.desc_level == 4))
      fail($sformatf("STATUS 0x%08x %s: DESC_FULL disagrees with DESC_LEVEL", value, when));
    if (status.result_ready != (status.result_level != 0))
      fail($sformatf("STATUS 0x%08x %s: RESULT_READY disagrees with RESULT_LEVEL", value, when));
  endfunction

  task automatic read_status(output status_t status, output logic [31:0] value);
    bit error;
    ahb_read(ADDR_STATUS, value, error);
    if (error)
      fail("STATUS read got ERROR");
    check_status_form(value);
    status = decode_status(value);
  endtask

  // Interrupt: never high while IRQ_ENABLE is clear
  bit irq_enabled = 1'b0;
  int irq_settle = 0;

  always @(negedge hclk) begin
    if (irq_settle > 0)
      irq_settle--;
    else if (hresetn && !irq_enabled && ahb_irq === 1'b1)
      fail("ahb_irq is high while CONTROL.IRQ_ENABLE is clear");
  end

  task automatic write_control(logic [31:0] value);
    bit error;
    ahb_write(ADDR_CONTROL, value, error);
    if (error)
      fail($sformatf("CONTROL write of 0x%08x got ERROR", value));
    irq_enabled = value[1];
    irq_settle = 2;
  endtask

  // Sample ports
  bit  traffic_on = 1'b0;
  bit  storm_on = 1'b0;
  int  line_index = 0;
  int  line_stop = 0;

  always @(negedge clk_smp) begin : sample_driver
    if (storm_on) begin
      smp_a_data = next_random(random_state);
      smp_b_data = next_random(random_state);
      smp_a_valid = 1'b1;
      smp_b_valid = 1'b1;
      smp_a_start = 1'b1;
      smp_b_start = 1'b1;
    end else if (traffic_on && line_index < line_stop) begin
      {smp_a_start, smp_a_valid, smp_b_start, smp_b_valid, smp_b_data, smp_a_data} = sample_line[line_index];
      line_index++;
    end else begin
      smp_a_data = next_random(random_state);
      smp_b_data = next_random(random_state);
      smp_a_valid = 1'b0;
      smp_b_valid = 1'b0;
      smp_a_start = 1'(next_random(random_state));
      smp_b_start = 1'(next_random(random_state));
    end
  end

  // Decoder port
  bit     symbols_forbidden = 1'b0;
  bit     in_burst = 1'b0;
  int     burst_symbols = 0;
  logic [15:0] burst_snr = '0;
  bit     ready_ever_low = 1'b0;
  bit     hold_armed = 1'b0;

  // Symbol line from which a run holds dec_ready low
  int     hold_from_symbol = -1;

  // dec_ready: random where the run asks, else held low where the case says
  function automatic bit ready_now();
    if (hold_from_symbol >= 0 && symbol_next >= hold_from_symbol)
      return 1'b0;
    if (ready_mode == "random")
      return int'(next_random(ready_state) % 100) < ready_percent;
    return !(hold_armed && line_index <= case_hold_line);
  endfunction

  always @(negedge clk_core) begin : decoder_sink
    logic [51:0] got;
    logic [51:0] expected;
    int position;
    dec_ready = ready_now();
    if (!dec_ready)
      ready_ever_low = 1'b1;
    if (!rst_core_n && dec_valid !== 1'b0)
      fail("dec_valid is not low while rst_core_n is low");
    if (symbols_forbidden && dec_valid === 1'b1)
      fail("dec_valid is high between a reset and fresh traffic");
    if (rst_core_n && dec_valid === 1'b1 && dec_ready) begin
      got = {2'b00, dec_first, dec_last, dec_snr, dec_data};
      position = symbol_next - plan_first_symbol;
      if (dec_first) begin
        if (in_burst)
          fail($sformatf("dec_first after %0d symbols of an unfinished burst", burst_symbols));
        in_burst = 1'b1;
        burst_symbols = 0;
        burst_snr = dec_snr;
      end else if (!in_burst)
        fail("symbol without dec_first outside a burst");
      burst_symbols++;
      if (dec_snr != burst_snr)
        fail($sformatf("dec_snr changed within a burst, 0x%04x then 0x%04x", burst_snr, dec_snr));
      if (dec_last) begin
        if (burst_symbols != BURST)
          fail($sformatf("dec_last on symbol %0d of a burst, not %0d", burst_symbols, BURST));
        in_burst = 1'b0;
      end else if (burst_symbols == BURST) begin
        fail("symbol 1,024 of a burst without dec_last");
        in_burst = 1'b0;
      end
      if (position >= plan_symbols)
        fail($sformatf("unexpected symbol after %0d expected ones (data 0x%08x first %0d last %0d)", plan_symbols,
                       dec_data, dec_first, dec_last));
      else begin
        expected = symbol_line[symbol_next];
        if (got != expected)
          fail($sformatf("symbol line %0d (burst %0d of the segment, index %0d): expected data 0x%08x snr 0x%04x first %0d last %0d, got data 0x%08x snr 0x%04x first %0d last %0d",
                         symbol_next, position / BURST, position % BURST, expected[31:0], expected[47:32],
                         expected[49], expected[48], dec_data, dec_snr, dec_first, dec_last));
      end
      if (symbol_next == case_hold_symbol && ready_mode != "random") begin
        hold_armed = 1'b1;
        note($sformatf("dec_ready held low from symbol line %0d until sample line %0d", symbol_next, case_hold_line));
      end
      symbol_next++;
      if (dec_last)
        note($sformatf("burst of 1,024 symbols taken, %0d of %0d in this segment", position + 1, plan_symbols));
    end
  end

  // Protocol assertions on the ports
  bit reset_guard = 1'b1;
  bit bus_checked = 1'b0;

  dec_held: assert property (@(posedge clk_core) disable iff (reset_guard || !rst_core_n)
    (dec_valid && !dec_ready) |=> (dec_valid && $stable(dec_data) && $stable(dec_first) && $stable(dec_last) && $stable(dec_snr)))
    else fail("dec_* changed while dec_valid was high and dec_ready low");

  dec_one_mark: assert property (@(posedge clk_core) disable iff (reset_guard || !rst_core_n)
    dec_valid |-> !(dec_first && dec_last))
    else fail("dec_first and dec_last on the same symbol");

  dec_known: assert property (@(posedge clk_core) disable iff (reset_guard || !rst_core_n)
    !$isunknown(dec_valid) && (!dec_valid || !$isunknown({dec_first, dec_last, dec_data, dec_snr})))
    else fail("unknown value on the decoder port");

  error_second_cycle: assert property (@(posedge hclk) disable iff (!hresetn || !bus_checked)
    (ahb_hresp && !ahb_hreadyout) |=> (ahb_hresp && ahb_hreadyout))
    else fail("ERROR response without its second cycle");

  error_first_cycle: assert property (@(posedge hclk) disable iff (!hresetn || !bus_checked)
    (ahb_hresp && ahb_hreadyout) |-> $past(ahb_hresp && !ahb_hreadyout))
    else fail("ERROR response without its first cycle");

  wait_only_on_error: assert property (@(posedge hclk) disable iff (!hresetn || !bus_checked)
    !ahb_hreadyout |-> ahb_hresp)
    else fail("wait state without ERROR");

  bus_known: assert property (@(posedge hclk) disable iff (!hresetn || !bus_checked)
    !$isunknown({ahb_hreadyout, ahb_hresp, ahb_irq}))
    else fail("unknown value on ahb_hreadyout, ahb_hresp or ahb_irq");

  // The slave holds hreadyout high and hresp low while hresetn is low
  always @(negedge hclk)
    if (bus_checked && !hresetn && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail("ahb_hreadyout low or ahb_hresp high while hresetn is low");

  // Result queue
  task automatic pop_result(output logic [255:0] record, output bit ok, input int serial);
    request_t requests[$];
    reply_t replies[$];
    for (int word = 0; word < 8; word++) begin
      request_t request;
      request = plain(1'b0, ADDR_RESULT0 + 12'(4 * word), 0);
      request.trans = word == 0 ? 2'b10 : 2'b11;
      request.burst = 3'd1;
      requests.push_back(request);
    end
    requests.push_back(plain(1'b0, ADDR_RESULT0, 0));
    requests.push_back(plain(1'b1, ADDR_POP, next_random(random_state)));
    ahb_run(requests, replies);
    ok = 1'b1;
    record = '0;
    foreach (replies[index])
      if (replies[index].error || replies[index].aborted) begin
        if (!in_episode && episode_count == serial)
          fail($sformatf("result transfer to 0x%03x got ERROR with RESULT_READY set", replies[index].address));
        ok = 1'b0;
      end
    for (int word = 0; word < 8; word++)
      record[word * 32 +: 32] = replies[word].rdata;
    if (ok && replies[8].rdata != replies[0].rdata)
      fail($sformatf("RESULT0 changed between two reads without a pop, 0x%08x then 0x%08x",
                     replies[0].rdata, replies[8].rdata));
  endtask

  task automatic check_result(logic [255:0] got);
    logic [255:0] expected;
    logic [255:0] mask;
    int status;
    status = field_value(got, 1);
    if (result_done >= plan_result.size()) begin
      fail($sformatf("unexpected result: burst %0d status %0d", field_value(got, 0), status));
      result_done++;
      return;
    end
    expected = plan_result[result_done];
    mask = plan_mask[result_done];
    if (((got ^ expected) & mask) != 0) begin
      string detail;
      detail = "";
      for (int index = 0; index < 15; index++)
        if ((((got ^ expected) & mask) & field_mask(index)) != 0)
          detail = {detail, $sformatf(" %s expected %0d got %0d;", fields[index].name,
                                      field_value(expected, index), field_value(got, index))};
      if ((((got ^ expected) & mask) & ~(field_mask(0) | field_mask(1) | field_mask(2) | field_mask(3) |
           field_mask(4) | field_mask(5) | field_mask(6) | field_mask(7) | field_mask(8) | field_mask(9) |
           field_mask(10) | field_mask(11) | field_mask(12) | field_mask(13) | field_mask(14))) != 0)
        detail = {detail, " unused bits set;"};
      fail($sformatf("result %0d (burst %0d) differs:%s", result_done, field_value(expected, 0), detail));
    end else
      note($sformatf("result %0d matches: burst %0d status %0d delay %0d bin %0d snr 0x%04x, %0d cycles",
                     result_done, field_value(got, 0), status, $signed(12'(field_value(got, 3))),
                     field_value(got, 4), field_value(got, 2), field_value(got, 14)));
    if (status == 0) begin
      ok_results++;
      if (field_value(got, 14) > worst_cycles)
        worst_cycles = field_value(got, 14);
    end
    if (status == 1)
      dropped_results++;
    result_done++;
  endtask

  // Host: one round of polling, popping and descriptor writes
  bit host_may_pop = 1'b1;
  bit in_episode = 1'b0;
  status_t last_status;

  bit host_round_pending = 1'b0;

  task automatic host_round();
    host_round_pending = 1'b1;
    wait (!host_round_pending);
  endtask

  // One process serves every host round, so that the simulator builds it once
  initial forever begin : host_server
    wait (host_round_pending);
    host_round_body();
    host_round_pending = 1'b0;
  end

  // A round that a reset episode overlaps stops at once, since its view of the queues is stale
  task automatic host_round_body();
    request_t requests[$];
    reply_t replies[$];
    logic [31:0] value;
    status_t status;
    bit irq_seen;
    int serial;
    serial = episode_count;
    if (in_episode)
      return;
    if (random_range(0, 7) == 0)
      requests.push_back(other_slave(random_range(0, 3)));
    requests.push_back(plain(1'b0, ADDR_STATUS, 0));
    ahb_run(requests, replies);
    if (in_episode || episode_count != serial || replies[replies.size() - 1].aborted)
      return;
    if (replies[replies.size() - 1].error)
      fail("STATUS read got ERROR");
    value = replies[replies.size() - 1].rdata;
    check_status_form(value);
    status = decode_status(value);
    last_status = status;
    if (status.in_reset)
      fail("STATUS.IN_RESET is set with every reset input high");
    if (status.reset_seen)
      fail("STATUS.RESET_SEEN is set with no reset since it was cleared");

    // Check the interrupt level against the queue
    if (irq_enabled && status.result_ready) begin
      irq_seen = ahb_irq === 1'b1;
      for (int cycle = 0; cycle < 2 && !irq_seen; cycle++) begin
        @(negedge hclk);
        irq_seen = ahb_irq === 1'b1;
      end
      if (!irq_seen && !in_episode && episode_count == serial)
        fail("ahb_irq stays low with IRQ_ENABLE set and a result waiting");
    end

    if (status.result_ready && host_may_pop && !in_episode && episode_count == serial) begin
      logic [255:0] record;
      bit ok;
      pop_result(record, ok, serial);
      if (ok && episode_count == serial)
        check_result(record);
    end

    if (desc_next < descriptors_allowed() && !status.desc_full && !in_episode && episode_count == serial) begin
      bit error;
      ahb_write(ADDR_DESC, {20'd0, plan_desc[desc_next]}, error);
      if (episode_count != serial)
        return;
      if (error && !in_episode)
        fail($sformatf("DESC write %0d got ERROR with DESC_LEVEL %0d", desc_next, status.desc_level));
      else if (!error)
        desc_next++;
    end
  endtask

  // Descriptors: up to four ahead, then one more for each result popped
  function automatic int descriptors_allowed();
    int allowed;
    if (plan_desc_gate >= 0 && line_index <= plan_desc_gate)
      return 0;
    allowed = 4 + result_done;
    return allowed < plan_desc.size() ? allowed : plan_desc.size();
  endfunction

  // Start the planned traffic from its first sample line
  bit start_traffic_pending = 1'b0;

  task automatic start_traffic();
    start_traffic_pending = 1'b1;
    wait (!start_traffic_pending);
  endtask

  initial forever begin : start_traffic_server
    wait (start_traffic_pending);
    start_traffic_body();
    start_traffic_pending = 1'b0;
  end

  task automatic start_traffic_body();
    bit error;
    result_done = 0;
    last_status = '{default: 0};
    symbol_next = plan_first_symbol;
    in_burst = 1'b0;
    hold_armed = 1'b0;
    line_index = plan_first_line;
    line_stop = plan_lines;
    write_control(CONTROL_RUN);
    while (desc_next < descriptors_allowed()) begin
      ahb_write(ADDR_DESC, {20'd0, plan_desc[desc_next]}, error);
      if (error)
        fail($sformatf("DESC write %0d before the traffic got ERROR", desc_next));
      desc_next++;
    end
    smp_wait(8);
    symbols_forbidden = 1'b0;
    reset_guard = 1'b0;
    traffic_on = 1'b1;
    note($sformatf("traffic starts at sample line %0d: %0d lines, %0d descriptors, %0d results and %0d symbols expected",
                   plan_first_line, plan_lines - plan_first_line, plan_desc.size(), plan_result.size(), plan_symbols));
  endtask

  function automatic bit segment_complete();
    return result_done >= plan_result.size() && symbol_next >= plan_first_symbol + plan_symbols;
  endfunction

  function automatic bit traffic_complete();
    return line_index >= line_stop && segment_complete() && desc_next >= plan_desc.size();
  endfunction

  function automatic string progress_text();
    return $sformatf("line %0d of %0d, %0d of %0d results, %0d of %0d symbols, %0d of %0d descriptors", line_index,
                     line_stop, result_done, plan_result.size(), symbol_next - plan_first_symbol, plan_symbols,
                     desc_next, plan_desc.size());
  endfunction

  // Serve the host until the traffic is complete, then check that nothing more arrives
  bit run_to_completion_pending = 1'b0;
  int run_to_completion_quiet_cycles;

  task automatic run_to_completion(int quiet_cycles);
    run_to_completion_quiet_cycles = quiet_cycles;
    run_to_completion_pending = 1'b1;
    wait (!run_to_completion_pending);
  endtask

  initial forever begin : run_to_completion_server
    wait (run_to_completion_pending);
    run_to_completion_body(run_to_completion_quiet_cycles);
    run_to_completion_pending = 1'b0;
  end

  task automatic run_to_completion_body(int quiet_cycles);
    status_t status;
    logic [31:0] value;
    realtime limit;
    limit = $realtime + ((plan_lines - plan_first_line) * smp_period) + (plan_result.size() + 2) * 12000.0 * core_period;
    while (!traffic_complete() && $realtime < limit)
      host_round();
    if (!traffic_complete())
      fail($sformatf("traffic did not complete: %s", progress_text()));
    core_wait(quiet_cycles);
    host_round();
    read_status(status, value);
    if (status.result_level != 0 || status.desc_level != 0)
      fail($sformatf("queues not empty after the traffic: STATUS 0x%08x", value));
    if (in_burst)
      fail("a burst on the decoder port did not finish");
    note($sformatf("traffic complete: %0d results and %0d symbols checked", result_done, symbol_next - plan_first_symbol));
  endtask

  // Serve the host to the segment's last sample line, by which every expected outcome must be out
  task automatic run_segment();
    realtime limit;
    while (line_index < line_stop)
      host_round();
    limit = $realtime + 50 * hclk_period;
    while (!segment_complete() && $realtime < limit)
      host_round();
    if (!segment_complete())
      fail($sformatf("segment not complete at its last sample line: %s", progress_text()));
  endtask

  // Reset pulses, each input low for its own length, with starts spread over skew
  realtime reset_release_time = 0;

  task automatic pulse_resets(bit core, bit smp, bit bus, realtime length, realtime skew);
    realtime offset_core;
    realtime offset_smp;
    realtime offset_bus;
    offset_core = skew * random_range(0, 1000) / 1000.0;
    offset_smp = skew * random_range(0, 1000) / 1000.0;
    offset_bus = skew * random_range(0, 1000) / 1000.0;
    fork
      if (core) begin
        #(offset_core);
        rst_core_n = 1'b0;
        #(length);
        rst_core_n = 1'b1;
      end
      if (smp) begin
        #(offset_smp);
        rst_smp_n = 1'b0;
        #(length);
        rst_smp_n = 1'b1;
      end
      if (bus) begin
        #(offset_bus);
        hresetn = 1'b0;
        #(length);
        hresetn = 1'b1;
      end
    join
  endtask

  // Reset episode: pulse, probe the bus through it, check the restart
  int episode_count = 0;

  bit      episode_pending = 1'b0;
  bit      episode_core;
  bit      episode_smp;
  bit      episode_bus;
  realtime episode_length;
  realtime episode_skew;
  realtime episode_delay;

  task automatic reset_episode(bit core, bit smp, bit bus, realtime length, realtime skew, realtime delay);
    episode_core = core;
    episode_smp = smp;
    episode_bus = bus;
    episode_length = length;
    episode_skew = skew;
    episode_delay = delay;
    episode_pending = 1'b1;
    wait (!episode_pending);
  endtask

  initial forever begin : episode_server
    wait (episode_pending);
    reset_episode_body(episode_core, episode_smp, episode_bus, episode_length, episode_skew, episode_delay);
    episode_pending = 1'b0;
  end

  task automatic reset_episode_body(bit core, bit smp, bit bus, realtime length, realtime skew, realtime delay);
    request_t requests[$];
    reply_t replies[$];
    int transfers;
    string kinds;
    realtime start_time;
    kinds = {core ? "rst_core_n " : "", smp ? "rst_smp_n " : "", bus ? "hresetn " : ""};
    episode_count++;
    in_episode = 1'b1;
    reset_guard = 1'b1;
    fresh_accepted = 0;
    start_time = $realtime + delay;
    reset_release_time = start_time + skew + length;
    note($sformatf("reset %0d: %sfor %0.1f ns (skew %0.1f ns) at %0.3f us, sample line %0d",
                   episode_count, kinds, length, skew, start_time / 1000.0, line_index));
    fork
      begin
        #(delay);
        pulse_resets(core, smp, bus, length, skew);
      end
      begin
        #(delay + 100.0);
        symbols_forbidden = 1'b1;
      end
      begin
        #(delay + skew + length);
        traffic_on = 1'b0;
      end
    join_none

    // Probe with STATUS reads between other transfers
    transfers = int'((delay + skew + length) / hclk_period) + 40;
    for (int index = 0; index < transfers; index++) begin
      if ((index + episode_count) % 2 == 0)
        requests.push_back(plain(1'b0, ADDR_STATUS, 0));
      else
        case ((index / 2) % 9)
          0, 2, 5: requests.push_back(fresh_desc());
          1: requests.push_back(plain(1'b0, ADDR_CONTROL, 0));
          3: requests.push_back(plain(1'b0, ADDR_ID, 0));
          4: requests.push_back(plain(1'b0, ADDR_RESULT0, 0));
          6: requests.push_back(plain(1'b1, ADDR_POP, 0));
          7: requests.push_back(plain(1'b1, ADDR_CONTROL, 0));
          default: requests.push_back(plain(1'b1, ADDR_STATUS, 0));
        endcase
    end
    ahb_run(requests, replies);
    wait (rst_core_n && rst_smp_n && hresetn);
    check_probe(replies, (core || smp) && !bus);
    after_reset_checks();
    in_episode = 1'b0;
  endtask

  // Judge each probe transfer by the STATUS reads on either side of it
  // After the release, and for a reset of clk_core or clk_smp alone also after STATUS last showed IN_RESET,
  // since the peer domains enter reset only some cycles after the reset input falls
  function automatic bit after_reset(reply_t reply, int slot, int last_in_reset_slot, bit bus_reset);
    return reply.finish_time > reset_release_time && (bus_reset ? 1'b1 : slot > last_in_reset_slot && last_in_reset_slot >= 0);
  endfunction

  task automatic check_probe(reply_t replies[$], bit must_see_reset);
    int status_slots[$];
    int last_in_reset_slot;
    bit bus_reset;
    bit seen_out_after;
    realtime first_out_time;
    bus_reset = !must_see_reset;
    last_in_reset_slot = -1;
    seen_out_after = 1'b0;
    first_out_time = 0;
    foreach (replies[index])
      if (replies[index].issued && !replies[index].aborted && !replies[index].error && is_status_read(replies[index])) begin
        status_slots.push_back(index);
        if (replies[index].rdata[0])
          last_in_reset_slot = index;
      end

    foreach (status_slots[position]) begin
      reply_t reply;
      status_t status;
      reply = replies[status_slots[position]];
      status = decode_status(reply.rdata);
      check_status_form(reply.rdata, reply.finish_time);
      if (status.in_reset) begin
        if (reply.finish_time > reset_release_time + 12 * hclk_period)
          fail($sformatf("STATUS.IN_RESET still set %0.1f ns after the last reset input rose",
                         reply.finish_time - reset_release_time));
        if (seen_out_after)
          fail("STATUS.IN_RESET set again after the logic had left reset");
        if (!status.reset_seen)
          fail("STATUS.RESET_SEEN clear while STATUS.IN_RESET is set");
      end else if (after_reset(reply, status_slots[position], last_in_reset_slot, bus_reset)) begin
        if (!seen_out_after) begin
          seen_out_after = 1'b1;
          first_out_time = reply.finish_time;
        end
        if (!status.reset_seen)
          fail($sformatf("STATUS 0x%08x, read %0.1f ns after the last reset input rose, has RESET_SEEN clear",
                         reply.rdata, reply.finish_time - reset_release_time));
        if (status.result_level != 0)
          fail($sformatf("STATUS shows %0d results after a reset", status.result_level));
      end
    end
    if (must_see_reset && last_in_reset_slot < 0)
      fail("STATUS.IN_RESET was never seen set during a reset of rst_core_n or rst_smp_n");
    if (!seen_out_after)
      fail("STATUS.IN_RESET never cleared after the reset");
    else
      note($sformatf("logic seen out of reset %0.1f ns after the last reset input rose", first_out_time - reset_release_time));

    // Transfers with both neighbouring STATUS reads in reset, or both out of it after the release
    for (int position = 0; position + 1 < status_slots.size(); position++) begin
      status_t status_before;
      status_t status_after;
      reply_t reply_before;
      status_before = decode_status(replies[status_slots[position]].rdata);
      status_after = decode_status(replies[status_slots[position + 1]].rdata);
      reply_before = replies[status_slots[position]];
      for (int index = status_slots[position] + 1; index < status_slots[position + 1]; index++) begin
        reply_t reply;
        reply = replies[index];
        if (!reply.issued || reply.aborted || is_status_read(reply))
          continue;
        if (status_before.in_reset && status_after.in_reset) begin
          if (!reply.write && reply.address == ADDR_ID) begin
            if (reply.error || reply.rdata != ID_VALUE)
              fail($sformatf("ID read in reset gave error %0d data 0x%08x", reply.error, reply.rdata));
          end else if (!reply.error) begin
            fail($sformatf("%s 0x%03x got OKAY while the logic was in reset", reply.write ? "write to" : "read of",
                           reply.address));
          end
        end else if (!status_before.in_reset && !status_after.in_reset &&
                     after_reset(reply_before, status_slots[position], last_in_reset_slot, bus_reset)) begin
          if (reply.write && reply.address == ADDR_DESC && reply.error)
            fail("DESC write got ERROR after the logic left reset with room in the queue");
          if (reply.address == ADDR_POP || reply.address == ADDR_RESULT0) begin
            if (!reply.error)
              fail($sformatf("result access 0x%03x got OKAY with no result after a reset", reply.address));
          end else if (reply.address == ADDR_CONTROL || reply.address == ADDR_ID) begin
            if (reply.error)
              fail($sformatf("access to 0x%03x got ERROR after the logic left reset", reply.address));
            else if (!reply.write && reply.address == ADDR_CONTROL && reply.rdata != 0)
              fail($sformatf("CONTROL reads 0x%08x after a reset, not its reset value 0", reply.rdata));
            else if (!reply.write && reply.address == ADDR_ID && reply.rdata != ID_VALUE)
              fail($sformatf("ID reads 0x%08x", reply.rdata));
          end
        end
      end
    end
  endtask

  // After the probe: levels, RESET_SEEN clear by W1C, CONTROL at its reset value
  task automatic after_reset_checks();
    status_t status;
    logic [31:0] value;
    bit error;
    read_status(status, value);
    if (status.in_reset)
      fail("STATUS.IN_RESET set after the probe");
    if (!status.reset_seen)
      fail("STATUS.RESET_SEEN clear after a reset");
    if (status.result_level != 0)
      fail($sformatf("%0d results waiting after a reset", status.result_level));
    if (status.desc_level != fresh_accepted)
      fail($sformatf("DESC_LEVEL %0d after a reset, but %0d descriptors were taken since", status.desc_level,
                     fresh_accepted));
    ahb_read(ADDR_CONTROL, value, error);
    if (error || value != 0)
      fail($sformatf("CONTROL reads 0x%08x (error %0d) after a reset, not 0", value, error));
    irq_enabled = 1'b0;
    ahb_write(ADDR_STATUS, 32'h0000_0002, error);
    if (error)
      fail("STATUS write of RESET_SEEN got ERROR");
    read_status(status, value);
    if (status.reset_seen)
      fail("STATUS.RESET_SEEN did not clear on a write of 1");
    desc_next = fresh_accepted;
    note($sformatf("restart checked: STATUS 0x%08x after clearing RESET_SEEN, %0d descriptors taken", value, fresh_accepted));
  endtask

  // Power-on: every reset low, then released one after another
  task automatic bring_up(realtime length);
    status_t status;
    logic [31:0] value;
    bit error;
    int polls;
    note($sformatf("power-on reset for %0.1f ns", length));
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    hresetn = 1'b0;
    #(length);
    fork
      begin
        #(random_range(0, 30));
        rst_core_n = 1'b1;
      end
      begin
        #(random_range(0, 30));
        rst_smp_n = 1'b1;
      end
      begin
        #(random_range(0, 30));
        hresetn = 1'b1;
      end
    join
    reset_release_time = $realtime;
    hclk_wait(3);
    bus_checked = 1'b1;
    polls = 0;
    do begin
      read_status(status, value);
      polls++;
    end while (status.in_reset && polls < 20);
    if (status.in_reset)
      fail("STATUS.IN_RESET still set 20 reads after power-on");
    if (!status.reset_seen)
      fail("STATUS.RESET_SEEN is not 1 after hresetn");
    if (status.desc_level != 0 || status.result_level != 0)
      fail($sformatf("queues not empty after power-on: STATUS 0x%08x", value));
    ahb_read(ADDR_ID, value, error);
    if (error || value != ID_VALUE)
      fail($sformatf("ID reads 0x%08x (error %0d), not 0x%08x", value, error, ID_VALUE));
    ahb_read(ADDR_CONTROL, value, error);
    if (error || value != 0)
      fail($sformatf("CONTROL reads 0x%08x (error %0d) after power-on, not 0", value, error));
    ahb_write(ADDR_STATUS, 32'h0000_0002, error);
    read_status(status, value);
    if (error || status.reset_seen)
      fail("STATUS.RESET_SEEN did not clear on a write of 1");
    note("block out of reset");
  endtask

  // Plan the case's lines up to the end of its first burst, with one expected result
  task automatic plan_first_burst(logic [255:0] record, logic [255:0] mask);
    plan_first_line = 0;
    plan_lines = burst_end_line[0] + 16;
    plan_desc_gate = -1;
    plan_result = {record};
    plan_mask = {mask};
    plan_first_symbol = 0;
    plan_symbols = 0;
  endtask

  // Result expected when a burst meets a descriptor whose window leaves the bank
  function automatic logic [255:0] window_error_record(logic [255:0] captured);
    logic [255:0] record;
    record = '0;
    record[7:0] = captured[7:0];
    record[10:8] = 3'd4;
    record[55:48] = captured[55:48];
    record[151:128] = captured[151:128];
    record[183:160] = captured[183:160];
    return record;
  endfunction

  // Runs
  string case_names[$];

  task automatic split_cases();
    string name;
    name = "";
    case_names = {};
    for (int position = 0; position <= case_list.len(); position++) begin
      if (position == case_list.len() || case_list[position] == ",") begin
        if (name.len() > 0)
          case_names.push_back(name);
        name = "";
      end else
        name = {name, string'(case_list[position])};
    end
    if (case_names.size() == 0) begin
      fail("the run names no case (+case=...)");
      finish_run();
    end
  endtask

  // Reset one input named by a case, or the one the run names in its place
  task automatic reset_named(string name);
    string chosen;
    chosen = segment_reset != "" ? segment_reset : name;
    case (chosen)
      "rst_core_n": reset_episode(1'b1, 1'b0, 1'b0, random_range(80, 300), 0.0, 0.0);
      "rst_smp_n":  reset_episode(1'b0, 1'b1, 1'b0, random_range(80, 300), 0.0, 0.0);
      "hresetn":    reset_episode(1'b0, 1'b0, 1'b1, random_range(80, 300), 0.0, 0.0);
      "all":        reset_episode(1'b1, 1'b1, 1'b1, 80.0, 0.0, 0.0);
      default:      fail($sformatf("unknown reset %s", chosen));
    endcase
  endtask

  task automatic test_traffic(bit workload);
    build_mask();
    split_cases();
    foreach (case_names[index]) begin
      load_case(case_names[index]);
      if (case_hold_symbol >= 0 && ready_mode == "random")
        fail("the case holds dec_ready low for a stated time, which +ready=random would not do");
      foreach (case_segment[segment]) begin
        plan_segment(segment);
        if (segment > 0)
          reset_named(case_segment[segment - 1].reset_after);
        else if (index > 0)
          reset_named("all");
        start_traffic();
        if (segment + 1 < case_segment.size())
          run_segment();
        else
          run_to_completion(3000);
      end
    end
    if (workload) begin
      if (dropped_results != 0)
        fail($sformatf("%0d bursts were dropped under the workload", dropped_results));
      if (ok_results == 0)
        fail("no burst was combined under the workload");
      if (ready_ever_low)
        fail("the workload's figure needs dec_ready held high");
      report_throughput();
    end
  endtask

  // Serve the host until a sample line has been applied
  task automatic serve_until_line(int line);
    while (line_index < line && traffic_on)
      host_round();
  endtask

  // Start a reset episode whose probe polls through the delay, so that no host round holds the bus at the reset
  task automatic serve_into_reset(bit core, bit smp, bit bus, realtime length, realtime skew, realtime delay);
    reset_episode(core, smp, bus, length, skew, delay);
  endtask

  // Reach the rising clk_smp edge that takes a given sample line
  task automatic edge_of_line(int line);
    while (line_index < line + 1)
      @(negedge clk_smp);
    @(posedge clk_smp);
  endtask

  task automatic test_reset();
    bit core;
    bit smp;
    bit bus;
    realtime limit;
    core = reset_kind == "core";
    smp = reset_kind == "smp";
    bus = reset_kind == "hclk";
    if (!core && !smp && !bus)
      fail($sformatf("unknown +reset=%s", reset_kind));
    build_mask();
    split_cases();
    load_case(case_names[0]);
    if (burst_start_line.size() < 2) begin
      fail("the reset runs need a case with two bursts or more");
      finish_run();
    end
    if (case_segment.size() != 1 || case_hold_symbol >= 0) begin
      fail("the reset runs need a case of one segment with dec_ready high");
      finish_run();
    end
    plan_segment(0);

    // Mid-burst: halfway through the second burst's samples
    start_traffic();
    serve_until_line(burst_start_line[1] + 500);
    serve_into_reset(core, smp, bus, random_range(80, 400), 0.0, random_range(0, 20));

    // Mid-handover: within a few core cycles of the first burst's last sample
    start_traffic();
    serve_until_line(burst_end_line[0] - 64);
    edge_of_line(burst_end_line[0]);
    reset_episode(core, smp, bus, random_range(80, 200), 0.0,
                  random_range(0, 8) * core_period + random_range(0, 99) / 100.0 * core_period);

    // Mid-queue: a result waiting and more descriptors queued, nothing popped
    start_traffic();
    host_may_pop = 1'b0;
    limit = $realtime + 400000.0;
    while ($realtime < limit &&
           !(last_status.result_level >= 1 && (last_status.desc_level >= 1 || desc_next >= plan_desc.size())))
      host_round();
    if (last_status.result_level == 0)
      fail("no result waited in the queue before the mid-queue reset");
    note($sformatf("mid-queue: %0d results and %0d descriptors waiting", last_status.result_level,
                   last_status.desc_level));
    serve_into_reset(core, smp, bus, random_range(80, 400), 0.0, random_range(0, 40));
    host_may_pop = 1'b1;

    // Fresh traffic after the last reset, compared in full
    start_traffic();
    run_to_completion(2000);

    // Mid-stream, then resets with results popped past the queue depth
    cut_symbol_stream(core, smp, bus);
    if (core || smp)
      reset_after_pops(core, smp);

    // Clocks stopped at the earliest moment after a reset
    stop_clocks_after_reset(core, smp, bus);
  endtask

  // Resets at the minimum length over successive cycles of the crossings
  task automatic test_sweep();
    build_mask();
    split_cases();
    load_case(case_names[0]);
    if (case_segment.size() != 1 || case_hold_symbol >= 0) begin
      fail("the sweep needs a case of one segment with dec_ready high");
      finish_run();
    end
    note($sformatf("sweep: clk_smp %0.3f ns and hclk %0.3f ns, drifting against clk_core",
                   clock_period(CLOCK_SMP), clock_period(CLOCK_HCLK)));

    // Anchors that the ports show
    sweep_part(SWEEP_PART_CALIBRATE);
    sweep_part(SWEEP_PART_RELEASE);

    // Requests that meet a reset or an enable
    reset_episode(1'b1, 1'b1, 1'b1, 80.0, 0.0, 0.0);
    sweep_part(SWEEP_PART_RESET_SEEN);
    sweep_part(SWEEP_PART_ENABLE);

    // Every crossing, cycle by cycle
    sweep_crossings();
    sweep_report();

    // The whole case after one more reset of all three inputs together
    plan_segment(0);
    reset_episode(1'b1, 1'b1, 1'b1, 80.0, 0.0, 0.0);
    start_traffic();
    run_to_completion(2000);
  endtask

  // Starts on every sample edge right after a reset, while ENABLE is still clear, must be ignored
  task automatic storm_after_reset();
    storm_on = 1'b1;
    smp_wait(16);
    storm_on = 1'b0;
  endtask

  // Clock edges kept for anchors derived from port timing
  localparam int CLOCK_CORE = 0;
  localparam int CLOCK_SMP = 1;
  localparam int CLOCK_HCLK = 2;
  localparam int EDGE_HISTORY = 1024;
  localparam realtime EDGE_TOLERANCE = 0.0005;

  realtime edge_time [3][EDGE_HISTORY];
  longint  edge_total [3] = '{0, 0, 0};
  string   clock_name [3] = '{"clk_core", "clk_smp", "hclk"};

  function automatic void record_edge(int clock);
    edge_time[clock][int'(edge_total[clock] % EDGE_HISTORY)] = $realtime;
    edge_total[clock]++;
  endfunction

  always @(posedge clk_core) record_edge(CLOCK_CORE);
  always @(posedge clk_smp) record_edge(CLOCK_SMP);
  always @(posedge hclk) record_edge(CLOCK_HCLK);

  function automatic realtime clock_period(int clock);
    case (clock)
      CLOCK_CORE: return core_period;
      CLOCK_SMP:  return smp_period + drift_ps / 1000.0;
      default:    return hclk_period + hclk_drift_ps / 1000.0;
    endcase
  endfunction

  function automatic realtime kept_edge(int clock, longint index);
    return edge_time[clock][int'(index % EDGE_HISTORY)];
  endfunction

  // Time of the count-th rising edge after a time, from the kept edges and, past the last of them, the period
  function automatic realtime edge_after(int clock, realtime after, int count);
    longint index;
    longint oldest;
    longint last;
    last = edge_total[clock] - 1;
    if (last < 0)
      return after + count * clock_period(clock);
    oldest = edge_total[clock] > EDGE_HISTORY ? edge_total[clock] - EDGE_HISTORY : 0;
    index = last;
    while (index > oldest && kept_edge(clock, index - 1) > after + EDGE_TOLERANCE)
      index--;
    if (index == oldest && oldest > 0 && kept_edge(clock, index) > after + EDGE_TOLERANCE)
      fail($sformatf("an edge of %s before %0.3f ns is no longer kept", clock_name[clock], after));
    if (kept_edge(clock, index) <= after + EDGE_TOLERANCE)
      index += longint'($floor((after + EDGE_TOLERANCE - kept_edge(clock, index)) / clock_period(clock))) + 1;
    index += count - 1;
    if (index <= last)
      return kept_edge(clock, index);
    return kept_edge(clock, last) + (index - last) * clock_period(clock);
  endfunction

  // Rising edges in (from, to], from the kept edges only
  function automatic int edges_between(int clock, realtime from, realtime to);
    int count;
    count = 0;
    for (longint index = edge_total[clock] - 1; index >= 0 && index >= edge_total[clock] - EDGE_HISTORY; index--) begin
      if (kept_edge(clock, index) <= from + EDGE_TOLERANCE)
        return count;
      if (kept_edge(clock, index) <= to + EDGE_TOLERANCE)
        count++;
    end
    return -100;
  endfunction

  // Crossings of the reset sweep
  typedef struct {
    string name;
    int    from_clock;
    int    to_clock;
    int    act_edges;
  } crossing_t;

  localparam int CROSS_EVENT_WRITE = 0;
  localparam int CROSS_EVENT_READ = 1;
  localparam int CROSS_DESC_WRITE = 2;
  localparam int CROSS_DESC_READ = 3;
  localparam int CROSS_RESULT_WRITE = 4;
  localparam int CROSS_RESULT_READ = 5;
  localparam int CROSS_RELEASE = 6;
  localparam int CROSS_ENABLE_SET = 7;
  localparam int CROSS_ENABLE_CLEAR = 8;
  localparam int CROSSINGS = 9;
  localparam int SWEEP_KINDS = 4;
  localparam int SWEEP_LINE = 1 << 17;
  localparam logic [11:0] SWEEP_BASE = 12'h800;

  // Receiving edges from each change until the far side has acted on it
  // A queue pointer passes three synchronizer stages, and then the sequencer takes the event or descriptor, the
  // result sets ahb_irq, or the writing side sees the room. The release toggle and CONTROL.ENABLE pass two stages,
  // then the allocator frees the pair, or a start taken on the second edge sees the new enable.
  crossing_t crossing [CROSSINGS] = '{
    '{"event queue write pointer", CLOCK_SMP, CLOCK_CORE, 4},
    '{"event queue read pointer", CLOCK_CORE, CLOCK_SMP, 3},
    '{"descriptor queue write pointer", CLOCK_HCLK, CLOCK_CORE, 4},
    '{"descriptor queue read pointer", CLOCK_CORE, CLOCK_HCLK, 3},
    '{"result queue write pointer", CLOCK_CORE, CLOCK_HCLK, 4},
    '{"result queue read pointer", CLOCK_HCLK, CLOCK_CORE, 3},
    '{"bank release toggle", CLOCK_CORE, CLOCK_SMP, 3},
    '{"CONTROL.ENABLE set", CLOCK_HCLK, CLOCK_SMP, 2},
    '{"CONTROL.ENABLE clear", CLOCK_HCLK, CLOCK_SMP, 2}
  };

  string   sweep_kind_name [SWEEP_KINDS] = '{"rst_core_n alone", "rst_smp_n alone", "hresetn alone", "all three"};
  bit      swept [CROSSINGS][SWEEP_KINDS][8];
  realtime sweep_anchor [CROSSINGS];
  bit      sweep_ready = 1'b0;
  bit      sweep_unverified = 1'b0;
  int      sweep_steps = 0;
  int      sweep_burst_end[$];
  int      sweep_burst_offset[$];
  int      sweep_stream_end = 0;

  // Bursts with every line valid, beam B offset lines after beam A (before it when negative), then random lines
  task automatic sweep_build_stream(int bursts, int tail_lines, bit same_line);
    int line;
    line = SWEEP_LINE;
    sweep_burst_end = {};
    sweep_burst_offset = {};
    for (int burst = 0; burst < bursts; burst++) begin
      int offset;
      int a_first;
      int b_first;
      int length;
      offset = same_line ? 0 : random_range(-40, 40);
      a_first = offset < 0 ? -offset : 0;
      b_first = offset > 0 ? offset : 0;
      length = BURST + a_first + b_first;
      for (int step = 0; step < length; step++) begin
        bit a_valid;
        bit b_valid;
        a_valid = step >= a_first && step < a_first + BURST;
        b_valid = step >= b_first && step < b_first + BURST;
        sample_line[line] = {a_valid && step == a_first, a_valid, b_valid && step == b_first, b_valid,
                             next_random(random_state), next_random(random_state)};
        line++;
      end
      sweep_burst_end.push_back(line - 1);
      sweep_burst_offset.push_back(offset);
      repeat (random_range(2, 6)) begin
        sample_line[line] = {4'b0000, next_random(random_state), next_random(random_state)};
        line++;
      end
    end

    // Random valid and start bits after the bursts, so that a burst may be open at the reset
    repeat (tail_lines) begin
      sample_line[line] = {4'(next_random(random_state)), next_random(random_state), next_random(random_state)};
      line++;
    end
    sweep_stream_end = line;
  endtask

  // Result of a sweep burst: its descriptor puts the window outside the bank, and fewer than 256 samples have
  // arrived outside a burst since the reset, so both noise estimates are 0
  function automatic logic [255:0] sweep_record(int number, int offset, int status = 4);
    logic [255:0] record;
    record = '0;
    record[7:0] = 8'(number);
    record[10:8] = 3'(status);
    record[55:48] = 8'(offset);
    return record;
  endfunction

  // Plan the stream with a number of descriptors, those past the bursts with other out-of-window bases
  task automatic sweep_plan(int descriptors);
    plan_first_line = SWEEP_LINE;
    plan_lines = sweep_stream_end;
    plan_desc_gate = -1;
    plan_desc = {};
    for (int index = 0; index < descriptors; index++)
      plan_desc.push_back(index < sweep_burst_end.size() ? SWEEP_BASE : SWEEP_BASE + 12'(random_range(1, 255)));
    plan_result = {};
    plan_mask = {};
    foreach (sweep_burst_offset[burst]) begin
      plan_result.push_back(sweep_record(burst, sweep_burst_offset[burst]));
      plan_mask.push_back(compare_mask);
    end
    plan_first_symbol = 0;
    plan_symbols = 0;
    fresh_list = {SWEEP_BASE};
    fresh_limit = 1;
  endtask

  // Lines taken by the sample port, on the rising edge after the falling edge that drives them
  int      port_line_seen = -1;
  int      port_taken_line = -1;

  always @(posedge clk_smp) begin : port_line_monitor
    if (line_index == port_line_seen + 1) begin
      port_taken_line = line_index - 1;
      throughput_line_taken(port_taken_line);
      dr3_line_taken(port_taken_line);
    end
    port_line_seen = line_index;
  end

  // Each part of the sweep run has a process of its own, which keeps every one of them small for the simulator
  localparam int SWEEP_PART_CALIBRATE = 0;
  localparam int SWEEP_PART_RELEASE = 1;
  localparam int SWEEP_PART_RESET_SEEN = 2;
  localparam int SWEEP_PART_ENABLE = 3;

  bit sweep_part_pending [4] = '{1'b0, 1'b0, 1'b0, 1'b0};

  task automatic sweep_part(int part);
    sweep_part_pending[part] = 1'b1;
    wait (!sweep_part_pending[part]);
  endtask

  initial forever begin : sweep_calibrate_server
    wait (sweep_part_pending[SWEEP_PART_CALIBRATE]);
    for (int order = 0; order < 2; order++)
      sweep_calibrate(order == 1);
    sweep_part_pending[SWEEP_PART_CALIBRATE] = 1'b0;
  end

  initial forever begin : sweep_release_server
    wait (sweep_part_pending[SWEEP_PART_RELEASE]);
    sweep_calibrate_release();
    sweep_part_pending[SWEEP_PART_RELEASE] = 1'b0;
  end

  initial forever begin : reset_seen_server
    wait (sweep_part_pending[SWEEP_PART_RESET_SEEN]);
    test_reset_seen_clear();
    sweep_part_pending[SWEEP_PART_RESET_SEEN] = 1'b0;
  end

  initial forever begin : enable_start_server
    wait (sweep_part_pending[SWEEP_PART_ENABLE]);
    test_start_near_enable();
    sweep_part_pending[SWEEP_PART_ENABLE] = 1'b0;
  end

  // One process builds and plans every sweep stream, so that the simulator builds it once
  bit sweep_prepare_pending = 1'b0;
  int sweep_prepare_bursts = 0;
  int sweep_prepare_tail = 0;
  bit sweep_prepare_same = 1'b0;
  int sweep_prepare_descriptors = 0;

  task automatic sweep_prepare(int bursts, int tail_lines, bit same_line, int descriptors);
    sweep_prepare_bursts = bursts;
    sweep_prepare_tail = tail_lines;
    sweep_prepare_same = same_line;
    sweep_prepare_descriptors = descriptors;
    sweep_prepare_pending = 1'b1;
    wait (!sweep_prepare_pending);
  endtask

  initial forever begin : sweep_prepare_server
    wait (sweep_prepare_pending);
    sweep_build_stream(sweep_prepare_bursts, sweep_prepare_tail, sweep_prepare_same);
    sweep_plan(sweep_prepare_descriptors);
    sweep_prepare_pending = 1'b0;
  end

  // Serve the host to the port edge that takes a burst's last sample, every earlier result checked on the way
  task automatic sweep_run_to_last_sample(int burst);
    start_traffic();
    serve_until_line(sweep_burst_end[burst] - 64);
    sweep_ready = result_done >= burst;
    if (!sweep_ready)
      fail($sformatf("sweep: %0d of %0d results came back before the last burst ended", result_done, burst));
    else if (burst > 0)
      sweep_unverified = 1'b0;
    wait (port_taken_line == sweep_burst_end[burst]);
  endtask

  function automatic void sweep_clear_anchors();
    foreach (sweep_anchor[target])
      sweep_anchor[target] = -1.0;
  endfunction

  // A random time inside the chosen receiving cycle, or inside the last sending cycle before the change for -1
  function automatic realtime sweep_fire_time(int target, int index);
    realtime low;
    realtime high;
    if (index < 0) begin
      low = sweep_anchor[target] - clock_period(crossing[target].from_clock);
      high = sweep_anchor[target];
    end else begin
      low = index == 0 ? sweep_anchor[target] : edge_after(crossing[target].to_clock, sweep_anchor[target], index);
      high = edge_after(crossing[target].to_clock, sweep_anchor[target], index + 1);
    end
    return low + random_range(10, 90) / 100.0 * (high - low);
  endfunction

  // Mark the receiving cycle that the reset fell in, for every crossing that this step set in motion
  function automatic void sweep_credit(int kind, realtime fall);
    for (int target = 0; target < CROSSINGS; target++) begin
      int index;
      if (sweep_anchor[target] < 0.0)
        continue;
      if (fall > sweep_anchor[target])
        index = edges_between(crossing[target].to_clock, sweep_anchor[target], fall);
      else if (fall > sweep_anchor[target] - clock_period(crossing[target].from_clock))
        index = -1;
      else
        continue;
      if (index < -1)
        fail($sformatf("sweep: the edges of %s before the reset are no longer kept", clock_name[crossing[target].to_clock]));
      else if (index <= crossing[target].act_edges)
        swept[target][kind][index + 1] = 1'b1;
    end
  endfunction

  // One process fires every step
  bit          sweep_fire_pending = 1'b0;
  int          sweep_fire_target = 0;
  int          sweep_fire_kind = 0;
  int          sweep_fire_index = 0;
  bit          sweep_fire_write = 1'b0;
  logic [11:0] sweep_fire_address = '0;
  logic [31:0] sweep_fire_data = '0;

  task automatic sweep_fire(int target, int kind, int index, bit with_write, logic [11:0] address, logic [31:0] data);
    sweep_fire_target = target;
    sweep_fire_kind = kind;
    sweep_fire_index = index;
    sweep_fire_write = with_write;
    sweep_fire_address = address;
    sweep_fire_data = data;
    sweep_fire_pending = 1'b1;
    wait (!sweep_fire_pending);
  endtask

  initial forever begin : sweep_fire_server
    wait (sweep_fire_pending);
    sweep_fire_body(sweep_fire_target, sweep_fire_kind, sweep_fire_index, sweep_fire_write, sweep_fire_address,
                    sweep_fire_data);
    sweep_fire_pending = 1'b0;
  end

  // Pulse one kind of reset at its minimum length in the chosen cycle, beside the timed write that starts the crossing
  task automatic sweep_fire_body(int target, int kind, int index, bit with_write, logic [11:0] address,
                                 logic [31:0] data);
    realtime fire;
    realtime write_end;
    bit error;
    fire = sweep_fire_time(target, index);
    write_end = edge_after(CLOCK_HCLK, $realtime, 2);
    sweep_steps++;
    if (fire < $realtime + 0.01) begin
      fail($sformatf("sweep: the reset time for %s, cycle %0d, has already passed", crossing[target].name, index));
      fire = $realtime + 1.0;
      sweep_ready = 1'b0;
    end
    error = 1'b0;
    fork
      if (with_write)
        ahb_write(address, data, error);
      begin
        #0.001;
        reset_episode(kind == 0 || kind == 3, kind == 1 || kind == 3, kind == 2 || kind == 3, 80.0, 0.0,
                      fire - $realtime);
      end
      begin
        #(fire - $realtime + 0.5);
        if (sweep_ready)
          sweep_credit(kind, fire);
      end
      begin
        #(fire - $realtime + 80.0);
        storm_on = 1'b0;
      end
    join
    // The master retires a data phase on the falling edge after it ends, and hresetn before then aborts it
    if (with_write && error && !((kind == 2 || kind == 3) && fire < write_end + clock_period(CLOCK_HCLK) / 2.0))
      fail($sformatf("sweep: the timed write to 0x%03x got ERROR before %s reached the bus", address,
                     sweep_kind_name[kind]));
    storm_after_reset();
  endtask

  // Two bursts: the first comes back in full and checks the restart, the second starts the crossings
  // The event pointer moves on the third clk_smp edge after the port takes the burst's last sample (port register,
  // burst end, event register). The sequencer takes the event on the fourth clk_core edge after the later of the
  // event and descriptor pointers, moves both read pointers on the next edge, and for an out-of-window burst moves
  // the result pointer and the release toggle on the third edge after taking it.
  task automatic sweep_chain_step(int target, int kind, int index, bit desc_last);
    realtime pointer_edge;
    realtime take_edge;
    sweep_prepare(2, desc_last ? 0 : random_range(0, 48), 1'b0, desc_last ? 1 : 2 + random_range(0, 2));
    host_may_pop = 1'b1;
    sweep_run_to_last_sample(1);
    sweep_clear_anchors();
    pointer_edge = edge_after(CLOCK_SMP, $realtime, 3);
    if (desc_last) begin
      // Write the descriptor once the event waits in the core, so that its pointer is the later one
      #(edge_after(CLOCK_CORE, pointer_edge, 6) - $realtime);
      @(posedge hclk);
      sweep_anchor[CROSS_DESC_WRITE] = edge_after(CLOCK_HCLK, $realtime, 2);
      take_edge = edge_after(CLOCK_CORE, sweep_anchor[CROSS_DESC_WRITE], 4);
    end else begin
      sweep_anchor[CROSS_EVENT_WRITE] = pointer_edge;
      take_edge = edge_after(CLOCK_CORE, pointer_edge, 4);
    end
    sweep_anchor[CROSS_EVENT_READ] = edge_after(CLOCK_CORE, take_edge, 1);
    sweep_anchor[CROSS_DESC_READ] = sweep_anchor[CROSS_EVENT_READ];
    sweep_anchor[CROSS_RESULT_WRITE] = edge_after(CLOCK_CORE, take_edge, 3);
    sweep_anchor[CROSS_RELEASE] = sweep_anchor[CROSS_RESULT_WRITE];
    sweep_fire(target, kind, index, desc_last, ADDR_DESC, {20'd0, SWEEP_BASE});
  endtask

  // One burst whose result is read in full, then popped
  // The pop moves the read pointer on the hclk edge that takes its address phase.
  task automatic sweep_pop_step(int kind, int index);
    request_t requests[$];
    reply_t replies[$];
    logic [255:0] record;
    realtime limit;
    sweep_prepare(1, random_range(0, 48), 1'b0, 1 + random_range(0, 2));
    host_may_pop = 1'b0;
    sweep_run_to_last_sample(0);
    limit = $realtime + 5000.0;
    while (!last_status.result_ready && $realtime < limit)
      host_round();
    sweep_ready = last_status.result_ready;
    if (!sweep_ready)
      fail("sweep: no result came back for the pop");
    else begin
      for (int word = 0; word < 8; word++)
        requests.push_back(plain(1'b0, ADDR_RESULT0 + 12'(4 * word), 0));
      ahb_run(requests, replies);
      record = '0;
      foreach (replies[word]) begin
        record[word * 32 +: 32] = replies[word].rdata;
        if (replies[word].error || replies[word].aborted) begin
          fail($sformatf("sweep: RESULT%0d read got ERROR with a result waiting", word));
          sweep_ready = 1'b0;
        end
      end
      check_result(record);
      sweep_unverified = 1'b0;
    end
    sweep_clear_anchors();
    @(posedge hclk);
    sweep_anchor[CROSS_RESULT_READ] = edge_after(CLOCK_HCLK, $realtime, 1);
    sweep_fire(CROSS_RESULT_READ, kind, index, 1'b1, ADDR_POP, 32'd0);
    host_may_pop = 1'b1;
  endtask

  // One burst in full after a reset that nothing has checked yet
  task automatic sweep_verify();
    sweep_prepare(1, 0, 1'b0, 1);
    host_may_pop = 1'b1;
    start_traffic();
    run_to_completion(100);
    sweep_unverified = 1'b0;
  endtask

  // A CONTROL write that sets or clears ENABLE, with starts on every clk_smp edge while it crosses to set it
  // CONTROL changes on the hclk edge that ends the write's data phase.
  task automatic sweep_enable_step(bit set, int kind, int index);
    int target;
    target = set ? CROSS_ENABLE_SET : CROSS_ENABLE_CLEAR;
    if (sweep_unverified)
      sweep_verify();
    write_control(set ? 32'h2 : CONTROL_RUN);
    smp_wait(6);
    sweep_ready = 1'b1;
    sweep_clear_anchors();
    @(posedge hclk);
    sweep_anchor[target] = edge_after(CLOCK_HCLK, $realtime, 2);
    storm_on = set;
    sweep_fire(target, kind, index, 1'b1, ADDR_CONTROL, set ? CONTROL_RUN : 32'h2);
    sweep_unverified = 1'b1;
  endtask

  // One process runs every step
  bit sweep_step_pending = 1'b0;
  int sweep_step_target = 0;
  int sweep_step_kind = 0;
  int sweep_step_index = 0;

  task automatic sweep_step(int target, int kind, int index);
    sweep_step_target = target;
    sweep_step_kind = kind;
    sweep_step_index = index;
    sweep_step_pending = 1'b1;
    wait (!sweep_step_pending);
  endtask

  // The crossings after the pop start from either order of event and descriptor
  initial forever begin : sweep_step_server
    wait (sweep_step_pending);
    case (sweep_step_target)
      CROSS_RESULT_READ:
        sweep_pop_step(sweep_step_kind, sweep_step_index);
      CROSS_ENABLE_SET, CROSS_ENABLE_CLEAR:
        sweep_enable_step(sweep_step_target == CROSS_ENABLE_SET, sweep_step_kind, sweep_step_index);
      default:
        sweep_chain_step(sweep_step_target, sweep_step_kind, sweep_step_index,
                         sweep_step_target == CROSS_DESC_WRITE ||
                         (sweep_step_target != CROSS_EVENT_WRITE && random_range(0, 1) == 1));
    endcase
    sweep_step_pending = 1'b0;
  end

  // Sweep every crossing in each receiving cycle from the change to the far side's act, with each reset kind
  // A step also counts for the other crossings that it set in motion, so only cycles still open get a step.
  task automatic sweep_crossings();
    foreach (swept[target, kind, index])
      swept[target][kind][index] = 1'b0;
    sweep_steps = 0;
    sweep_unverified = 1'b0;
    fresh_list = {SWEEP_BASE};
    fresh_limit = 1;
    reset_episode(1'b1, 1'b1, 1'b1, 80.0, 0.0, 0.0);
    for (int pass = 0; pass < 2; pass++)
      for (int index = -1; index <= 4; index++)
        for (int kind = 0; kind < SWEEP_KINDS; kind++)
          for (int target = 0; target < CROSSINGS; target++)
            if (index <= crossing[target].act_edges && !swept[target][kind][index + 1]) begin
              note($sformatf("sweep step %0d: %s, %s, %s cycle %0d", sweep_steps, crossing[target].name,
                             sweep_kind_name[kind], clock_name[crossing[target].to_clock], index));
              sweep_step(target, kind, index);
            end
    sweep_verify();
  endtask

  // Fail on any receiving cycle that a reset kind never reached
  task automatic sweep_report();
    note($sformatf("sweep: %0d steps", sweep_steps));
    for (int target = 0; target < CROSSINGS; target++) begin
      string missing;
      missing = "";
      for (int kind = 0; kind < SWEEP_KINDS; kind++)
        for (int index = -1; index <= crossing[target].act_edges; index++)
          if (!swept[target][kind][index + 1])
            missing = {missing, $sformatf(" %s in cycle %0d;", sweep_kind_name[kind], index)};
      if (missing != "")
        fail($sformatf("sweep: %s (%s to %s) has gaps:%s", crossing[target].name,
                       clock_name[crossing[target].from_clock], clock_name[crossing[target].to_clock], missing));
      else
        note($sformatf("sweep: %s (%s to %s) reset in every %s cycle from -1 to %0d, by each input alone and all three",
                       crossing[target].name, clock_name[crossing[target].from_clock],
                       clock_name[crossing[target].to_clock], clock_name[crossing[target].to_clock],
                       crossing[target].act_edges));
    end
  endtask

  // Check the derived anchors where the ports show them: the pop in DESC_LEVEL, the result in RESULT_READY and
  // ahb_irq, each from the fourth hclk edge after its pointer moves
  task automatic sweep_calibrate(bit desc_last);
    request_t requests[$];
    reply_t replies[$];
    realtime pointer_edge;
    realtime call_time;
    realtime take_edge;
    realtime pop_seen;
    realtime result_seen;
    logic irq_before;
    logic irq_after;
    int first_read;
    int mismatches;
    note($sformatf("sweep: anchors against the ports, descriptor %s the event", string'(desc_last ? "after" : "ahead of")));
    sweep_prepare(2, 0, 1'b0, desc_last ? 1 : 2);
    host_may_pop = 1'b1;
    sweep_run_to_last_sample(1);
    pointer_edge = edge_after(CLOCK_SMP, $realtime, 3);
    if (desc_last) begin
      #(edge_after(CLOCK_CORE, pointer_edge, 6) - $realtime);
      requests.push_back(plain(1'b1, ADDR_DESC, {20'd0, SWEEP_BASE}));
    end
    first_read = requests.size();
    repeat (16)
      requests.push_back(plain(1'b0, ADDR_STATUS, 0));

    // Read STATUS on every hclk edge across the pop and the result
    @(posedge hclk);
    call_time = $realtime;
    take_edge = edge_after(CLOCK_CORE, desc_last ? edge_after(CLOCK_HCLK, call_time, 2) : pointer_edge, 4);
    pop_seen = edge_after(CLOCK_HCLK, edge_after(CLOCK_CORE, take_edge, 1), 4);
    result_seen = edge_after(CLOCK_HCLK, edge_after(CLOCK_CORE, take_edge, 3), 4);
    fork
      ahb_run(requests, replies);
      begin
        #(result_seen - $realtime - clock_period(CLOCK_HCLK) / 2.0);
        irq_before = ahb_irq;
        #(clock_period(CLOCK_HCLK));
        irq_after = ahb_irq;
      end
    join

    // Transfer k takes its address phase on the (k+1)-th hclk edge after the call
    mismatches = 0;
    for (int read = first_read; read < replies.size(); read++) begin
      realtime address_edge;
      status_t status;
      int level;
      bit ready;
      address_edge = edge_after(CLOCK_HCLK, call_time, read + 1);
      status = decode_status(replies[read].rdata);
      level = address_edge > pop_seen - EDGE_TOLERANCE ? 0 : 1;
      ready = address_edge > result_seen - EDGE_TOLERANCE;
      if (replies[read].error || status.desc_level != level || status.result_ready != ready) begin
        mismatches++;
        fail($sformatf("sweep anchors: STATUS 0x%08x read on the hclk edge at %0.3f ns, expected DESC_LEVEL %0d and RESULT_READY %0d from a pop shown at %0.3f ns and a result at %0.3f ns",
                       replies[read].rdata, address_edge, level, ready, pop_seen, result_seen));
      end
    end
    if (irq_before !== 1'b0 || irq_after !== 1'b1) begin
      mismatches++;
      fail($sformatf("sweep anchors: ahb_irq %b then %b around the hclk edge at %0.3f ns, where the result should raise it",
                     irq_before, irq_after, result_seen));
    end
    if (mismatches == 0)
      note($sformatf("sweep anchors: the pop shows at %0.3f ns and the result at %0.3f ns, as derived", pop_seen,
                     result_seen));
    run_to_completion(100);
    reset_episode(1'b1, 1'b1, 1'b1, 80.0, 0.0, 0.0);
  endtask

  // Check the release anchor where the allocator shows it: with both pairs claimed, a start taken on the derived
  // free edge is captured and one taken on the edge before is dropped
  task automatic sweep_calibrate_release();
    fresh_limit = 0;
    reset_episode(1'b1, 1'b1, 1'b1, 80.0, 0.0, 0.0);
    for (int early = 1; early >= 0; early--) begin
      logic [255:0] record;
      logic [255:0] expected;
      status_t status;
      logic [31:0] value;
      realtime pointer_edge;
      realtime call_time;
      realtime free_edge;
      realtime start_edge;
      realtime limit;
      int third_first;
      int popped;
      bit error;
      bit ok;
      bit dropped;

      // Two bursts without descriptors hold both pairs
      sweep_prepare(3, 0, 1'b1, 0);
      fresh_limit = 0;
      third_first = sweep_burst_end[2] - BURST + 1;
      plan_lines = third_first;
      host_may_pop = 1'b0;
      start_traffic();
      serve_until_line(sweep_burst_end[1] - 64);
      wait (port_taken_line == sweep_burst_end[1]);
      pointer_edge = edge_after(CLOCK_SMP, $realtime, 3);
      #(edge_after(CLOCK_CORE, pointer_edge, 6) - $realtime);

      // Release pair 0 with one descriptor, and start the third burst on the derived free edge or the one before
      @(posedge hclk);
      call_time = $realtime;
      free_edge = edge_after(CLOCK_SMP, edge_after(CLOCK_CORE, edge_after(CLOCK_CORE,
                             edge_after(CLOCK_HCLK, call_time, 2), 4), 3), 3);
      start_edge = early ? free_edge - clock_period(CLOCK_SMP) : free_edge;
      fork
        begin
          ahb_write(ADDR_DESC, {20'd0, SWEEP_BASE}, error);
          if (error)
            fail("release anchor: DESC write got ERROR");
        end
        begin
          #(start_edge - clock_period(CLOCK_SMP) - $realtime + 0.1);
          line_index = third_first;
          line_stop = sweep_stream_end;
          @(posedge clk_smp);
          if ($realtime > start_edge + EDGE_TOLERANCE || $realtime < start_edge - EDGE_TOLERANCE)
            fail($sformatf("release anchor: the start was taken at %0.3f ns, not %0.3f ns", $realtime, start_edge));
        end
      join

      // Descriptors for the other two bursts, then every result
      for (int burst = 1; burst < 3; burst++) begin
        ahb_write(ADDR_DESC, {20'd0, SWEEP_BASE}, error);
        if (error)
          fail("release anchor: DESC write got ERROR");
      end
      popped = 0;
      dropped = 1'b0;
      limit = $realtime + (BURST + 64) * clock_period(CLOCK_SMP) + 3000.0;
      while (popped < 3 && $realtime < limit) begin
        read_status(status, value);
        if (!status.result_ready)
          continue;
        pop_result(record, ok, episode_count);
        expected = sweep_record(popped, 0, popped == 2 && early ? 1 : 4);
        if (popped == 2)
          dropped = field_value(record, 1) == 1;
        if (!ok || ((record ^ expected) & compare_mask) != 0)
          fail($sformatf("release anchor: result %0d is burst %0d status %0d, expected burst %0d status %0d, with the third start on the clk_smp edge %s the derived free edge",
                         popped, field_value(record, 0), field_value(record, 1), popped, field_value(expected, 1),
                         string'(early ? "before" : "at")));
        popped++;
      end
      if (popped < 3)
        fail($sformatf("release anchor: %0d of 3 results came back", popped));
      else
        note($sformatf("release anchor: a start taken on the clk_smp edge %s pair 0 comes free is %s",
                       string'(early ? "before" : "on which"), string'(dropped ? "dropped" : "captured")));
      traffic_on = 1'b0;
      host_may_pop = 1'b1;
      reset_episode(1'b1, 1'b1, 1'b1, 80.0, 0.0, 0.0);
    end
  endtask

  // A write of 1 to RESET_SEEN ending on each hclk edge around the logic entering reset must leave RESET_SEEN set
  // Edge 3 after a peer reset falls is the first on which IN_RESET is already set, so there the clear meets the set.
  task automatic test_reset_seen_clear();
    string names[2] = '{"rst_core_n", "rst_smp_n"};
    for (int kind = 0; kind < 2; kind++)
      for (int end_edge = 0; end_edge <= 4; end_edge++) begin
        status_t status;
        logic [31:0] value;
        realtime fall;
        bit error;
        bit clear_error;
        int polls;
        ahb_write(ADDR_STATUS, 32'h0000_0002, error);
        read_status(status, value);
        if (error || status.reset_seen)
          fail("RESET_SEEN did not clear before the trial");

        // The reset falls inside the third hclk cycle, the write ends on the chosen edge after it
        @(posedge hclk);
        fall = $realtime + (2.0 + random_range(10, 90) / 100.0) * clock_period(CLOCK_HCLK);
        clear_error = 1'b0;
        fork
          begin
            repeat (end_edge)
              @(posedge hclk);
            ahb_write(ADDR_STATUS, 32'h0000_0002, clear_error);
          end
          begin
            #(fall - $realtime);
            pulse_resets(kind == 0, kind == 1, 1'b0, 80.0, 0.0);
          end
        join
        polls = 0;
        do begin
          read_status(status, value);
          polls++;
        end while (status.in_reset && polls < 20);
        if (!status.reset_seen)
          fail($sformatf("RESET_SEEN clear after a write of 1 ending on hclk edge %0d after %s fell", end_edge,
                         names[kind]));
        else if (end_edge == 4 && !clear_error)
          fail($sformatf("a STATUS write in reset, on hclk edge 4 after %s fell, got OKAY", names[kind]));
        else
          note($sformatf("RESET_SEEN set after a write of 1 ending on hclk edge %0d after %s fell (%s)", end_edge,
                         names[kind], string'(clear_error ? "ERROR" : "OKAY")));
      end
  endtask

  // A start taken on each clk_smp edge around a CONTROL.ENABLE write
  // Before the write ends the old value holds, and from the third edge after it the new one must. The design's own
  // synchronizer acts on the second edge, which the sweep's anchors assume.
  task automatic test_start_near_enable();
    int taken;
    taken = 0;
    for (int set = 1; set >= 0; set--)
      for (int cycle = 0; cycle <= 3; cycle++) begin
        status_t status;
        logic [31:0] value;
        logic [255:0] record;
        logic [255:0] mask;
        realtime call_time;
        realtime write_end;
        realtime start_edge;
        realtime limit;
        bit error;
        bit ok;
        bit admitted;

        // One descriptor waiting, ENABLE at its old value
        read_status(status, value);
        if (status.desc_level == 0) begin
          ahb_write(ADDR_DESC, {20'd0, SWEEP_BASE}, error);
          if (error)
            fail("DESC write before an enable trial got ERROR");
        end
        write_control(set ? 32'h2 : CONTROL_RUN);
        smp_wait(6);
        sweep_prepare(1, 0, 1'b1, 0);
        line_index = SWEEP_LINE;
        line_stop = sweep_stream_end;

        // Time the write, then the start on the chosen clk_smp edge: 0 is the last at or before the write's end
        call_time = edge_after(CLOCK_HCLK, $realtime + 4.0 * clock_period(CLOCK_SMP), 1);
        write_end = edge_after(CLOCK_HCLK, call_time, 2);
        start_edge = cycle == 0 ? edge_after(CLOCK_SMP, write_end - clock_period(CLOCK_SMP), 1) :
                                  edge_after(CLOCK_SMP, write_end, cycle);
        fork
          begin
            #(call_time - $realtime - 0.1);
            @(posedge hclk);
            ahb_write(ADDR_CONTROL, set ? CONTROL_RUN : 32'h2, error);
            if (error)
              fail("CONTROL write of an enable trial got ERROR");
          end
          begin
            #(start_edge - clock_period(CLOCK_SMP) - $realtime + 0.1);
            traffic_on = 1'b1;
            @(posedge clk_smp);
            if ($realtime > start_edge + EDGE_TOLERANCE || $realtime < start_edge - EDGE_TOLERANCE)
              fail($sformatf("enable trial: the start was taken at %0.3f ns, not %0.3f ns", $realtime, start_edge));
          end
        join

        // Wait for the burst and its result
        limit = $realtime + (BURST + 16) * clock_period(CLOCK_SMP) + 2000.0;
        do
          read_status(status, value);
        while (!status.result_ready && $realtime < limit);
        traffic_on = 1'b0;
        admitted = status.result_ready;
        if (admitted) begin
          pop_result(record, ok, episode_count);
          mask = compare_mask & ~(field_mask(10) | field_mask(11));
          if (!ok || ((record ^ sweep_record(taken, 0)) & mask) != 0)
            fail($sformatf("enable trial: result 0x%064x, expected burst %0d out of its window", record, taken));
          taken++;
        end
        if (set ? cycle == 0 : cycle == 3) begin
          if (admitted)
            fail($sformatf("a start on clk_smp edge %0d after a write %s ENABLE was taken", cycle,
                           string'(set ? "setting" : "clearing")));
        end else if (set ? cycle == 3 : cycle == 0) begin
          if (!admitted)
            fail($sformatf("a start on clk_smp edge %0d after a write %s ENABLE was ignored", cycle,
                           string'(set ? "setting" : "clearing")));
        end
        if (admitted != (set ? cycle >= 2 : cycle <= 1))
          fail($sformatf("the ENABLE crossing acts on another clk_smp edge than the sweep assumes (start on edge %0d after the write %s)",
                         cycle, string'(admitted ? "taken" : "ignored")));
        note($sformatf("a start on clk_smp edge %0d after a write %s ENABLE is %s", cycle,
                       string'(set ? "setting" : "clearing"), string'(admitted ? "taken" : "ignored")));
      end
  endtask

  // Throughput measured at the ports
  // A burst's event is taken on the fourth clk_core edge after its pointer moves, or on the edge after the last
  // pair's release if that is later. A combined pair is released on the third clk_core edge after its last symbol
  // is taken (stream done, result written, toggle).
  realtime pair_take_edge [$];
  realtime pair_release_edge [$];
  bit      pair_take_clean [$];
  bit      pair_release_clean [$];
  int      pair_counter [int];
  int      irq_rises_checked = 0;
  int      port_burst_seen = 0;

  function automatic void throughput_line_taken(int line);
    if (test_name != "workload" || port_burst_seen >= burst_end_line.size() || line != burst_end_line[port_burst_seen])
      return;
    pair_take_edge.push_back(edge_after(CLOCK_CORE, edge_after(CLOCK_SMP, $realtime, 3), 4));
    pair_take_clean.push_back(desc_next > port_burst_seen);
    port_burst_seen++;
  endfunction

  task automatic throughput_release(realtime release_edge);
    if (test_name != "workload")
      return;
    pair_release_clean.push_back(pair_release_edge.size() - result_done <= 2);
    if (irq_enabled && ahb_irq === 1'b0 && result_done == pair_release_edge.size())
      check_irq_rise(edge_after(CLOCK_HCLK, release_edge, 4));
    pair_release_edge.push_back(release_edge);
  endtask

  // Symbols taken by the decoder
  always @(posedge clk_core) begin : decoder_port_monitor
    if (dec_valid === 1'b1 && dec_ready) begin
      dr2_symbol_taken();
      if (dec_last === 1'b1) begin
        throughput_release(edge_after(CLOCK_CORE, $realtime, 3));
        dr3_release(edge_after(CLOCK_CORE, $realtime, 3));
      end
    end
  end

  // ahb_irq rises on the fourth hclk edge after the result pointer moves
  task automatic check_irq_rise(realtime rise);
    fork
      begin
        #(rise - $realtime - clock_period(CLOCK_HCLK) / 2.0);
        if (ahb_irq !== 1'b0)
          fail($sformatf("ahb_irq high before the hclk edge at %0.3f ns, the fourth after the derived release", rise));
        #(clock_period(CLOCK_HCLK));
        if (ahb_irq !== 1'b1)
          fail($sformatf("ahb_irq low after the hclk edge at %0.3f ns, the fourth after the derived release", rise));
        else
          irq_rises_checked++;
      end
    join_none
  endtask

  // Result word 7 of each burst number, read off the bus
  bit          snoop_read = 1'b0;
  logic [11:0] snoop_address = '0;
  int          snoop_number = -1;

  always @(posedge hclk) begin : result_snoop
    if (snoop_read && ahb_hready && !ahb_hresp) begin
      if (snoop_address == ADDR_RESULT0)
        snoop_number = int'(ahb_hrdata[7:0]);
      else if (snoop_address == ADDR_RESULT0 + 12'h01c && snoop_number >= 0)
        pair_counter[snoop_number] = int'(ahb_hrdata[15:0]);
    end
    if (ahb_hready) begin
      snoop_read = ahb_hsel && ahb_htrans[1] && !ahb_hwrite;
      snoop_address = ahb_haddr;
    end
  end

  // Compare the bench's own count, from taking the event to releasing the pair, with the result's
  task automatic report_throughput();
    int measured;
    int differ;
    int bench_worst;
    measured = 0;
    differ = 0;
    bench_worst = 0;
    for (int pair = 0; pair < pair_take_edge.size() && pair < pair_release_edge.size(); pair++) begin
      realtime taken;
      int bench_cycles;
      taken = pair_take_edge[pair];
      if (pair > 0 && pair_release_edge[pair - 1] + core_period > taken + EDGE_TOLERANCE)
        taken = pair_release_edge[pair - 1] + core_period;
      if (!pair_take_clean[pair] || !pair_release_clean[pair] || !pair_counter.exists(pair)) begin
        note($sformatf("pair %0d not measured: its descriptor, result room or count was not known", pair));
        continue;
      end
      bench_cycles = int'((pair_release_edge[pair] - taken) / core_period);
      measured++;
      if (bench_cycles > bench_worst)
        bench_worst = bench_cycles;
      if (bench_cycles != pair_counter[pair] + 1)
        differ++;
      note($sformatf("pair %0d: %0d core cycles from taking the event to releasing the pair at the ports, %0d in its result",
                     pair, bench_cycles, pair_counter[pair]));
    end
    note($sformatf("throughput: %0d core cycles per pair measured by the bench (FIGURE), %0d counted by the design, %0d releases confirmed by ahb_irq",
                   bench_worst, worst_cycles, irq_rises_checked));
    if (measured > 0)
      $display("FIGURE cycles_per_pair %0d", bench_worst);
    if (measured == 0)
      fail("throughput: no pair could be measured at the ports");
    if (irq_rises_checked == 0)
      fail("throughput: no ahb_irq rise confirmed the derived release edge");
    // The result's count ends on the edge that writes the result, one before the release
    if (differ > 0)
      fail($sformatf("throughput: the result's cycle count is not one less than the bench's own in %0d of %0d pairs",
                     differ, measured));
  endtask

  // DR-2 in edge_lags: where n + L leaves the bank the symbol is beam A alone, from the bench's own samples
  logic [31:0] dr2_alone [BURST];
  int          dr2_lag = 0;
  int          dr2_outside = 0;
  int          dr2_expected = 0;
  int          dr2_last_ordinal = -1;
  int          dr2_bursts_outside = 0;

  function automatic logic [15:0] beam_a_alone(logic [15:0] value);
    int rounded;
    rounded = (int'($signed(value)) + 8) >>> 4;
    if (rounded > 2047)
      rounded = 2047;
    if (rounded < -2048)
      rounded = -2048;
    return 16'(rounded * 16);
  endfunction

  function automatic void dr2_prepare(int ordinal);
    int seen;
    int number;
    int line;
    int count;
    seen = 0;
    number = -1;
    foreach (plan_result[index])
      if (field_value(plan_result[index], 1) == 0) begin
        if (seen == ordinal) begin
          number = field_value(plan_result[index], 0);
          dr2_lag = int'($signed(12'(field_value(plan_result[index], 3)))) -
                    int'($signed(8'(field_value(plan_result[index], 5))));
          dr2_expected = field_value(plan_result[index], 13);
        end
        seen++;
      end
    dr2_last_ordinal = seen - 1;
    dr2_outside = 0;
    if (number < 0 || burst_start_line.size() != case_results || number >= burst_start_line.size()) begin
      fail($sformatf("DR-2: combined burst %0d cannot be matched to its samples", ordinal));
      dr2_lag = 0;
      return;
    end
    line = burst_start_line[number];
    count = 0;
    while (count < BURST && line < case_lines) begin
      if (sample_line[line][66]) begin
        dr2_alone[count] = {beam_a_alone(sample_line[line][31:16]), beam_a_alone(sample_line[line][15:0])};
        count++;
      end
      line++;
    end
  endfunction

  function automatic void dr2_symbol_taken();
    int position;
    int index;
    int ordinal;
    if (test_name != "case" || load_case_name != "edge_lags")
      return;
    position = symbol_next - 1 - plan_first_symbol;
    index = position % BURST;
    ordinal = position / BURST;
    if (index == 0)
      dr2_prepare(ordinal);
    if (index + dr2_lag < 0 || index + dr2_lag > BURST - 1) begin
      dr2_outside++;
      if (dec_data !== dr2_alone[index])
        fail($sformatf("DR-2: symbol %0d of combined burst %0d reads past its bank (lag %0d) but is 0x%08x, not beam A alone 0x%08x",
                       index, ordinal, dr2_lag, dec_data, dr2_alone[index]));
    end
    if (index == BURST - 1) begin
      if (dr2_outside != dr2_expected)
        fail($sformatf("DR-2: combined burst %0d has %0d symbols past its bank, its result counts %0d", ordinal,
                       dr2_outside, dr2_expected));
      if (dr2_outside > 0) begin
        dr2_bursts_outside++;
        note($sformatf("DR-2: combined burst %0d (lag %0d) sent %0d symbols as beam A alone", ordinal, dr2_lag,
                       dr2_outside));
      end
      if (ordinal == dr2_last_ordinal && dr2_bursts_outside == 0)
        fail("DR-2: no burst of edge_lags reads past its bank");
    end
  endfunction

  // DR-3 in drops: burst 5's pair must come free between the two starts of burst 7, the last burst of the case
  // The release toggle passes two clk_smp stages, and the allocator frees the pair on the third edge.
  int      dr3_a_line = -1;
  int      dr3_b_line = -1;
  realtime dr3_a_edge = -1.0;
  realtime dr3_free_edge = -1.0;
  bit      dr3_room = 1'b0;
  bit      dr3_judged = 1'b0;

  function automatic void dr3_line_taken(int line);
    if (test_name != "case" || load_case_name != "drops" || dr3_judged)
      return;
    if (dr3_a_line < 0) begin
      for (int scan = 0; scan < case_lines; scan++) begin
        if (sample_line[scan][67] && sample_line[scan][66])
          dr3_a_line = scan;
        if (sample_line[scan][65] && sample_line[scan][64])
          dr3_b_line = scan;
      end
      if (dr3_a_line < 0 || dr3_b_line <= dr3_a_line) begin
        fail("DR-3: the last burst of drops does not start in beam A before beam B");
        dr3_judged = 1'b1;
        return;
      end
    end
    if (line == dr3_a_line)
      dr3_a_edge = $realtime;
    if (line != dr3_b_line)
      return;
    dr3_judged = 1'b1;
    if (dr3_free_edge < 0.0)
      fail("DR-3 not hit: no pair is released between the starts of burst 7 in beam A and beam B");
    else if (!dr3_room)
      fail("DR-3: the result queue may have been full at burst 5's release, so its edge is not known");
    else if (dr3_free_edge <= dr3_a_edge + EDGE_TOLERANCE || dr3_free_edge > $realtime + EDGE_TOLERANCE)
      fail($sformatf("DR-3 not hit: burst 5's pair comes free at %0.3f ns, outside the starts of burst 7 at %0.3f and %0.3f ns",
                     dr3_free_edge, dr3_a_edge, $realtime));
    else
      note($sformatf("DR-3 hit: burst 5's pair comes free at %0.3f ns, between burst 7's starts at %0.3f and %0.3f ns",
                     dr3_free_edge, dr3_a_edge, $realtime));
  endfunction

  function automatic void dr3_release(realtime release_edge);
    int ordinal;
    int ahead;
    int seen;
    if (test_name != "case" || load_case_name != "drops" || dr3_a_edge < 0.0 || dr3_free_edge >= 0.0)
      return;
    dr3_free_edge = edge_after(CLOCK_SMP, release_edge, 3);

    // Results ahead of this pair's in the queue, so that it has room at once
    ordinal = (symbol_next - 1 - plan_first_symbol) / BURST;
    ahead = -1;
    seen = 0;
    foreach (plan_result[index])
      if (field_value(plan_result[index], 1) == 0) begin
        if (seen == ordinal)
          ahead = index;
        seen++;
      end
    dr3_room = ahead >= 0 && ahead - result_done <= 2;
  endfunction

  // AHB run helpers
  // Run transfers and check each response against the expected one (1 ERROR, 0 OKAY)
  bit       batch_pending = 1'b0;
  string    batch_what;
  request_t batch_requests[$];
  bit       batch_wants[$];
  reply_t   batch_replies[$];

  task automatic expect_batch(string what, request_t requests[$], bit want_error[$], output reply_t replies[$]);
    batch_what = what;
    batch_requests = requests;
    batch_wants = want_error;
    batch_pending = 1'b1;
    wait (!batch_pending);
    replies = batch_replies;
  endtask

  initial forever begin : batch_server
    wait (batch_pending);
    expect_batch_body(batch_what, batch_requests, batch_wants, batch_replies);
    batch_pending = 1'b0;
  end

  task automatic expect_batch_body(string what, request_t requests[$], bit want_error[$], output reply_t replies[$]);
    ahb_run(requests, replies);
    foreach (replies[index]) begin
      if (replies[index].aborted)
        continue;
      if (replies[index].error != want_error[index])
        fail($sformatf("%s: transfer %0d (%s 0x%03x, size %0d, htrans %0d) got %s, expected %s", what, index,
                       requests[index].write ? "write" : "read", requests[index].address, requests[index].size,
                       requests[index].trans, replies[index].error ? "ERROR" : "OKAY",
                       want_error[index] ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic expect_quiet_state(string what, int desc_level, logic [31:0] control);
    status_t status;
    logic [31:0] value;
    bit error;
    read_status(status, value);
    if (status.desc_level != desc_level || status.result_level != 0 || status.in_reset)
      fail($sformatf("%s: STATUS 0x%08x, expected DESC_LEVEL %0d and no result", what, value, desc_level));
    ahb_read(ADDR_CONTROL, value, error);
    if (error || value != control)
      fail($sformatf("%s: CONTROL 0x%08x, expected 0x%08x", what, value, control));
  endtask

  // AHB run: each step is one transfer with its expected response
  typedef struct packed {
    bit        want_error;
    bit        other;
    bit [2:0]  waits;
    bit        cancel;
    bit        write;
    bit [2:0]  size;
    bit [1:0]  trans;
    bit [11:0] address;
    bit [31:0] wdata;
  } step_t;

  function automatic step_t rd(bit [11:0] address, bit want_error);
    return '{want_error, 1'b0, 3'd0, 1'b0, 1'b0, 3'd2, 2'b10, address, 32'd0};
  endfunction

  function automatic step_t wr(bit [11:0] address, bit [31:0] wdata, bit want_error);
    return '{want_error, 1'b0, 3'd0, 1'b0, 1'b1, 3'd2, 2'b10, address, wdata};
  endfunction

  function automatic step_t sized_step(bit write, bit [11:0] address, bit [2:0] size);
    return '{1'b1, 1'b0, 3'd0, 1'b0, write, size, 2'b10, address, 32'h3};
  endfunction

  function automatic step_t idle_step(bit write, bit [11:0] address, bit [1:0] trans);
    return '{1'b0, 1'b0, 3'd0, 1'b0, write, 3'd2, trans, address, 32'h3};
  endfunction

  function automatic step_t other_step(bit [2:0] waits);
    return '{1'b0, 1'b1, waits, 1'b0, 1'b0, 3'd2, 2'b10, 12'h0f0, 32'd0};
  endfunction

  bit       steps_pending = 1'b0;
  string    steps_what;
  step_t    steps_list[$];
  reply_t   steps_replies[$];

  task automatic run_steps(string what, step_t steps[$], output reply_t replies[$]);
    steps_what = what;
    steps_list = steps;
    steps_pending = 1'b1;
    wait (!steps_pending);
    replies = steps_replies;
  endtask

  initial forever begin : steps_server
    request_t requests[$];
    bit wants[$];
    wait (steps_pending);
    requests = {};
    wants = {};
    foreach (steps_list[index]) begin
      request_t request;
      request = steps_list[index].other ? other_slave(int'(steps_list[index].waits)) :
                plain(steps_list[index].write, steps_list[index].address, steps_list[index].wdata);
      request.size = steps_list[index].size;
      request.trans = steps_list[index].trans;
      request.cancel_on_error = steps_list[index].cancel;
      requests.push_back(request);
      wants.push_back(steps_list[index].want_error);
    end
    expect_batch_body(steps_what, requests, wants, steps_replies);
    steps_pending = 1'b0;
  end

  task automatic test_ahb();
    step_t steps[$];
    reply_t replies[$];
    logic [255:0] record;
    logic [255:0] window_record;
    realtime limit;

    // Register access back to back, each read right after the write before it
    note("AHB: back-to-back register access");
    steps = {wr(ADDR_CONTROL, 32'hffff_ffff, 0), rd(ADDR_CONTROL, 0), wr(ADDR_CONTROL, 32'h2, 0), rd(ADDR_CONTROL, 0),
             wr(ADDR_CONTROL, 32'h0, 0), rd(ADDR_CONTROL, 0), rd(ADDR_ID, 0), rd(ADDR_STATUS, 0), rd(ADDR_ID, 0)};
    run_steps("register access", steps, replies);
    if (replies[1].rdata != 32'h3 || replies[3].rdata != 32'h2 || replies[5].rdata != 32'h0)
      fail($sformatf("CONTROL read back 0x%08x, 0x%08x, 0x%08x after writes of 0xffffffff, 2 and 0",
                     replies[1].rdata, replies[3].rdata, replies[5].rdata));
    if (replies[6].rdata != ID_VALUE || replies[8].rdata != ID_VALUE)
      fail($sformatf("ID reads 0x%08x", replies[6].rdata));
    expect_quiet_state("register access", 0, 0);

    // Sizes other than a word
    note("AHB: byte, halfword and doubleword transfers");
    steps = {sized_step(1, ADDR_CONTROL, 0), sized_step(0, ADDR_CONTROL, 0), sized_step(1, ADDR_CONTROL, 1),
             sized_step(0, ADDR_STATUS, 1), sized_step(1, ADDR_DESC, 3), sized_step(0, ADDR_ID, 3),
             sized_step(1, ADDR_DESC, 0), sized_step(1, ADDR_POP, 1)};
    run_steps("size", steps, replies);
    expect_quiet_state("size", 0, 0);

    // Unaligned and unmapped addresses
    note("AHB: unaligned and unmapped addresses");
    steps = {rd(12'h005, 1), wr(12'h006, 32'h3, 1), wr(12'h011, 32'h1, 1), rd(12'h00b, 1), rd(12'h00c, 1),
             wr(12'h00c, 32'h1, 1), rd(12'h018, 1), wr(12'h01c, 32'h1, 1), rd(12'h040, 1), wr(12'h044, 32'h3, 1),
             rd(12'h100, 1), wr(12'hffc, 32'h3, 1), rd(12'h022, 1)};
    run_steps("address", steps, replies);
    expect_quiet_state("address", 0, 0);

    // Writes to read-only and reads of write-only registers, result access with no result
    note("AHB: access against the register's direction, and result access with no result");
    steps = {wr(ADDR_ID, 32'h1, 1), wr(ADDR_RESULT0, 32'h1, 1), wr(ADDR_RESULT0 + 12'h1c, 32'h1, 1), rd(ADDR_DESC, 1),
             rd(ADDR_POP, 1), rd(ADDR_RESULT0, 1), rd(ADDR_RESULT0 + 12'h0c, 1), rd(ADDR_RESULT0 + 12'h1c, 1),
             wr(ADDR_POP, 32'h0, 1), rd(ADDR_ID, 0), wr(ADDR_ID, 32'h0, 1), rd(ADDR_STATUS, 0)};
    run_steps("direction", steps, replies);
    expect_quiet_state("direction", 0, 0);

    // IDLE and BUSY transfers do nothing
    note("AHB: IDLE and BUSY transfers");
    steps = {idle_step(1, ADDR_DESC, 2'b00), idle_step(1, ADDR_DESC, 2'b01), idle_step(1, ADDR_CONTROL, 2'b00),
             idle_step(1, ADDR_CONTROL, 2'b01), idle_step(1, 12'h00c, 2'b01), idle_step(0, ADDR_POP, 2'b00),
             idle_step(1, ADDR_POP, 2'b01), rd(ADDR_STATUS, 0)};
    run_steps("IDLE and BUSY", steps, replies);
    expect_quiet_state("IDLE and BUSY", 0, 0);

    // Another slave holds hready low while this slave's address phase waits
    note("AHB: hready low from another slave");
    steps = {other_step(3), wr(ADDR_DESC, 32'h011, 0), other_step(2), rd(ADDR_STATUS, 0), wr(ADDR_DESC, 32'h022, 0),
             other_step(4), other_step(1), rd(ADDR_STATUS, 0), other_step(2), rd(12'h00c, 1), other_step(0),
             rd(ADDR_ID, 0)};
    run_steps("other slave", steps, replies);
    if (decode_status(replies[3].rdata).desc_level != 1 || decode_status(replies[7].rdata).desc_level != 2)
      fail($sformatf("DESC_LEVEL %0d then %0d around wait states of another slave, expected 1 then 2",
                     decode_status(replies[3].rdata).desc_level, decode_status(replies[7].rdata).desc_level));
    expect_quiet_state("other slave", 2, 0);

    // Back-to-back DESC writes into a queue with room for two
    note("AHB: DESC writes into a full queue");
    steps = {wr(ADDR_DESC, 32'h033, 0), wr(ADDR_DESC, 32'h044, 0), wr(ADDR_DESC, 32'h055, 1), wr(ADDR_DESC, 32'h066, 1),
             rd(ADDR_STATUS, 0)};
    run_steps("full queue", steps, replies);
    if (!decode_status(replies[4].rdata).desc_full)
      fail("STATUS.DESC_FULL clear with four descriptors waiting");
    expect_quiet_state("full queue", 4, 0);

    // Errors back to back with OKAY transfers, and a transfer cancelled in an ERROR's first cycle
    note("AHB: ERROR responses back to back");
    steps = {rd(12'h00c, 1), rd(ADDR_ID, 0), wr(ADDR_ID, 32'h0, 1), wr(ADDR_DESC, 32'h1, 1), rd(ADDR_POP, 1),
             wr(ADDR_CONTROL, 32'h2, 0), wr(12'h0c0, 32'h0, 1), wr(ADDR_CONTROL, 32'h0, 0), rd(ADDR_STATUS, 0)};
    steps[7].cancel = 1'b1;
    run_steps("ERROR sequence", steps, replies);
    if (replies[1].rdata != ID_VALUE)
      fail($sformatf("ID read right after an ERROR gave 0x%08x", replies[1].rdata));
    if (!replies[7].aborted)
      fail("the transfer after an ERROR was not cancelled by the bench");
    expect_quiet_state("ERROR sequence", 4, 32'h2);
    write_control(0);

    // STATUS writes: only a 1 in RESET_SEEN clears it
    note("AHB: STATUS write-one-to-clear");
    reset_episode(1'b0, 1'b0, 1'b1, 120.0, 0.0, 0.0);
    expect_quiet_state("after hresetn", 0, 0);
    pulse_resets(1'b1, 1'b0, 1'b0, 100.0, 0.0);
    hclk_wait(12);
    steps = {rd(ADDR_STATUS, 0), wr(ADDR_STATUS, 32'hffff_fffd, 0), rd(ADDR_STATUS, 0), wr(ADDR_STATUS, 32'h0, 0),
             rd(ADDR_STATUS, 0), wr(ADDR_STATUS, 32'h2, 0), rd(ADDR_STATUS, 0)};
    run_steps("STATUS writes", steps, replies);
    if (!replies[0].rdata[1] || !replies[2].rdata[1] || !replies[4].rdata[1] || replies[6].rdata[1])
      fail($sformatf("RESET_SEEN reads %0d, %0d, %0d, %0d around writes of 0xfffffffd, 0 and 2",
                     replies[0].rdata[1], replies[2].rdata[1], replies[4].rdata[1], replies[6].rdata[1]));
    if (replies[2].rdata[10:2] != replies[0].rdata[10:2])
      fail("a STATUS write changed a read-only field");

    // One result: a burst whose descriptor puts the window outside the bank
    split_cases();
    load_case(case_names[0]);
    if (burst_start_line.size() < 1 || case_results < 1 || result_line[0][10:8] != 0) begin
      fail("the AHB run needs a case whose first burst is captured");
      finish_run();
    end
    note("AHB: result access");
    window_record = window_error_record(result_line[0]);
    plan_first_burst(window_record, compare_mask);
    plan_desc = {12'h7ff};
    start_traffic();
    host_may_pop = 1'b0;
    limit = $realtime + plan_lines * smp_period + 100000.0;
    while (!last_status.result_ready && $realtime < limit)
      host_round();
    host_may_pop = 1'b1;
    if (!last_status.result_ready)
      fail("no result for a burst with an out-of-window descriptor");
    if (ahb_irq !== 1'b1)
      fail("ahb_irq low with IRQ_ENABLE set and a result waiting");
    write_control(32'h1);
    hclk_wait(2);
    if (ahb_irq !== 1'b0)
      fail("ahb_irq high after IRQ_ENABLE was cleared");
    write_control(CONTROL_RUN);
    hclk_wait(2);
    if (ahb_irq !== 1'b1)
      fail("ahb_irq low after IRQ_ENABLE was set again with a result waiting");

    // Reads of the head do not pop it, then RESULT_POP empties the queue
    steps = {};
    for (int repeat_index = 0; repeat_index < 2; repeat_index++)
      for (int word = 0; word < 8; word++)
        steps.push_back(rd(ADDR_RESULT0 + 12'(4 * word), 0));
    steps = {steps, wr(ADDR_POP, 32'h0, 0), rd(ADDR_STATUS, 0), wr(ADDR_POP, 32'h0, 1), rd(ADDR_RESULT0 + 12'h0c, 1),
             rd(ADDR_STATUS, 0)};
    run_steps("result access", steps, replies);
    for (int word = 0; word < 8; word++) begin
      record[word * 32 +: 32] = replies[word].rdata;
      if (replies[word + 8].rdata != replies[word].rdata)
        fail($sformatf("RESULT%0d changed between reads without a pop", word));
    end
    check_result(record);
    if (decode_status(replies[20].rdata).result_level != 0)
      fail("RESULT_LEVEL not 0 after the only result was popped");
    hclk_wait(2);
    if (ahb_irq !== 1'b0)
      fail("ahb_irq high with no result waiting");
    run_to_completion(500);

    // First transfers after each reset ends
    access_after_each_release();
  endtask

  function automatic string response_name(bit error);
    return error ? "ERROR" : "OKAY";
  endfunction

  // Transfers on the first hclk edges after a reset ends
  // The reset rises just after an hclk edge, as a master's own reset would, so that the first address phase is
  // driven with hresetn already high.
  task automatic access_at_release(int kind, int order);
    request_t requests[$];
    reply_t replies[$];
    logic [11:0] addresses[3];
    string names[3];
    status_t status;
    logic [31:0] value;
    longint release_edge;
    int desc_taken;
    int polls;
    bit error;
    names = '{"hresetn", "rst_core_n", "rst_smp_n"};
    case (order)
      0:       addresses = '{ADDR_ID, ADDR_STATUS, ADDR_DESC};
      1:       addresses = '{ADDR_STATUS, ADDR_ID, ADDR_DESC};
      2:       addresses = '{ADDR_ID, ADDR_DESC, ADDR_STATUS};
      default: addresses = '{ADDR_DESC, ADDR_STATUS, ADDR_ID};
    endcase
    foreach (addresses[index])
      requests.push_back(plain(addresses[index] == ADDR_DESC, addresses[index],
                               addresses[index] == ADDR_DESC ? 32'h0000_0123 : 32'd0));

    // Clear RESET_SEEN, so that the pulse must set it again
    ahb_write(ADDR_STATUS, 32'h0000_0002, error);
    reset_guard = 1'b1;

    // Pulse the reset and release it just after an hclk edge
    case (kind)
      0:       hresetn = 1'b0;
      1:       rst_core_n = 1'b0;
      default: rst_smp_n = 1'b0;
    endcase
    #(random_range(80, 160));
    @(posedge hclk);
    #(kind == 0 ? random_range(5, 35) / 10.0 : random_range(5, 85) / 10.0);
    case (kind)
      0:       hresetn = 1'b1;
      1:       rst_core_n = 1'b1;
      default: rst_smp_n = 1'b1;
    endcase
    release_edge = hclk_edges;
    issue_at_release = 1'b1;
    ahb_run(requests, replies);
    issue_at_release = 1'b0;

    // Judge the transfers on the first two edges as in reset
    desc_taken = 0;
    foreach (replies[index]) begin
      reply_t reply;
      longint address_edge;
      string what;
      reply = replies[index];
      if (!reply.issued || reply.aborted) begin
        fail($sformatf("transfer %0d after %s rose was not completed", index, names[kind]));
        continue;
      end
      address_edge = reply.finish_edge - 1 - reply.waits - release_edge;
      what = $sformatf("%s 0x%03x on hclk edge %0d after %s rose", reply.write ? string'("write to") : string'("read of"),
                       reply.address, address_edge, names[kind]);
      note($sformatf("%s: %s, data 0x%08x", what, response_name(reply.error), reply.write ? reply.wdata : reply.rdata));
      if (reply.write && !reply.error)
        desc_taken++;
      if (address_edge > 2)
        continue;
      case (reply.address)
        ADDR_ID:
          if (reply.error || reply.rdata != ID_VALUE)
            fail($sformatf("%s: %s with 0x%08x, expected OKAY with 0x%08x", what, response_name(reply.error),
                           reply.rdata, ID_VALUE));
        ADDR_STATUS:
          if (reply.error || !reply.rdata[0] || !reply.rdata[1])
            fail($sformatf("%s: %s with 0x%08x, expected OKAY with IN_RESET and RESET_SEEN set", what,
                           response_name(reply.error), reply.rdata));
        default:
          if (!reply.error)
            fail($sformatf("%s: OKAY, expected ERROR while the logic is in reset", what));
      endcase
    end

    // Check that every DESC answered OKAY was queued
    polls = 0;
    do begin
      read_status(status, value);
      polls++;
    end while (status.in_reset && polls < 20);
    if (status.in_reset)
      fail($sformatf("STATUS.IN_RESET still set 20 reads after %s rose", names[kind]));
    if (!status.reset_seen)
      fail($sformatf("STATUS.RESET_SEEN clear after %s", names[kind]));
    if (status.desc_level != desc_taken)
      fail($sformatf("DESC_LEVEL %0d after %s, but %0d DESC writes were answered OKAY", status.desc_level,
                     names[kind], desc_taken));
    ahb_write(ADDR_STATUS, 32'h0000_0002, error);
    irq_enabled = 1'b0;
  endtask

  task automatic access_after_each_release();
    for (int kind = 0; kind < 3; kind++)
      for (int order = 0; order < 4; order++) begin
        note($sformatf("AHB: first transfers after a reset ends, reset %0d, order %0d", kind, order));
        access_at_release(kind, order);
      end
  endtask

  // Symbols of a burst that a reset cuts short
  bit cut_watch = 1'b0;
  int cut_base = 0;
  int cut_taken = 0;

  always @(posedge clk_core) begin : cut_burst_monitor
    logic [51:0] got;
    if (cut_watch && dec_valid === 1'b1 && dec_ready) begin
      got = {2'b00, dec_first, dec_last, dec_snr, dec_data};
      if (dec_first) begin
        if (got != symbol_line[plan_first_symbol])
          fail($sformatf("first symbol after the cut burst: data 0x%08x snr 0x%04x last %0d, expected symbol line %0d",
                         dec_data, dec_snr, dec_last, plan_first_symbol));
        else
          note($sformatf("the burst after the cut one starts with dec_first and the model's first symbol"));
        cut_watch = 1'b0;
      end else if (cut_taken >= BURST || got != symbol_line[cut_base + cut_taken]) begin
        fail($sformatf("symbol taken after symbol %0d of the cut burst is not the model's next one (data 0x%08x first %0d last %0d)",
                       cut_taken, dec_data, dec_first, dec_last));
        cut_watch = 1'b0;
      end else
        cut_taken++;
    end
  end

  // A reset of one input while the decoder holds off symbol 500 of a burst
  task automatic cut_symbol_stream(bit core, bit smp, bit bus);
    realtime limit;
    string kinds;
    kinds = {core ? "rst_core_n " : "", smp ? "rst_smp_n " : "", bus ? "hresetn " : ""};
    if (case_symbols < BURST) begin
      fail("cutting a symbol stream needs a case with a combined burst");
      return;
    end
    note($sformatf("mid-stream: %sat symbol 500 with dec_ready low", kinds));

    // Restart the burst numbers, then run to symbol 500
    plan_segment(0);
    reset_episode(core, smp, bus, 80.0, 0.0, 0.0);
    start_traffic();
    hold_from_symbol = plan_first_symbol + 500;
    limit = $realtime + 400000.0;
    while (symbol_next < hold_from_symbol && $realtime < limit)
      host_round();
    if (symbol_next < hold_from_symbol) begin
      fail($sformatf("symbol 500 never came: %s", progress_text()));
      hold_from_symbol = -1;
      return;
    end
    core_wait(random_range(2, 20));
    if (dec_valid !== 1'b1)
      fail("dec_valid low with symbol 500 not yet taken");

    // Reset with the symbol waiting, and take whatever comes once the logic is in reset
    cut_base = plan_first_symbol;
    cut_taken = symbol_next - plan_first_symbol;
    cut_watch = 1'b1;
    fork
      begin
        #(100.0);
        hold_from_symbol = -1;
      end
    join_none
    reset_episode(core, smp, bus, random_range(80, 300), 0.0, 0.0);
    if (!cut_watch)
      return;
    note($sformatf("cut burst: %0d of 1,024 symbols taken, each the model's", cut_taken));

    // The next burst must open with dec_first
    start_traffic();
    limit = $realtime + 400000.0;
    while (cut_watch && $realtime < limit)
      host_round();
    if (cut_watch) begin
      fail($sformatf("no burst followed the cut one: %s", progress_text()));
      cut_watch = 1'b0;
    end
    reset_episode(core, smp, bus, 80.0, 0.0, 0.0);
  endtask

  // Out-of-window bursts, each popped as its result comes
  task automatic pop_window_results(int count);
    logic [255:0] record;
    for (int index = 0; index < count; index++) begin
      record = window_error_record(result_line[0]);
      record[7:0] = 8'(index);
      plan_first_burst(record, compare_mask & ~(field_mask(10) | field_mask(11)));
      plan_first_line = burst_start_line[0] > 16 ? burst_start_line[0] - 16 : 0;
      plan_desc = {12'h800};
      desc_next = 0;
      start_traffic();
      run_to_completion(20);
    end
  endtask

  // ahb_irq must not rise while the bench knows that no result waits
  bit      irq_idle_watch = 1'b0;
  string   pulse_name = "";
  longint  pulse_fall_edge = 0;
  realtime irq_rise_time = 0;

  always @(posedge ahb_irq)
    if (irq_idle_watch) begin
      irq_rise_time = $realtime;
      fail($sformatf("ahb_irq rose %0d hclk edges after %s fell, with no result waiting", hclk_edges - pulse_fall_edge,
                     pulse_name));
    end

  always @(negedge ahb_irq)
    if (irq_idle_watch)
      note($sformatf("ahb_irq fell again after %0.3f ns", $realtime - irq_rise_time));

  // Pulse rst_core_n or rst_smp_n after five results were popped, at eight phases of hclk
  // After five pops a cleared write pointer reads as three results waiting. After one to three it would read as
  // an overrun, which the queue shows as empty.
  task automatic reset_after_pops(bit core, bit smp);
    string name;
    name = core ? "rst_core_n" : "rst_smp_n";
    for (int phase = 0; phase < 8; phase++) begin
      request_t requests[$];
      reply_t replies[$];
      status_t status;
      logic [31:0] value;
      realtime offset;
      longint fall_edge;
      longint rise_edge;
      int desc_before;
      int desc_after;
      int polls;

      note($sformatf("reset after pops: five results, then %s at phase %0d of 8 of hclk", name, phase));
      requests = {};
      pulse_and_settle(core, smp, 1'b0);
      pop_window_results(5);
      if (ahb_irq !== 1'b0)
        fail("ahb_irq high with every result popped");

      // DESC writes and STATUS reads back to back across the pulse
      for (int index = 0; index < 28; index++)
        requests.push_back(index % 2 == 0 ? plain(1'b1, ADDR_DESC, 32'h0000_0800) : plain(1'b0, ADDR_STATUS, 0));
      offset = (phase + 0.5) * hclk_period / 8.0;
      irq_idle_watch = 1'b1;
      reset_guard = 1'b1;
      fork
        begin
          wait (ahb_busy && ahb_issue_index > 0);
          @(posedge hclk);
          @(posedge hclk);
          #(offset);
          fall_edge = hclk_edges;
          pulse_fall_edge = fall_edge;
          pulse_name = name;
          if (core)
            rst_core_n = 1'b0;
          else
            rst_smp_n = 1'b0;
          #(random_range(80, 120));
          if (core)
            rst_core_n = 1'b1;
          else
            rst_smp_n = 1'b1;
          rise_edge = hclk_edges;
        end
        ahb_run(requests, replies);
      join

      // OKAY only before the reset is through the two-stage synchronizer, or once the logic has left reset
      desc_before = 0;
      desc_after = 0;
      foreach (replies[index]) begin
        reply_t reply;
        longint address_edge;
        int after_fall;
        int after_rise;
        string what;
        reply = replies[index];
        if (!reply.issued || reply.aborted) begin
          fail($sformatf("transfer %0d around %s was not completed", index, name));
          continue;
        end
        address_edge = reply.finish_edge - 1 - reply.waits;
        after_fall = int'(address_edge - fall_edge);
        after_rise = int'(address_edge - rise_edge);
        what = $sformatf("%s on hclk edge %0d after %s fell, %0d after it rose",
                         reply.write ? string'("DESC write") : string'("STATUS read"), after_fall, name, after_rise);
        if (reply.write) begin
          if (!reply.error) begin
            if (after_fall > 2 && after_rise < 5)
              fail($sformatf("%s: OKAY while the logic is in reset", what));
            if (after_rise > 0)
              desc_after++;
            else
              desc_before++;
          end else if (after_fall <= 0 && desc_before < 4)
            fail($sformatf("%s: ERROR before the reset, with room in the queue", what));
          else if (after_rise >= 6 && desc_after < 4)
            fail($sformatf("%s: ERROR after the logic left reset, with room in the queue", what));
        end else begin
          if (reply.error)
            fail($sformatf("%s: ERROR", what));
          else if (reply.rdata[3] || reply.rdata[10:8] != 0)
            fail($sformatf("%s: 0x%08x shows a result waiting", what, reply.rdata));
          else if (after_fall > 2 && after_rise < 5 && !(reply.rdata[0] && reply.rdata[1]))
            fail($sformatf("%s: 0x%08x, expected IN_RESET and RESET_SEEN set", what, reply.rdata));
        end
      end
      note($sformatf("%s at %0.2f ns after an hclk edge: %0d DESC writes answered OKAY before it, %0d after",
                     name, offset, desc_before, desc_after));

      // Only the descriptors taken after the release are queued
      polls = 0;
      do begin
        read_status(status, value);
        polls++;
      end while (status.in_reset && polls < 20);
      if (status.in_reset || !status.reset_seen || status.result_level != 0 || status.desc_level != desc_after)
        fail($sformatf("STATUS 0x%08x after %s, expected RESET_SEEN, no result and DESC_LEVEL %0d", value, name,
                       desc_after));
      irq_idle_watch = 1'b0;
      irq_enabled = 1'b0;
    end
  endtask

  // Pulse resets with the bus idle, wait for the logic to leave reset, and clear RESET_SEEN
  // This also empties the descriptor queue that earlier probes filled.
  task automatic pulse_and_settle(bit core, bit smp, bit bus);
    status_t status;
    logic [31:0] value;
    int polls;
    bit error;
    pulse_resets(core, smp, bus, 80.0, 0.0);
    polls = 0;
    do begin
      read_status(status, value);
      polls++;
    end while (status.in_reset && polls < 20);
    if (status.in_reset || status.desc_level != 0 || status.result_level != 0)
      fail($sformatf("STATUS 0x%08x after a reset with the bus idle", value));
    ahb_write(ADDR_STATUS, 32'h0000_0002, error);
  endtask

  // Queue transfers on the first hclk edges after rst_core_n or rst_smp_n falls
  // Edges count from the first rising hclk edge after the fall. Transfers on edges 1 and 2 must be answered as
  // before the reset, one on edge 3 either so or with ERROR, and from edge 4 on the queues answer ERROR.
  localparam int WINDOW_KINDS = 10;
  localparam int WINDOW_POP = 8;
  localparam int WINDOW_DESC = 9;
  localparam int WINDOW_EPISODES = 10;

  logic [255:0] window_queued[$];
  string        window_reset_name[2] = '{"rst_core_n", "rst_smp_n"};

  function automatic request_t window_request(int kind);
    if (kind == WINDOW_POP)
      return plain(1'b1, ADDR_POP, next_random(random_state));
    if (kind == WINDOW_DESC)
      return plain(1'b1, ADDR_DESC, 32'h0000_0123);
    return plain(1'b0, ADDR_RESULT0 + 12'(4 * kind), 0);
  endfunction

  function automatic string window_transfer_name(reply_t reply);
    if (reply.address == ADDR_POP)
      return "RESULT_POP write";
    if (reply.address == ADDR_DESC)
      return "DESC write";
    return $sformatf("RESULT%0d read", (reply.address - ADDR_RESULT0) / 4);
  endfunction

  // Word of a queued record as the host may see it, where record 0 was read in full before the reset and the
  // others are the model's, whose cycle count is only known to be above zero
  function automatic bit window_word_matches(int record, int word, logic [31:0] value);
    logic [31:0] expected;
    logic [31:0] mask;
    expected = window_queued[record][word * 32 +: 32];
    mask = record == 0 ? 32'hffff_ffff : compare_mask[word * 32 +: 32];
    if (((value ^ expected) & mask) != 0)
      return 1'b0;
    return record == 0 || word != 7 || value[15:0] != 0;
  endfunction

  // Plan the case's first bursts with one descriptor each, and with waiting set one burst more that has none, so
  // that its event waits in the event queue at the reset
  task automatic window_plan(int depth, bit waiting);
    plan_first_line = 0;
    plan_lines = burst_end_line[waiting ? depth : depth - 1] + 16;
    plan_desc_gate = -1;
    plan_desc = {};
    plan_result = {};
    plan_mask = {};
    plan_first_symbol = 0;
    plan_symbols = 0;
    for (int index = 0; index < depth; index++) begin
      plan_desc.push_back(descriptor_line[index]);
      plan_result.push_back(result_line[index]);
      plan_mask.push_back(compare_mask);
      if (result_line[index][10:8] == 3'd0)
        plan_symbols += BURST;
    end
    desc_next = 0;
  endtask

  // One reset in the window: results queued, transfers on edges 1 to 4, then the restart
  task automatic window_episode(int serial, int kind, int order, int depth, int phase, bit waiting);
    request_t requests[$];
    reply_t replies[$];
    logic [255:0] head;
    logic [31:0] value;
    status_t status;
    realtime limit;
    realtime offset;
    longint fall_edge;
    string name;
    string summary;
    int popped;
    int polls;
    bit error;
    name = window_reset_name[kind];

    // Queue the results with nothing popped
    window_plan(depth, waiting);
    start_traffic();
    host_may_pop = 1'b0;
    limit = $realtime + (plan_lines - plan_first_line) * smp_period + (depth + 2) * 12000.0 * core_period;
    while ($realtime < limit &&
           !(line_index >= line_stop && symbol_next >= plan_symbols && last_status.result_level == depth))
      host_round();
    host_may_pop = 1'b1;
    if (last_status.result_level != depth || symbol_next < plan_symbols) begin
      fail($sformatf("window %0d: %0d of %0d results and %0d of %0d symbols came back before the reset", serial,
                     last_status.result_level, depth, symbol_next, plan_symbols));
      return;
    end
    if (waiting)
      core_wait(40);

    // Read the head record in full, as the host sees it before the reset
    for (int word = 0; word < 8; word++)
      requests.push_back(plain(1'b0, ADDR_RESULT0 + 12'(4 * word), 0));
    ahb_run(requests, replies);
    head = '0;
    foreach (replies[word]) begin
      head[word * 32 +: 32] = replies[word].rdata;
      if (replies[word].error)
        fail($sformatf("window %0d: RESULT%0d read got ERROR with %0d results waiting", serial, word, depth));
    end
    if (((head ^ plan_result[0]) & compare_mask) != 0)
      fail($sformatf("window %0d: the head record reads 0x%064x before the reset, the model gives 0x%064x", serial,
                     head, plan_result[0]));
    window_queued = {head};
    for (int index = 1; index < depth; index++)
      window_queued.push_back(plan_result[index]);

    // Three transfers from the rotation on edges 1 to 3, then a result access that must get ERROR
    requests = {};
    for (int slot = 0; slot < 3; slot++)
      requests.push_back(window_request((order + 3 * slot) % WINDOW_KINDS));
    requests.push_back(window_request(random_range(0, WINDOW_POP)));

    // Pull the reset low for the minimum length at the chosen phase of hclk
    offset = (phase + random_range(10, 90) / 100.0) * hclk_period / 8.0;
    reset_guard = 1'b1;
    @(posedge hclk);
    fork
      begin
        #(offset);
        fall_edge = hclk_edges;
        traffic_on = 1'b0;
        if (kind == 0)
          rst_core_n = 1'b0;
        else
          rst_smp_n = 1'b0;
        #(80.0);
        if (kind == 0)
          rst_core_n = 1'b1;
        else
          rst_smp_n = 1'b1;
      end
      ahb_run(requests, replies);
    join

    // Judge each transfer by the edge that sampled its address phase
    popped = 0;
    summary = "";
    foreach (replies[index]) begin
      reply_t reply;
      string what;
      string or_error;
      int bus_edge;
      int word;
      bit waiting_result;
      reply = replies[index];
      bus_edge = int'(reply.finish_edge - 1 - reply.waits - fall_edge);
      waiting_result = popped < window_queued.size();
      what = $sformatf("window %0d: %s on hclk edge %0d after %s fell %0.2f ns after an hclk edge, %0d queued and %0d popped in the window",
                       serial, window_transfer_name(reply), bus_edge, name, offset, depth, popped);
      summary = {summary, $sformatf(" %s %s edge %0d;", window_transfer_name(reply), response_name(reply.error), bus_edge)};
      if (!reply.issued || reply.aborted) begin
        fail($sformatf("%s: not completed", what));
        continue;
      end
      if (bus_edge < 1) begin
        fail($sformatf("%s: address phase before the fall", what));
        continue;
      end
      if (bus_edge >= 4) begin
        if (!reply.error)
          fail($sformatf("%s: OKAY, expected ERROR with IN_RESET set", what));
        continue;
      end
      if (reply.error) begin
        if (bus_edge <= 2 && (reply.address == ADDR_DESC || waiting_result))
          fail($sformatf("%s: ERROR, expected OKAY as before the reset", what));
        continue;
      end
      case (reply.address)
        ADDR_DESC:
          ;
        ADDR_POP:
          if (!waiting_result)
            fail($sformatf("%s: OKAY with no result waiting", what));
          else
            popped++;
        default: begin
          word = (reply.address - ADDR_RESULT0) / 4;
          or_error = bus_edge <= 2 ? "" : " or ERROR";
          if (!waiting_result)
            fail($sformatf("%s: OKAY with 0x%08x and no result waiting", what, reply.rdata));
          else if (!window_word_matches(popped, word, reply.rdata))
            fail($sformatf("%s: OKAY with 0x%08x, expected 0x%08x (word %0d of record %0d as queued)%s", what,
                           reply.rdata, window_queued[popped][word * 32 +: 32], word, popped, or_error));
        end
      endcase
    end
    note($sformatf("window %0d: %s %0.2f ns after an hclk edge with %0d queued%s:%s", serial, name, offset, depth,
                   string'(waiting ? " and an event waiting" : ""), summary));

    // The reset empties every queue, and the host sees it in RESET_SEEN
    wait (rst_core_n && rst_smp_n);
    polls = 0;
    do begin
      read_status(status, value);
      polls++;
    end while (status.in_reset && polls < 20);
    if (status.in_reset || !status.reset_seen || status.result_level != 0 || status.desc_level != 0)
      fail($sformatf("window %0d: STATUS 0x%08x after %s, expected RESET_SEEN set and both queues empty", serial, value,
                     name));
    irq_enabled = 1'b0;
    ahb_write(ADDR_STATUS, 32'h0000_0002, error);
    if (error)
      fail("STATUS write of RESET_SEEN got ERROR");
  endtask

  // Each reset input in turn, at every eighth of hclk and with one to four results queued
  // Every transfer kind lands on each of edges 1 to 3 once over the episodes of one reset input, and a pop on edge 1
  // always has a second result behind it. A stale event or descriptor that outlived a reset would show in the next
  // episode's head record, which is compared with the model.
  task automatic test_window();
    int kinds[$];
    int shift;
    int depth_shift;
    int phase_shift;
    build_mask();
    split_cases();
    load_case(case_names[0]);
    if (burst_start_line.size() < 4 || case_results < 4 || case_segment.size() != 1 || case_hold_symbol >= 0) begin
      fail("the window run needs a case of one segment with four bursts or more and dec_ready high");
      finish_run();
    end
    case (reset_kind)
      "core":  kinds = {0};
      "smp":   kinds = {1};
      "both":  kinds = {0, 1};
      default: fail($sformatf("unknown +reset=%s for the window run", reset_kind));
    endcase
    shift = random_range(0, WINDOW_KINDS - 1);
    depth_shift = random_range(0, 2);
    phase_shift = random_range(0, 7);
    for (int index = 0; index < WINDOW_EPISODES; index++)
      foreach (kinds[which]) begin
        int order;
        int depth;
        order = (index + shift) % WINDOW_KINDS;
        depth = 1 + (order + 1 + depth_shift) % 4;
        window_episode(index * kinds.size() + which, kinds[which], order, depth, (3 * index + phase_shift) % 8,
                       depth < 4 && index % 2 == 1);
      end

    // The whole case after the last reset
    plan_segment(0);
    desc_next = 0;
    start_traffic();
    run_to_completion(2000);
  endtask

  // Clocks stopped after a reset
  string clock_names[3] = '{"clk_core", "clk_smp", "hclk"};
  bit    clock_stopped = 1'b0;

  // Stop a clock low after exactly five rising edges, and restart it after a while
  // The generator keeps its timing while the clock is held low, so the clock rises again on one of its own edges
  // and the restart has no short pulse. The clock is not forced: with a force on it, every netlist run from a
  // start of all ones failed at time 0.
  task automatic hold_clock(int clock, realtime stopped_for);
    case (clock)
      0: begin
        repeat (5) @(posedge clk_core);
        @(negedge clk_core);
      end
      1: begin
        repeat (5) @(posedge clk_smp);
        @(negedge clk_smp);
      end
      default: begin
        repeat (5) @(posedge hclk);
        @(negedge hclk);
      end
    endcase
    clock_held[clock] = 1'b1;
    clock_stopped = 1'b1;
    note($sformatf("%s stopped after five cycles, %0.1f ns after the release, for %0.1f ns", clock_names[clock],
                   $realtime - reset_release_time, stopped_for));
    #(stopped_for);
    clock_held[clock] = 1'b0;
    clock_stopped = 1'b0;
    note($sformatf("%s restarted", clock_names[clock]));
  endtask

  // Check STATUS after a reset that every domain has seen, with no result and a known number of descriptors
  task automatic expect_clean_status(string when, int desc_level);
    status_t status;
    logic [31:0] value;
    read_status(status, value);
    if (status.in_reset || !status.reset_seen || status.result_level != 0 || status.desc_level != desc_level)
      fail($sformatf("STATUS 0x%08x %s, expected IN_RESET clear, RESET_SEEN set, no result and DESC_LEVEL %0d",
                     value, when, desc_level));
  endtask

  // Reset at the minimum length in mid-traffic with every clock running, then stop one clock as early as allowed
  task automatic reset_then_stop_clock(bit core, bit smp, bit bus, int clock);
    logic [255:0] first_result;
    realtime stopped_for;
    string kinds;
    string when;
    bit desc_written;
    bit error;
    kinds = {core ? "rst_core_n " : "", smp ? "rst_smp_n " : "", bus ? "hresetn " : ""};
    note($sformatf("clock stop: %sfor 80 ns, then %s stopped five of its cycles after the release", kinds,
                   clock_names[clock]));

    // Start from an empty block with RESET_SEEN clear
    pulse_and_settle(1'b1, 1'b1, 1'b1);
    irq_enabled = 1'b0;
    desc_next = 0;

    // Run to a random line from the second burst's first sample to a burst's length past its last, with nothing
    // popped, so that a capture, a search, a result or descriptors are in flight
    plan_segment(0);
    start_traffic();
    host_may_pop = 1'b0;
    serve_until_line(random_range(burst_start_line[1], burst_end_line[1] + BURST));
    host_may_pop = 1'b1;
    note($sformatf("state before the reset: sample line %0d, %0d results and %0d descriptors waiting", line_index,
                   last_status.result_level, last_status.desc_level));

    // Pulse the resets with every clock running, released just after an hclk edge as hresetn must be
    episode_count++;
    in_episode = 1'b1;
    reset_guard = 1'b1;
    @(posedge hclk);
    #(random_range(5, 35) / 10.0);
    irq_enabled = 1'b0;
    irq_settle = 6;
    fork
      begin
        #(100.0);
        symbols_forbidden = 1'b1;
      end
    join_none
    pulse_resets(core, smp, bus, 80.0, 0.0);
    reset_release_time = $realtime;
    traffic_on = 1'b0;

    // Stop the clock, and use the bus meanwhile once the running clocks have had their five cycles
    stopped_for = random_range(2000, 6000);
    desc_written = 1'b0;
    fork
      hold_clock(clock, stopped_for);
      if (clock != 2) begin
        fork
          if (clock != 0)
            repeat (5) @(posedge clk_core);
          if (clock != 1)
            repeat (5) @(posedge clk_smp);
          repeat (5) @(posedge hclk);
        join
        wait (clock_stopped);
        when = $sformatf("with %s stopped", clock_names[clock]);
        expect_clean_status(when, 0);
        ahb_write(ADDR_DESC, {20'd0, descriptor_line[0]}, error);
        if (error)
          fail($sformatf("DESC write %s got ERROR", when));
        else
          desc_written = 1'b1;
        while (clock_stopped) begin
          expect_clean_status(when, desc_written);
          hclk_wait(25);
        end
      end
    join

    // Give the restarted clock five cycles, then check the restart
    case (clock)
      0:       repeat (5) @(posedge clk_core);
      1:       repeat (5) @(posedge clk_smp);
      default: repeat (5) @(posedge hclk);
    endcase
    if (!desc_written) begin
      ahb_write(ADDR_DESC, {20'd0, descriptor_line[0]}, error);
      if (error)
        fail($sformatf("DESC write after %s restarted got ERROR", clock_names[clock]));
    end
    fresh_accepted = 1;
    after_reset_checks();
    in_episode = 1'b0;

    // Send the case's first burst alone and compare its result and symbols with the model
    first_result = result_line[0];
    plan_first_line = 0;
    plan_lines = burst_end_line[0] + 16;
    plan_desc = {descriptor_line[0]};
    plan_desc_gate = -1;
    plan_result = {first_result};
    plan_mask = {compare_mask};
    plan_first_symbol = 0;
    plan_symbols = first_result[10:8] == 0 ? BURST : 0;
    start_traffic();
    run_to_completion(1000);
  endtask

  // Each other clock stopped after a reset of this run's input, and this run's clock after all three
  task automatic stop_clocks_after_reset(bit core, bit smp, bit bus);
    int own;
    own = core ? 0 : smp ? 1 : 2;
    for (int clock = 0; clock < 3; clock++)
      if (clock != own)
        reset_then_stop_clock(core, smp, bus, clock);
    reset_then_stop_clock(1'b1, 1'b1, 1'b1, own);
  endtask

  // Watchdog
  initial begin : watchdog
    #2;
    if (watchdog_us <= 0)
      watchdog_us = 4000;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: the run took longer than %0d us of simulated time", watchdog_us));
    finish_run();
  end

  // Main sequence
  initial begin : main
    if ($value$plusargs("seed=%d", seed))
      ;
    random_state ^= 32'(seed) * 32'h9e37_79b1;
    ready_state ^= 32'(seed) * 32'h85eb_ca6b;
    if (random_state == 0)
      random_state = 1;
    if (ready_state == 0)
      ready_state = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_list));
    void'($value$plusargs("reset=%s", reset_kind));
    void'($value$plusargs("ready=%s", ready_mode));
    void'($value$plusargs("ready_pct=%d", ready_percent));
    void'($value$plusargs("segment_reset=%s", segment_reset));
    void'($value$plusargs("skip=%s", skip_list));
    void'($value$plusargs("drift_ps=%d", drift_ps));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    void'($value$plusargs("period_ns=%f", core_period));

    // Let the sweep's clocks drift apart, hclk faster so that 80 ns still spans four of its cycles
    if (test_name == "sweep" && !$test$plusargs("drift_ps=")) begin
      drift_ps = 7;
      hclk_drift_ps = -11;
    end
    if ((test_name == "sweep" || test_name == "window") && watchdog_us <= 0)
      watchdog_us = 12000;
    core_phase = random_range(0, 999) / 1000.0 * core_period;
    smp_phase = random_range(0, 999) / 1000.0 * smp_period;
    hclk_phase = random_range(0, 999) / 1000.0 * hclk_period;
    #1;
    note($sformatf("run %s, case %s, seed %0d, clk_core %0.3f ns, clk_smp %0.3f ns (+%0d ps), hclk %0.1f ns, phases %0.3f %0.3f %0.3f ns",
                   test_name, case_list, seed, core_period, smp_period, drift_ps, hclk_period,
                   core_phase, smp_phase, hclk_phase));
    bring_up(test_name == "sweep" ? 80.0 : 200.0);
    case (test_name)
      "workload": test_traffic(1'b1);
      "case":     test_traffic(1'b0);
      "reset":    test_reset();
      "sweep":    test_sweep();
      "window":   test_window();
      "ahb":      test_ahb();
      default:    fail($sformatf("unknown +test=%s", test_name));
    endcase
    finish_run();
  end

endmodule
