// Beam-B aligner

module bdm_aligner (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               pilot_start,
  input  logic               pair,
  input  logic signed [10:0] lag,
  input  logic        [1:0]  bin,
  output logic               pilot_done,
  output logic        [15:0] inc_fine,
  output logic        [15:0] theta0,

  input  logic               stream_start,

  output logic               a_read_en,
  output logic               a_read_pair,
  output logic        [9:0]  a_read_index,
  input  logic               a_read_wait,
  input  logic        [31:0] a_read_data,
  input  logic               a_read_valid,
  output logic               b_read_en,
  output logic               b_read_pair,
  output logic        [9:0]  b_read_index,
  input  logic               b_read_wait,
  input  logic        [31:0] b_read_data,
  input  logic               b_read_valid,

  output logic               symbol_valid,
  input  logic               symbol_ready,
  output logic signed [11:0] symbol_a_re,
  output logic signed [11:0] symbol_a_im,
  output logic signed [12:0] symbol_b_re,
  output logic signed [12:0] symbol_b_im,
  output logic               symbol_a_alone,
  output logic               symbol_last
);

  localparam int DEPTH = 8;
  localparam int ENTRY = 49;
  localparam int KP = 1;
  localparam int KI = 10;

  // Quarter wave of TABLE10, 511 * sin(2 * pi * i / 1024) for i = 0 to 256
  function automatic logic [8:0] sine_value(input logic [8:0] index);
    logic [8:0] table_value [257];
    table_value = '{
    9'd0, 9'd3, 9'd6, 9'd9, 9'd13, 9'd16, 9'd19, 9'd22, 9'd25, 9'd28, 9'd31, 9'd34,
    9'd38, 9'd41, 9'd44, 9'd47, 9'd50, 9'd53, 9'd56, 9'd59, 9'd63, 9'd66, 9'd69, 9'd72,
    9'd75, 9'd78, 9'd81, 9'd84, 9'd87, 9'd90, 9'd94, 9'd97, 9'd100, 9'd103, 9'd106, 9'd109,
    9'd112, 9'd115, 9'd118, 9'd121, 9'd124, 9'd127, 9'd130, 9'd133, 9'd136, 9'd139, 9'd142, 9'd145,
    9'd148, 9'd151, 9'd154, 9'd157, 9'd160, 9'd163, 9'd166, 9'd169, 9'd172, 9'd175, 9'd178, 9'd181,
    9'd184, 9'd187, 9'd190, 9'd193, 9'd196, 9'd198, 9'd201, 9'd204, 9'd207, 9'd210, 9'd213, 9'd216,
    9'd218, 9'd221, 9'd224, 9'd227, 9'd230, 9'd233, 9'd235, 9'd238, 9'd241, 9'd244, 9'd246, 9'd249,
    9'd252, 9'd255, 9'd257, 9'd260, 9'd263, 9'd265, 9'd268, 9'd271, 9'd273, 9'd276, 9'd279, 9'd281,
    9'd284, 9'd286, 9'd289, 9'd292, 9'd294, 9'd297, 9'd299, 9'd302, 9'd304, 9'd307, 9'd309, 9'd312,
    9'd314, 9'd317, 9'd319, 9'd322, 9'd324, 9'd327, 9'd329, 9'd331, 9'd334, 9'd336, 9'd338, 9'd341,
    9'd343, 9'd345, 9'd348, 9'd350, 9'd352, 9'd355, 9'd357, 9'd359, 9'd361, 9'd364, 9'd366, 9'd368,
    9'd370, 9'd372, 9'd374, 9'd377, 9'd379, 9'd381, 9'd383, 9'd385, 9'd387, 9'd389, 9'd391, 9'd393,
    9'd395, 9'd397, 9'd399, 9'd401, 9'd403, 9'd405, 9'd407, 9'd409, 9'd410, 9'd412, 9'd414, 9'd416,
    9'd418, 9'd420, 9'd421, 9'd423, 9'd425, 9'd427, 9'd428, 9'd430, 9'd432, 9'd433, 9'd435, 9'd437,
    9'd438, 9'd440, 9'd441, 9'd443, 9'd445, 9'd446, 9'd448, 9'd449, 9'd451, 9'd452, 9'd454, 9'd455,
    9'd456, 9'd458, 9'd459, 9'd461, 9'd462, 9'd463, 9'd465, 9'd466, 9'd467, 9'd468, 9'd470, 9'd471,
    9'd472, 9'd473, 9'd474, 9'd476, 9'd477, 9'd478, 9'd479, 9'd480, 9'd481, 9'd482, 9'd483, 9'd484,
    9'd485, 9'd486, 9'd487, 9'd488, 9'd489, 9'd490, 9'd491, 9'd492, 9'd492, 9'd493, 9'd494, 9'd495,
    9'd496, 9'd496, 9'd497, 9'd498, 9'd499, 9'd499, 9'd500, 9'd501, 9'd501, 9'd502, 9'd502, 9'd503,
    9'd503, 9'd504, 9'd505, 9'd505, 9'd505, 9'd506, 9'd506, 9'd507, 9'd507, 9'd508, 9'd508, 9'd508,
    9'd509, 9'd509, 9'd509, 9'd509, 9'd510, 9'd510, 9'd510, 9'd510, 9'd510, 9'd511, 9'd511, 9'd511,
    9'd511, 9'd511, 9'd511, 9'd511, 9'd511
    };
    return table_value[index];
  endfunction

  // Round a 16-bit component to 12 bits
  function automatic logic signed [11:0] round_sample(input logic signed [15:0] value);
    logic signed [12:0] rounded;
    rounded = 13'((17'(value) + 17'sd8) >>> 4);
    if (rounded > 13'sd2047) begin
      return 12'sd2047;
    end
    return rounded[11:0];
  endfunction

  // Bin phase increment, (2 * k - 3) * 128
  function automatic logic [15:0] bin_increment(input logic [1:0] k);
    return {6'd0, k, 8'd0} - 16'd384;
  endfunction

  logic               pilot_active;
  logic               pilot_finish;
  logic               streaming;
  logic               run_pair;
  logic        [1:0]  run_bin;
  logic signed [10:0] run_lag;
  logic        [6:0]  run_start;
  logic        [9:0]  pilot_last;
  logic               pilot_begin;
  logic        [8:0]  start_triple;
  logic        [8:0]  start_steps;
  logic        [15:0] start_phase;
  logic        [15:0] increment;
  logic        [15:0] phase;
  logic        [15:0] phase_step;

  logic               issue_active;
  logic        [9:0]  issue_index;
  logic signed [11:0] b_position;
  logic        [3:0]  reserved;
  logic               issue;
  logic               read_hold;
  logic               issue_last;
  logic               b_in_bank;

  logic [ENTRY-1:0]   fifo_entry [DEPTH];
  logic [2:0]         write_pointer;
  logic [2:0]         read_pointer;
  logic [3:0]         fifo_count;
  logic               arrival;
  logic [ENTRY-1:0]   arrival_entry;
  logic [ENTRY-1:0]   head_entry;
  logic               advance;
  logic               boundary;
  logic               pop;
  logic [9:0]         pop_index;
  logic               pop_last;

  logic               correction_ready;
  logic        [15:0] boundary_increment;
  logic        [15:0] correction_increment;

  logic               valid_1;
  logic               last_1;
  logic               alone_1;
  logic [9:0]         index_1;
  logic [9:0]         table_index_1;
  logic signed [11:0] a_re_1;
  logic signed [11:0] a_im_1;
  logic signed [11:0] b_re_1;
  logic signed [11:0] b_im_1;

  logic               valid_2;
  logic               last_2;
  logic               alone_2;
  logic [9:0]         index_2;
  logic [1:0]         quadrant_2;
  logic [8:0]         sine_low_2;
  logic [8:0]         sine_high_2;
  logic signed [11:0] a_re_2;
  logic signed [11:0] a_im_2;
  logic signed [11:0] b_re_2;
  logic signed [11:0] b_im_2;

  logic               valid_3;
  logic               last_3;
  logic               alone_3;
  logic [9:0]         index_3;
  logic signed [9:0]  cosine_3;
  logic signed [9:0]  sine_3;
  logic signed [11:0] a_re_3;
  logic signed [11:0] a_im_3;
  logic signed [11:0] b_re_3;
  logic signed [11:0] b_im_3;

  logic               valid_4;
  logic               last_4;
  logic               alone_4;
  logic [9:0]         index_4;
  logic signed [16:0] re_cos_high_4;
  logic signed [16:0] im_sin_high_4;
  logic signed [16:0] im_cos_high_4;
  logic signed [16:0] re_sin_high_4;
  logic signed [16:0] re_cos_low_4;
  logic signed [16:0] im_sin_low_4;
  logic signed [16:0] im_cos_low_4;
  logic signed [16:0] re_sin_low_4;
  logic signed [11:0] a_re_4;
  logic signed [11:0] a_im_4;

  logic               valid_5;
  logic               last_5;
  logic               alone_5;
  logic [9:0]         index_5;
  logic signed [12:0] d_re_5;
  logic signed [12:0] d_im_5;
  logic signed [11:0] a_re_5;
  logic signed [11:0] a_im_5;

  logic               track;
  logic               valid_6;
  logic               segment_end_6;
  logic [3:0]         segment_6;
  logic signed [18:0] dre_are_high_6;
  logic signed [18:0] dim_aim_high_6;
  logic signed [18:0] dim_are_high_6;
  logic signed [18:0] dre_aim_high_6;
  logic signed [18:0] dre_are_low_6;
  logic signed [18:0] dim_aim_low_6;
  logic signed [18:0] dim_are_low_6;
  logic signed [18:0] dre_aim_low_6;

  logic               valid_7;
  logic               segment_end_7;
  logic [3:0]         segment_7;
  logic signed [25:0] p_re_7;
  logic signed [25:0] p_im_7;

  logic signed [31:0] sum_re;
  logic signed [31:0] sum_im;
  logic signed [31:0] cordic_x;
  logic signed [31:0] cordic_y;
  logic [3:0]         cordic_segment;
  logic               cordic_start;
  logic               cordic_done;
  logic        [15:0] cordic_angle;
  logic               cordic_zero;
  logic        [15:0] phi1;
  logic               first_zero;
  logic               pilot_settle;
  logic        [15:0] theta_offset;
  logic signed [15:0] delta;
  logic signed [15:0] error;

  logic               run_enable;
  logic               result_enable;
  logic               pipe_clk;
  logic               result_clk;

  // Gate the aligner outside the pilot and the stream
  // The last terms cover the tracking stages and the CORDIC start, which settle three cycles after streaming falls.
  assign run_enable = pilot_start || stream_start || pilot_active || streaming || valid_6 || valid_7 || cordic_start;

  bdm_clock_gate u_pipe_clock_gate (
    .clk(clk),
    .enable(run_enable),
    .test_enable(scan_en),
    .gated_clk(pipe_clk)
  );

  // Gate the pilot results, which change only on the start, a CORDIC result of the pilot and its finish
  assign result_enable = pilot_start || (pilot_active && cordic_done) || pilot_finish || pilot_settle;

  bdm_clock_gate u_result_clock_gate (
    .clk(clk),
    .enable(result_enable),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  // Hold the run parameters
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_pair <= 1'b0;
      run_bin <= 2'd0;
      run_lag <= 11'sd0;
      run_start <= 7'd0;
      pilot_last <= 10'd0;
      streaming <= 1'b0;
    end else if (pilot_start) begin
      run_pair <= pair;
      run_bin <= bin;
      run_lag <= lag;
      run_start <= lag[10] ? 7'(-lag) : 7'd0;
      pilot_last <= lag[10] ? 10'(-lag) + 10'd127 : 10'd127;
    end else if (stream_start) begin
      streaming <= 1'b1;
    end else if (symbol_valid && symbol_ready && symbol_last) begin
      streaming <= 1'b0;
    end
  end

  // Issue one read pair a cycle while credit remains
  assign issue_last = issue_index == (streaming ? 10'd1023 : pilot_last);
  assign b_in_bank = b_position[11:10] == 2'b00;
  assign read_hold = (a_read_en && a_read_wait) || (b_read_en && b_read_wait);
  assign issue = issue_active && !reserved[3] && !read_hold;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_index <= 10'd0;
      b_position <= 12'sd0;
    end else if (pilot_start) begin
      issue_active <= 1'b1;
      issue_index <= lag[10] ? 10'(-lag) : 10'd0;
      b_position <= lag[10] ? 12'sd0 : 12'(lag);
    end else if (stream_start) begin
      issue_active <= 1'b1;
      issue_index <= 10'd0;
      b_position <= 12'(run_lag);
    end else if (issue) begin
      issue_active <= !issue_last;
      issue_index <= issue_index + 10'd1;
      b_position <= b_position + 12'sd1;
    end
  end

  // Drive the read ports, beam B only inside its bank, and hold both while either buffer waits
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_read_en <= 1'b0;
      a_read_index <= 10'd0;
      b_read_en <= 1'b0;
      b_read_index <= 10'd0;
    end else if (!read_hold) begin
      a_read_en <= issue;
      b_read_en <= issue && b_in_bank;
      if (issue) begin
        a_read_index <= issue_index;
        b_read_index <= b_position[9:0];
      end
    end
  end

  assign a_read_pair = run_pair;
  assign b_read_pair = run_pair;

  // Count reads in flight and entries waiting, which bounds the queue
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= 4'd0;
    end else if (issue && !pop) begin
      reserved <= reserved + 4'd1;
    end else if (pop && !issue) begin
      reserved <= reserved - 4'd1;
    end
  end

  // Queue the returning samples, a zero beam B where nothing was read
  assign arrival = a_read_valid && (pilot_active || streaming);
  assign arrival_entry = b_read_valid ?
                         {1'b0, round_sample(b_read_data[31:16]), round_sample(b_read_data[15:0]),
                          round_sample(a_read_data[31:16]), round_sample(a_read_data[15:0])} :
                         {1'b1, 24'd0, round_sample(a_read_data[31:16]), round_sample(a_read_data[15:0])};

  // Clock each entry only when it is written
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_enable;
    logic             entry_clk;
    logic [ENTRY-1:0] entry_q;

    assign entry_enable = arrival && write_pointer == 3'(i);

    bdm_clock_gate u_entry_clock_gate (
      .clk(clk),
      .enable(entry_enable),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= arrival_entry;
      end
    end

    assign fifo_entry[i] = entry_q;
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      fifo_count <= 4'd0;
    end else begin
      if (arrival) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (arrival && !pop) begin
        fifo_count <= fifo_count + 4'd1;
      end else if (pop && !arrival) begin
        fifo_count <= fifo_count - 4'd1;
      end
    end
  end

  // Take a sample once the pipeline moves, and wait at the end of a segment for its correction
  assign head_entry = fifo_entry[read_pointer];
  assign advance = !symbol_valid || symbol_ready;
  assign boundary = streaming && pop_index[5:0] == 6'd63 && pop_index[9:6] != 4'd0 && pop_index[9:6] != 4'd15;
  assign pop = advance && fifo_count != 4'd0 && (correction_ready || !boundary);
  assign pop_last = pop_index == (streaming ? 10'd1023 : 10'd127);

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_index <= 10'd0;
    end else if (pilot_start || stream_start) begin
      pop_index <= 10'd0;
    end else if (pop) begin
      pop_index <= pop_index + 10'd1;
    end
  end

  // Start the pilot's NCO at inc_k * n0, that is (2 * k - 3) * n0 steps of 128
  assign start_triple = {2'd0, run_start} + {1'b0, run_start, 1'b0};

  always_comb begin
    case (run_bin)
      2'd0: start_steps = 9'd0 - start_triple;
      2'd1: start_steps = 9'd0 - {2'd0, run_start};
      2'd2: start_steps = {2'd0, run_start};
      default: start_steps = start_triple;
    endcase
  end

  assign start_phase = {start_steps, 7'd0};

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_begin <= 1'b0;
    end else begin
      pilot_begin <= pilot_start;
    end
  end

  // Step the NCO for every sample taken, with the tracking correction on the last step of a segment
  assign phase_step = boundary ? boundary_increment : increment;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 16'd0;
    end else if (pilot_begin) begin
      phase <= start_phase;
    end else if (stream_start) begin
      phase <= theta0;
    end else if (pop) begin
      phase <= phase + phase_step;
    end
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      increment <= 16'd0;
    end else if (pilot_start) begin
      increment <= bin_increment(bin);
    end else if (stream_start) begin
      increment <= bin_increment(run_bin) + inc_fine;
    end else if (pop && boundary) begin
      increment <= increment + correction_increment;
    end
  end

  // Derotation pipeline, held as a whole while the combiner stalls
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      last_1 <= 1'b0;
      alone_1 <= 1'b0;
      index_1 <= 10'd0;
      table_index_1 <= 10'd0;
      a_re_1 <= 12'sd0;
      a_im_1 <= 12'sd0;
      b_re_1 <= 12'sd0;
      b_im_1 <= 12'sd0;
      valid_2 <= 1'b0;
      last_2 <= 1'b0;
      alone_2 <= 1'b0;
      index_2 <= 10'd0;
      quadrant_2 <= 2'd0;
      sine_low_2 <= 9'd0;
      sine_high_2 <= 9'd0;
      a_re_2 <= 12'sd0;
      a_im_2 <= 12'sd0;
      b_re_2 <= 12'sd0;
      b_im_2 <= 12'sd0;
      valid_3 <= 1'b0;
      last_3 <= 1'b0;
      alone_3 <= 1'b0;
      index_3 <= 10'd0;
      cosine_3 <= 10'sd0;
      sine_3 <= 10'sd0;
      a_re_3 <= 12'sd0;
      a_im_3 <= 12'sd0;
      b_re_3 <= 12'sd0;
      b_im_3 <= 12'sd0;
      valid_4 <= 1'b0;
      last_4 <= 1'b0;
      alone_4 <= 1'b0;
      index_4 <= 10'd0;
      re_cos_high_4 <= 17'sd0;
      im_sin_high_4 <= 17'sd0;
      im_cos_high_4 <= 17'sd0;
      re_sin_high_4 <= 17'sd0;
      re_cos_low_4 <= 17'sd0;
      im_sin_low_4 <= 17'sd0;
      im_cos_low_4 <= 17'sd0;
      re_sin_low_4 <= 17'sd0;
      a_re_4 <= 12'sd0;
      a_im_4 <= 12'sd0;
      valid_5 <= 1'b0;
      last_5 <= 1'b0;
      alone_5 <= 1'b0;
      index_5 <= 10'd0;
      d_re_5 <= 13'sd0;
      d_im_5 <= 13'sd0;
      a_re_5 <= 12'sd0;
      a_im_5 <= 12'sd0;
    end else if (advance) begin
      // Take the head sample and its phase
      valid_1 <= pop;
      last_1 <= pop_last;
      alone_1 <= head_entry[48];
      index_1 <= pop_index;
      table_index_1 <= phase[15:6];
      a_re_1 <= head_entry[11:0];
      a_im_1 <= head_entry[23:12];
      b_re_1 <= head_entry[35:24];
      b_im_1 <= head_entry[47:36];

      // Look up the first quadrant
      valid_2 <= valid_1;
      last_2 <= last_1;
      alone_2 <= alone_1;
      index_2 <= index_1;
      quadrant_2 <= table_index_1[9:8];
      sine_low_2 <= sine_value({1'b0, table_index_1[7:0]});
      sine_high_2 <= sine_value(9'd256 - {1'b0, table_index_1[7:0]});
      a_re_2 <= a_re_1;
      a_im_2 <= a_im_1;
      b_re_2 <= b_re_1;
      b_im_2 <= b_im_1;

      // Unfold the quadrant
      valid_3 <= valid_2;
      last_3 <= last_2;
      alone_3 <= alone_2;
      index_3 <= index_2;
      case (quadrant_2)
        2'd0: begin
          cosine_3 <= signed'({1'b0, sine_high_2});
          sine_3 <= signed'({1'b0, sine_low_2});
        end
        2'd1: begin
          cosine_3 <= -signed'({1'b0, sine_low_2});
          sine_3 <= signed'({1'b0, sine_high_2});
        end
        2'd2: begin
          cosine_3 <= -signed'({1'b0, sine_high_2});
          sine_3 <= -signed'({1'b0, sine_low_2});
        end
        default: begin
          cosine_3 <= signed'({1'b0, sine_low_2});
          sine_3 <= -signed'({1'b0, sine_high_2});
        end
      endcase
      a_re_3 <= a_re_2;
      a_im_3 <= a_im_2;
      b_re_3 <= b_re_2;
      b_im_3 <= b_im_2;

      // Multiply beam B by the upper and lower five bits of each table value
      // The next stage adds the halves to keep each product here short.
      valid_4 <= valid_3;
      last_4 <= last_3;
      alone_4 <= alone_3;
      index_4 <= index_3;
      re_cos_high_4 <= b_re_3 * signed'(cosine_3[9:5]);
      im_sin_high_4 <= b_im_3 * signed'(sine_3[9:5]);
      im_cos_high_4 <= b_im_3 * signed'(cosine_3[9:5]);
      re_sin_high_4 <= b_re_3 * signed'(sine_3[9:5]);
      re_cos_low_4 <= b_re_3 * signed'({1'b0, cosine_3[4:0]});
      im_sin_low_4 <= b_im_3 * signed'({1'b0, sine_3[4:0]});
      im_cos_low_4 <= b_im_3 * signed'({1'b0, cosine_3[4:0]});
      re_sin_low_4 <= b_re_3 * signed'({1'b0, sine_3[4:0]});
      a_re_4 <= a_re_3;
      a_im_4 <= a_im_3;

      // Sum and round to 13 bits
      valid_5 <= valid_4;
      last_5 <= last_4;
      alone_5 <= alone_4;
      index_5 <= index_4;
      d_re_5 <= 13'(((23'(re_cos_high_4) <<< 5) + 23'(re_cos_low_4) + (23'(im_sin_high_4) <<< 5) + 23'(im_sin_low_4) +
                     23'sd256) >>> 9);
      d_im_5 <= 13'(((23'(im_cos_high_4) <<< 5) + 23'(im_cos_low_4) - (23'(re_sin_high_4) <<< 5) - 23'(re_sin_low_4) +
                     23'sd256) >>> 9);
      a_re_5 <= a_re_4;
      a_im_5 <= a_im_4;
    end
  end

  // Symbol output
  assign symbol_valid = valid_5 && streaming;
  assign symbol_a_re = a_re_5;
  assign symbol_a_im = a_im_5;
  assign symbol_b_re = d_re_5;
  assign symbol_b_im = d_im_5;
  assign symbol_a_alone = alone_5;
  assign symbol_last = last_5;

  // Correlate every pilot sample and every symbol taken against beam A, a symbol of beam A alone adding 0
  assign track = pilot_active ? valid_5 : symbol_valid && symbol_ready;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_6 <= 1'b0;
      segment_end_6 <= 1'b0;
      segment_6 <= 4'd0;
      dre_are_high_6 <= 19'sd0;
      dim_aim_high_6 <= 19'sd0;
      dim_are_high_6 <= 19'sd0;
      dre_aim_high_6 <= 19'sd0;
      dre_are_low_6 <= 19'sd0;
      dim_aim_low_6 <= 19'sd0;
      dim_are_low_6 <= 19'sd0;
      dre_aim_low_6 <= 19'sd0;
      valid_7 <= 1'b0;
      segment_end_7 <= 1'b0;
      segment_7 <= 4'd0;
      p_re_7 <= 26'sd0;
      p_im_7 <= 26'sd0;
    end else begin
      valid_6 <= track;
      segment_end_6 <= &index_5[5:0];
      segment_6 <= index_5[9:6];
      // Multiply by the upper and lower six bits of beam A, summed in the next stage
      dre_are_high_6 <= d_re_5 * signed'(a_re_5[11:6]);
      dim_aim_high_6 <= d_im_5 * signed'(a_im_5[11:6]);
      dim_are_high_6 <= d_im_5 * signed'(a_re_5[11:6]);
      dre_aim_high_6 <= d_re_5 * signed'(a_im_5[11:6]);
      dre_are_low_6 <= d_re_5 * signed'({1'b0, a_re_5[5:0]});
      dim_aim_low_6 <= d_im_5 * signed'({1'b0, a_im_5[5:0]});
      dim_are_low_6 <= d_im_5 * signed'({1'b0, a_re_5[5:0]});
      dre_aim_low_6 <= d_re_5 * signed'({1'b0, a_im_5[5:0]});
      valid_7 <= valid_6;
      segment_end_7 <= segment_end_6;
      segment_7 <= segment_6;
      p_re_7 <= (26'(dre_are_high_6) <<< 6) + 26'(dre_are_low_6) + (26'(dim_aim_high_6) <<< 6) + 26'(dim_aim_low_6);
      p_im_7 <= (26'(dim_are_high_6) <<< 6) + 26'(dim_are_low_6) - (26'(dre_aim_high_6) <<< 6) - 26'(dre_aim_low_6);
    end
  end

  // Sum each segment of 64 and hand the total to the CORDIC
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_re <= 32'sd0;
      sum_im <= 32'sd0;
      cordic_x <= 32'sd0;
      cordic_y <= 32'sd0;
      cordic_segment <= 4'd0;
      cordic_start <= 1'b0;
    end else begin
      cordic_start <= 1'b0;
      if (pilot_start || stream_start) begin
        sum_re <= 32'sd0;
        sum_im <= 32'sd0;
      end else if (valid_7 && segment_end_7) begin
        sum_re <= 32'sd0;
        sum_im <= 32'sd0;
        cordic_x <= sum_re + 32'(p_re_7);
        cordic_y <= sum_im + 32'(p_im_7);
        cordic_segment <= segment_7;
        cordic_start <= 1'b1;
      end else if (valid_7) begin
        sum_re <= sum_re + 32'(p_re_7);
        sum_im <= sum_im + 32'(p_im_7);
      end
    end
  end

  // Take the zero test of the CORDIC's own start register
  // Testing cordic_x and cordic_y here put a 64-bit compare on the path to inc_fine.
  bdm_cordic #(
    .WIDTH(32)
  ) u_cordic (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(cordic_start),
    .x(cordic_x),
    .y(cordic_y),
    .done(cordic_done),
    .angle(cordic_angle),
    // verilator lint_off PINCONNECTEMPTY
    .magnitude(),
    // verilator lint_on PINCONNECTEMPTY
    .zero_input(cordic_zero)
  );

  // Finish the pilot from the angles of its two halves
  assign delta = cordic_angle - phi1;

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_active <= 1'b0;
      pilot_finish <= 1'b0;
      pilot_settle <= 1'b0;
      phi1 <= 16'd0;
      first_zero <= 1'b0;
      inc_fine <= 16'd0;
      theta_offset <= 16'd0;
      theta0 <= 16'd0;
    end else begin
      pilot_finish <= 1'b0;
      pilot_settle <= 1'b0;
      if (pilot_start) begin
        pilot_active <= 1'b1;
      end else if (pilot_settle) begin
        theta0 <= phi1 - theta_offset;
        pilot_active <= 1'b0;
      end else if (pilot_finish) begin
        // Take the phase back from the centre of the first half, n0 + 32 samples in
        theta_offset <= 16'(inc_fine * {9'd0, run_start + 7'd32});
        pilot_settle <= 1'b1;
      end else if (pilot_active && cordic_done && cordic_segment == 4'd0) begin
        phi1 <= cordic_angle;
        first_zero <= cordic_zero;
      end else if (pilot_active && cordic_done) begin
        // A zero half measures no frequency, so the phase of the other half is taken alone
        if (first_zero) begin
          phi1 <= cordic_angle;
          inc_fine <= 16'd0;
        end else if (cordic_zero) begin
          inc_fine <= 16'd0;
        end else begin
          inc_fine <= 16'(delta >>> 6);
        end
        pilot_finish <= 1'b1;
      end
    end
  end

  // Keep the one-cycle pilot_done on the free-running clock, so that the result gate needs no term to clear it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_done <= 1'b0;
    end else begin
      pilot_done <= pilot_settle && !pilot_start;
    end
  end

  // Keep the correction of segment m for the end of segment m + 1
  assign error = signed'(cordic_angle);

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      correction_ready <= 1'b0;
      boundary_increment <= 16'd0;
      correction_increment <= 16'd0;
    end else if (pilot_start || stream_start) begin
      correction_ready <= 1'b0;
    end else if (streaming && cordic_done && cordic_segment < 4'd14) begin
      correction_ready <= 1'b1;
      boundary_increment <= increment + 16'(error >>> KP);
      correction_increment <= 16'(error >>> KI);
    end else if (pop && boundary) begin
      correction_ready <= 1'b0;
    end
  end

endmodule
