// ============================================================================
// ring_node.sv
// Ring protocol node on the ring clock
// ============================================================================

module ring_node (
  input  logic        clock,
  input  logic        reset_n,

  // Ring pins
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  // Bridge, ring side
  input  logic        core_available,
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_refused
);

  // --------------------------------------------------------------------------
  // Packet fields
  // --------------------------------------------------------------------------

  localparam logic [1:0] OPERATION_READ  = 2'b01;
  localparam logic [1:0] OPERATION_WRITE = 2'b10;
  localparam logic [1:0] OPERATION_REPLY = 2'b11;

  localparam logic [7:0] STATUS_DONE     = 8'h01;
  localparam logic [7:0] STATUS_BUSY     = 8'h02;
  localparam logic [7:0] STATUS_REFUSED  = 8'h03;

  localparam logic [2:0] LAST_BYTE       = 3'd6;

  typedef enum logic [1:0] {
    RECEIVE_IDLE,
    RECEIVE_FORWARD,
    RECEIVE_TAKE,
    RECEIVE_DROP
  } receive_state_t;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_REQUEST,
    ACCESS_REPLY_WAIT,
    ACCESS_REPLY
  } access_state_t;

  receive_state_t receive_state;
  access_state_t  access_state;
  logic           frame_previous;
  logic [2:0]     byte_index;
  logic [2:0]     reply_index;
  logic           fault;
  logic           reply_ended;
  logic           reply_refused;
  logic [31:0]    reply_data;

  logic [1:0]     header_operation;
  logic [5:0]     header_hop;
  logic           header_access;
  logic           header_addressed;
  logic           header_start;
  logic           reply_start;
  logic           replying;
  logic           reply_window;
  logic           take_byte;
  logic           take_complete;
  logic [2:0]     reply_select;
  logic [7:0]     reply_status;
  logic [7:0]     reply_byte;
  logic [7:0]     forward_byte;

  // --------------------------------------------------------------------------
  // Decode of the byte at the pins
  // --------------------------------------------------------------------------

  assign header_operation = ring_in_data[7:6];
  assign header_hop       = ring_in_data[5:0];
  assign header_access    = (header_operation == OPERATION_READ) || (header_operation == OPERATION_WRITE);
  assign header_addressed = header_access && (header_hop == 6'd0);

  // A frame already high in the previous cycle is the rest of a packet that
  // a ring reset cut, so only a rising frame starts a packet.
  assign header_start     = ring_in_frame && !frame_previous && (receive_state == RECEIVE_IDLE);

  assign reply_start      = (access_state == ACCESS_REPLY_WAIT) && !frame_previous;
  assign replying         = reply_start || (access_state == ACCESS_REPLY);

  // A packet that arrives in the cycle after the reply is dropped too, so
  // that it never follows the reply without an idle cycle.
  assign reply_window     = replying || reply_ended;

  assign take_byte        = (receive_state == RECEIVE_TAKE) && ring_in_frame;
  assign take_complete    = take_byte && (byte_index == LAST_BYTE);

  // Frame history, sampled in reset too
  always_ff @(posedge clock) begin
    frame_previous <= ring_in_frame;
  end

  // --------------------------------------------------------------------------
  // Receive side
  // --------------------------------------------------------------------------

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      receive_state <= RECEIVE_IDLE;
      byte_index    <= 3'd0;
    end else begin
      case (receive_state)
        RECEIVE_IDLE: begin
          if (ring_in_frame) begin
            if (!header_start || reply_window) begin
              receive_state <= RECEIVE_DROP;
            end else if (!header_addressed) begin
              receive_state <= RECEIVE_FORWARD;
            end else if (access_state == ACCESS_IDLE) begin
              receive_state <= RECEIVE_TAKE;
            end else begin
              receive_state <= RECEIVE_DROP;
            end
          end
          byte_index <= 3'd1;
        end
        RECEIVE_TAKE: begin
          if (!ring_in_frame) begin
            receive_state <= RECEIVE_IDLE;
          end else if (take_complete) begin
            receive_state <= RECEIVE_DROP;
          end
          byte_index <= byte_index + 3'd1;
        end
        default: begin
          if (!ring_in_frame) begin
            receive_state <= RECEIVE_IDLE;
          end
        end
      endcase
    end
  end

  // Held request, not reset
  always_ff @(posedge clock) begin
    if (header_start && header_addressed && !reply_window && (access_state == ACCESS_IDLE)) begin
      request_write <= (header_operation == OPERATION_WRITE);
    end
    if (take_byte) begin
      case (byte_index)
        3'd1:    request_address     <= ring_in_data;
        3'd2:    request_data[7:0]   <= ring_in_data;
        3'd3:    request_data[15:8]  <= ring_in_data;
        3'd4:    request_data[23:16] <= ring_in_data;
        3'd5:    request_data[31:24] <= ring_in_data;
        default: ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Access and reply
  // --------------------------------------------------------------------------

  // The request is raised only once the previous acknowledge has fallen,
  // which after an aborted access can take a few cycles.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      access_state <= ACCESS_IDLE;
      request      <= 1'b0;
      fault        <= 1'b0;
      reply_index  <= 3'd0;
      reply_ended  <= 1'b0;
    end else begin
      reply_ended <= (access_state == ACCESS_REPLY) && (reply_index == LAST_BYTE);
      case (access_state)
        ACCESS_IDLE: begin
          if (take_complete) begin
            fault <= !core_available;
            if (core_available) begin
              access_state <= ACCESS_REQUEST;
            end else begin
              access_state <= ACCESS_REPLY_WAIT;
            end
          end
        end
        ACCESS_REQUEST: begin
          if (!core_available) begin
            fault        <= 1'b1;
            request      <= 1'b0;
            access_state <= ACCESS_REPLY_WAIT;
          end else if (request && acknowledge) begin
            request      <= 1'b0;
            access_state <= ACCESS_REPLY_WAIT;
          end else if (!acknowledge) begin
            request      <= 1'b1;
          end
        end
        ACCESS_REPLY_WAIT: begin
          fault <= fault || !core_available;
          if (reply_start) begin
            reply_index  <= 3'd1;
            access_state <= ACCESS_REPLY;
          end
        end
        default: begin
          fault       <= fault || !core_available;
          reply_index <= reply_index + 3'd1;
          if (reply_index == LAST_BYTE) begin
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // Response capture, not reset
  always_ff @(posedge clock) begin
    if (access_state == ACCESS_IDLE) begin
      if (take_complete && !core_available) begin
        reply_data    <= 32'd0;
        reply_refused <= 1'b0;
      end
    end else if (access_state == ACCESS_REQUEST) begin
      if (!core_available) begin
        reply_data    <= 32'd0;
        reply_refused <= 1'b0;
      end else if (request && acknowledge) begin
        reply_data    <= response_data;
        reply_refused <= response_refused;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------

  // The status goes out last, so a core reset seen during the reply still
  // turns it to busy.
  always_comb begin
    if (fault) begin
      reply_status = STATUS_BUSY;
    end else if (reply_refused) begin
      reply_status = STATUS_REFUSED;
    end else begin
      reply_status = STATUS_DONE;
    end
  end

  assign reply_select = reply_start ? 3'd0 : reply_index;

  always_comb begin
    case (reply_select)
      3'd0:    reply_byte = {OPERATION_REPLY, 6'd0};
      3'd1:    reply_byte = request_address;
      3'd2:    reply_byte = reply_data[7:0];
      3'd3:    reply_byte = reply_data[15:8];
      3'd4:    reply_byte = reply_data[23:16];
      3'd5:    reply_byte = reply_data[31:24];
      default: reply_byte = reply_status;
    endcase
  end

  // Hop count of a passing read or write
  always_comb begin
    if (header_start && header_access) begin
      forward_byte = {header_operation, header_hop - 6'd1};
    end else begin
      forward_byte = ring_in_data;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ring_out_data  <= 8'd0;
      ring_out_frame <= 1'b0;
    end else if (replying) begin
      ring_out_data  <= reply_byte;
      ring_out_frame <= 1'b1;
    end else if (ring_in_frame && ((header_start && !header_addressed && !reply_ended) || (receive_state == RECEIVE_FORWARD))) begin
      ring_out_data  <= forward_byte;
      ring_out_frame <= 1'b1;
    end else begin
      ring_out_data  <= 8'd0;
      ring_out_frame <= 1'b0;
    end
  end

endmodule
