`timescale 1ns/1ps

// the two kit cells of the RTL, with the functions that sign-off's bench check takes from the Liberty
module sg13g2_mux2_2 (
  output wire X,
  input  wire A0,
  input  wire A1,
  input  wire S
);
  assign X = (~S & A0) | (S & A1);
endmodule

module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire CLK,
  input  wire GATE,
  input  wire SCE
);
  logic state;

  always_latch begin
    if (!CLK) begin
      state = GATE | SCE;
    end
  end

  assign GCLK = CLK & state;
endmodule
