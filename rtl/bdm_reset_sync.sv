// Reset synchronizer

module bdm_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic request_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stage;

  // Assert at once, release through two stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], request_n};
    end
  end

  // Pass the raw reset in test mode so that scan controls it
  assign rst_out_n = test_mode ? rst_n : stage[1];

endmodule
