module window (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_enable,
  input  logic [9:0]  write_address,
  input  logic [31:0] write_data,

  input  logic        lag_read,
  input  logic [9:0]  lag_address,
  output logic        lag_valid,
  output logic [31:0] lag_word,

  input  logic        farrow_read,
  input  logic [8:0]  farrow_even_address,
  input  logic [8:0]  farrow_odd_address,
  output logic [31:0] farrow_even_word,
  output logic [31:0] farrow_odd_word
);

  logic        write_even;
  logic        write_odd;
  logic        lag_pending;
  logic [9:0]  lag_pending_address;
  logic        lag_issue;
  logic        lag_issue_even;
  logic        lag_issue_odd;
  logic [1:0]  lag_issue_pipe;
  logic [1:0]  lag_bank_pipe;
  logic        hit_even;
  logic        hit_odd;
  logic [1:0]  hit_even_pipe;
  logic [1:0]  hit_odd_pipe;
  logic [31:0] forward_data_1;
  logic [31:0] forward_data_2;
  logic [8:0]  even_a_address;
  logic [8:0]  odd_a_address;
  logic [31:0] even_a_data;
  logic [31:0] odd_a_data;
  logic [31:0] even_b_data;
  logic [31:0] odd_b_data;

  assign write_even = write_enable & ~write_address[0];
  assign write_odd = write_enable & write_address[0];

  // lag read waits for a cycle in which its bank takes no write; writes to
  // one bank are at least two cycles apart, so the wait is one cycle at most
  assign lag_issue_even = lag_pending & ~lag_pending_address[0] & ~write_even;
  assign lag_issue_odd = lag_pending & lag_pending_address[0] & ~write_odd;
  assign lag_issue = lag_issue_even | lag_issue_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_pending <= 1'b0;
      lag_pending_address <= '0;
    end else if (lag_read) begin
      lag_pending <= 1'b1;
      lag_pending_address <= lag_address;
    end else if (lag_issue) begin
      lag_pending <= 1'b0;
    end
  end

  assign even_a_address = write_even ? write_address[9:1] : lag_pending_address[9:1];
  assign odd_a_address = write_odd ? write_address[9:1] : lag_pending_address[9:1];

  // farrow read of the word being written: the macro read is dropped and
  // the write data is returned in its place
  assign hit_even = write_even & (write_address[9:1] == farrow_even_address);
  assign hit_odd = write_odd & (write_address[9:1] == farrow_odd_address);

  sram_2p_512x32 u_even (
    .clk          (clk),
    .a_read       (lag_issue_even),
    .a_write      (write_even),
    .a_address    (even_a_address),
    .a_write_data (write_data),
    .a_read_data  (even_a_data),
    .b_read       (farrow_read & ~hit_even),
    .b_address    (farrow_even_address),
    .b_read_data  (even_b_data)
  );

  sram_2p_512x32 u_odd (
    .clk          (clk),
    .a_read       (lag_issue_odd),
    .a_write      (write_odd),
    .a_address    (odd_a_address),
    .a_write_data (write_data),
    .a_read_data  (odd_a_data),
    .b_read       (farrow_read & ~hit_odd),
    .b_address    (farrow_odd_address),
    .b_read_data  (odd_b_data)
  );

  // align the forwarded word with the capture rows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_even_pipe <= '0;
      hit_odd_pipe <= '0;
      forward_data_1 <= '0;
      forward_data_2 <= '0;
      lag_issue_pipe <= '0;
      lag_bank_pipe <= '0;
    end else begin
      hit_even_pipe <= {hit_even_pipe[0], farrow_read & hit_even};
      hit_odd_pipe <= {hit_odd_pipe[0], farrow_read & hit_odd};
      forward_data_1 <= write_data;
      forward_data_2 <= forward_data_1;
      lag_issue_pipe <= {lag_issue_pipe[0], lag_issue};
      lag_bank_pipe <= {lag_bank_pipe[0], lag_pending_address[0]};
    end
  end

  assign farrow_even_word = hit_even_pipe[1] ? forward_data_2 : even_b_data;
  assign farrow_odd_word = hit_odd_pipe[1] ? forward_data_2 : odd_b_data;

  assign lag_valid = lag_issue_pipe[1];
  assign lag_word = lag_bank_pipe[1] ? odd_a_data : even_a_data;

endmodule
