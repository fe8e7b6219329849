// Release 2.0 macro model
`timescale 1ns/1ps

// Release 2.0 captures the macro's word on the first edge after its read, which the release 3.0 model of the
// macro would corrupt on purpose. The reference copy therefore reads through this model, which puts the word out
// at the read edge as the kit's model does.
module RM_IHPSG13_2P_512x32_c2_bm_bist_r20 (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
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
  input         B_DLY,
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

  // verilator lint_off MULTIDRIVEN
  reg [31:0] memory [0:511];
  // verilator lint_on MULTIDRIVEN
  reg [31:0] a_word;
  reg [31:0] b_word;

  // Write through the bit mask on either port, read the old word
  always @(posedge A_CLK)
    if (A_MEN && A_WEN)
      memory[A_ADDR] <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
    else if (A_MEN && A_REN)
      a_word <= memory[A_ADDR];

  always @(posedge B_CLK)
    if (B_MEN && B_WEN)
      memory[B_ADDR] <= (memory[B_ADDR] & ~B_BM) | (B_DIN & B_BM);
    else if (B_MEN && B_REN)
      b_word <= memory[B_ADDR];

  assign A_DOUT = a_word;
  assign B_DOUT = b_word;

endmodule
