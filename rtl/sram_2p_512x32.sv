module sram_2p_512x32 (
  input  logic        clk,

  input  logic        a_read,
  input  logic        a_write,
  input  logic [8:0]  a_address,
  input  logic [31:0] a_write_data,
  output logic [31:0] a_read_data,

  input  logic        b_read,
  input  logic [8:0]  b_address,
  output logic [31:0] b_read_data
);

  logic [31:0] a_dout;
  logic [31:0] b_dout;

  // enables active high, bist and delay pins tied
  RM_IHPSG13_2P_512x32_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (a_read | a_write),
    .A_WEN       (a_write),
    .A_REN       (a_read),
    .A_ADDR      (a_address),
    .A_DIN       (a_write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_read),
    .B_WEN       (1'b0),
    .B_REN       (b_read),
    .B_ADDR      (b_address),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // capture rows load every cycle with nothing in front of them, because the
  // macro output leaves too little of the cycle for any logic or long wire
  always_ff @(posedge clk) begin
    a_read_data <= a_dout;
    b_read_data <= b_dout;
  end

endmodule
