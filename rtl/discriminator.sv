module discriminator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               dump,
  input  logic               dump_valid,
  input  logic signed [31:0] early_re,
  input  logic signed [31:0] early_im,
  input  logic signed [31:0] prompt_re,
  input  logic signed [31:0] prompt_im,
  input  logic signed [31:0] late_re,
  input  logic signed [31:0] late_im,
  output logic               request,
  input  logic               acknowledge,
  output logic signed [15:0] e_tau,
  output logic signed [15:0] e_phi,
  output logic               valid
);

  localparam logic [4:0] LATE           = 5'd0;
  localparam logic [4:0] LATE_MAGNITUDE = 5'd1;
  localparam logic [4:0] SUM            = 5'd2;
  localparam logic [4:0] DIFFERENCE     = 5'd3;
  localparam logic [4:0] LAST_CORDIC    = 5'd13;
  localparam logic [4:0] LAST_DIVIDE    = 5'd19;
  localparam logic [4:0] FINISH         = 5'd20;

  function automatic logic [31:0] absolute(input logic signed [31:0] value);
    absolute = value[31] ? 32'(-value) : 32'(value);
  endfunction

  function automatic logic [15:0] angle(input logic [3:0] index);
    case (index)
      4'd0:    angle = 16'd8192;
      4'd1:    angle = 16'd4836;
      4'd2:    angle = 16'd2555;
      4'd3:    angle = 16'd1297;
      4'd4:    angle = 16'd651;
      4'd5:    angle = 16'd326;
      4'd6:    angle = 16'd163;
      4'd7:    angle = 16'd81;
      4'd8:    angle = 16'd41;
      4'd9:    angle = 16'd20;
      4'd10:   angle = 16'd10;
      4'd11:   angle = 16'd5;
      4'd12:   angle = 16'd3;
      4'd13:   angle = 16'd1;
      default: angle = 16'd0;
    endcase
  endfunction

  logic               busy;
  logic [4:0]         count;
  logic               held_valid;
  logic [32:0]        denominator;
  logic [33:0]        remainder;
  logic               negative;
  logic               zero;
  logic [15:0]        quotient;
  logic signed [25:0] x;
  logic signed [25:0] y;
  logic [15:0]        z;
  logic [31:0]        late_re_held;
  logic [31:0]        late_im_held;

  // one magnitude unit on registered absolute values, early sums first and late
  // sums one cycle later; both sums are formed beside the compare
  logic [31:0]        absolute_re;
  logic [31:0]        absolute_im;
  logic [31:0]        re_major;
  logic [31:0]        im_major;
  logic [31:0]        magnitude_out;

  assign re_major = absolute_re + (absolute_im >> 1);
  assign im_major = absolute_im + (absolute_re >> 1);
  assign magnitude_out = (absolute_re > absolute_im) ? re_major : im_major;

  // capture at the dump
  logic signed [23:0] prompt_x;
  logic signed [23:0] prompt_y;
  logic               flip;

  assign prompt_x = prompt_re[31:8];
  assign prompt_y = prompt_im[31:8];
  assign flip = prompt_x[23];

  // numerator and denominator
  logic [32:0]        sum;
  logic signed [33:0] difference;

  assign sum = denominator + remainder[32:0];
  assign difference = signed'({1'b0, denominator}) - signed'({1'b0, remainder[32:0]});

  // magnitude of the numerator from its registered value
  logic [32:0]        numerator_magnitude;

  assign numerator_magnitude = remainder[33] ? 33'(-signed'(remainder)) : remainder[32:0];

  // restoring division step
  logic signed [34:0] trial;
  logic               quotient_bit;

  assign trial = signed'({1'b0, remainder}) - signed'({2'b0, denominator});
  assign quotient_bit = ~trial[34];

  // cordic vectoring step
  // x and y peak near 2^24.2 (full-scale prompt after the flip, times the cordic
  // gain), so 26 bits hold them without wrapping.
  logic [3:0]         shift;
  logic signed [25:0] x_shifted;
  logic signed [25:0] y_shifted;
  logic               rotate_down;

  assign shift = count[3:0];
  assign x_shifted = x >>> shift;
  assign y_shifted = y >>> shift;
  assign rotate_down = ~y[25] & (y != 26'sd0);

  // delay error with the cap
  logic [14:0]        capped;

  assign capped = quotient[15] ? 15'h7FFF : quotient[14:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= 5'd0;
      held_valid <= 1'b0;
      denominator <= '0;
      remainder <= '0;
      negative <= 1'b0;
      zero <= 1'b0;
      quotient <= '0;
      x <= '0;
      y <= '0;
      z <= '0;
      late_re_held <= '0;
      late_im_held <= '0;
      absolute_re <= '0;
      absolute_im <= '0;
    end else if (dump) begin
      busy <= 1'b1;
      count <= 5'd0;
      held_valid <= dump_valid;
      absolute_re <= absolute(early_re);
      absolute_im <= absolute(early_im);
      late_re_held <= late_re;
      late_im_held <= late_im;
      x <= flip ? -26'(prompt_x) : 26'(prompt_x);
      y <= flip ? -26'(prompt_y) : 26'(prompt_y);
      z <= flip ? 16'h8000 : 16'h0000;
    end else if (start) begin
      busy <= 1'b0;
    end else if (busy) begin
      count <= count + 5'd1;

      if (count == LATE) begin
        denominator <= {1'b0, magnitude_out};
        absolute_re <= absolute(late_re_held);
        absolute_im <= absolute(late_im_held);
      end else if (count == LATE_MAGNITUDE) begin
        remainder <= {2'b0, magnitude_out};
      end else if (count == SUM) begin
        denominator <= sum;
        remainder <= difference;
      end else if (count == DIFFERENCE) begin
        remainder <= {1'b0, numerator_magnitude};
        negative <= remainder[33];
        zero <= (denominator == 33'd0);
        quotient <= '0;
      end else if (count <= LAST_DIVIDE) begin
        remainder <= {(quotient_bit ? trial[32:0] : remainder[32:0]), 1'b0};
        quotient <= {quotient[14:0], quotient_bit};
      end

      if (count <= LAST_CORDIC) begin
        if (rotate_down) begin
          x <= x + y_shifted;
          y <= y - x_shifted;
          z <= z + angle(shift);
        end else begin
          x <= x - y_shifted;
          y <= y + x_shifted;
          z <= z - angle(shift);
        end
      end

      if (count == FINISH) begin
        busy <= 1'b0;
      end
    end
  end

  // results and request to the kalman engine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_tau <= '0;
      e_phi <= '0;
      valid <= 1'b0;
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b0;
    end else if (busy && !dump && count == FINISH) begin
      e_tau <= zero ? 16'sd0 : (negative ? -signed'({1'b0, capped}) : signed'({1'b0, capped}));
      e_phi <= z;
      valid <= held_valid;
      request <= 1'b1;
    end else if (acknowledge) begin
      request <= 1'b0;
    end
  end

endmodule
