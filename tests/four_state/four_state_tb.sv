`timescale 1ns/1ps

// stand-ins for the kit cells behind clock_mux and clock_gate
module sg13g2_mux2_2 (
  input  A0,
  input  A1,
  input  S,
  output X
);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);
  reg enable_latch;

  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latch <= GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;
endmodule

module four_state_tb;

  localparam real CORE_HALF = 4.1665;
  localparam real LANE_HALF = 3.0 * CORE_HALF;
  localparam real RING_HALF = 20.0;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [3:0] lane_clk = 4'b0000;
  logic core_rst_n;
  logic ring_rst_n;
  logic [3:0] lane_rst_n;
  logic [3:0][11:0] lane_data;
  logic [3:0] lane_frame;
  logic ref_tvalid;
  logic [31:0] ref_tdata;
  logic ref_tdest;
  logic ref_tuser;
  logic [7:0] ring_in_data;
  logic ring_in_frame;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;

  wire ref_tready;
  wire cancel0_valid;
  wire [55:0] cancel0_data;
  wire cancel1_valid;
  wire [55:0] cancel1_data;
  wire [7:0] ring_out_data;
  wire ring_out_frame;
  wire [7:0] scan_out;

  aude_pct dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lane0_clk(lane_clk[0]),
    .lane0_rst_n(lane_rst_n[0]),
    .lane0_data(lane_data[0]),
    .lane0_frame(lane_frame[0]),
    .lane1_clk(lane_clk[1]),
    .lane1_rst_n(lane_rst_n[1]),
    .lane1_data(lane_data[1]),
    .lane1_frame(lane_frame[1]),
    .lane2_clk(lane_clk[2]),
    .lane2_rst_n(lane_rst_n[2]),
    .lane2_data(lane_data[2]),
    .lane2_frame(lane_frame[2]),
    .lane3_clk(lane_clk[3]),
    .lane3_rst_n(lane_rst_n[3]),
    .lane3_data(lane_data[3]),
    .lane3_frame(lane_frame[3]),
    .ref_tvalid(ref_tvalid),
    .ref_tready(ref_tready),
    .ref_tdata(ref_tdata),
    .ref_tdest(ref_tdest),
    .ref_tuser(ref_tuser),
    .cancel0_valid(cancel0_valid),
    .cancel0_data(cancel0_data),
    .cancel1_valid(cancel1_valid),
    .cancel1_data(cancel1_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  // The lane clocks run at exactly three core periods with a different phase each.
  initial begin
    #2.0;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  initial begin
    #7.0;
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      #(3.0 + 5.3 * lane);
      forever #(LANE_HALF) lane_clk[lane] = ~lane_clk[lane];
    end
  end

  // output monitors
  localparam int OUTPUTS = 8;
  string output_name [OUTPUTS] = '{"ref_tready", "cancel0_valid", "cancel1_valid", "scan_out", "cancel0_data",
                                   "cancel1_data", "ring_out_frame", "ring_out_data"};
  logic checking = 1'b0;
  int unsigned samples [OUTPUTS];
  int unsigned unknowns [OUTPUTS];
  real first_unknown [OUTPUTS];

  task automatic sample_output(input int index, input logic unknown);
    samples[index]++;
    if (unknown) begin
      if (unknowns[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknowns[index]++;
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      sample_output(0, $isunknown(ref_tready));
      sample_output(1, $isunknown(cancel0_valid));
      sample_output(2, $isunknown(cancel1_valid));
      sample_output(3, $isunknown(scan_out));
      if (cancel0_valid === 1'b1) begin
        sample_output(4, $isunknown(cancel0_data));
      end
      if (cancel1_valid === 1'b1) begin
        sample_output(5, $isunknown(cancel1_data));
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      sample_output(6, $isunknown(ring_out_frame));
      sample_output(7, $isunknown(ring_out_data));
    end
  end

  // window reads of words not written since the core reset
  // A Farrow read in the cycle of the write to its address receives the written word, so the writes of a cycle are
  // marked before its reads are checked. An unknown read enable or address counts as a read of an unwritten word.
  logic [1023:0] written [2];
  int unsigned farrow_unwritten [2];
  int unsigned lag_unwritten [2];
  real first_farrow_unwritten [2];

  task automatic watch_window(input int chain, input logic write_enable, input logic [9:0] write_address,
                              input logic farrow_read, input logic [8:0] even_address, input logic [8:0] odd_address,
                              input logic lag_issue, input logic [9:0] lag_address);
    if (write_enable === 1'b1) begin
      written[chain][write_address] = 1'b1;
    end
    if ((farrow_read !== 1'b0) && ((written[chain][{even_address, 1'b0}] !== 1'b1) ||
                                   (written[chain][{odd_address, 1'b1}] !== 1'b1))) begin
      if (farrow_unwritten[chain] == 0) begin
        first_farrow_unwritten[chain] = $realtime;
      end
      farrow_unwritten[chain]++;
    end
    if ((lag_issue !== 1'b0) && (written[chain][lag_address] !== 1'b1)) begin
      lag_unwritten[chain]++;
    end
  endtask

  always @(negedge core_clk) begin
    if (dut.core_rst_sync_n !== 1'b1) begin
      written[0] = '0;
      written[1] = '0;
    end else begin
      watch_window(0, dut.u_window0.write_enable, dut.u_window0.write_address, dut.u_window0.farrow_read,
                   dut.u_window0.farrow_even_address, dut.u_window0.farrow_odd_address, dut.u_window0.lag_issue,
                   dut.u_window0.lag_pending_address);
      watch_window(1, dut.u_window1.write_enable, dut.u_window1.write_address, dut.u_window1.farrow_read,
                   dut.u_window1.farrow_even_address, dut.u_window1.farrow_odd_address, dut.u_window1.lag_issue,
                   dut.u_window1.lag_pending_address);
    end
  end

  // lane streams
  // Every lane marks the same sample index, so the I and Q lanes of a chain align.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_source
    int unsigned index = 0;

    always @(negedge lane_clk[lane]) begin
      index <= index + 1;
      lane_data[lane] <= 12'(index * (lane + 3) + 17 * lane);
      lane_frame[lane] <= (index % 32) == 0;
    end
  end

  // reference stream
  // Chains 0 and 1 each get one beat in three core cycles, the rate at which they read.
  int unsigned ref_cycle = 0;
  logic [31:0] ref_lfsr = 32'h1234_5678;
  logic ref_enable = 1'b0;

  always @(negedge core_clk) begin
    ref_cycle <= ref_cycle + 1;
    ref_lfsr <= {ref_lfsr[30:0], ref_lfsr[31] ^ ref_lfsr[21] ^ ref_lfsr[1] ^ ref_lfsr[0]};
    ref_tvalid <= ref_enable & ((ref_cycle % 3) != 2);
    ref_tdest <= (ref_cycle % 3) == 1;
    ref_tdata <= ref_lfsr;
    ref_tuser <= (ref_cycle % 300) < 2;
  end

  // register ring
  task automatic ring_byte(input logic [7:0] value, input logic frame);
    @(negedge ring_clk);
    ring_in_data = value;
    ring_in_frame = frame;
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] value);
    ring_byte(8'h00, 1'b1);
    ring_byte(8'h80, 1'b0);
    ring_byte(address, 1'b0);
    ring_byte(value[31:24], 1'b0);
    ring_byte(value[23:16], 1'b0);
    ring_byte(value[15:8], 1'b0);
    ring_byte(value[7:0], 1'b0);
    ring_byte(8'h00, 1'b0);
    repeat (16) @(negedge ring_clk);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  `include "registers.svh"

  // scenario
  localparam logic [31:0] CTRL_ALL = 32'h0000_0F3F;
  localparam logic [31:0] START_POS = 32'h0200_0000;

  // a start position of 8 samples keeps the first Farrow reads inside the written window, and +start_pos0 gives
  // chain 0 another one, such as a start below one sample
  logic [31:0] start_position_0 = START_POS;

  task automatic start_chains();
    ring_write(8'h20, start_position_0);
    ring_write(8'h60, START_POS);
    ring_write(8'h01, CTRL_ALL);
  endtask
  int unsigned traffic_cycles = 4000;

  initial begin
    void'($value$plusargs("traffic_cycles=%d", traffic_cycles));
    void'($value$plusargs("start_pos0=%h", start_position_0));

    #1.0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    lane_rst_n = 4'b0000;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    ring_in_data = 8'd0;
    ring_in_frame = 1'b0;
    lane_data = '0;
    lane_frame = '0;
    ref_tvalid = 1'b0;
    ref_tdata = 32'd0;
    ref_tdest = 1'b0;
    ref_tuser = 1'b0;

    // every reset held while every clock runs
    core_cycles(10);
    checking = 1'b1;
    ref_enable = 1'b1;
    core_cycles(14);
    core_rst_n = 1'b1;
    #37.0;
    ring_rst_n = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      #(11.0 + 4.0 * lane);
      lane_rst_n[lane] = 1'b1;
    end
    core_cycles(64);
    check_registers("settle");

    // functional traffic on both chains
    start_chains();
    core_cycles(traffic_cycles);

    // each reset alone in mid-traffic
    lane_rst_n[2] = 1'b0;
    core_cycles(40);
    lane_rst_n[2] = 1'b1;
    core_cycles(1500);
    ring_rst_n = 1'b0;
    core_cycles(30);
    ring_rst_n = 1'b1;
    core_cycles(300);
    core_rst_n = 1'b0;
    core_cycles(30);
    core_rst_n = 1'b1;
    core_cycles(200);
    start_chains();
    core_cycles(2000);
    check_registers("end");

    for (int index = 0; index < OUTPUTS; index++) begin
      $display("OUTPUT %s samples %0d unknown %0d first %0.3f", output_name[index], samples[index], unknowns[index],
               first_unknown[index]);
    end
    for (int chain = 0; chain < 2; chain++) begin
      $display("WINDOW %0d farrow_unwritten %0d first %0.3f lag_unwritten %0d", chain, farrow_unwritten[chain],
               first_farrow_unwritten[chain], lag_unwritten[chain]);
    end
    $display("DONE %0.3f", $realtime);
    $finish;
  end

endmodule
