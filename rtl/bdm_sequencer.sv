// Burst sequencer

module bdm_sequencer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               event_valid,
  input  logic        [66:0] event_data,
  output logic               event_pop,
  input  logic               desc_valid,
  input  logic        [11:0] desc_base,
  output logic               desc_pop,

  output logic               search_start,
  output logic               search_pair,
  output logic signed [10:0] search_lag_low,
  input  logic               peak_valid,
  input  logic signed [10:0] peak_lag,
  input  logic        [1:0]  peak_bin,
  input  logic        [15:0] peak_phase,

  output logic               pilot_start,
  input  logic               pilot_done,
  input  logic        [15:0] inc_fine,
  output logic               stream_start,

  output logic               estimate_start,
  input  logic               estimate_done,
  output logic        [23:0] noise_a,
  output logic        [23:0] noise_b,
  input  logic        [11:0] amp_a,
  input  logic        [11:0] amp_b,
  input  logic        [15:0] weight_a,
  input  logic        [15:0] snr,
  input  logic        [10:0] alone_count,
  input  logic               stream_done,

  output logic               read_select,
  output logic        [1:0]  release_toggle,

  output logic               result_write,
  output logic       [255:0] result_data,
  input  logic               result_full
);

  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_DROPPED = 3'd1;
  localparam logic [2:0] STATUS_WINDOW_ERROR = 3'd4;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_CHECK,
    STATE_SEARCH,
    STATE_ALIGN,
    STATE_STREAM,
    STATE_WRITE,
    STATE_RELEASE
  } state_t;

  state_t             state;
  logic        [7:0]  number;
  logic        [2:0]  status;
  logic               pair;
  logic signed [7:0]  offset;
  logic signed [12:0] lag_low;
  logic               window_ok;
  logic               pilot_seen;
  logic               estimate_seen;
  logic        [15:0] cycles;
  logic        [15:0] cycles_next;
  logic signed [11:0] delay;
  logic       [255:0] record_ok;
  logic       [255:0] record_short;
  logic               take;
  logic               result_enable;
  logic               event_clk;
  logic               result_clk;

  assign take = state == STATE_IDLE && event_valid && desc_valid;
  assign window_ok = lag_low >= -13'sd64 && lag_low <= 13'sd832;
  assign cycles_next = &cycles ? cycles : cycles + 16'd1;
  assign delay = 12'(peak_lag) + 12'(offset);

  // Assemble the result records
  assign record_ok = {
    16'd0, cycles_next,
    5'd0, alone_count, weight_a,
    8'd0, noise_b,
    8'd0, noise_a,
    4'd0, amp_b, 4'd0, amp_a,
    inc_fine, peak_phase,
    8'd0, offset, 2'd0, peak_bin, delay,
    snr, 5'd0, status, number
  };
  assign record_short = {
    64'd0,
    8'd0, noise_b,
    8'd0, noise_a,
    32'd0,
    32'd0,
    8'd0, offset, 16'd0,
    16'd0, 5'd0, status, number
  };

  assign search_pair = pair;
  assign search_lag_low = lag_low[10:0];

  // Gate the fields of the event, which change only when it is taken
  bdm_clock_gate u_event_clock_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(event_clk)
  );

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      number <= 8'd0;
      pair <= 1'b0;
      offset <= 8'sd0;
      noise_a <= 24'd0;
      noise_b <= 24'd0;
      lag_low <= 13'sd0;
    end else begin
      number <= event_data[7:0];
      pair <= event_data[10];
      offset <= event_data[18:11];
      noise_a <= event_data[42:19];
      noise_b <= event_data[66:43];
      lag_low <= 13'(signed'(desc_base)) - 13'(signed'(event_data[18:11]));
    end
  end

  // Gate the result record, which is written in STATE_WRITE alone
  assign result_enable = state == STATE_WRITE;

  bdm_clock_gate u_result_clock_gate (
    .clk(clk),
    .enable(result_enable),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_data <= 256'd0;
    end else if (!result_full) begin
      result_data <= status == STATUS_OK ? record_ok : record_short;
    end
  end

  // Count core cycles from the pop to the release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles <= 16'd0;
    end else if (state == STATE_IDLE) begin
      cycles <= 16'd0;
    end else begin
      cycles <= cycles_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      event_pop <= 1'b0;
      desc_pop <= 1'b0;
      status <= STATUS_OK;
      search_start <= 1'b0;
      pilot_start <= 1'b0;
      estimate_start <= 1'b0;
      stream_start <= 1'b0;
      pilot_seen <= 1'b0;
      estimate_seen <= 1'b0;
      read_select <= 1'b0;
      release_toggle <= 2'b00;
      result_write <= 1'b0;
    end else begin
      event_pop <= 1'b0;
      desc_pop <= 1'b0;
      search_start <= 1'b0;
      pilot_start <= 1'b0;
      estimate_start <= 1'b0;
      stream_start <= 1'b0;
      result_write <= 1'b0;
      case (state)
        // Take the next event with its descriptor
        STATE_IDLE: begin
          if (take) begin
            event_pop <= 1'b1;
            desc_pop <= 1'b1;
            status <= {1'b0, event_data[9:8]};
            state <= STATE_CHECK;
          end
        end

        // Check the search window of a captured burst
        STATE_CHECK: begin
          if (status == STATUS_OK && window_ok) begin
            search_start <= 1'b1;
            state <= STATE_SEARCH;
          end else if (status == STATUS_OK) begin
            status <= STATUS_WINDOW_ERROR;
            state <= STATE_WRITE;
          end else begin
            state <= STATE_WRITE;
          end
        end

        // Hand both read ports to the aligner once the peak is known
        STATE_SEARCH: begin
          if (peak_valid) begin
            read_select <= 1'b1;
            pilot_start <= 1'b1;
            estimate_start <= 1'b1;
            pilot_seen <= 1'b0;
            estimate_seen <= 1'b0;
            state <= STATE_ALIGN;
          end
        end

        // Wait for the pilot and the estimates, which run side by side
        STATE_ALIGN: begin
          if ((pilot_seen || pilot_done) && (estimate_seen || estimate_done)) begin
            stream_start <= 1'b1;
            state <= STATE_STREAM;
          end
          if (pilot_done) begin
            pilot_seen <= 1'b1;
          end
          if (estimate_done) begin
            estimate_seen <= 1'b1;
          end
        end

        STATE_STREAM: begin
          if (stream_done) begin
            state <= STATE_WRITE;
          end
        end

        // Write the result once the queue has room
        STATE_WRITE: begin
          if (!result_full) begin
            result_write <= 1'b1;
            state <= STATE_RELEASE;
          end
        end

        // Release the pair together with the write, except for a dropped burst
        default: begin
          if (status != STATUS_DROPPED) begin
            release_toggle[pair] <= !release_toggle[pair];
          end
          read_select <= 1'b0;
          state <= STATE_IDLE;
        end
      endcase
    end
  end

endmodule
