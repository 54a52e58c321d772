module cancel_out (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        beat_valid,
  input  logic [11:0] rx_i,
  input  logic [11:0] rx_q,
  input  logic [15:0] replica_i,
  input  logic [15:0] replica_q,
  input  logic        aligned,
  output logic        cancel_valid,
  output logic [55:0] cancel_data
);

  logic send;

  // A beat still in the datapath when alignment is lost is dropped here.
  assign send = beat_valid & aligned;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cancel_valid <= 1'b0;
      cancel_data <= 56'd0;
    end else begin
      cancel_valid <= send;
      if (send) begin
        cancel_data <= {rx_i, rx_q, replica_i, replica_q};
      end
    end
  end

endmodule
