module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic clear_n;
  logic sync_stage1;
  logic sync_stage2;

  // test_mode masks the pin so that both stages can be scanned
  assign clear_n = async_rst_n | test_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  assign rst_n = sync_stage2 | test_mode;

endmodule
