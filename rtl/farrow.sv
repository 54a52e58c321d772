module farrow (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic [1:0]  slot_phase,

  input  logic        chain_enable,
  input  logic        track_enable,
  input  logic        rx_valid,
  input  logic        rx_frame,
  input  logic [10:0] written_count,
  input  logic [9:0]  write_pointer,
  input  logic [31:0] start_position,
  input  logic [31:0] host_step,
  input  logic [3:0]  dump_log2,

  input  logic        host_steer,
  input  logic        steer_write,
  input  logic [31:0] steer_adj,
  input  logic [31:0] steer_step,
  input  logic        dump_pulse,

  output logic        running,
  output logic        chain_start,
  output logic        slot_run,
  output logic        slot_first,
  output logic        steer_apply,
  output logic [3:0]  dump_log2_active,

  output logic        read_enable,
  output logic [8:0]  even_address,
  output logic [8:0]  odd_address,
  input  logic [31:0] even_word,
  input  logic [31:0] odd_word,

  output logic [15:0] interp_i,
  output logic [15:0] interp_q,

  output logic [31:0] boundary_position,
  output logic [31:0] active_step,
  output logic [9:0]  window_delay,
  output logic        underrun,
  output logic        overrun,
  output logic        steer_late
);

  localparam logic [22:0] StepMin = 23'h3FC000;
  localparam logic [22:0] StepMax = 23'h404000;

  logic        phase_0;
  logic        phase_1;
  logic        phase_2;

  logic [3:0]  dump_log2_clamped;
  logic [11:0] dump_mask;
  logic [11:0] next_index;
  logic        start_ready;
  logic        start_slot;
  logic        boundary;
  logic        run_1;
  logic        start_pulse;
  logic        read_pulse;
  logic        underrun_pulse;
  logic        overrun_pulse;
  logic        late_pulse;

  logic        steer_pending;
  logic        pending_host;
  logic [22:0] pending_adj;
  logic [22:0] pending_step;
  logic [1:0]  outstanding;
  logic [22:0] host_step_clamped;
  logic [22:0] step;

  logic [9:0]  k_minus_1;
  logic [9:0]  k_plus_1;
  logic [8:0]  h_minus_1;
  logic [8:0]  h_plus_1;

  logic        adjust;
  logic [22:0] adjust_sum;
  logic        adjust_down;
  logic        adjust_up;
  logic [9:0]  k_select;
  logic [8:0]  even_first;
  logic [8:0]  odd_first;
  logic [8:0]  start_h_minus_1;
  logic [31:0] slot_position;
  logic [9:0]  delay_now;

  logic [31:0] position;
  logic [11:0] mu_slot;
  logic        odd_slot;
  logic [11:0] mu_early;
  logic [11:0] mu_late;
  logic        odd_k;

  // the slot phase is decoded a cycle early into local flops, because it
  // selects multiplier operands; these flops and running stay on the
  // ungated clock, so they are right in the first cycle after the track
  // clock gate opens
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_0 <= 1'b1;
      phase_1 <= 1'b0;
      phase_2 <= 1'b0;
    end else begin
      phase_0 <= (slot_phase == 2'd2);
      phase_1 <= (slot_phase == 2'd0);
      phase_2 <= (slot_phase == 2'd1);
    end
  end

  // slots, start and dump boundaries; DUMP_CFG holds from one start to the next
  assign dump_log2_clamped = (dump_log2 < 4'd8) ? 4'd8 : (dump_log2 > 4'd12) ? 4'd12 : dump_log2;

  always_comb begin
    case (dump_log2_active)
      4'd9: dump_mask = 12'h1FF;
      4'd10: dump_mask = 12'h3FF;
      4'd11: dump_mask = 12'h7FF;
      4'd12: dump_mask = 12'hFFF;
      default: dump_mask = 12'h0FF;
    endcase
  end

  assign start_ready = (written_count >= ({1'b0, start_position[31:22]} + 11'd3));
  assign start_slot = phase_0 & ~running & chain_enable & rx_valid & rx_frame & start_ready;
  assign boundary = phase_0 & running & chain_enable & ((next_index & dump_mask) == 12'd0);
  assign slot_run = start_slot | (phase_0 & running & chain_enable);
  assign slot_first = start_slot | boundary;
  assign steer_apply = boundary & steer_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      if (!chain_enable) begin
        running <= 1'b0;
      end else if (start_slot) begin
        running <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pulse <= 1'b0;
      dump_log2_active <= 4'd8;
      next_index <= '0;
      run_1 <= 1'b0;
      read_pulse <= 1'b0;
    end else begin
      start_pulse <= start_slot;
      if (start_slot) begin
        dump_log2_active <= dump_log2_clamped;
      end
      if (start_slot) begin
        next_index <= 12'd1;
      end else if (slot_run) begin
        next_index <= next_index + 12'd1;
      end
      run_1 <= slot_run;
      read_pulse <= slot_run | (run_1 & running);
    end
  end

  // pulses from the gated flops are qualified by running, so that none stays
  // high while the track clock is stopped or shows a stale value when it
  // restarts
  assign chain_start = start_pulse & running;
  assign read_enable = read_pulse & running;

  // pending steering
  assign host_step_clamped = (host_step < {9'd0, StepMin}) ? StepMin :
                             (host_step > {9'd0, StepMax}) ? StepMax : host_step[22:0];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      steer_pending <= 1'b0;
      pending_host <= 1'b0;
      pending_adj <= '0;
      pending_step <= '0;
    end else begin
      if (!running) begin
        steer_pending <= 1'b0;
      end else if (steer_write | host_steer) begin
        steer_pending <= 1'b1;
      end else if (steer_apply) begin
        steer_pending <= 1'b0;
      end
      if (steer_write) begin
        pending_host <= 1'b0;
        pending_adj <= steer_adj[22:0];
        pending_step <= steer_step[22:0];
      end else if (host_steer) begin
        pending_host <= 1'b1;
      end
    end
  end

  // kalman writes still owed at a boundary are late
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
      late_pulse <= 1'b0;
    end else begin
      if (!running || !track_enable) begin
        outstanding <= '0;
      end else if (dump_pulse && !steer_write && outstanding != 2'd3) begin
        outstanding <= outstanding + 2'd1;
      end else if (steer_write && !dump_pulse && outstanding != 2'd0) begin
        outstanding <= outstanding - 2'd1;
      end
      late_pulse <= boundary & (outstanding != 2'd0);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (start_slot) begin
      step <= host_step_clamped;
    end else if (steer_apply) begin
      step <= pending_host ? host_step_clamped : pending_step;
    end
  end

  assign active_step = {9'd0, step};

  // integer candidates one cycle ahead of the boundary adjustment
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      k_minus_1 <= '0;
      k_plus_1 <= '0;
      h_minus_1 <= '0;
      h_plus_1 <= '0;
    end else begin
      k_minus_1 <= position[31:22] - 10'd1;
      k_plus_1 <= position[31:22] + 10'd1;
      h_minus_1 <= position[31:23] - 9'd1;
      h_plus_1 <= position[31:23] + 9'd1;
    end
  end

  // boundary adjustment: the fraction carry only selects a prepared value
  assign adjust = steer_apply & ~pending_host;
  assign adjust_sum = {1'b0, position[21:0]} + {1'b0, adjust ? pending_adj[21:0] : 22'd0};
  assign adjust_down = adjust & pending_adj[22] & ~adjust_sum[22];
  assign adjust_up = ~(adjust & pending_adj[22]) & adjust_sum[22];

  always_comb begin
    if (adjust_down) begin
      k_select = k_minus_1;
    end else if (adjust_up) begin
      k_select = k_plus_1;
    end else begin
      k_select = position[31:22];
    end
  end

  // bank addresses of k-1 and k, with k+1 and k+2 at the next address; the
  // start slot takes START_POS directly, because the track clock may have
  // been stopped until just before it
  assign start_h_minus_1 = start_position[31:23] - 9'd1;

  always_comb begin
    even_first = position[31:23];
    odd_first = position[31:23];
    if (start_slot) begin
      even_first = start_position[31:23];
      odd_first = start_position[22] ? start_position[31:23] : start_h_minus_1;
    end else if (!position[22]) begin
      if (adjust_down) begin
        even_first = h_minus_1;
        odd_first = h_minus_1;
      end else if (!adjust_up) begin
        odd_first = h_minus_1;
      end
    end else begin
      if (adjust_down) begin
        odd_first = h_minus_1;
      end else if (adjust_up) begin
        even_first = h_plus_1;
      end
    end
  end

  assign slot_position = start_slot ? start_position : {k_select, adjust_sum[21:0]};

  // the position holds pos(n) for the first cycle of the slot only, and
  // pos(n) + step after it
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      mu_slot <= '0;
      odd_slot <= 1'b0;
      even_address <= '0;
      odd_address <= '0;
      boundary_position <= '0;
    end else begin
      if (phase_0) begin
        position <= slot_position;
        mu_slot <= slot_position[21:10];
        odd_slot <= slot_position[22];
        even_address <= even_first;
        odd_address <= odd_first;
      end else if (phase_1) begin
        if (run_1 && running) begin
          position <= position + {9'd0, step};
        end
        even_address <= even_address + 9'd1;
        odd_address <= odd_address + 9'd1;
      end
      if (slot_first) begin
        boundary_position <= slot_position;
      end
    end
  end

  // window delay, against the write pointer of the slot's first cycle
  assign delay_now = write_pointer - k_select;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_delay <= '0;
      underrun_pulse <= 1'b0;
      overrun_pulse <= 1'b0;
    end else begin
      if (slot_run) begin
        window_delay <= delay_now;
      end
      underrun_pulse <= slot_run & (delay_now < 10'd4);
      overrun_pulse <= slot_run & (delay_now > 10'd1020);
    end
  end

  assign underrun = underrun_pulse & running;
  assign overrun = overrun_pulse & running;
  assign steer_late = late_pulse & running;

  // interpolator timing: words of k-1, k at phase 0, of k+1, k+2 at phase 1,
  // then d3*mu at phase 2, t2*mu at phase 1 and t1*mu at phase 0
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      mu_early <= '0;
      mu_late <= '0;
      odd_k <= 1'b0;
    end else if (phase_0) begin
      mu_early <= mu_slot;
      mu_late <= mu_early;
      odd_k <= odd_slot;
    end
  end

  for (genvar c = 0; c < 2; c++) begin : component
    logic signed [15:0] even_sample;
    logic signed [15:0] odd_sample;
    logic signed [15:0] xm1;
    logic signed [15:0] x0;
    logic signed [15:0] x1;
    logic signed [15:0] x2;
    logic signed [16:0] e;
    logic signed [16:0] f;
    logic signed [16:0] g;
    logic signed [19:0] three_e;
    logic signed [19:0] five_e;
    logic signed [20:0] d1;
    logic signed [20:0] d2;
    logic signed [20:0] d3;
    logic signed [20:0] d1_late;
    logic signed [15:0] x0_early;
    logic signed [15:0] x0_late;
    logic signed [20:0] operand;
    logic signed [12:0] mu;
    logic signed [33:0] product;
    logic signed [20:0] horner;
    logic signed [20:0] base;
    logic signed [33:0] shifted;
    logic signed [21:0] sum;
    logic signed [15:0] result;

    assign even_sample = even_word[16*c +: 16];
    assign odd_sample = odd_word[16*c +: 16];

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        xm1 <= '0;
        x0 <= '0;
      end else if (phase_0) begin
        xm1 <= odd_slot ? even_sample : odd_sample;
        x0 <= odd_slot ? odd_sample : even_sample;
      end
    end

    assign x1 = odd_k ? even_sample : odd_sample;
    assign x2 = odd_k ? odd_sample : even_sample;

    // differences shared by d1, d2 and d3: d3 = f + 3e, d2 = -(f + g + 5e)
    assign e = 17'(x0) - 17'(x1);
    assign f = 17'(x2) - 17'(xm1);
    assign g = 17'(x1) - 17'(xm1);
    assign three_e = (20'(e) <<< 2) - 20'(e);
    assign five_e = (20'(e) <<< 2) + 20'(e);

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        d1 <= '0;
        d2 <= '0;
        d3 <= '0;
        x0_early <= '0;
        d1_late <= '0;
        x0_late <= '0;
      end else if (phase_1) begin
        d1 <= 21'(g);
        d2 <= -(21'(f) + 21'(g) + 21'(five_e));
        d3 <= 21'(f) + 21'(three_e);
        x0_early <= x0;
        d1_late <= d1;
        x0_late <= x0_early;
      end
    end

    // one multiplier serves the three horner steps of a sample
    assign operand = phase_2 ? d3 : horner;
    assign mu = phase_2 ? signed'({1'b0, mu_early}) : signed'({1'b0, mu_late});

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        product <= '0;
      end else begin
        product <= operand * mu;
      end
    end

    assign base = phase_0 ? d2 : phase_2 ? d1_late : 21'(x0_late);
    assign shifted = phase_1 ? (product >>> 13) : (product >>> 12);
    assign sum = 22'(base) + 22'(shifted);
    assign result = (sum > 22'sd32767) ? 16'sh7FFF :
                    (sum < -22'sd32768) ? 16'sh8000 : sum[15:0];

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        horner <= '0;
      end else if (!phase_1) begin
        horner <= sum[20:0];
      end
    end

    if (c == 1) begin : in_phase
      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          interp_i <= '0;
        end else if (phase_1) begin
          interp_i <= result;
        end
      end
    end else begin : quadrature
      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          interp_q <= '0;
        end else if (phase_1) begin
          interp_q <= result;
        end
      end
    end
  end

endmodule
