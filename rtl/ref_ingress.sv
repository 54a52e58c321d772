module ref_ingress (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             ref_tvalid,
  output logic             ref_tready,
  input  logic [31:0]      ref_tdata,
  input  logic             ref_tdest,
  input  logic             ref_tuser,
  output logic [1:0]       window_write,
  output logic [1:0]       window_bank,
  output logic [1:0][8:0]  window_address,
  output logic [31:0]      window_data,
  output logic [1:0][9:0]  write_pointer,
  output logic [1:0][10:0] written_count,
  output logic [1:0][9:0]  tuser_address
);

  logic        accept;
  logic        beat_valid;
  logic [31:0] beat_data;
  logic        beat_dest;
  logic        beat_user;
  logic [1:0]  chain_beat;

  // ready and input register
  assign accept = ref_tvalid & ref_tready;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ref_tready <= 1'b0;
      beat_valid <= 1'b0;
      beat_data <= 32'd0;
      beat_dest <= 1'b0;
      beat_user <= 1'b0;
    end else begin
      ref_tready <= 1'b1;
      beat_valid <= accept;
      if (accept) begin
        beat_data <= ref_tdata;
        beat_dest <= ref_tdest;
        beat_user <= ref_tuser;
      end
    end
  end

  // steering by tdest
  assign chain_beat[0] = beat_valid & ~beat_dest;
  assign chain_beat[1] = beat_valid & beat_dest;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      window_write <= 2'd0;
      window_data <= 32'd0;
    end else begin
      window_write <= chain_beat;
      if (beat_valid) begin
        window_data <= beat_data;
      end
    end
  end

  // window address per chain
  for (genvar chain = 0; chain < 2; chain++) begin : g_chain
    logic [9:0]  pointer;
    logic [10:0] count;
    logic        bank;
    logic [8:0]  address;
    logic [9:0]  tuser;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        pointer <= 10'd0;
        count <= 11'd0;
        bank <= 1'b0;
        address <= 9'd0;
        tuser <= 10'd0;
      end else if (chain_beat[chain]) begin
        pointer <= pointer + 10'd1;
        if (count != 11'h7ff) begin
          count <= count + 11'd1;
        end
        bank <= pointer[0];
        address <= pointer[9:1];
        if (beat_user) begin
          tuser <= pointer;
        end
      end
    end

    assign window_bank[chain] = bank;
    assign window_address[chain] = address;
    assign tuser_address[chain] = tuser;
    assign write_pointer[chain] = pointer;
    assign written_count[chain] = count;
  end

endmodule
