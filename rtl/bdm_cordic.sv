// Vectoring CORDIC

module bdm_cordic #(
  parameter int WIDTH = 22
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    start,
  input  logic signed [WIDTH-1:0] x,
  input  logic signed [WIDTH-1:0] y,
  output logic                    done,
  output logic [15:0]             angle,
  output logic [WIDTH+1:0]        magnitude,
  output logic                    zero_input
);

  localparam logic [15:0] SCALE = 16'd39797;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_SHIFT,
    PHASE_ADD,
    PHASE_TRIPLE,
    PHASE_SCALE
  } phase_t;

  phase_t                  phase;
  logic [3:0]              iteration;
  logic signed [WIDTH+1:0] x_wide;
  logic signed [WIDTH+1:0] y_wide;
  logic signed [WIDTH+1:0] x_value;
  logic signed [WIDTH+1:0] y_value;
  logic signed [WIDTH+1:0] x_shifted;
  logic signed [WIDTH+1:0] y_shifted;
  logic signed [WIDTH+1:0] x_step;
  logic signed [WIDTH+1:0] y_step;
  logic [15:0]             z_step;
  logic                    clockwise;
  logic [15:0]             z_value;
  logic [15:0]             step_angle;
  logic [WIDTH+2:0]        triple;
  logic [1:0]              scale_pair;
  logic [WIDTH+2:0]        scale_choice;
  logic [WIDTH+2:0]        scale_term;
  logic [WIDTH+2:0]        scale_sum;
  logic                    clock_enable;
  logic                    gated_clk;

  // Clock the iterations from the start until done has fallen again
  assign clock_enable = start || phase != PHASE_IDLE || done;

  bdm_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Step the phases, with done high 43 cycles after the start cycle
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      iteration <= '0;
      done <= 1'b0;
    end else begin
      done <= !start && phase == PHASE_SCALE && iteration == 4'd8;
      if (start) begin
        phase <= PHASE_SHIFT;
        iteration <= '0;
      end else begin
        case (phase)
          PHASE_SHIFT: begin
            phase <= PHASE_ADD;
          end
          PHASE_ADD: begin
            iteration <= iteration + 4'd1;
            if (iteration == 4'd15) begin
              phase <= PHASE_TRIPLE;
            end else begin
              phase <= PHASE_SHIFT;
            end
          end
          PHASE_TRIPLE: begin
            phase <= PHASE_SCALE;
          end
          PHASE_SCALE: begin
            iteration <= iteration + 4'd1;
            if (iteration == 4'd8) begin
              phase <= PHASE_IDLE;
            end
          end
          default: begin
            phase <= PHASE_IDLE;
          end
        endcase
      end
    end
  end

  // Arctangent of 2**-i in phase units
  always_comb begin
    case (iteration)
      4'd0: step_angle = 16'd8192;
      4'd1: step_angle = 16'd4836;
      4'd2: step_angle = 16'd2555;
      4'd3: step_angle = 16'd1297;
      4'd4: step_angle = 16'd651;
      4'd5: step_angle = 16'd326;
      4'd6: step_angle = 16'd163;
      4'd7: step_angle = 16'd81;
      4'd8: step_angle = 16'd41;
      4'd9: step_angle = 16'd20;
      4'd10: step_angle = 16'd10;
      4'd11: step_angle = 16'd5;
      4'd12: step_angle = 16'd3;
      4'd13: step_angle = 16'd1;
      4'd14: step_angle = 16'd1;
      default: step_angle = 16'd0;
    endcase
  end

  assign x_wide = (WIDTH+2)'(x);
  assign y_wide = (WIDTH+2)'(y);

  // Fold the input into the right half plane
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_value <= '0;
      y_value <= '0;
      z_value <= '0;
      zero_input <= 1'b0;
    end else if (start) begin
      zero_input <= x == '0 && y == '0;
      if (x < 0) begin
        x_value <= -x_wide;
        y_value <= -y_wide;
        z_value <= 16'd32768;
      end else begin
        x_value <= x_wide;
        y_value <= y_wide;
        z_value <= 16'd0;
      end

    // Rotate towards the x axis, subtracting as the complement plus one
    end else if (phase == PHASE_ADD) begin
      x_value <= x_value + y_step + (WIDTH+2)'(!clockwise);
      y_value <= y_value + x_step + (WIDTH+2)'(clockwise);

      // Hold the angle of a zero input at 0, where the steps alone would sum every ATAN
      if (!zero_input) begin
        z_value <= z_value + z_step + 16'(!clockwise);
      end
    end
  end

  // Shift both coordinates by the iteration number
  assign x_shifted = x_value >>> iteration;
  assign y_shifted = y_value >>> iteration;

  // Register the shifted terms with the sign of their update already applied
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_step <= '0;
      y_step <= '0;
      z_step <= '0;
      clockwise <= 1'b0;
    end else if (phase == PHASE_SHIFT) begin
      clockwise <= y_value >= 0;
      if (y_value >= 0) begin
        x_step <= ~x_shifted;
        y_step <= y_shifted;
        z_step <= step_angle;
      end else begin
        x_step <= x_shifted;
        y_step <= ~y_shifted;
        z_step <= ~step_angle;
      end
    end
  end

  assign angle = z_value;

  // Multiply x by 39797 two constant bits a cycle, LSB first, dividing by 4 after each add.
  // Flooring at every step still gives floor(x * 39797 / 65536) exactly.
  assign scale_pair = SCALE[2*iteration[2:0] +: 2];

  always_comb begin
    case (scale_pair)
      2'd1: scale_choice = (WIDTH+3)'(unsigned'(x_value));
      2'd2: scale_choice = (WIDTH+3)'({x_value, 1'b0});
      2'd3: scale_choice = triple;
      default: scale_choice = '0;
    endcase
  end

  // The final x is below 2**(WIDTH+1), so neither 3x nor the sum overflows WIDTH + 3 bits
  assign scale_sum = (WIDTH+3)'(magnitude) + scale_term;

  // Select each term a cycle ahead of its add to keep the select off the adder path.
  // The first add is therefore of zero.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      triple <= '0;
      scale_term <= '0;
      magnitude <= '0;
    end else if (start) begin
      scale_term <= '0;
      magnitude <= '0;
    end else if (phase == PHASE_TRIPLE) begin
      triple <= (WIDTH+3)'(unsigned'(x_value)) + (WIDTH+3)'({x_value, 1'b0});
    end else if (phase == PHASE_SCALE) begin
      scale_term <= scale_choice;
      magnitude <= (WIDTH+2)'(scale_sum >> 2);
    end
  end

endmodule
