// Unique-word rotator, quarter sine table from scripts/table8_quarter.py

module bdm_rotator (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              pass_start,
  input  logic [1:0]        pass_bin,
  input  logic              pass_pair,
  output logic              a_read_en,
  output logic              a_read_pair,
  output logic [9:0]        a_read_index,
  input  logic              a_read_wait,
  input  logic [31:0]       a_read_data,
  input  logic              a_read_valid,
  output logic              ref_valid,
  output logic signed [7:0] ref_re,
  output logic signed [7:0] ref_im,
  output logic              a_power_valid,
  output logic [22:0]       a_power
);

  logic [1:0]         request_bin;
  logic               request_first;
  logic               request_taken;
  logic [4:0]         arrive_enable;
  logic [3:0]         arrive_first;
  logic [1:0]         arrive_bin [4];
  logic [15:0]        bin_increment;
  logic [15:0]        increment;
  logic [15:0]        phase;
  logic [1:0]         quadrant;
  logic [5:0]         offset;
  logic [6:0]         cos_index;
  logic [6:0]         sin_index;
  logic [6:0]         cos_level;
  logic [6:0]         sin_level;
  logic signed [7:0]  cos_value;
  logic signed [7:0]  sin_value;
  logic signed [7:0]  cos_q;
  logic signed [7:0]  sin_q;
  logic signed [5:0]  a6_re;
  logic signed [5:0]  a6_im;
  logic signed [11:0] a12_re;
  logic signed [11:0] a12_im;
  logic signed [13:0] re_cos;
  logic signed [13:0] im_sin;
  logic signed [13:0] im_cos;
  logic signed [13:0] re_sin;
  logic signed [14:0] rotated_re;
  logic signed [14:0] rotated_im;
  logic signed [11:0] square_high_re;
  logic signed [11:0] square_high_im;
  logic signed [11:0] square_middle_re;
  logic signed [11:0] square_middle_im;
  logic        [11:0] square_low_re;
  logic        [11:0] square_low_im;
  logic [23:0]        power;
  logic [1:0]         sample_valid;
  logic               pass_enable;
  logic               pass_clk;

  // Round a 16-bit sample to 6 bits
  function automatic logic signed [5:0] round_to_6(input logic signed [15:0] sample);
    logic signed [16:0] rounded;
    rounded = (17'(sample) + 17'sd512) >>> 10;
    if (rounded > 17'sd31) begin
      return 6'sd31;
    end
    return 6'(rounded);
  endfunction

  // Round a 16-bit sample to 12 bits
  function automatic logic signed [11:0] round_to_12(input logic signed [15:0] sample);
    logic signed [16:0] rounded;
    rounded = (17'(sample) + 17'sd8) >>> 4;
    if (rounded > 17'sd2047) begin
      return 12'sd2047;
    end
    return 12'(rounded);
  endfunction

  // Quarter wave of TABLE8, 127 * cos(2 * pi * m / 256) for m = 0 to 64
  function automatic logic [6:0] quarter_wave(input logic [6:0] m);
    case (m)
      7'd0: return 7'd127;
      7'd1: return 7'd127;
      7'd2: return 7'd127;
      7'd3: return 7'd127;
      7'd4: return 7'd126;
      7'd5: return 7'd126;
      7'd6: return 7'd126;
      7'd7: return 7'd125;
      7'd8: return 7'd125;
      7'd9: return 7'd124;
      7'd10: return 7'd123;
      7'd11: return 7'd122;
      7'd12: return 7'd122;
      7'd13: return 7'd121;
      7'd14: return 7'd120;
      7'd15: return 7'd118;
      7'd16: return 7'd117;
      7'd17: return 7'd116;
      7'd18: return 7'd115;
      7'd19: return 7'd113;
      7'd20: return 7'd112;
      7'd21: return 7'd111;
      7'd22: return 7'd109;
      7'd23: return 7'd107;
      7'd24: return 7'd106;
      7'd25: return 7'd104;
      7'd26: return 7'd102;
      7'd27: return 7'd100;
      7'd28: return 7'd98;
      7'd29: return 7'd96;
      7'd30: return 7'd94;
      7'd31: return 7'd92;
      7'd32: return 7'd90;
      7'd33: return 7'd88;
      7'd34: return 7'd85;
      7'd35: return 7'd83;
      7'd36: return 7'd81;
      7'd37: return 7'd78;
      7'd38: return 7'd76;
      7'd39: return 7'd73;
      7'd40: return 7'd71;
      7'd41: return 7'd68;
      7'd42: return 7'd65;
      7'd43: return 7'd63;
      7'd44: return 7'd60;
      7'd45: return 7'd57;
      7'd46: return 7'd54;
      7'd47: return 7'd51;
      7'd48: return 7'd49;
      7'd49: return 7'd46;
      7'd50: return 7'd43;
      7'd51: return 7'd40;
      7'd52: return 7'd37;
      7'd53: return 7'd34;
      7'd54: return 7'd31;
      7'd55: return 7'd28;
      7'd56: return 7'd25;
      7'd57: return 7'd22;
      7'd58: return 7'd19;
      7'd59: return 7'd16;
      7'd60: return 7'd12;
      7'd61: return 7'd9;
      7'd62: return 7'd6;
      7'd63: return 7'd3;
      default: return 7'd0;
    endcase
  endfunction

  // Gate the rotator from the pass start until its last sample has left
  // The aligner reads beam A through the same port, and the rotator no longer follows those samples.
  assign pass_enable = pass_start || a_read_en || |arrive_enable || |sample_valid || ref_valid;

  bdm_clock_gate u_pass_clock_gate (
    .clk(clk),
    .enable(pass_enable),
    .test_enable(scan_en),
    .gated_clk(pass_clk)
  );

  // Read samples 0 to 127 of beam A, holding a request while the buffer waits
  assign request_taken = a_read_en && !a_read_wait;

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_read_en <= 1'b0;
      a_read_pair <= 1'b0;
      a_read_index <= '0;
      request_first <= 1'b0;
      request_bin <= '0;
    end else if (pass_start) begin
      a_read_en <= 1'b1;
      a_read_pair <= pass_pair;
      a_read_index <= '0;
      request_first <= 1'b1;
      request_bin <= pass_bin;
    end else if (request_taken) begin
      a_read_index <= a_read_index + 10'd1;
      request_first <= 1'b0;
      if (a_read_index == 10'd127) begin
        a_read_en <= 1'b0;
      end
    end
  end

  // Follow each request to its data
  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_enable <= '0;
      arrive_first <= '0;
      arrive_bin[0] <= '0;
      arrive_bin[1] <= '0;
      arrive_bin[2] <= '0;
      arrive_bin[3] <= '0;
    end else begin
      arrive_enable <= {arrive_enable[3:0], request_taken};
      arrive_first <= {arrive_first[2:0], request_taken && request_first};
      arrive_bin[0] <= request_bin;
      arrive_bin[1] <= arrive_bin[0];
      arrive_bin[2] <= arrive_bin[1];
      arrive_bin[3] <= arrive_bin[2];
    end
  end

  // Phase increment (2 * k - 3) * 128 of bin k
  always_comb begin
    case (arrive_bin[3])
      2'd0: bin_increment = 16'hfe80;
      2'd1: bin_increment = 16'hff80;
      2'd2: bin_increment = 16'h0080;
      default: bin_increment = 16'h0180;
    endcase
  end

  // Step the NCO, restarting at phase 0 for sample 0
  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      increment <= '0;
      phase <= '0;
    end else if (arrive_first[3]) begin
      increment <= bin_increment;
      phase <= '0;
    end else if (arrive_enable[3]) begin
      phase <= phase + increment;
    end
  end

  // Fold the phase onto the quarter wave
  assign quadrant = phase[15:14];
  assign offset = phase[13:8];
  assign cos_index = quadrant[0] ? 7'd64 - 7'(offset) : 7'(offset);
  assign sin_index = quadrant[0] ? 7'(offset) : 7'd64 - 7'(offset);
  assign cos_level = quarter_wave(cos_index);
  assign sin_level = quarter_wave(sin_index);
  assign cos_value = (quadrant[1] ^ quadrant[0]) ? -signed'({1'b0, cos_level}) : signed'({1'b0, cos_level});
  assign sin_value = quadrant[1] ? -signed'({1'b0, sin_level}) : signed'({1'b0, sin_level});

  // Register the multiplier inputs
  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      cos_q <= '0;
      sin_q <= '0;
      a6_re <= '0;
      a6_im <= '0;
      a12_re <= '0;
      a12_im <= '0;
    end else begin
      cos_q <= cos_value;
      sin_q <= sin_value;
      a6_re <= round_to_6(a_read_data[15:0]);
      a6_im <= round_to_6(a_read_data[31:16]);
      a12_re <= round_to_12(a_read_data[15:0]);
      a12_im <= round_to_12(a_read_data[31:16]);
    end
  end

  // Multiply
  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      re_cos <= '0;
      im_sin <= '0;
      im_cos <= '0;
      re_sin <= '0;
      square_high_re <= '0;
      square_high_im <= '0;
      square_middle_re <= '0;
      square_middle_im <= '0;
      square_low_re <= '0;
      square_low_im <= '0;
    end else begin
      re_cos <= 14'(a6_re) * 14'(cos_q);
      im_sin <= 14'(a6_im) * 14'(sin_q);
      im_cos <= 14'(a6_im) * 14'(cos_q);
      re_sin <= 14'(a6_re) * 14'(sin_q);
      // Square in three parts of the upper and lower six bits, summed with the power below
      square_high_re <= 12'(signed'(a12_re[11:6])) * 12'(signed'(a12_re[11:6]));
      square_high_im <= 12'(signed'(a12_im[11:6])) * 12'(signed'(a12_im[11:6]));
      square_middle_re <= 12'(signed'(a12_re[11:6])) * 12'(signed'({1'b0, a12_re[5:0]}));
      square_middle_im <= 12'(signed'(a12_im[11:6])) * 12'(signed'({1'b0, a12_im[5:0]}));
      square_low_re <= 12'(a12_re[5:0]) * 12'(a12_re[5:0]);
      square_low_im <= 12'(a12_im[5:0]) * 12'(a12_im[5:0]);
    end
  end

  // Sum and round to the 8-bit reference
  assign rotated_re = 15'(re_cos) - 15'(im_sin) + 15'sd64;
  assign rotated_im = 15'(im_cos) + 15'(re_sin) + 15'sd64;
  assign power = (24'(square_high_re) << 12) + (24'(square_middle_re) << 7) + 24'(square_low_re) +
                 (24'(square_high_im) << 12) + (24'(square_middle_im) << 7) + 24'(square_low_im);

  // Register the outputs
  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= '0;
      ref_valid <= 1'b0;
      ref_re <= '0;
      ref_im <= '0;
      a_power_valid <= 1'b0;
      a_power <= '0;
    end else begin
      sample_valid <= {sample_valid[0], a_read_valid && arrive_enable[4]};
      ref_valid <= sample_valid[1];
      a_power_valid <= sample_valid[1];
      ref_re <= 8'(rotated_re >>> 7);
      ref_im <= 8'(rotated_im >>> 7);
      // Send 2**23, the one power that needs 24 bits, as all ones. 2**23 - 1 is never a sum of two squares.
      a_power <= power[22:0] | {23{power[23]}};
    end
  end

endmodule
