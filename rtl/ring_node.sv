module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        access_start,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  localparam logic [1:0] RING_IDLE = 2'd0;
  localparam logic [1:0] RING_PENDING = 2'd1;
  localparam logic [1:0] RING_REQUEST = 2'd2;
  localparam logic [1:0] RING_RELEASE = 2'd3;

  localparam logic [1:0] CORE_IDLE = 2'd0;
  localparam logic [1:0] CORE_BUSY = 2'd1;
  localparam logic [1:0] CORE_ACK = 2'd2;

  logic        ring_ready;
  logic        core_ready_sync;
  logic        acknowledge_sync;
  logic [2:0]  next_index;
  logic [2:0]  byte_index;
  logic        for_node;
  logic        frame_accepted;
  logic        frame_write;
  logic        frame_returns_data;
  logic [1:0]  ring_state;
  logic        request;
  logic        read_data_valid;
  logic [31:0] read_data;
  logic        hold_write;
  logic [7:0]  hold_address;
  logic [31:0] hold_data;
  logic        accept_now;
  logic        take_frame;
  logic        data_byte;
  logic        sending_data;
  logic        complete;
  logic [7:0]  read_byte;
  logic [7:0]  out_byte;

  logic        request_sync;
  logic        ring_ready_sync;
  logic [1:0]  core_state;
  logic        core_ready;
  logic        acknowledge;
  logic [31:0] read_hold;
  logic        core_start;

  // ring side synchronisers
  sync_bits #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_core_ready (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (core_ready),
    .data_out (core_ready_sync)
  );

  sync_bits #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_acknowledge (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // byte position
  assign byte_index = ring_in_frame ? 3'd0 : next_index;
  assign data_byte = (byte_index >= 3'd3) & (byte_index <= 3'd6);
  assign accept_now = (ring_state == RING_IDLE) & core_ready_sync;
  assign take_frame = (byte_index == 3'd1) & for_node & accept_now;
  assign sending_data = frame_returns_data & data_byte;
  assign complete = (ring_state == RING_REQUEST) & acknowledge_sync & ~sending_data;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_ready <= 1'b0;
      next_index <= 3'd7;
      for_node <= 1'b0;
      frame_accepted <= 1'b0;
      frame_write <= 1'b0;
      frame_returns_data <= 1'b0;
    end else begin
      ring_ready <= core_ready_sync;
      if (byte_index != 3'd7) begin
        next_index <= byte_index + 3'd1;
      end
      if (byte_index == 3'd0) begin
        for_node <= (ring_in_data == 8'd0);
        frame_accepted <= 1'b0;
        frame_write <= 1'b0;
        frame_returns_data <= 1'b0;
      end
      if (byte_index == 3'd1) begin
        frame_accepted <= take_frame;
        frame_write <= ring_in_data[7];
        frame_returns_data <= take_frame & ~ring_in_data[7] & read_data_valid;
      end
    end
  end

  // outgoing byte
  always_comb begin
    case (byte_index)
      3'd3: read_byte = read_data[31:24];
      3'd4: read_byte = read_data[23:16];
      3'd5: read_byte = read_data[15:8];
      default: read_byte = read_data[7:0];
    endcase
  end

  always_comb begin
    out_byte = ring_in_data;
    if (byte_index == 3'd0) begin
      out_byte = ring_in_data - 8'd1;
    end else if ((byte_index == 3'd1) && for_node) begin
      out_byte = {ring_in_data[7], accept_now, accept_now & ~ring_in_data[7] & read_data_valid, 5'd0};
    end else if (data_byte && frame_accepted && !frame_write) begin
      out_byte = frame_returns_data ? read_byte : 8'd0;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_data <= 8'd0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_data <= out_byte;
      ring_out_frame <= ring_in_frame;
    end
  end

  // ring side handshake
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_state <= RING_IDLE;
      request <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      case (ring_state)
        RING_IDLE: begin
          if (take_frame) begin
            ring_state <= RING_PENDING;
            read_data_valid <= 1'b0;
          end
        end
        RING_PENDING: begin
          if (!core_ready_sync || (byte_index == 3'd0)) begin
            ring_state <= RING_IDLE;
          end else if (((byte_index == 3'd2) && !hold_write) || (byte_index == 3'd6)) begin
            ring_state <= RING_REQUEST;
            request <= 1'b1;
          end
        end
        RING_REQUEST: begin
          if (!core_ready_sync) begin
            ring_state <= RING_IDLE;
            request <= 1'b0;
          end else if (complete) begin
            ring_state <= RING_RELEASE;
            request <= 1'b0;
            read_data_valid <= ~hold_write;
          end
        end
        default: begin
          if (!acknowledge_sync) begin
            ring_state <= RING_IDLE;
          end
        end
      endcase
    end
  end

  // holding registers
  // These have no reset, so that an access already seen by the core keeps its
  // address and data through a ring reset.
  always_ff @(posedge ring_clk) begin
    if (take_frame) begin
      hold_write <= ring_in_data[7];
    end
    if ((ring_state == RING_PENDING) && (byte_index == 3'd2)) begin
      hold_address <= ring_in_data;
    end
    if ((ring_state == RING_PENDING) && hold_write && (byte_index == 3'd3)) begin
      hold_data[31:24] <= ring_in_data;
    end
    if ((ring_state == RING_PENDING) && hold_write && (byte_index == 3'd4)) begin
      hold_data[23:16] <= ring_in_data;
    end
    if ((ring_state == RING_PENDING) && hold_write && (byte_index == 3'd5)) begin
      hold_data[15:8] <= ring_in_data;
    end
    if ((ring_state == RING_PENDING) && hold_write && (byte_index == 3'd6)) begin
      hold_data[7:0] <= ring_in_data;
    end
    if (complete && !hold_write) begin
      read_data <= read_hold;
    end
  end

  assign access_write = hold_write;
  assign access_address = hold_address;
  assign access_wdata = hold_data;

  // core side synchronisers
  sync_bits #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_request (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  // Reset value 1 makes the core wait for the ring to report that it has seen
  // the core reset, however short the reset was.
  sync_bits #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_sync_ring_ready (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (ring_ready),
    .data_out (ring_ready_sync)
  );

  // core side handshake
  // core_ready stays low after a core reset until the ring has answered with
  // ring_ready low and the request is seen low, so an access accepted before
  // the reset is dropped, never performed. It also falls when a ring reset
  // withdraws the request during an access, which keeps the ring idle until
  // that access has finished.
  assign core_start = (core_state == CORE_IDLE) & request_sync & core_ready & ring_ready_sync;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      core_ready <= 1'b0;
      acknowledge <= 1'b0;
      access_start <= 1'b0;
    end else begin
      access_start <= core_start;
      if ((core_state == CORE_IDLE) && !request_sync && !ring_ready_sync) begin
        core_ready <= 1'b1;
      end else if ((core_state == CORE_BUSY) && !request_sync) begin
        core_ready <= 1'b0;
      end
      case (core_state)
        CORE_IDLE: begin
          if (core_start) begin
            core_state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (access_done && request_sync && ring_ready_sync) begin
            core_state <= CORE_ACK;
            acknowledge <= 1'b1;
          end else if (access_done) begin
            core_state <= CORE_IDLE;
          end
        end
        default: begin
          if (!request_sync || !ring_ready_sync) begin
            core_state <= CORE_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if ((core_state == CORE_BUSY) && access_done) begin
      read_hold <= access_rdata;
    end
  end

endmodule
