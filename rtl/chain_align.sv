module chain_align (
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic [1:0]      slot_phase,
  input  logic [1:0]      lane_valid,
  input  logic [1:0][11:0] lane_data,
  input  logic [1:0]      lane_frame,
  input  logic [1:0]      lane_in_reset,
  input  logic [1:0]      lane_enable,
  output logic            rx_valid,
  output logic [11:0]     rx_i,
  output logic [11:0]     rx_q,
  output logic            rx_frame,
  output logic            aligned,
  output logic            slip_event,
  output logic [15:0]     slip_count
);

  localparam logic [1:0] UNALIGNED = 2'd0;
  localparam logic [1:0] WAIT_FILL = 2'd1;
  localparam logic [1:0] ALIGNED = 2'd2;

  logic [1:0]            state;
  logic [1:0]            next_state;
  logic [12:0]           fifo_word [2][4];
  logic [1:0][1:0]       fifo_read;
  logic [1:0][1:0]       fifo_write;
  logic [1:0][2:0]       fifo_count;
  logic [12:0]           head [2];
  logic [1:0]            empty;
  logic [1:0]            full;
  logic [1:0]            head_marked;
  logic [1:0]            filled;
  logic [1:0]            pop;
  logic [1:0]            push;
  logic [1:0]            overflow;
  logic                  slot_end;
  logic                  hold;
  logic                  flush;
  logic                  slip;
  logic                  deliver;

  // fifo status
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      head[lane] = fifo_word[lane][fifo_read[lane]];
      empty[lane] = (fifo_count[lane] == 3'd0);
      full[lane] = (fifo_count[lane] == 3'd4);
      filled[lane] = (fifo_count[lane] >= 3'd2);
      head_marked[lane] = ~empty[lane] & head[lane][12];
    end
  end

  // The pair is popped in the last cycle of a slot, so that rx_valid is high
  // in the first cycle of the next slot.
  assign slot_end = (slot_phase == 2'd2);
  assign hold = (|lane_in_reset) | ~(&lane_enable);

  // alignment control
  always_comb begin
    next_state = state;
    pop = 2'b00;
    flush = 1'b0;
    slip = 1'b0;
    deliver = 1'b0;

    case (state)
      UNALIGNED: begin
        for (int lane = 0; lane < 2; lane++) begin
          pop[lane] = ~empty[lane] & ~head[lane][12];
        end
        if (&head_marked) begin
          next_state = WAIT_FILL;
        end
      end
      WAIT_FILL: begin
        if (slot_end && (&filled)) begin
          pop = 2'b11;
          deliver = 1'b1;
          next_state = ALIGNED;
        end
      end
      default: begin
        if (slot_end && (|empty)) begin
          slip = 1'b1;
        end else if (slot_end) begin
          pop = 2'b11;
          slip = (head[0][12] != head[1][12]);
          deliver = ~slip;
        end
      end
    endcase

    for (int lane = 0; lane < 2; lane++) begin
      overflow[lane] = lane_valid[lane] & full[lane] & ~pop[lane];
    end
    if ((|overflow) && (state == ALIGNED)) begin
      slip = 1'b1;
    end
    if ((|overflow) || slip) begin
      flush = 1'b1;
      deliver = 1'b0;
      next_state = UNALIGNED;
    end

    if (hold) begin
      flush = 1'b1;
      slip = 1'b0;
      deliver = 1'b0;
      next_state = UNALIGNED;
    end

    for (int lane = 0; lane < 2; lane++) begin
      push[lane] = lane_valid[lane] & (~full[lane] | pop[lane]) & ~flush;
    end
  end

  // lane fifos
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fifo_read <= '0;
      fifo_write <= '0;
      fifo_count <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        if (flush) begin
          fifo_read[lane] <= 2'd0;
          fifo_write[lane] <= 2'd0;
          fifo_count[lane] <= 3'd0;
        end else begin
          if (push[lane]) begin
            fifo_write[lane] <= fifo_write[lane] + 2'd1;
          end
          if (pop[lane]) begin
            fifo_read[lane] <= fifo_read[lane] + 2'd1;
          end
          fifo_count[lane] <= fifo_count[lane] + 3'(push[lane]) - 3'(pop[lane]);
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (push[lane]) begin
        fifo_word[lane][fifo_write[lane]] <= {lane_frame[lane], lane_data[lane]};
      end
    end
  end

  // pair output
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= UNALIGNED;
      aligned <= 1'b0;
      rx_valid <= 1'b0;
      rx_i <= 12'd0;
      rx_q <= 12'd0;
      rx_frame <= 1'b0;
      slip_event <= 1'b0;
      slip_count <= 16'd0;
    end else begin
      state <= next_state;
      aligned <= (next_state == ALIGNED);
      rx_valid <= deliver;
      if (deliver) begin
        rx_i <= head[0][11:0];
        rx_q <= head[1][11:0];
        rx_frame <= head[0][12];
      end
      slip_event <= slip;
      if (slip && (slip_count != 16'hffff)) begin
        slip_count <= slip_count + 16'd1;
      end
    end
  end

endmodule
