// Two-port 512x32 SRAM model with a late read port

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  /* verilator lint_off UNUSEDSIGNAL */
  input         A_DLY,
  /* verilator lint_on UNUSEDSIGNAL */
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [8:0]  B_ADDR,
  input  [31:0] B_DIN,
  /* verilator lint_off UNUSEDSIGNAL */
  input         B_DLY,
  /* verilator lint_on UNUSEDSIGNAL */
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [8:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  // Both ports may write, as in the kit's model
  /* verilator lint_off MULTIDRIVEN */
  reg  [31:0] memory [0:511];
  /* verilator lint_on MULTIDRIVEN */
  reg  [31:0] a_word;
  reg  [31:0] b_word;
  reg         b_settling;

  wire        a_clk  = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        a_men  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        a_wen  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        a_ren  = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [8:0]  a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_din  = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [31:0] a_bm   = A_BIST_EN ? A_BIST_BM   : A_BM;

  wire        b_clk  = B_BIST_EN ? B_BIST_CLK  : B_CLK;
  wire        b_men  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  wire        b_wen  = B_BIST_EN ? B_BIST_WEN  : B_WEN;
  wire        b_ren  = B_BIST_EN ? B_BIST_REN  : B_REN;
  wire [8:0]  b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_din  = B_BIST_EN ? B_BIST_DIN  : B_DIN;
  wire [31:0] b_bm   = B_BIST_EN ? B_BIST_BM   : B_BM;

  // Write through the bit mask, read on port A as the kit does
  always @(posedge a_clk) begin
    if (a_men && a_wen) begin
      memory[a_addr] <= (memory[a_addr] & ~a_bm) | (a_din & a_bm);
      if (a_ren) begin
        a_word <= (memory[a_addr] & ~a_bm) | (a_din & a_bm);
      end
    end else if (a_men && a_ren) begin
      a_word <= memory[a_addr];
    end
  end

  // Give port B's word one period to settle
  // The slow corner puts B_DOUT out 7.04 ns after the edge, later than the next edge at 150 MHz, so the word
  // is inverted until that edge and a register that takes it one edge early takes the wrong word.
  always @(posedge b_clk) begin
    b_settling <= 1'b0;
    if (b_men && b_wen) begin
      memory[b_addr] <= (memory[b_addr] & ~b_bm) | (b_din & b_bm);
      if (b_ren) begin
        b_word <= (memory[b_addr] & ~b_bm) | (b_din & b_bm);
        b_settling <= 1'b1;
      end
    end else if (b_men && b_ren) begin
      b_word <= memory[b_addr];
      b_settling <= 1'b1;
    end
  end

  assign A_DOUT = a_word;
  assign B_DOUT = b_settling ? ~b_word : b_word;

endmodule
