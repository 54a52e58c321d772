`timescale 1ns/1ps

module output_monitor (
  input logic        core_clk,
  input logic        ring_clk,
  input logic        ref_tready,
  input logic        cancel0_valid,
  input logic [55:0] cancel0_data,
  input logic        cancel1_valid,
  input logic [55:0] cancel1_data,
  input logic [7:0]  ring_out_data,
  input logic        ring_out_frame,
  input logic [7:0]  scan_out
);

  localparam logic [63:0] FNV_OFFSET = 64'hCBF29CE484222325;
  localparam logic [63:0] FNV_PRIME = 64'h00000100000001B3;

  // the two clocks keep a hash each, so that edges of both in one time step fold in either order
  logic [63:0] core_hash = FNV_OFFSET;
  logic [63:0] ring_hash = FNV_OFFSET;
  longint core_edges = 0;
  longint ring_edges = 0;

  logic [191:0] outputs;

  assign outputs = {60'd0, ref_tready, cancel0_valid, cancel0_data, cancel1_valid, cancel1_data,
                    ring_out_data, ring_out_frame, scan_out};

  function automatic logic [63:0] fold(input logic [63:0] hash, input logic [191:0] value);
    for (int word = 0; word < 3; word++) begin
      hash = (hash ^ value[64 * word +: 64]) * FNV_PRIME;
    end
    return hash;
  endfunction

  always @(posedge core_clk) begin
    core_hash = fold(core_hash, outputs);
    core_edges++;
    if (core_edges % 1000 == 0) begin
      $display("OUTPUTS at core_edges %0d ring_edges %0d time_ns %.3f core_hash %016h ring_hash %016h",
               core_edges, ring_edges, $realtime, core_hash, ring_hash);
    end
  end

  always @(posedge ring_clk) begin
    ring_hash = fold(ring_hash, outputs);
    ring_edges++;
  end

  final begin
    $display("OUTPUTS end core_edges %0d ring_edges %0d time_ns %.3f core_hash %016h ring_hash %016h",
             core_edges, ring_edges, $realtime, core_hash, ring_hash);
  end

endmodule

bind aude_pct output_monitor u_output_monitor (
  .core_clk(core_clk),
  .ring_clk(ring_clk),
  .ref_tready(ref_tready),
  .cancel0_valid(cancel0_valid),
  .cancel0_data(cancel0_data),
  .cancel1_valid(cancel1_valid),
  .cancel1_data(cancel1_data),
  .ring_out_data(ring_out_data),
  .ring_out_frame(ring_out_frame),
  .scan_out(scan_out)
);
