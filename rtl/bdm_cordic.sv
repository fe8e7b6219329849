// Vectoring CORDIC

module bdm_cordic #(
  parameter int WIDTH = 22
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start,
  input  logic signed [WIDTH-1:0] x,
  input  logic signed [WIDTH-1:0] y,
  output logic                    done,
  output logic [15:0]             angle,
  output logic [WIDTH+1:0]        magnitude
);

  localparam logic [15:0] SCALE = 16'd39797;

  logic signed [WIDTH+1:0] x_value;
  logic signed [WIDTH+1:0] y_value;
  logic signed [WIDTH+1:0] x_shifted;
  logic signed [WIDTH+1:0] y_shifted;
  logic signed [WIDTH+1:0] x_wide;
  logic signed [WIDTH+1:0] y_wide;
  logic [15:0]             z_value;
  logic [15:0]             step_angle;
  logic [3:0]              iteration;
  logic                    rotating;
  logic                    scaling;
  logic [WIDTH+2:0]        scale_sum;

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

  // Shift both coordinates by the iteration number
  assign x_wide = (WIDTH+2)'(x);
  assign y_wide = (WIDTH+2)'(y);
  assign x_shifted = x_value >>> iteration;
  assign y_shifted = y_value >>> iteration;

  // Rotate towards the x axis, one iteration a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_value <= '0;
      y_value <= '0;
      z_value <= '0;
      iteration <= '0;
      rotating <= 1'b0;
      scaling <= 1'b0;
    end else if (start) begin
      iteration <= '0;
      rotating <= 1'b1;
      scaling <= 1'b0;
      if (x < 0) begin
        x_value <= -x_wide;
        y_value <= -y_wide;
        z_value <= 16'd32768;
      end else begin
        x_value <= x_wide;
        y_value <= y_wide;
        z_value <= 16'd0;
      end
    end else if (rotating) begin
      iteration <= iteration + 4'd1;
      if (iteration == 4'd15) begin
        rotating <= 1'b0;
        scaling <= 1'b1;
      end
      if (y_value >= 0) begin
        x_value <= x_value + y_shifted;
        y_value <= y_value - x_shifted;
        z_value <= z_value + step_angle;
      end else begin
        x_value <= x_value - y_shifted;
        y_value <= y_value + x_shifted;
        z_value <= z_value - step_angle;
      end
    end else if (scaling) begin
      iteration <= iteration + 4'd1;
      if (iteration == 4'd15) begin
        scaling <= 1'b0;
      end
    end
  end

  assign angle = z_value;

  // Multiply x by 39797 one constant bit a cycle, LSB first, halving after each add.
  // Flooring at every step still gives floor(x * 39797 / 65536) exactly.
  assign scale_sum = (WIDTH+3)'(magnitude) + (SCALE[iteration] ? (WIDTH+3)'(unsigned'(x_value)) : '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      magnitude <= '0;
    end else begin
      done <= scaling && iteration == 4'd15;
      if (start) begin
        magnitude <= '0;
      end else if (scaling) begin
        magnitude <= (WIDTH+2)'(scale_sum >> 1);
      end
    end
  end

endmodule
